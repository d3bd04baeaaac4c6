// Record buffer, 1024 x 64, with one read/write port and one read port
module build_buffer (
    input  wire        clk,

    input  wire        write_a,
    input  wire [9:0]  address_a,
    input  wire [63:0] data_a,
    output reg  [63:0] read_a,

    input  wire [9:0]  address_b,
    output reg  [63:0] read_b
);

    (* no_rw_check *) reg [63:0] memory [0:1023];

    always @(posedge clk) begin
        if (write_a)
            memory[address_a] <= data_a;
        read_a <= memory[address_a];
    end

    always @(posedge clk)
        read_b <= memory[address_b];

endmodule
