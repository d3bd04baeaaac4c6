// RX in-band link status and frame activity into ctrl. A status value is
// taken only when two successive synchronized samples agree.
module link_status_sync (
    input  wire       ctrl_clk,
    input  wire       rst_ctrl,
    input  wire       rx_link_up,
    input  wire [1:0] rx_link_speed,
    input  wire       rx_link_duplex,
    input  wire       rx_frame_toggle,

    output reg        link_up,
    output reg  [1:0] link_speed,
    output reg        link_duplex,
    output wire       frame_toggle
);

    wire [3:0] status_seen;
    reg  [3:0] status_last;

    sync_bits #(.WIDTH(5)) sync_status (
        .clk(ctrl_clk), .rst(rst_ctrl),
        .in({rx_frame_toggle, rx_link_duplex, rx_link_speed, rx_link_up}),
        .out({frame_toggle, status_seen})
    );

    always @(posedge ctrl_clk) begin
        if (rst_ctrl) begin
            status_last <= 4'd0;
            link_up     <= 1'b0;
            link_speed  <= 2'd0;
            link_duplex <= 1'b0;
        end else begin
            status_last <= status_seen;
            if (status_seen == status_last)
                {link_duplex, link_speed, link_up} <= status_seen;
        end
    end

endmodule
