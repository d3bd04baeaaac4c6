// One 1024 x 18 block of the reference store
module store_block (
    input  wire        clk,

    input  wire [9:0]  address_a,
    input  wire        write_a,
    input  wire [17:0] data_a,
    output reg  [17:0] read_a,

    input  wire [9:0]  address_b,
    output reg  [17:0] read_b
);

    // The lanes never read a copy that the builder is writing, so
    // collisions between the ports need no bypass logic.
    (* no_rw_check *) reg [17:0] memory [0:1023];

    always @(posedge clk) begin
        if (write_a)
            memory[address_a] <= data_a;
        read_a <= memory[address_a];
    end

    always @(posedge clk)
        read_b <= memory[address_b];

endmodule
