// Two-way merge sort of one range of the on-chip record buffers.
// Each pass merges neighbouring runs of 2^level records from the source buffer
// into the target buffer, the first run of every pair read through port A and
// the second through port B, one record a cycle. Passes swap the buffers and
// double the run length until one run covers the range, and the last pass also
// drives the output stream.
module run_merger (
    input  wire        clk,
    input  wire        rst,

    input  wire        start,
    input  wire [1:0]  start_source,
    input  wire        start_target,
    input  wire [9:0]  start_offset,
    input  wire [10:0] start_count,
    input  wire [1:0]  start_key,
    output wire        busy,
    output reg         first_done,
    output reg         done,

    output reg  [1:0]  source,
    output reg         target,
    output wire [9:0]  read_a_address,
    input  wire [63:0] read_a_data,
    output wire [9:0]  read_b_address,
    input  wire [63:0] read_b_data,
    output wire        write,
    output wire [9:0]  write_address,
    output wire [63:0] write_data,

    output wire        final_valid,
    output wire [63:0] final_data,
    input  wire        final_ready
);

    /* verilator lint_off UNUSEDSIGNAL */
    function [29:0] record_key(input [63:0] record, input [1:0] mode);
        case (mode)
            2'd0:    record_key = {~record[63], record[62:48], record[13:0]};
            2'd1:    record_key = {~record[47], record[46:32], record[13:0]};
            2'd2:    record_key = {~record[31], record[30:16], record[13:0]};
            default: record_key = {16'd0, record[13:0]};
        endcase
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    reg        running;
    reg        first_pass;
    reg [9:0]  offset;
    reg [10:0] count;
    reg [1:0]  key_mode;
    reg [3:0]  level;

    reg         last_pass;
    wire [11:0] run_length = 12'd1 << level;

    // readers
    reg  [11:0] position_a, position_b;
    reg         pending_a, pending_b;
    reg         pending_last_a, pending_last_b, pending_alone_a;
    reg         landing_a, landing_b;
    reg         landing_last_a, landing_last_b, landing_alone_a;
    reg  [63:0] landing_record_a, landing_record_b;
    reg  [2:0]  fill_a, fill_b;

    wire [11:0] next_a    = position_a + 1'b1;
    wire [11:0] next_b    = position_b + 1'b1;
    wire        upper_a   = |(next_a & run_length);
    wire        upper_b   = |(next_b & run_length);
    wire [11:0] second_at = (position_a & ~(run_length - 1'b1)) + run_length;

    wire issue_a = running && (position_a < {1'b0, count}) && (fill_a + pending_a + landing_a <= 3'd3);
    wire issue_b = running && (position_b < {1'b0, count}) && (fill_b + pending_b + landing_b <= 3'd3);

    assign read_a_address = offset + position_a[9:0];
    assign read_b_address = offset + position_b[9:0];

    // Buffer data is registered before the key is selected, because the block
    // RAM's clock-to-output leaves too little of the cycle for the source mux
    // and the key mux together.
    always @(posedge clk) begin
        landing_record_a <= read_a_data;
        landing_record_b <= read_b_data;
        landing_last_a   <= pending_last_a;
        landing_alone_a  <= pending_alone_a;
        landing_last_b   <= pending_last_b;
    end

    // input queues, key registered beside the record
    reg [63:0] record_a [0:3];
    reg [29:0] key_a    [0:3];
    reg [3:0]  last_a, alone_a;
    reg [1:0]  put_a, get_a;
    reg [63:0] record_b [0:3];
    reg [29:0] key_b    [0:3];
    reg [3:0]  last_b;
    reg [1:0]  put_b, get_b;

    always @(posedge clk) begin
        if (landing_a) begin
            record_a[put_a] <= landing_record_a;
            key_a[put_a]    <= record_key(landing_record_a, key_mode);
            last_a[put_a]   <= landing_last_a;
            alone_a[put_a]  <= landing_alone_a;
        end
        if (landing_b) begin
            record_b[put_b] <= landing_record_b;
            key_b[put_b]    <= record_key(landing_record_b, key_mode);
            last_b[put_b]   <= landing_last_b;
        end
    end

    wire [29:0] head_key_a   = key_a[get_a];
    wire [29:0] head_key_b   = key_b[get_b];
    wire        head_last_a  = last_a[get_a];
    wire        head_alone_a = alone_a[get_a];
    wire        head_last_b  = last_b[get_b];

    // merge decision
    reg         open_a, open_b;
    reg         out_valid;
    reg  [63:0] out_record;
    reg  [10:0] written;

    wire out_accept = out_valid && (!last_pass || final_ready);
    wire out_free   = !out_valid || out_accept;
    wire have_a     = fill_a != 3'd0;
    wire have_b     = fill_b != 3'd0;
    wire paired     = open_a && open_b && !head_alone_a;
    wire a_first    = head_key_a < head_key_b;
    wire go         = running && out_free;

    // The key compare only chooses between the two heads of a pair. Whether a
    // record is taken at all is decided without it, so the enable of the 64-bit
    // output register stays off the compare.
    wire contest    = go && paired && have_a && have_b;
    wire only_a     = go && !paired && open_a && have_a;
    wire only_b     = go && !open_a && open_b && have_b;
    wire take_a     = only_a || (contest && a_first);
    wire take_b     = only_b || (contest && !a_first);
    wire take       = only_a || only_b || contest;

    wire pass_end   = out_accept && (written + 1'b1 == count);

    assign write          = out_accept;
    assign write_address  = offset + written[9:0];
    assign write_data     = out_record;
    assign final_valid    = out_valid && last_pass;
    assign final_data     = out_record;
    assign busy           = running;

    always @(posedge clk) begin
        if (rst) begin
            running    <= 1'b0;
            first_done <= 1'b0;
            done       <= 1'b0;
            pending_a  <= 1'b0;
            pending_b  <= 1'b0;
            landing_a  <= 1'b0;
            landing_b  <= 1'b0;
            out_valid  <= 1'b0;
        end else begin
            first_done <= 1'b0;
            done       <= 1'b0;

            // readers
            pending_a <= issue_a;
            pending_b <= issue_b;
            landing_a <= pending_a;
            landing_b <= pending_b;
            if (issue_a) begin
                pending_last_a  <= upper_a || (next_a == {1'b0, count});
                pending_alone_a <= second_at >= {1'b0, count};
                position_a      <= upper_a ? next_a + run_length : next_a;
            end
            if (issue_b) begin
                pending_last_b <= !upper_b || (next_b == {1'b0, count});
                position_b     <= upper_b ? next_b : next_b + run_length;
            end

            // queues
            if (landing_a)
                put_a <= put_a + 1'b1;
            if (take_a)
                get_a <= get_a + 1'b1;
            fill_a <= fill_a + landing_a - take_a;
            if (landing_b)
                put_b <= put_b + 1'b1;
            if (take_b)
                get_b <= get_b + 1'b1;
            fill_b <= fill_b + landing_b - take_b;

            // pair tracking
            if (take_a && head_last_a) begin
                if (!open_b || head_alone_a) begin
                    open_a <= 1'b1;
                    open_b <= 1'b1;
                end else begin
                    open_a <= 1'b0;
                end
            end
            if (take_b && head_last_b) begin
                if (!open_a) begin
                    open_a <= 1'b1;
                    open_b <= 1'b1;
                end else begin
                    open_b <= 1'b0;
                end
            end

            // output
            if (take) begin
                out_valid  <= 1'b1;
                out_record <= take_a ? record_a[get_a] : record_b[get_b];
            end else if (out_accept) begin
                out_valid <= 1'b0;
            end
            if (out_accept)
                written <= written + 1'b1;

            // pass sequencing
            if (pass_end) begin
                first_pass <= 1'b0;
                first_done <= first_pass;
                if (last_pass) begin
                    running <= 1'b0;
                    done    <= 1'b1;
                end else begin
                    level      <= level + 1'b1;
                    last_pass  <= (run_length << 2) >= {1'b0, count};
                    source     <= {1'b0, target};
                    target     <= !target;
                    position_a <= 12'd0;
                    position_b <= run_length << 1;
                    written    <= 11'd0;
                end
            end

            if (start) begin
                running    <= 1'b1;
                first_pass <= 1'b1;
                source     <= start_source;
                target     <= start_target;
                offset     <= start_offset;
                count      <= start_count;
                key_mode   <= start_key;
                level      <= 4'd0;
                last_pass  <= start_count <= 11'd2;
                position_a <= 12'd0;
                position_b <= 12'd1;
                written    <= 11'd0;
                open_a     <= 1'b1;
                open_b     <= 1'b1;
                put_a      <= 2'd0;
                get_a      <= 2'd0;
                fill_a     <= 3'd0;
                put_b      <= 2'd0;
                get_b      <= 2'd0;
                fill_b     <= 3'd0;
            end
        end
    end

endmodule
