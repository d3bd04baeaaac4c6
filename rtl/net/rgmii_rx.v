// RGMII receive: nibble pairs to bytes, and the in-band link status
module rgmii_rx (
    input  wire       rx_clk,
    input  wire       rst_rx,
    input  wire [3:0] rxd_rise,
    input  wire [3:0] rxd_fall,
    input  wire       ctl_rise,
    input  wire       ctl_fall,
    output reg        rx_dv,
    output reg        rx_er,
    output reg  [7:0] rx_data,
    output reg        link_up,
    output reg  [1:0] link_speed,
    output reg        link_duplex
);

    always @(posedge rx_clk)
        rx_data <= {rxd_fall, rxd_rise};

    // RX_CTL carries DV on the rising edge and DV xor ER on the falling edge
    always @(posedge rx_clk) begin
        if (rst_rx) begin
            rx_dv <= 1'b0;
            rx_er <= 1'b0;
        end else begin
            rx_dv <= ctl_rise;
            rx_er <= ctl_rise ^ ctl_fall;
        end
    end

    // in-band status, valid only between frames
    always @(posedge rx_clk) begin
        if (rst_rx) begin
            link_up     <= 1'b0;
            link_speed  <= 2'd0;
            link_duplex <= 1'b0;
        end else if (!ctl_rise && !ctl_fall) begin
            link_up     <= rxd_rise[0];
            link_speed  <= rxd_rise[2:1];
            link_duplex <= rxd_rise[3];
        end
    end

endmodule
