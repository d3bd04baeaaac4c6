// Lane result buffer in distributed RAM with a registered output. The row
// sequencer reserves space for every neighbor before it starts a query, so
// a write never finds it full.
module result_fifo #(
    parameter ADDR_BITS = 5,
    parameter WIDTH     = 65
) (
    input  wire             clk,
    input  wire             rst,

    input  wire             write,
    input  wire [WIDTH-1:0] write_data,

    output reg              read_valid,
    output reg  [WIDTH-1:0] read_data,
    input  wire             read_pop
);

    (* ram_style = "distributed" *) reg [WIDTH-1:0] memory [0:(1 << ADDR_BITS) - 1];
    reg [ADDR_BITS:0] write_pointer, read_pointer;

    wire stored = write_pointer != read_pointer;
    wire fetch  = stored && (!read_valid || read_pop);

    always @(posedge clk) begin
        if (write)
            memory[write_pointer[ADDR_BITS-1:0]] <= write_data;
    end

    always @(posedge clk) begin
        if (fetch)
            read_data <= memory[read_pointer[ADDR_BITS-1:0]];
    end

    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 0;
            read_pointer  <= 0;
            read_valid    <= 1'b0;
        end else begin
            if (write)
                write_pointer <= write_pointer + 1'b1;
            if (fetch)
                read_pointer <= read_pointer + 1'b1;
            if (fetch)
                read_valid <= 1'b1;
            else if (read_pop)
                read_valid <= 1'b0;
        end
    end

endmodule
