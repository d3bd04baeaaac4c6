// Data-frame parser for the upload DMA.
// Checks the 8-byte header {type, area, id, offset, count} and the payload
// length, packs each 6-byte point into one 48-bit word of the frame buffer and,
// at the last byte, hands a good frame's slot over to the committer. The two
// slots alternate, so one frame can arrive while the other is being written.
module upload_parser (
    input  wire        clk,
    input  wire        rst,

    input  wire        up_valid,
    output wire        up_ready,
    input  wire [7:0]  up_data,
    input  wire        up_last,

    output reg         buffer_write,
    output reg  [8:0]  buffer_address,
    output reg  [47:0] buffer_data,

    output reg  [1:0]  slot_full,
    input  wire        slot_release,
    input  wire        release_slot,

    output reg         frame_scan_0,
    output reg         frame_area_0,
    output reg  [15:0] frame_id_0,
    output reg  [15:0] frame_offset_0,
    output reg  [7:0]  frame_count_0,
    output reg         frame_scan_1,
    output reg         frame_area_1,
    output reg  [15:0] frame_id_1,
    output reg  [15:0] frame_offset_1,
    output reg  [7:0]  frame_count_1,

    output reg         frame_dropped
);

    localparam [7:0] TYPE_TILE = 8'h10;
    localparam [7:0] TYPE_SCAN = 8'h11;
    localparam MAX_POINTS      = 244;

    reg        slot;
    reg        ready_reg;
    reg [10:0] byte_count;
    reg        in_header;
    reg        past_first_point;
    reg        too_long;
    reg [7:0]  frame_type;
    reg [7:0]  frame_area;
    reg [15:0] frame_id;
    reg [15:0] frame_offset;
    reg [15:0] frame_count;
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
    reg         fields_ok;
    reg         header_ok;
    reg  [10:0] expected_last;
    reg  [10:0] expected_before;
    reg         at_expected_end;

    always @(posedge clk) begin
        frame_end <= {1'b0, frame_offset} + {1'b0, frame_count};
        fields_ok <= (frame_type == TYPE_TILE || frame_type == TYPE_SCAN) &&
                     frame_area[7:1] == 7'd0 &&
                     frame_count != 16'd0 && frame_count <= MAX_POINTS;
        header_ok <= fields_ok && frame_end <= ((frame_type == TYPE_SCAN) ? 17'd32768 : 17'd16384);
        expected_last   <= 11'd7 + {1'b0, frame_count[7:0], 2'b00} + {2'b00, frame_count[7:0], 1'b0};
        expected_before <= 11'd6 + {1'b0, frame_count[7:0], 2'b00} + {2'b00, frame_count[7:0], 1'b0};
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
            slot          <= 1'b0;
            ready_reg     <= 1'b0;
            slot_full     <= 2'b00;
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
                        3'd0: frame_type <= up_data;
                        3'd1: frame_area <= up_data;
                        3'd2: frame_id[15:8] <= up_data;
                        3'd3: frame_id[7:0] <= up_data;
                        3'd4: frame_offset[15:8] <= up_data;
                        3'd5: frame_offset[7:0] <= up_data;
                        3'd6: frame_count[15:8] <= up_data;
                        default: begin
                            frame_count[7:0] <= up_data;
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
                        slot_full[slot] <= 1'b1;
                        slot            <= !slot;
                        if (slot) begin
                            frame_scan_1   <= frame_type[0];
                            frame_area_1   <= frame_area[0];
                            frame_id_1     <= frame_id;
                            frame_offset_1 <= frame_offset;
                            frame_count_1  <= frame_count[7:0];
                        end else begin
                            frame_scan_0   <= frame_type[0];
                            frame_area_0   <= frame_area[0];
                            frame_id_0     <= frame_id;
                            frame_offset_0 <= frame_offset;
                            frame_count_0  <= frame_count[7:0];
                        end
                    end else begin
                        frame_dropped <= 1'b1;
                    end
                end
            end
        end
    end

endmodule
