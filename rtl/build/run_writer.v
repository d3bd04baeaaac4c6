// Writes a stream of records to SDRAM in blocks of up to 32. A block's write
// request is issued only after its records are in the write-data FIFO, so the
// DMA never waits on data behind a read that the builder still needs.
module run_writer (
    input  wire        clk,
    input  wire        rst,

    input  wire        start,
    input  wire [23:0] start_address,
    input  wire [14:0] start_count,
    output reg         busy,

    input  wire        in_valid,
    output wire        in_ready,
    input  wire [63:0] in_data,

    output wire        out_valid,
    input  wire        out_ready,
    output wire [63:0] out_data,

    output reg         request_valid,
    input  wire        request_ready,
    output reg  [23:0] request_address,
    output reg  [5:0]  request_count
);

    // two-entry queue, so the producer sees a registered ready
    reg [63:0] entry0, entry1;
    reg [1:0]  fill;

    reg [23:0] cursor;
    reg [14:0] count;
    reg [14:0] pushed;
    reg [5:0]  block;

    wire accept = in_valid && in_ready;
    wire push   = out_valid && out_ready;

    assign in_ready  = busy && (fill != 2'd2);
    assign out_valid = (fill != 2'd0) && !request_valid && (block != 6'd32);
    assign out_data  = entry0;

    always @(posedge clk) begin
        case ({accept, push})
            2'b10: begin
                if (fill == 2'd0)
                    entry0 <= in_data;
                else
                    entry1 <= in_data;
            end
            2'b01: entry0 <= entry1;
            2'b11: begin
                if (fill == 2'd1)
                    entry0 <= in_data;
                else begin
                    entry0 <= entry1;
                    entry1 <= in_data;
                end
            end
            default: ;
        endcase
    end

    always @(posedge clk) begin
        if (rst) begin
            busy          <= 1'b0;
            fill          <= 2'd0;
            request_valid <= 1'b0;
            cursor        <= 24'd0;
            count         <= 15'd0;
            pushed        <= 15'd0;
            block         <= 6'd0;
        end else begin
            fill <= fill + accept - push;
            if (push) begin
                block  <= block + 1'b1;
                pushed <= pushed + 1'b1;
            end

            if (request_valid) begin
                if (request_ready)
                    request_valid <= 1'b0;
            end else if (busy && (block == 6'd32 || (pushed == count && block != 6'd0))) begin
                request_valid   <= 1'b1;
                request_address <= cursor;
                request_count   <= block;
                cursor          <= cursor + {16'd0, block, 2'b00};
                block           <= 6'd0;
            end else if (busy && pushed == count && fill == 2'd0) begin
                busy <= 1'b0;
            end

            if (start) begin
                busy   <= 1'b1;
                cursor <= start_address;
                count  <= start_count;
                pushed <= 15'd0;
                block  <= 6'd0;
            end
        end
    end

endmodule
