// Receive parser for Ethernet, ARP, IPv4 and UDP. The first 42 bytes of each
// frame are shifted into a header register, checked over two cycles, and the
// frame is then either passed on as a UDP payload, answered as an ARP request,
// or drained. The descriptor gives the frame length up front, so a datagram
// that runs past the end of its frame is dropped before any payload leaves.
module frame_parser (
    input  wire        io_clk,
    input  wire        rst_io,

    input  wire [47:0] our_mac,
    input  wire [31:0] our_ip,
    input  wire [15:0] our_port,
    input  wire        config_valid,

    input  wire        desc_valid,
    output wire        desc_ready,
    input  wire [10:0] desc_length,
    input  wire        desc_discard,
    input  wire        rx_valid,
    output reg         rx_ready,
    input  wire [7:0]  rx_data,
    input  wire        rx_held,

    output wire        pay_valid,
    input  wire        pay_ready,
    output wire [7:0]  pay_data,
    output wire        pay_first,
    output wire        pay_last,
    output reg  [10:0] pay_length,
    output reg  [47:0] source_mac,
    output reg  [31:0] source_ip,
    output reg  [15:0] source_port,

    output reg         arp_request,
    output reg  [47:0] arp_mac,
    output reg  [31:0] arp_ip,

    output reg         count_not_for_us,
    output reg         count_malformed
);

    localparam HEADER_BYTES = 6'd42;
    localparam [10:0] MIN_LENGTH = 11'd60;

    localparam IDLE    = 3'd0;
    localparam HEADER  = 3'd1;
    localparam CHECK   = 3'd2;
    localparam DECIDE  = 3'd3;
    localparam PAYLOAD = 3'd4;
    localparam DRAIN   = 3'd5;

    reg  [2:0]   state;
    reg  [335:0] header;
    reg  [5:0]   position;
    reg  [10:0]  frame_length;
    reg  [10:0]  remaining;
    reg  [10:0]  pay_remaining;
    reg          first;
    reg  [19:0]  sum;

    wire take = rx_valid && rx_ready;

    // header fields, byte k of the frame at header[(41-k)*8 +: 8]
    wire [47:0] eth_destination = header[335:288];
    wire [47:0] eth_source      = header[287:240];
    wire [15:0] eth_type        = header[239:224];

    wire [7:0]  ip_version_ihl  = header[223:216];
    wire [15:0] ip_total_length = header[207:192];
    wire [13:0] ip_fragment     = header[173:160];
    wire [7:0]  ip_protocol     = header[151:144];
    wire [31:0] ip_source       = header[127:96];
    wire [31:0] ip_destination  = header[95:64];
    wire [15:0] udp_source      = header[63:48];
    wire [15:0] udp_destination = header[47:32];
    wire [15:0] udp_length      = header[31:16];

    wire [15:0] arp_hardware    = header[223:208];
    wire [15:0] arp_protocol    = header[207:192];
    wire [15:0] arp_sizes       = header[191:176];
    wire [15:0] arp_operation   = header[175:160];
    wire [47:0] arp_sender_mac  = header[159:112];
    wire [31:0] arp_sender_ip   = header[111:80];
    wire [31:0] arp_target_ip   = header[31:0];

    // first check cycle
    reg        to_us_mac;
    reg        to_broadcast;
    reg        is_arp;
    reg        is_ipv4;
    reg        arp_match;
    reg        udp_match;
    reg        ip_shape_ok;
    reg        length_ok;
    reg [16:0] sum_folded;

    always @(posedge io_clk) begin
        to_us_mac    <= eth_destination == our_mac;
        to_broadcast <= eth_destination == 48'hFFFF_FFFF_FFFF;
        is_arp       <= eth_type == 16'h0806;
        is_ipv4      <= eth_type == 16'h0800;
        arp_match    <= (arp_hardware == 16'h0001) && (arp_protocol == 16'h0800) &&
                        (arp_sizes == 16'h0604) && (arp_operation == 16'h0001) &&
                        (arp_target_ip == our_ip);
        udp_match    <= (ip_destination == our_ip) && (ip_protocol == 8'd17) &&
                        (udp_destination == our_port);
        ip_shape_ok  <= (ip_version_ihl == 8'h45) && (ip_fragment == 14'd0);
        length_ok    <= (ip_total_length > 16'd28) &&
                        ({6'd0, frame_length} >= {1'b0, ip_total_length} + 17'd14) &&
                        (udp_length == ip_total_length - 16'd20);
        sum_folded   <= {1'b0, sum[15:0]} + {13'd0, sum[19:16]};
    end

    wire checksum_ok = (sum_folded[15:0] + {15'd0, sum_folded[16]}) == 16'hFFFF;

    wire accept_arp  = config_valid && is_arp && (to_us_mac || to_broadcast) && arp_match;
    wire ours_udp    = config_valid && is_ipv4 && to_us_mac && udp_match;
    wire accept_udp  = ours_udp && ip_shape_ok && length_ok && checksum_ok;

    assign desc_ready = (state == IDLE) && !rx_held;

    // payload stream
    assign pay_valid = (state == PAYLOAD) && rx_valid;
    assign pay_data  = rx_data;
    assign pay_first = first;
    assign pay_last  = pay_remaining == 11'd1;

    always @(*) begin
        case (state)
            HEADER:  rx_ready = 1'b1;
            PAYLOAD: rx_ready = pay_ready;
            DRAIN:   rx_ready = 1'b1;
            default: rx_ready = 1'b0;
        endcase
    end

    always @(posedge io_clk) begin
        if (rst_io || rx_held) begin
            state            <= IDLE;
            arp_request      <= 1'b0;
            count_not_for_us <= 1'b0;
            count_malformed  <= 1'b0;
        end else begin
            arp_request      <= 1'b0;
            count_not_for_us <= 1'b0;
            count_malformed  <= 1'b0;

            case (state)
                IDLE:
                    if (desc_valid) begin
                        frame_length <= desc_length;
                        remaining    <= desc_length;
                        position     <= 6'd0;
                        sum          <= 20'd0;
                        if (desc_discard || desc_length < MIN_LENGTH)
                            state <= (desc_length == 11'd0) ? IDLE : DRAIN;
                        else
                            state <= HEADER;
                    end

                HEADER:
                    if (rx_valid) begin
                        header    <= {header[327:0], rx_data};
                        remaining <= remaining - 1'b1;
                        position  <= position + 1'b1;
                        // IPv4 header words are bytes 14 to 33, each added
                        // from the shift register once both bytes are in
                        if (!position[0] && position >= 6'd16 && position <= 6'd34)
                            sum <= sum + {4'd0, header[15:0]};
                        if (position == HEADER_BYTES - 1'b1)
                            state <= CHECK;
                    end

                CHECK:
                    state <= DECIDE;

                DECIDE: begin
                    source_mac    <= eth_source;
                    source_ip     <= ip_source;
                    source_port   <= udp_source;
                    pay_length    <= ip_total_length[10:0] - 11'd28;
                    pay_remaining <= ip_total_length[10:0] - 11'd28;
                    first         <= 1'b1;
                    if (accept_arp) begin
                        arp_request <= 1'b1;
                        arp_mac     <= arp_sender_mac;
                        arp_ip      <= arp_sender_ip;
                    end else if (ours_udp && !accept_udp) begin
                        count_malformed <= 1'b1;
                    end else if (!accept_udp) begin
                        count_not_for_us <= 1'b1;
                    end
                    if (accept_udp)
                        state <= PAYLOAD;
                    else
                        state <= (remaining == 11'd0) ? IDLE : DRAIN;
                end

                PAYLOAD:
                    if (take) begin
                        remaining     <= remaining - 1'b1;
                        pay_remaining <= pay_remaining - 1'b1;
                        first         <= 1'b0;
                        if (pay_last)
                            state <= (remaining == 11'd1) ? IDLE : DRAIN;
                    end

                DRAIN:
                    if (rx_valid) begin
                        remaining <= remaining - 1'b1;
                        if (remaining == 11'd1)
                            state <= IDLE;
                    end

                default:
                    state <= IDLE;
            endcase
        end
    end

endmodule
