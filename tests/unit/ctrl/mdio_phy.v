// Clause 22 PHY management responder for the ctrl testbench, answering every PHY address
module mdio_phy #(
    parameter DRIVE_DELAY = 4
) (
    input  wire clk,
    input  wire phy_reset_n,
    input  wire mdc,
    input  wire mdio_line,
    input  wire mdio_oe,
    input  wire link,
    output reg  drive,
    output reg  drive_bit
);

    reg [15:0] registers [0:31];
    reg        mdc_last;
    reg        line_last;
    integer    ones;
    integer    bit_index;
    reg [12:0] header;
    reg [15:0] write_data;
    reg [15:0] read_data;
    integer    i;

    // output change pending, applied DRIVE_DELAY cycles after the MDC rising edge
    integer    delay;
    reg        next_drive;
    reg        next_bit;

    // activity seen by the testbench
    integer    status_reads;
    integer    reads;
    integer    writes;
    integer    contentions;
    integer    bad_frames;
    reg [4:0]  last_address;
    reg [4:0]  last_register;
    reg [15:0] last_write;

    wire [1:0] opcode   = header[11:10];
    wire [4:0] address  = header[9:5];
    wire [4:0] register = header[4:0];

    // basic status: link in bit 2
    function [15:0] read_value;
        input [4:0] index;
        begin
            if (index == 5'd1)
                read_value = 16'h7949 | {13'd0, link, 2'd0};
            else
                read_value = registers[index];
        end
    endfunction

    initial begin
        for (i = 0; i < 32; i = i + 1)
            registers[i] = 16'h0000;
        registers[0]  = 16'h1140;
        registers[2]  = 16'h1234;
        registers[3]  = 16'h5678;
        status_reads  = 0;
        reads         = 0;
        writes        = 0;
        contentions   = 0;
        bad_frames    = 0;
        last_address  = 0;
        last_register = 0;
        last_write    = 0;
        bit_index     = -1;
        ones          = 0;
        delay         = 0;
        header        = 0;
        write_data    = 0;
        read_data     = 0;
        next_drive    = 1'b0;
        next_bit      = 1'b1;
        mdc_last      = 1'b0;
        line_last     = 1'b1;
        drive         = 1'b0;
        drive_bit     = 1'b1;
    end

    always @(posedge clk) begin
        mdc_last  <= mdc;
        line_last <= mdio_line;

        if (drive && mdio_oe)
            contentions <= contentions + 1;

        if (!phy_reset_n) begin
            drive     <= 1'b0;
            drive_bit <= 1'b1;
            ones      <= 0;
            bit_index <= -1;
            delay     <= 0;
        end else begin
            if (delay > 0) begin
                delay <= delay - 1;
                if (delay == 1) begin
                    drive     <= next_drive;
                    drive_bit <= next_bit;
                end
            end

            // sample the line as it was just before the rising edge
            if (mdc && !mdc_last) begin
                if (bit_index < 0) begin
                    if (line_last) begin
                        ones <= ones + 1;
                    end else begin
                        if (ones >= 32)
                            bit_index <= 1;
                        ones <= 0;
                    end
                end else begin
                    bit_index <= bit_index + 1;
                    if (bit_index <= 13)
                        header <= {header[11:0], line_last};

                    // start bits 01, opcode 10 read or 01 write
                    if (bit_index == 14 && (header[12] != 1'b1 || (opcode != 2'b10 && opcode != 2'b01))) begin
                        bit_index  <= -1;
                        bad_frames <= bad_frames + 1;
                    end else if (opcode == 2'b10 && bit_index >= 14) begin
                        if (bit_index == 14) begin
                            read_data     = read_value(register);
                            last_address  <= address;
                            last_register <= register;
                            next_drive    <= 1'b1;
                            next_bit      <= 1'b0;
                            delay         <= DRIVE_DELAY;
                        end else if (bit_index <= 30) begin
                            next_drive <= 1'b1;
                            next_bit   <= read_data[30 - bit_index];
                            delay      <= DRIVE_DELAY;
                        end else begin
                            next_drive <= 1'b0;
                            next_bit   <= 1'b1;
                            delay      <= DRIVE_DELAY;
                            bit_index  <= -1;
                            reads      <= reads + 1;
                            if (register == 5'd1)
                                status_reads <= status_reads + 1;
                        end
                    end else if (opcode == 2'b01 && bit_index >= 16) begin
                        write_data = {write_data[14:0], line_last};
                        if (bit_index == 31) begin
                            if (register != 5'd1)
                                registers[register] <= write_data;
                            last_address  <= address;
                            last_register <= register;
                            last_write    <= write_data;
                            writes        <= writes + 1;
                            bit_index     <= -1;
                        end
                    end
                end
            end
        end
    end

endmodule
