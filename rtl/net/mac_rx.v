// Receive MAC. We strip the preamble, run the CRC over the frame and write
// every byte except the FCS into the frame queue, five bytes behind the wire.
// Two cycles after the carrier drops, a good frame is committed and anything
// else is rewound, as is a frame cut by a reset, so the io side only ever
// reads frames that passed. Commit, rewind and the counter pulses all leave
// registers, which keeps the rx reset net and the CRC compare out of the
// queue's write logic.
module mac_rx (
    input  wire       rx_clk,
    input  wire       rst_rx,
    input  wire       rx_dv,
    input  wire       rx_er,
    input  wire [7:0] rx_data,

    output reg        wr_valid,
    input  wire       wr_ready,
    output reg  [7:0] wr_data,
    output reg        wr_commit,
    output reg        wr_rewind,

    output reg        count_good,
    output reg        count_crc_error,
    output reg        count_too_long,
    output reg        count_too_short,
    output reg        count_overflow
);

    localparam [31:0] CRC_RESIDUE = 32'hDEBB20E3;
    localparam [10:0] MIN_FRAME   = 11'd64;
    localparam [10:0] MAX_FRAME   = 11'd1522;

    localparam IDLE     = 2'd0;
    localparam PREAMBLE = 2'd1;
    localparam DATA     = 2'd2;
    localparam SKIP     = 2'd3;

    reg  [1:0]  state;
    reg  [31:0] crc;
    reg  [31:0] delay;
    reg  [10:0] length;
    reg         error_seen;
    reg         overflow;

    wire [31:0] crc_next;
    crc32_byte crc_step (.crc_in(crc), .data(rx_data), .crc_out(crc_next));

    // the byte leaving the delay line is never part of the FCS
    wire take = (state == DATA) && rx_dv && (length >= 11'd4) &&
                (length < MAX_FRAME) && !overflow;

    // End of frame. The last byte is written in this same cycle, so its
    // queue space is part of the verdict, which is registered before the
    // commit or rewind goes out.
    wire frame_end  = (state == DATA) && !rx_dv;
    wire lost_byte  = overflow || (wr_valid && !wr_ready);
    wire too_long   = length > MAX_FRAME;
    wire too_short  = length < MIN_FRAME;
    wire crc_bad    = (crc != CRC_RESIDUE) || error_seen;
    wire good       = !too_long && !too_short && !crc_bad && !lost_byte;

    always @(posedge rx_clk) begin
        if (rst_rx) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE:
                    if (rx_dv)
                        state <= (rx_data == 8'h55) ? PREAMBLE :
                                 (rx_data == 8'hD5) ? DATA : SKIP;
                PREAMBLE:
                    if (!rx_dv)
                        state <= IDLE;
                    else if (rx_data == 8'hD5)
                        state <= DATA;
                    else if (rx_data != 8'h55)
                        state <= SKIP;
                DATA:
                    if (!rx_dv)
                        state <= IDLE;
                default:
                    if (!rx_dv)
                        state <= IDLE;
            endcase
        end
    end

    // frame datapath
    always @(posedge rx_clk) begin
        if (state != DATA) begin
            crc        <= 32'hFFFFFFFF;
            length     <= 11'd0;
            error_seen <= rx_er;
            overflow   <= 1'b0;
        end else begin
            if (rx_dv) begin
                crc   <= crc_next;
                delay <= {delay[23:0], rx_data};
                if (length != 11'h7FF)
                    length <= length + 1'b1;
                if (rx_er)
                    error_seen <= 1'b1;
            end
            if (wr_valid && !wr_ready)
                overflow <= 1'b1;
        end
    end

    // verdict, one cycle after the frame end
    reg ending;
    reg ending_good;
    reg ending_too_long;
    reg ending_too_short;
    reg ending_crc_error;
    reg ending_overflow;

    always @(posedge rx_clk) begin
        ending           <= frame_end && !rst_rx;
        ending_good      <= good;
        ending_too_long  <= too_long;
        ending_too_short <= !too_long && too_short;
        ending_crc_error <= !too_long && !too_short && crc_bad;
        ending_overflow  <= !too_long && !too_short && !crc_bad && lost_byte;
    end

    // Queue writes. The rewind of a reset is registered like the others, so it
    // lasts from the second cycle of the reset to the first cycle after it. That
    // is safe because the MAC writes nothing from the second cycle of a reset,
    // and the next frame's first byte is written six cycles after the release
    // at the earliest.
    always @(posedge rx_clk) begin
        wr_data <= delay[31:24];
        if (rst_rx) begin
            wr_valid  <= 1'b0;
            wr_commit <= 1'b0;
            wr_rewind <= 1'b1;
        end else begin
            wr_valid  <= take;
            wr_commit <= ending && ending_good;
            wr_rewind <= ending && !ending_good;
        end
    end

    // Counter pulses. They take no reset of their own, because ending is already
    // cleared by the reset, and a verdict that is out when the reset arrives
    // must still be counted.
    always @(posedge rx_clk) begin
        count_good      <= ending && ending_good;
        count_too_long  <= ending && ending_too_long;
        count_too_short <= ending && ending_too_short;
        count_crc_error <= ending && ending_crc_error;
        count_overflow  <= ending && ending_overflow;
    end

endmodule
