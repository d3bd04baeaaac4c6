// Two-flop synchronizer for level signals
module sync_bits #(
    parameter WIDTH = 1,
    parameter RESET_VALUE = 1'b0
) (
    input  wire             clk,
    input  wire             rst,
    input  wire [WIDTH-1:0] in,
    output wire [WIDTH-1:0] out
);

    (* async_reg = "true" *) reg [WIDTH-1:0] stage1;
    (* async_reg = "true" *) reg [WIDTH-1:0] stage2;

    always @(posedge clk) begin
        if (rst) begin
            stage1 <= {WIDTH{RESET_VALUE}};
            stage2 <= {WIDTH{RESET_VALUE}};
        end else begin
            stage1 <= in;
            stage2 <= stage1;
        end
    end

    assign out = stage2;

endmodule
