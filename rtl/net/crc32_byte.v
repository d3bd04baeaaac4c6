// Ethernet CRC-32 over one byte, reflected form (polynomial 0xEDB88320)
module crc32_byte (
    input  wire [31:0] crc_in,
    input  wire [7:0]  data,
    output wire [31:0] crc_out
);

    function [31:0] step;
        input [31:0] crc;
        input [7:0]  byte_in;
        integer i;
        reg [31:0] c;
        begin
            c = crc;
            for (i = 0; i < 8; i = i + 1)
                c = (c >> 1) ^ ((c[0] ^ byte_in[i]) ? 32'hEDB88320 : 32'h0);
            step = c;
        end
    endfunction

    assign crc_out = step(crc_in, data);

endmodule
