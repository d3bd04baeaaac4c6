// Transmit MAC. Each frame gets the preamble and SFD, its bytes, zero padding
// to 60 bytes, the FCS and 12 idle byte times. The CRC runs on the line
// register, one cycle behind the input, to keep the builder's byte mux out of
// the CRC path. An error byte from the builder ends the frame without an FCS.
module mac_tx (
    input  wire       io_clk,
    input  wire       rst_io,

    input  wire       tx_valid,
    output wire       tx_ready,
    input  wire [7:0] tx_data,
    input  wire       tx_last,
    input  wire       tx_error,

    output reg        line_en,
    output reg        line_er,
    output reg  [7:0] line_data
);

    localparam [5:0] MIN_BYTES = 6'd60;
    localparam [3:0] GAP_BYTES = 4'd12;

    localparam IDLE     = 3'd0;
    localparam PREAMBLE = 3'd1;
    localparam DATA     = 3'd2;
    localparam PAD      = 3'd3;
    localparam FCS      = 3'd4;
    localparam GAP      = 3'd5;

    reg  [2:0]  state;
    reg  [3:0]  step;
    reg  [5:0]  sent;
    reg         line_counts;
    reg  [31:0] crc;

    wire [31:0] crc_next;
    crc32_byte crc_step (.crc_in(crc), .data(line_data), .crc_out(crc_next));

    assign tx_ready = state == DATA;

    wire [5:0] sent_next = (sent == MIN_BYTES) ? sent : sent + 1'b1;

    always @(posedge io_clk) begin
        if (rst_io) begin
            state       <= IDLE;
            line_en     <= 1'b0;
            line_er     <= 1'b0;
            line_data   <= 8'd0;
            line_counts <= 1'b0;
        end else begin
            // the CRC follows every data and pad byte on the line
            if (line_counts)
                crc <= crc_next;

            case (state)
                IDLE: begin
                    line_en     <= 1'b0;
                    line_er     <= 1'b0;
                    line_data   <= 8'd0;
                    line_counts <= 1'b0;
                    if (tx_valid) begin
                        line_en   <= 1'b1;
                        line_data <= 8'h55;
                        step      <= 4'd1;
                        state     <= PREAMBLE;
                    end
                end

                PREAMBLE: begin
                    step      <= step + 1'b1;
                    line_data <= (step == 4'd7) ? 8'hD5 : 8'h55;
                    if (step == 4'd7) begin
                        crc   <= 32'hFFFFFFFF;
                        sent  <= 6'd0;
                        state <= DATA;
                    end
                end

                DATA:
                    if (tx_valid) begin
                        line_data   <= tx_data;
                        line_er     <= tx_error;
                        line_counts <= !tx_error;
                        sent        <= sent_next;
                        if (tx_last) begin
                            step  <= 4'd0;
                            state <= tx_error ? GAP :
                                     (sent_next == MIN_BYTES) ? FCS : PAD;
                        end
                    end else begin
                        // an input gap mid-frame goes out as an error byte
                        line_data   <= 8'd0;
                        line_er     <= 1'b1;
                        line_counts <= 1'b0;
                    end

                PAD: begin
                    line_data   <= 8'd0;
                    line_er     <= 1'b0;
                    line_counts <= 1'b1;
                    sent        <= sent_next;
                    if (sent_next == MIN_BYTES)
                        state <= FCS;
                end

                FCS: begin
                    line_er     <= 1'b0;
                    line_counts <= 1'b0;
                    step        <= step + 1'b1;
                    case (step[1:0])
                        2'd0:    line_data <= ~crc_next[7:0];
                        2'd1:    line_data <= ~crc[15:8];
                        2'd2:    line_data <= ~crc[23:16];
                        default: line_data <= ~crc[31:24];
                    endcase
                    if (step[1:0] == 2'd3) begin
                        step  <= 4'd0;
                        state <= GAP;
                    end
                end

                default: begin
                    line_en     <= 1'b0;
                    line_er     <= 1'b0;
                    line_data   <= 8'd0;
                    line_counts <= 1'b0;
                    step        <= step + 1'b1;
                    if (step == GAP_BYTES - 1'b1)
                        state <= IDLE;
                end
            endcase
        end
    end

endmodule
