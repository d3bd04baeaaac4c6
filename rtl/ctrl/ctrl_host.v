// Host command handling in the control domain. A whole message is collected
// from the host command FIFO and checked for length before anything acts on
// it: register writes and reads go to the register bus in message order and are
// answered, BUILD, BATCH and ABORT go to the sequencer. A message that an io
// reset cuts part-way in is dropped and counted as a bad message. Status records
// from the sequencer are formatted into 32-byte STATUS payloads between messages,
// and also while a command waits for the sequencer, which takes none until its
// status queue has room.
module ctrl_host (
    input  wire         clk,
    input  wire         rst,

    // host commands, {last, byte}, and the command FIFO's hold
    input  wire         in_valid,
    output wire         in_ready,
    input  wire [8:0]   in_data,
    input  wire         in_held,

    // engine messages, {last, byte}
    output reg          out_valid,
    input  wire         out_ready,
    output reg  [8:0]   out_data,

    // register bus
    output reg          reg_write,
    output reg  [15:0]  reg_address,
    output reg  [31:0]  reg_write_data,
    input  wire [31:0]  reg_read_data,

    // sequencer commands
    output reg          cmd_valid,
    input  wire         cmd_ready,
    output reg  [1:0]   cmd_op,
    output wire [7:0]   cmd_area,
    output wire [15:0]  cmd_tile,
    output wire [15:0]  cmd_count,
    output wire [7:0]   cmd_depth,
    output wire [15:0]  cmd_batch,
    output wire [15:0]  cmd_scan,
    output wire [15:0]  cmd_length,
    output wire [7:0]   cmd_k,
    output wire [287:0] cmd_rotation,
    output wire [95:0]  cmd_translation,

    // status records
    input  wire         status_valid,
    output reg          status_ready,
    input  wire [163:0] status_record,
    input  wire [15:0]  aborts_total,
    input  wire [15:0]  refused_total,

    output reg          count_bad_message
);

    localparam T_REG_WRITE = 8'h01;
    localparam T_REG_READ  = 8'h02;
    localparam T_BUILD     = 8'h20;
    localparam T_BATCH     = 8'h21;
    localparam T_ABORT     = 8'h22;

    // message store: the first 60 bytes as fields, the whole message in a buffer
    reg [7:0] head [0:59];
    reg [7:0] body [0:511];
    reg [8:0] length;
    reg       overflow;

    wire [7:0] msg_type  = head[0];
    wire [7:0] msg_count = head[1];

    assign cmd_area   = head[1];
    assign cmd_tile   = (msg_type == T_BUILD) ? {head[2], head[3]} : {head[4], head[5]};
    assign cmd_count  = {head[4], head[5]};
    assign cmd_depth  = head[6];
    assign cmd_batch  = {head[2], head[3]};
    assign cmd_scan   = {head[6], head[7]};
    assign cmd_length = {head[8], head[9]};
    assign cmd_k      = head[10];

    genvar g;
    generate
        for (g = 0; g < 9; g = g + 1) begin : rotation_fields
            assign cmd_rotation[(8 - g) * 32 +: 32] =
                {head[12 + 4 * g], head[13 + 4 * g], head[14 + 4 * g], head[15 + 4 * g]};
        end
        for (g = 0; g < 3; g = g + 1) begin : translation_fields
            assign cmd_translation[(2 - g) * 32 +: 32] =
                {head[48 + 4 * g], head[49 + 4 * g], head[50 + 4 * g], head[51 + 4 * g]};
        end
    endgenerate

    wire [9:0] write_length = 10'd4 + {msg_count, 2'b00} + {1'b0, msg_count, 1'b0};
    wire [9:0] read_length  = 10'd4 + {1'b0, msg_count, 1'b0};
    wire count_in_range = (msg_count >= 8'd1) && (msg_count <= 8'd64);
    wire length_good =
        !overflow && (
        (msg_type == T_REG_WRITE && count_in_range && {1'b0, length} == write_length) ||
        (msg_type == T_REG_READ  && count_in_range && {1'b0, length} == read_length) ||
        (msg_type == T_BUILD && length == 9'd8) ||
        (msg_type == T_BATCH && length == 9'd60) ||
        (msg_type == T_ABORT && length == 9'd4));

    // states
    localparam S_COLLECT  = 4'd0;
    localparam S_DECIDE   = 4'd1;
    localparam S_COMMAND  = 4'd2;
    localparam S_REG_NEXT = 4'd3;
    localparam S_REG_LOAD = 4'd4;
    localparam S_REG_DO   = 4'd5;
    localparam S_REPLY    = 4'd6;
    localparam S_STATUS   = 4'd7;
    localparam S_REG_DATA = 4'd8;

    reg [3:0]  state;
    reg [6:0]  entry;
    reg [8:0]  read_pointer;
    reg [2:0]  byte_index;
    reg        load_phase;
    reg [47:0] entry_bytes;
    reg [7:0]  body_byte;
    reg [2:0]  reply_index;
    reg [31:0] reply_word;
    reg        reply_last;
    reg [4:0]  status_index;
    reg [255:0] status_bytes;
    reg        message_done;
    reg        command_set_aside;

    // no byte is taken while the FIFO holds, although its output register can
    // still show one in the first cycle of the hold
    assign in_ready = (state == S_COLLECT) && !message_done && !in_held;

    always @(posedge clk) begin
        body_byte <= body[read_pointer];
    end

    always @(posedge clk) begin
        if (in_valid && in_ready && !length[8] && length < 9'd60)
            head[length[5:0]] <= in_data[7:0];
        if (in_valid && in_ready && !overflow)
            body[length] <= in_data[7:0];
    end

    // status payload from a queued record
    wire [15:0] st_dropped_queries   = status_record[163:148];
    wire [19:0] st_dropped_neighbors = status_record[147:128];
    wire [2:0]  st_kind   = status_record[127:125];
    wire [3:0]  st_code   = status_record[124:121];
    wire [7:0]  st_copy   = status_record[120:113];
    wire [15:0] st_id     = status_record[112:97];
    wire [15:0] st_tile   = status_record[96:81];
    wire [31:0] st_count  = status_record[80:49];
    wire [15:0] st_frames = status_record[48:33];
    wire [3:0]  st_depth  = status_record[32:29];
    wire [28:0] st_unused = status_record[28:0];

    reg [15:0] aborts_reported;
    reg [15:0] refused_reported;

    wire [255:0] status_payload = {8'hA0, 5'd0, st_kind, 4'd0, st_code, st_copy, st_id, st_tile,
                                   st_count, st_frames, 4'd0, st_depth, 8'd0,
                                   aborts_total - aborts_reported, refused_total - refused_reported,
                                   16'd0, st_dropped_queries, 12'd0, st_dropped_neighbors, 32'd0};

    always @(posedge clk) begin
        if (rst) begin
            state             <= S_COLLECT;
            length            <= 9'd0;
            overflow          <= 1'b0;
            message_done      <= 1'b0;
            command_set_aside <= 1'b0;
            out_valid         <= 1'b0;
            reg_write         <= 1'b0;
            cmd_valid         <= 1'b0;
            status_ready      <= 1'b0;
            count_bad_message <= 1'b0;
            aborts_reported   <= 16'd0;
            refused_reported  <= 16'd0;
        end else begin
            reg_write         <= 1'b0;
            status_ready      <= 1'b0;
            count_bad_message <= 1'b0;
            if (out_valid && out_ready)
                out_valid <= 1'b0;

            case (state)
            S_COLLECT: begin
                if (in_held && length != 9'd0 && !message_done) begin
                    // The hold means an io reset emptied the FIFO under this message,
                    // so its tail will never come. Drop it to keep the next message whole.
                    count_bad_message <= 1'b1;
                    length            <= 9'd0;
                    overflow          <= 1'b0;
                end else if (in_valid && in_ready) begin
                    if (length == 9'd511)
                        overflow <= 1'b1;
                    else
                        length <= length + 1'b1;
                    if (in_data[8])
                        message_done <= 1'b1;
                end else if (message_done) begin
                    state <= S_DECIDE;
                end else if (status_valid && length == 9'd0 && !status_ready) begin
                    // statuses go out between messages
                    status_bytes     <= status_payload;
                    aborts_reported  <= aborts_total;
                    refused_reported <= refused_total;
                    status_ready     <= 1'b1;
                    status_index     <= 5'd0;
                    state            <= S_STATUS;
                end
            end

            S_DECIDE: begin
                if (!length_good) begin
                    count_bad_message <= 1'b1;
                    state <= S_COLLECT;
                    length <= 9'd0;
                    overflow <= 1'b0;
                    message_done <= 1'b0;
                end else if (msg_type == T_REG_WRITE) begin
                    entry        <= 7'd0;
                    read_pointer <= 9'd4;
                    state        <= S_REG_NEXT;
                end else if (msg_type == T_REG_READ) begin
                    entry        <= 7'd0;
                    read_pointer <= 9'd4;
                    // the reply header goes first
                    reply_word   <= {8'h82, msg_count, head[2], head[3]};
                    reply_index  <= 3'd0;
                    reply_last   <= 1'b0;
                    state        <= S_REPLY;
                end else begin
                    cmd_valid <= 1'b1;
                    cmd_op    <= (msg_type == T_BUILD) ? 2'd1 : (msg_type == T_BATCH) ? 2'd2 : 2'd3;
                    state     <= S_COMMAND;
                end
            end

            S_COMMAND: begin
                if (cmd_ready) begin
                    cmd_valid    <= 1'b0;
                    state        <= S_COLLECT;
                    length       <= 9'd0;
                    overflow     <= 1'b0;
                    message_done <= 1'b0;
                end else if (status_valid && !status_ready) begin
                    // Withdraw the command and send the status. The sequencer may be
                    // waiting for this room, so holding on would deadlock.
                    cmd_valid         <= 1'b0;
                    command_set_aside <= 1'b1;
                    status_bytes      <= status_payload;
                    aborts_reported   <= aborts_total;
                    refused_reported  <= refused_total;
                    status_ready      <= 1'b1;
                    status_index      <= 5'd0;
                    state             <= S_STATUS;
                end
            end

            S_REPLY: begin
                // four bytes of reply_word, most significant first
                if (!out_valid || out_ready) begin
                    out_valid   <= 1'b1;
                    out_data    <= {reply_last && reply_index == 3'd3, reply_word[31:24]};
                    reply_word  <= {reply_word[23:0], 8'd0};
                    reply_index <= reply_index + 1'b1;
                    if (reply_index == 3'd3) begin
                        if (reply_last) begin
                            state        <= S_COLLECT;
                            length       <= 9'd0;
                            overflow     <= 1'b0;
                            message_done <= 1'b0;
                        end else begin
                            state <= S_REG_NEXT;
                        end
                    end
                end
            end

            S_REG_NEXT: begin
                if (msg_type == T_REG_WRITE && entry == msg_count[6:0]) begin
                    // every write done, so acknowledge
                    reply_word  <= {8'h81, msg_count, head[2], head[3]};
                    reply_index <= 3'd0;
                    reply_last  <= 1'b1;
                    state       <= S_REPLY;
                end else begin
                    byte_index <= 3'd0;
                    load_phase <= 1'b0;
                    state      <= S_REG_LOAD;
                end
            end

            S_REG_LOAD: begin
                // two cycles a byte: the buffer read is registered
                load_phase <= ~load_phase;
                if (load_phase) begin
                    entry_bytes  <= {entry_bytes[39:0], body_byte};
                    read_pointer <= read_pointer + 1'b1;
                    byte_index   <= byte_index + 1'b1;
                    if ((msg_type == T_REG_WRITE && byte_index == 3'd5) ||
                        (msg_type == T_REG_READ && byte_index == 3'd1))
                        state <= S_REG_DO;
                end
            end

            S_REG_DO: begin
                entry <= entry + 1'b1;
                if (msg_type == T_REG_WRITE) begin
                    reg_write      <= 1'b1;
                    reg_address    <= entry_bytes[47:32];
                    reg_write_data <= entry_bytes[31:0];
                    state          <= S_REG_NEXT;
                end else begin
                    reg_address <= entry_bytes[15:0];
                    state       <= S_REG_DATA;
                end
            end

            S_REG_DATA: begin
                // read data is valid the cycle after the strobe
                reply_word  <= reg_read_data;
                reply_index <= 3'd0;
                reply_last  <= (entry == msg_count[6:0]);
                state       <= S_REPLY;
            end

            S_STATUS: begin
                if (!out_valid || out_ready) begin
                    out_valid    <= 1'b1;
                    out_data     <= {status_index == 5'd31, status_bytes[255:248]};
                    status_bytes <= {status_bytes[247:0], 8'd0};
                    status_index <= status_index + 1'b1;
                    if (status_index == 5'd31) begin
                        state             <= command_set_aside ? S_COMMAND : S_COLLECT;
                        cmd_valid         <= command_set_aside;
                        command_set_aside <= 1'b0;
                    end
                end
            end

            default: state <= S_COLLECT;
            endcase
        end
    end

endmodule
