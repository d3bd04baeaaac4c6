// MDIO management master (IEEE 802.3 clause 22) with a link poll.
// MDC runs at clk / (2 * HALF_PERIOD). The poll reads the PHY's basic status
// register twice, because its link bit latches low, and keeps the second value.
module mdio_master #(
    parameter HALF_PERIOD  = 10,
    parameter POLL_CYCLES  = 50000
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        command_start,
    input  wire        command_read,
    input  wire [4:0]  command_phy,
    input  wire [4:0]  command_register,
    input  wire [15:0] command_data,
    output reg         busy,
    output reg  [15:0] read_data,

    input  wire        poll_enable,
    output reg         link_up,
    output reg         poll_start,
    output reg         poll_done,

    output reg         mdc,
    output reg         mdio_out,
    output reg         mdio_oe,
    input  wire        mdio_in
);

    reg [7:0]  divider;
    reg [6:0]  bit_count;
    reg [63:0] frame;
    reg        frame_read;
    reg [15:0] shift_in;
    reg        running;
    reg        from_poll;
    reg        poll_second;
    reg [31:0] poll_timer;
    reg [4:0]  poll_phy;
    reg        pending_user;
    reg        pending_read;
    reg [4:0]  pending_phy;
    reg [4:0]  pending_register;
    reg [15:0] pending_data;

    // 32 preamble ones, start, op, addresses, turnaround and data
    function [63:0] make_frame(input read, input [4:0] phy, input [4:0] register, input [15:0] data);
        make_frame = {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, phy, register,
                      read ? 2'b11 : 2'b10, read ? 16'hFFFF : data};
    endfunction

    always @(posedge clk) begin
        if (rst) begin
            divider      <= 8'd0;
            bit_count    <= 7'd0;
            running      <= 1'b0;
            busy         <= 1'b0;
            read_data    <= 16'd0;
            link_up      <= 1'b0;
            mdc          <= 1'b0;
            mdio_out     <= 1'b1;
            mdio_oe      <= 1'b0;
            poll_timer   <= 32'd0;
            poll_second  <= 1'b0;
            poll_phy     <= 5'd0;
            pending_user <= 1'b0;
            poll_start   <= 1'b0;
            poll_done    <= 1'b0;
        end else begin
            poll_start <= 1'b0;
            poll_done  <= 1'b0;
            if (command_start && !pending_user) begin
                pending_user     <= 1'b1;
                pending_read     <= command_read;
                pending_phy      <= command_phy;
                pending_register <= command_register;
                pending_data     <= command_data;
                busy             <= 1'b1;
            end

            if (poll_timer != 32'd0)
                poll_timer <= poll_timer - 1'b1;

            if (!running) begin
                mdc <= 1'b0;
                mdio_oe <= 1'b0;
                if (pending_user) begin
                    frame      <= make_frame(pending_read, pending_phy, pending_register, pending_data);
                    frame_read <= pending_read;
                    from_poll  <= 1'b0;
                    poll_phy   <= pending_phy;
                    running    <= 1'b1;
                    bit_count  <= 7'd0;
                    divider    <= 8'd0;
                end else if (poll_enable && (poll_timer == 32'd0 || poll_second)) begin
                    poll_start <= !poll_second;
                    frame      <= make_frame(1'b1, poll_phy, 5'd1, 16'd0);
                    frame_read <= 1'b1;
                    from_poll  <= 1'b1;
                    running    <= 1'b1;
                    bit_count  <= 7'd0;
                    divider    <= 8'd0;
                end
            end else if (divider == HALF_PERIOD - 1) begin
                divider <= 8'd0;
                mdc <= ~mdc;
                if (!mdc) begin
                    // rising edge: the PHY samples, and we sample its data
                    if (bit_count >= 7'd48)
                        shift_in <= {shift_in[14:0], mdio_in};
                end else begin
                    // falling edge: next bit out
                    bit_count <= bit_count + 1'b1;
                    if (bit_count == 7'd64) begin
                        running <= 1'b0;
                        mdio_oe <= 1'b0;
                        if (from_poll) begin
                            poll_second <= ~poll_second;
                            if (poll_second) begin
                                link_up    <= shift_in[2];
                                poll_done  <= 1'b1;
                                poll_timer <= POLL_CYCLES;
                            end
                        end else begin
                            if (frame_read)
                                read_data <= shift_in;
                            pending_user <= 1'b0;
                            busy         <= 1'b0;
                        end
                    end else begin
                        mdio_out <= frame[63];
                        frame    <= {frame[62:0], 1'b1};
                        mdio_oe  <= !(frame_read && bit_count >= 7'd46);
                    end
                end
            end else begin
                divider <= divider + 1'b1;
            end
        end
    end

endmodule
