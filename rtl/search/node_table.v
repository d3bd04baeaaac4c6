// Node table of one lane, 1024 x 18, both copies
module node_table (
    input  wire        clk,

    input  wire [9:0]  read_address,
    output reg  [17:0] read_data,

    input  wire        write,
    input  wire [9:0]  write_address,
    input  wire [17:0] write_data
);

    (* no_rw_check *) reg [17:0] memory [0:1023];

    always @(posedge clk)
        read_data <= memory[read_address];

    always @(posedge clk) begin
        if (write)
            memory[write_address] <= write_data;
    end

endmodule
