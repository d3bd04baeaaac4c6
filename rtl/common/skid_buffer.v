// Two-entry register slice for a valid/ready stream, with registered ready
module skid_buffer #(
    parameter WIDTH      = 8,
    parameter RESET_DATA = 1
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,
    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data
);

    reg             main_valid;
    reg [WIDTH-1:0] main_data;
    reg             spare_valid;
    reg [WIDTH-1:0] spare_data;

    assign in_ready  = !spare_valid;
    assign out_valid = main_valid;
    assign out_data  = main_data;

    // Without a data reset the data registers load whenever they may, and
    // the valid flags say what they hold. Their enables are then the move and
    // the spare's own flag, the shortest that the slice allows.
    wire move       = out_ready || !main_valid;
    wire load_main  = RESET_DATA != 0 ? move && (spare_valid || in_valid) : move;
    wire load_spare = RESET_DATA != 0 ? !move && in_valid && !spare_valid : !spare_valid;

    always @(posedge clk) begin
        if (rst) begin
            main_valid  <= 1'b0;
            spare_valid <= 1'b0;
        end else if (move) begin
            main_valid  <= spare_valid || in_valid;
            spare_valid <= 1'b0;
        end else if (in_valid && !spare_valid) begin
            spare_valid <= 1'b1;
        end
    end

    // With RESET_DATA = 0 the data registers have no reset, which keeps a wide
    // slice off the reset net
    always @(posedge clk) begin
        if (load_main)
            main_data <= spare_valid ? spare_data : in_data;
        if (load_spare)
            spare_data <= in_data;
        if (rst && RESET_DATA != 0) begin
            main_data  <= {WIDTH{1'b0}};
            spare_data <= {WIDTH{1'b0}};
        end
    end

endmodule
