// Stand-in for novella_knn_top in the testbench self-test: answers ARP and register messages
`timescale 1ns / 1fs

module novella_knn_top #(
    parameter SIM_SHORT = 0
) (
    input  wire        clk_25m,
    input  wire        board_reset_n,
    input  wire        phy_rxc,
    input  wire        phy_rx_ctl,
    input  wire [3:0]  phy_rxd,
    output reg         phy_txc,
    output reg         phy_tx_ctl,
    output reg  [3:0]  phy_txd,
    output wire        phy_mdc,
    inout  wire        phy_mdio,
    output reg         phy_reset_n,
    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    output wire [1:0]  sdram_dqm,
    inout  wire [15:0] sdram_dq
);

    // the PLLs exist so that the testbench can unlock them
    wire io_clk, core_clk, ctrl_clk, lock_io, lock_core, lock_ctrl;
    EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(5), .CLKOP_DIV(6), .FEEDBK_PATH("INT_OP")) pll_io (
        .CLKI(clk_25m), .RST(1'b0), .STDBY(1'b0), .CLKOP(io_clk), .LOCK(lock_io));
    EHXPLLL #(.CLKI_DIV(5), .CLKFB_DIV(18), .CLKOP_DIV(8), .FEEDBK_PATH("INT_OP")) pll_core (
        .CLKI(clk_25m), .RST(1'b0), .STDBY(1'b0), .CLKOP(core_clk), .LOCK(lock_core));
    EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(2), .CLKOP_DIV(12), .FEEDBK_PATH("INT_OP")) pll_ctrl (
        .CLKI(clk_25m), .RST(1'b0), .STDBY(1'b0), .CLKOP(ctrl_clk), .LOCK(lock_ctrl));

    assign phy_mdc = 1'b0;
    assign sdram_clk = 1'b0;
    assign sdram_cke = 1'b0;
    assign sdram_cs_n = 1'b1;
    assign sdram_ras_n = 1'b1;
    assign sdram_cas_n = 1'b1;
    assign sdram_we_n = 1'b1;
    assign sdram_ba = 2'b00;
    assign sdram_a = 13'd0;
    assign sdram_dqm = 2'b11;

    initial begin
        phy_reset_n = 1'b0;
        phy_txc = 1'b0;
        phy_tx_ctl = 1'b0;
        phy_txd = 4'd0;
        #5000 phy_reset_n = 1'b1;
    end

    function [31:0] crc_byte(input [31:0] crc, input [7:0] data);
        integer bit_index;
        reg [31:0] value;
        begin
            value = crc ^ {24'd0, data};
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                value = value[0] ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
            crc_byte = value;
        end
    endfunction

    // receive
    reg [7:0] rx [0:2047];
    integer   rx_count = 0;
    reg       in_frame = 1'b0;
    reg       seen_sfd = 1'b0;
    reg [3:0] low_nibble;
    reg       rise_dv;
    reg [31:0] rx_crc;
    reg [7:0] queue [0:8*2048-1];
    integer   queued = 0;
    integer   handled = 0;

    always @(posedge phy_rxc) begin
        low_nibble = phy_rxd;
        rise_dv = phy_rx_ctl;
    end

    always @(negedge phy_rxc) begin : receive
        reg [7:0] value;
        integer index;
        value = {phy_rxd, low_nibble};
        if (rise_dv) begin
            if (!in_frame) begin
                in_frame = 1'b1;
                seen_sfd = 1'b0;
                rx_count = 0;
                rx_crc = 32'hFFFFFFFF;
            end
            if (!seen_sfd) begin
                if (value == 8'hD5)
                    seen_sfd = 1'b1;
            end else begin
                rx[rx_count] = value;
                rx_count = rx_count + 1;
                rx_crc = crc_byte(rx_crc, value);
            end
            if (rise_dv ^ phy_rx_ctl)
                rx_crc = 0;
        end else if (in_frame) begin
            in_frame = 1'b0;
            if (seen_sfd && rx_crc == 32'hDEBB20E3 && rx_count >= 64 && lock_io) begin
                for (index = 0; index < rx_count; index = index + 1)
                    queue[(queued % 8) * 2048 + index] = rx[index];
                queued = queued + 1;
            end
        end
    end

    // reply
    reg [7:0] tx [0:2047];
    integer   tx_count;
    reg [47:0] host_mac;
    reg [31:0] host_ip;
    reg [15:0] host_port;
    localparam [47:0] MAC = 48'h024E4B4E4E01;
    localparam [31:0] IP = 32'hC0A80A02;

    function [31:0] register(input [15:0] address);
        case (address)
            16'h0000: register = 32'h4E4B4E4E;
            16'h0020: register = 32'h00000003;
            default: register = 32'h00000000;
        endcase
    endfunction

    task put(input integer at, input [7:0] value);
        tx[at] = value;
    endtask

    task put16(input integer at, input [15:0] value);
        begin
            tx[at] = value[15:8];
            tx[at + 1] = value[7:0];
        end
    endtask

    task udp_reply(input integer payload_bytes);
        integer i;
        reg [31:0] sum;
        begin
            for (i = 0; i < 6; i = i + 1) begin
                tx[i] = host_mac[47 - 8 * i -: 8];
                tx[6 + i] = MAC[47 - 8 * i -: 8];
            end
            put16(12, 16'h0800);
            put(14, 8'h45);
            put(15, 8'h00);
            put16(16, 28 + payload_bytes);
            put16(18, 16'h0000);
            put16(20, 16'h4000);
            put(22, 8'd64);
            put(23, 8'd17);
            put16(24, 16'h0000);
            put16(26, IP[31:16]);
            put16(28, IP[15:0]);
            put16(30, host_ip[31:16]);
            put16(32, host_ip[15:0]);
            sum = 0;
            for (i = 14; i < 34; i = i + 2)
                sum = sum + {tx[i], tx[i + 1]};
            sum = sum[15:0] + sum[31:16];
            sum = sum[15:0] + sum[31:16];
            put16(24, ~sum[15:0]);
            put16(34, 16'h4E4E);
            put16(36, host_port);
            put16(38, 8 + payload_bytes);
            put16(40, 16'h0000);
            tx_count = 42 + payload_bytes;
            while (tx_count < 60) begin
                tx[tx_count] = 8'h00;
                tx_count = tx_count + 1;
            end
        end
    endtask

    always begin : respond
        integer n;
        integer i;
        reg [31:0] value;
        wait (handled != queued);
        for (i = 0; i < 2048; i = i + 1)
            rx[i] = queue[(handled % 8) * 2048 + i];
        handled = handled + 1;
        tx_count = 0;
        if ({rx[12], rx[13]} == 16'h0806 && {rx[38], rx[39], rx[40], rx[41]} == IP) begin
            for (i = 0; i < 6; i = i + 1) begin
                tx[i] = rx[6 + i];
                tx[6 + i] = MAC[47 - 8 * i -: 8];
                tx[22 + i] = MAC[47 - 8 * i -: 8];
                tx[32 + i] = rx[22 + i];
            end
            put16(12, 16'h0806);
            put16(14, 16'h0001);
            put16(16, 16'h0800);
            put(18, 8'd6);
            put(19, 8'd4);
            put16(20, 16'h0002);
            put16(28, IP[31:16]);
            put16(30, IP[15:0]);
            for (i = 0; i < 4; i = i + 1)
                tx[38 + i] = rx[28 + i];
            tx_count = 60;
            for (i = 42; i < 60; i = i + 1)
                tx[i] = 8'h00;
        end else if ({rx[12], rx[13]} == 16'h0800 && {rx[36], rx[37]} == 16'h4E4E &&
                     {rx[0], rx[1], rx[2], rx[3], rx[4], rx[5]} == MAC) begin
            host_mac = {rx[6], rx[7], rx[8], rx[9], rx[10], rx[11]};
            host_ip = {rx[26], rx[27], rx[28], rx[29]};
            host_port = {rx[34], rx[35]};
            n = rx[43];
            if (rx[42] == 8'h02) begin
                tx[42] = 8'h82;
                tx[43] = n;
                tx[44] = rx[44];
                tx[45] = rx[45];
                for (i = 0; i < n; i = i + 1) begin
                    value = register({rx[46 + 2 * i], rx[47 + 2 * i]});
                    tx[46 + 4 * i] = value[31:24];
                    tx[47 + 4 * i] = value[23:16];
                    tx[48 + 4 * i] = value[15:8];
                    tx[49 + 4 * i] = value[7:0];
                end
                udp_reply(4 + 4 * n);
            end else if (rx[42] == 8'h01) begin
                tx[42] = 8'h81;
                tx[43] = n;
                tx[44] = rx[44];
                tx[45] = rx[45];
                udp_reply(4);
            end
        end
        if (tx_count > 0)
            send_frame;
    end

    // transmit with the data edge-aligned to TXC
    task send_frame;
        integer i;
        reg [31:0] crc;
        reg [7:0] value;
        begin
            crc = 32'hFFFFFFFF;
            for (i = 0; i < tx_count; i = i + 1)
                crc = crc_byte(crc, tx[i]);
            crc = ~crc;
            @(posedge io_clk);
            for (i = 0; i < 8 + tx_count + 4 + 12; i = i + 1) begin
                if (i < 7)
                    value = 8'h55;
                else if (i == 7)
                    value = 8'hD5;
                else if (i < 8 + tx_count)
                    value = tx[i - 8];
                else if (i < 12 + tx_count)
                    value = crc[8 * (i - 8 - tx_count) +: 8];
                else
                    value = 8'h00;
                phy_tx_ctl = i < 12 + tx_count;
                phy_txd = value[3:0];
                phy_txc = 1'b1;
                #4;
                phy_txd = value[7:4];
                phy_txc = 1'b0;
                #4;
            end
            phy_tx_ctl = 1'b0;
        end
    endtask

endmodule
