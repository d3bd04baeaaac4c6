// Message router. The first payload byte is the message type: data messages
// stream to the upload DMA, host commands go to the ctrl command FIFO and
// anything else is dropped. A command is only started once the FIFO has room
// for all of it, so ctrl never sees part of one. A FIFO hold (a reset on either
// side) drops a command that has begun to its end, and a command that has not
// begun waits for the hold to end.
module message_router (
    input  wire        io_clk,
    input  wire        rst_io,
    input  wire        io_clear,

    input  wire        pay_valid,
    output reg         pay_ready,
    input  wire [7:0]  pay_data,
    input  wire        pay_first,
    input  wire        pay_last,
    input  wire [10:0] pay_length,
    input  wire [47:0] source_mac,
    input  wire [31:0] source_ip,
    input  wire [15:0] source_port,

    output wire        up_valid,
    input  wire        up_ready,
    output wire [7:0]  up_data,
    output wire        up_last,

    output wire        cmd_valid,
    output wire [8:0]  cmd_data,
    input  wire [11:0] cmd_free,
    input  wire        cmd_held,

    output reg  [47:0] reply_mac,
    output reg  [31:0] reply_ip,
    output reg  [15:0] reply_port,

    output reg         count_unknown,
    output reg         count_command_too_long
);

    localparam [10:0] LONGEST_COMMAND = 11'd400;

    localparam IDLE     = 3'd0;
    localparam CLASSIFY = 3'd1;
    localparam WAIT     = 3'd2;
    localparam UPLOAD   = 3'd3;
    localparam COMMAND  = 3'd4;
    localparam DROP     = 3'd5;

    reg [2:0]  state;
    reg [11:0] cmd_room;
    reg        cmd_held_seen;
    reg        command_begun;

    // Room for the whole command was seen before it started and only this
    // router writes, so the FIFO never stops a command part way. The free
    // count is registered because it only grows while we wait.
    always @(posedge io_clk)
        cmd_room <= cmd_free;

    // The hold is registered to keep the FIFO's reset handshake off the path
    // through pay_ready into the parser. A byte offered in the cycle the hold
    // rises is therefore dropped by the FIFO, whose reset also empties the bytes
    // before it, so from there the command can only be drained.
    always @(posedge io_clk) begin
        if (rst_io)
            cmd_held_seen <= 1'b1;
        else
            cmd_held_seen <= cmd_held;
    end

    always @(posedge io_clk)
        command_begun <= (state == COMMAND) && (command_begun || cmd_valid);

    wire is_data    = (pay_data == 8'h10) || (pay_data == 8'h11);
    wire is_command = (pay_data == 8'h01) || (pay_data == 8'h02) || (pay_data == 8'h20) ||
                      (pay_data == 8'h21) || (pay_data == 8'h22);

    // The type byte comes straight from a block RAM output, so it is
    // classified into registers first and acted on a cycle later.
    reg data_type;
    reg command_type;
    reg first_byte;
    reg command_fits;

    wire moved = pay_valid && pay_ready;

    assign up_valid  = (state == UPLOAD) && pay_valid;
    assign up_data   = pay_data;
    assign up_last   = (state == UPLOAD) && pay_last;

    assign cmd_valid = (state == COMMAND) && pay_valid && !cmd_held_seen;
    assign cmd_data  = {pay_last, pay_data};

    always @(*) begin
        case (state)
            UPLOAD:  pay_ready = up_ready;
            COMMAND: pay_ready = !cmd_held_seen;
            DROP:    pay_ready = 1'b1;
            default: pay_ready = 1'b0;
        endcase
    end

    always @(posedge io_clk) begin
        // the reply address outlives an io reset, so its abort status still reaches the host
        if (io_clear) begin
            reply_mac              <= 48'd0;
            reply_ip               <= 32'd0;
            reply_port             <= 16'd0;
        end

        if (rst_io) begin
            state                  <= IDLE;
            count_unknown          <= 1'b0;
            count_command_too_long <= 1'b0;
        end else begin
            count_unknown          <= 1'b0;
            count_command_too_long <= 1'b0;

            case (state)
                // the type byte is inspected before it is taken
                IDLE:
                    if (pay_valid) begin
                        data_type    <= is_data;
                        command_type <= is_command;
                        first_byte   <= pay_first;
                        command_fits <= pay_length <= LONGEST_COMMAND;
                        state        <= CLASSIFY;
                    end

                CLASSIFY:
                    if (!first_byte) begin
                        state <= DROP;
                    end else if (data_type || (command_type && command_fits)) begin
                        reply_mac  <= source_mac;
                        reply_ip   <= source_ip;
                        reply_port <= source_port;
                        state      <= data_type ? UPLOAD : WAIT;
                    end else begin
                        count_unknown          <= !command_type;
                        count_command_too_long <= command_type;
                        state                  <= DROP;
                    end

                WAIT:
                    if (!cmd_held_seen && cmd_room >= {1'b0, pay_length})
                        state <= COMMAND;

                // back to WAIT if the hold came before any byte was offered
                COMMAND:
                    if (cmd_held_seen)
                        state <= command_begun ? DROP : WAIT;
                    else if (moved && pay_last)
                        state <= IDLE;

                default:
                    if (moved && pay_last)
                        state <= IDLE;
            endcase
        end
    end

endmodule
