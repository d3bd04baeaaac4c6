// Data-frame parser for the upload DMA.
// Checks the 8-byte header {type, area, id, offset, count} and the payload
// length, packs each 6-byte point into one 48-bit word of the frame buffer and,
// at the last byte, hands a good frame's slot over to the committer. The four
// slots are filled in turn, so frames keep arriving while up to three wait or
// are being written.
module upload_parser (
    input  wire        clk,
    input  wire        rst,

    input  wire        up_valid,
    output wire        up_ready,
    input  wire [7:0]  up_data,
    input  wire        up_last,

    output reg         buffer_write,
    output reg  [9:0]  buffer_address,
    output reg  [47:0] buffer_data,

    output reg  [3:0]  slot_full,
    input  wire        slot_release,
    input  wire [1:0]  release_slot,

    // frame fields by slot, slot 0 in the low bits
    output reg  [3:0]  frame_scan,
    output reg  [3:0]  frame_area,
    output reg  [63:0] frame_id,
    output reg  [63:0] frame_offset,
    output reg  [31:0] frame_count,
    output reg  [63:0] frame_high,
    output reg  [59:0] frame_last,

    output reg         frame_dropped
);

    localparam [7:0] TYPE_TILE = 8'h10;
    localparam [7:0] TYPE_SCAN = 8'h11;
    localparam MAX_POINTS      = 244;

    reg [1:0]  slot;
    reg        ready_reg;
    reg [10:0] byte_count;
    reg        in_header;
    reg        past_first_point;
    reg        too_long;
    reg [7:0]  header_type;
    reg [7:0]  header_area;
    reg [15:0] header_id;
    reg [15:0] header_offset;
    reg [15:0] header_count;
    reg [2:0]  point_byte;
    reg [39:0] point_shift;
    reg [7:0]  point_index;

    assign up_ready = ready_reg && !slot_full[slot];
    wire take = up_valid && up_ready;

    // The checks are registered. A good frame has at least one point, so its last
    // byte comes six cycles or more after the header, when they have settled.
    // at_expected_end tells whether the byte now waiting is the one the count
    // calls for, so it looks ahead one byte whenever a byte is taken.
    reg  [16:0] frame_end;
    reg  [14:0] last_point;
    reg         fields_ok;
    reg         header_ok;
    reg  [10:0] expected_last;
    reg  [10:0] expected_before;
    reg         at_expected_end;

    always @(posedge clk) begin
        frame_end <= {1'b0, header_offset} + {1'b0, header_count};
        last_point <= header_offset[14:0] + header_count[14:0] - 15'd1;
        fields_ok <= (header_type == TYPE_TILE || header_type == TYPE_SCAN) &&
                     header_area[7:1] == 7'd0 &&
                     header_count != 16'd0 && header_count <= MAX_POINTS;
        header_ok <= fields_ok && frame_end <= ((header_type == TYPE_SCAN) ? 17'd32768 : 17'd16384);
        expected_last   <= 11'd7 + {1'b0, header_count[7:0], 2'b00} + {2'b00, header_count[7:0], 1'b0};
        expected_before <= 11'd6 + {1'b0, header_count[7:0], 2'b00} + {2'b00, header_count[7:0], 1'b0};
        if (rst || (take && up_last))
            at_expected_end <= 1'b0;
        else if (take)
            at_expected_end <= byte_count == expected_before;
        else
            at_expected_end <= byte_count == expected_last;
    end

    wire frame_good = header_ok && past_first_point && at_expected_end && !too_long;

    always @(posedge clk) begin
        if (rst) begin
            slot          <= 2'd0;
            ready_reg     <= 1'b0;
            slot_full     <= 4'b0000;
            byte_count    <= 11'd0;
            in_header     <= 1'b1;
            past_first_point <= 1'b0;
            too_long      <= 1'b0;
            point_byte    <= 3'd0;
            point_index   <= 8'd0;
            buffer_write  <= 1'b0;
            frame_dropped <= 1'b0;
        end else begin
            ready_reg     <= 1'b1;
            buffer_write  <= take && !in_header && point_byte == 3'd5;
            frame_dropped <= 1'b0;

            if (slot_release)
                slot_full[release_slot] <= 1'b0;

            if (take) begin
                if (byte_count == 11'h7FF)
                    too_long <= 1'b1;
                else
                    byte_count <= byte_count + 11'd1;
                // the byte after this one is past the first point
                if (byte_count == 11'd12)
                    past_first_point <= 1'b1;

                if (in_header) begin
                    case (byte_count[2:0])
                        3'd0: header_type <= up_data;
                        3'd1: header_area <= up_data;
                        3'd2: header_id[15:8] <= up_data;
                        3'd3: header_id[7:0] <= up_data;
                        3'd4: header_offset[15:8] <= up_data;
                        3'd5: header_offset[7:0] <= up_data;
                        3'd6: header_count[15:8] <= up_data;
                        default: begin
                            header_count[7:0] <= up_data;
                            in_header        <= 1'b0;
                        end
                    endcase
                end else begin
                    point_shift <= {point_shift[31:0], up_data};
                    if (point_byte == 3'd5) begin
                        point_byte     <= 3'd0;
                        point_index    <= point_index + 8'd1;
                        buffer_address <= {slot, point_index};
                        buffer_data    <= {point_shift, up_data};
                    end else begin
                        point_byte <= point_byte + 3'd1;
                    end
                end

                if (up_last) begin
                    byte_count  <= 11'd0;
                    in_header   <= 1'b1;
                    past_first_point <= 1'b0;
                    too_long    <= 1'b0;
                    point_byte  <= 3'd0;
                    point_index <= 8'd0;
                    if (frame_good) begin
                        slot_full[slot]               <= 1'b1;
                        slot                          <= slot + 2'd1;
                        frame_scan[slot]              <= header_type[0];
                        frame_area[slot]              <= header_area[0];
                        frame_id[16 * slot +: 16]     <= header_id;
                        frame_offset[16 * slot +: 16] <= header_offset;
                        frame_count[8 * slot +: 8]    <= header_count[7:0];
                        frame_high[16 * slot +: 16]   <= frame_end[15:0];
                        frame_last[15 * slot +: 15]   <= last_point;
                    end else begin
                        frame_dropped <= 1'b1;
                    end
                end
            end
        end
    end

endmodule
