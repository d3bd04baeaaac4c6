// Reads a block of records from SDRAM into the staging buffer, or only past the
// split unit when the block is the whole tile. Reads from a tile area take the
// tile index from the record number, because the area holds only x, y and z.
module run_loader (
    input  wire        clk,
    input  wire        rst,

    input  wire        start,
    input  wire [23:0] start_address,
    input  wire [14:0] start_count,
    input  wire        start_store,
    input  wire        start_number,
    input  wire [13:0] start_first,
    output reg         busy,
    output reg         done,

    output reg         request_valid,
    input  wire        request_ready,
    output reg  [23:0] request_address,
    output reg  [14:0] request_count,
    output wire        owed,

    input  wire        in_valid,
    output wire        in_ready,
    input  wire [63:0] in_data,

    output wire        stage_write,
    output wire [9:0]  stage_write_address,
    output wire [63:0] stage_data,
    output wire        tap_valid
);

    reg        store;
    reg        number;
    reg [13:0] first;
    reg [14:0] received;

    wire [13:0] index = first + received[13:0];

    assign owed                = busy;
    assign in_ready            = busy;
    assign tap_valid           = in_valid && busy;
    assign stage_write         = tap_valid && store;
    assign stage_write_address = received[9:0];
    assign stage_data          = number ? {in_data[63:16], 2'b00, index} : in_data;

    always @(posedge clk) begin
        if (rst) begin
            busy          <= 1'b0;
            done          <= 1'b0;
            request_valid <= 1'b0;
        end else begin
            done <= 1'b0;
            if (request_valid && request_ready)
                request_valid <= 1'b0;
            if (tap_valid) begin
                received <= received + 1'b1;
                if (received + 1'b1 == request_count) begin
                    busy <= 1'b0;
                    done <= 1'b1;
                end
            end
            if (start) begin
                busy            <= 1'b1;
                request_valid   <= 1'b1;
                request_address <= start_address;
                request_count   <= start_count;
                store           <= start_store;
                number          <= start_number;
                first           <= start_first;
                received        <= 15'd0;
            end
        end
    end

endmodule
