// RX clock watchdog: a divided RX clock toggle must change within the limit
module rx_watchdog #(
    parameter LIMIT_CYCLES = 50
) (
    input  wire clk,
    input  wire rst,
    input  wire rx_toggle,
    output reg  rx_running,
    output reg  stop_event
);

    wire toggle_sync;
    reg  toggle_last;
    reg  [15:0] quiet;

    sync_bits #(.WIDTH(1)) sync_toggle (
        .clk(clk), .rst(rst), .in(rx_toggle), .out(toggle_sync)
    );

    always @(posedge clk) begin
        if (rst) begin
            toggle_last <= 1'b0;
            quiet       <= 16'd0;
            rx_running  <= 1'b0;
            stop_event  <= 1'b0;
        end else begin
            toggle_last <= toggle_sync;
            stop_event  <= 1'b0;
            if (toggle_sync != toggle_last) begin
                quiet      <= 16'd0;
                rx_running <= 1'b1;
            end else if (quiet == LIMIT_CYCLES - 1) begin
                if (rx_running)
                    stop_event <= 1'b1;
                rx_running <= 1'b0;
            end else begin
                quiet <= quiet + 1'b1;
            end
        end
    end

endmodule
