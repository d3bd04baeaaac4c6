// Dual-clock FIFO with gray-coded pointers and a joint reset.
// A reset on either side clears both pointers, and neither side moves until
// both have left reset: each side raises a reset flag, holds it until the
// other side echoes it back, and stays held until the echo has dropped again.
// With FRAMED = 1 the write side publishes its pointer only on wr_commit, and
// wr_rewind drops everything written since the last commit. OUTPUT_REGISTER = 1
// puts a register after the RAM's read register, for a reader whose logic cannot
// follow the block RAM's clock-to-output in the same cycle. FULL_CHECK = 0
// leaves the full compare out of wr_ready, for a writer that keeps its own
// margin from wr_free and never offers an entry to a full FIFO. REGISTERED_TAKE = 1
// registers the reader's take before it moves the FIFO, for a reader whose ready
// comes late in the cycle. rd_valid then drops for the cycle after each take.
module async_fifo #(
    parameter WIDTH           = 8,
    parameter ADDR_BITS       = 9,
    parameter FRAMED          = 0,
    parameter OUTPUT_REGISTER = 0,
    parameter FULL_CHECK      = 1,
    parameter REGISTERED_TAKE = 0
) (
    input  wire             wr_clk,
    input  wire             wr_rst,
    input  wire             wr_valid,
    output wire             wr_ready,
    input  wire [WIDTH-1:0] wr_data,
    input  wire             wr_commit,
    input  wire             wr_rewind,
    output wire [ADDR_BITS:0] wr_free,
    output wire             wr_held,

    input  wire             rd_clk,
    input  wire             rd_rst,
    output wire             rd_valid,
    input  wire             rd_ready,
    output wire [WIDTH-1:0] rd_data,
    output wire [ADDR_BITS:0] rd_level,
    output wire             rd_held
);

    localparam DEPTH = 1 << ADDR_BITS;

    function [ADDR_BITS:0] bin2gray(input [ADDR_BITS:0] b);
        bin2gray = b ^ (b >> 1);
    endfunction

    // each bit is its own XOR reduction, so the decode is a shallow tree and
    // not a ripple through every higher bit
    function [ADDR_BITS:0] gray2bin(input [ADDR_BITS:0] g);
        integer i;
        begin
            for (i = 0; i <= ADDR_BITS; i = i + 1)
                gray2bin[i] = ^(g >> i);
        end
    endfunction

    // reset handshake, write side
    reg  wr_flag;
    wire wr_ack_back;
    wire wr_sees_rd_flag;
    reg  rd_flag;
    wire rd_ack_of_wr;
    wire rd_ack_back;
    reg  [ADDR_BITS:0] rd_gray;

    sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) sync_wr_ack_back (
        .clk(wr_clk), .rst(1'b0), .in(rd_ack_of_wr), .out(wr_ack_back)
    );
    sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) sync_rd_flag_to_wr (
        .clk(wr_clk), .rst(1'b0), .in(rd_flag), .out(wr_sees_rd_flag)
    );

    always @(posedge wr_clk) begin
        if (wr_rst)
            wr_flag <= 1'b1;
        else if (wr_ack_back)
            wr_flag <= 1'b0;
    end

    wire wr_hold = wr_rst | wr_flag | wr_ack_back | wr_sees_rd_flag;

    // reset handshake, read side

    sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) sync_wr_flag_to_rd (
        .clk(rd_clk), .rst(1'b0), .in(wr_flag), .out(rd_ack_of_wr)
    );
    sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) sync_rd_ack_back (
        .clk(rd_clk), .rst(1'b0), .in(wr_sees_rd_flag), .out(rd_ack_back)
    );

    always @(posedge rd_clk) begin
        if (rd_rst)
            rd_flag <= 1'b1;
        else if (rd_ack_back)
            rd_flag <= 1'b0;
    end

    wire rd_hold = rd_rst | rd_flag | rd_ack_back | rd_ack_of_wr;

    assign wr_held = wr_hold;
    assign rd_held = rd_hold;

    // storage
    reg [WIDTH-1:0] mem [0:DEPTH-1];

    // write side
    reg  [ADDR_BITS:0] wr_bin;
    reg  [ADDR_BITS:0] wr_committed;
    reg  [ADDR_BITS:0] wr_published;
    reg  [ADDR_BITS:0] wr_gray;
    wire [ADDR_BITS:0] rd_gray_at_wr;
    reg  [ADDR_BITS:0] rd_bin_at_wr;

    // the converted pointer is registered to keep the gray decode off the
    // full flag's path; it only makes the FIFO look fuller for a cycle
    always @(posedge wr_clk) begin
        if (wr_hold)
            rd_bin_at_wr <= 0;
        else
            rd_bin_at_wr <= gray2bin(rd_gray_at_wr);
    end

    sync_bits #(.WIDTH(ADDR_BITS + 1)) sync_rd_ptr (
        .clk(wr_clk), .rst(wr_hold), .in(rd_gray), .out(rd_gray_at_wr)
    );

    // Free entries are DEPTH + rd - wr, and adding DEPTH only flips the top
    // bit. Written as one subtraction, Yosys keeps it on a carry chain.
    wire [ADDR_BITS:0] wr_back = rd_bin_at_wr - wr_bin;
    assign wr_free  = {~wr_back[ADDR_BITS], wr_back[ADDR_BITS-1:0]};
    assign wr_ready = !wr_hold && ((FULL_CHECK == 0) || (wr_free != 0));
    wire   wr_fire  = wr_valid && wr_ready;

    always @(posedge wr_clk) begin
        if (wr_fire)
            mem[wr_bin[ADDR_BITS-1:0]] <= wr_data;
    end

    always @(posedge wr_clk) begin
        if (wr_hold) begin
            wr_bin       <= 0;
            wr_committed <= 0;
            wr_published <= 0;
            wr_gray      <= 0;
        end else if (FRAMED != 0) begin
            if (wr_rewind) begin
                wr_bin <= wr_committed;
            end else begin
                if (wr_fire)
                    wr_bin <= wr_bin + 1'b1;
                if (wr_commit)
                    wr_committed <= wr_bin + wr_fire;
            end
            // a commit is published one entry a cycle, so the gray pointer
            // the reader samples never changes in more than one bit
            if (wr_published != wr_committed) begin
                wr_published <= wr_published + 1'b1;
                wr_gray      <= bin2gray(wr_published + 1'b1);
            end
        end else begin
            if (wr_fire) begin
                wr_bin  <= wr_bin + 1'b1;
                wr_gray <= bin2gray(wr_bin + 1'b1);
            end
        end
    end

    // read side
    reg  [ADDR_BITS:0] rd_bin;
    wire [ADDR_BITS:0] wr_gray_at_rd;
    reg  [ADDR_BITS:0] wr_bin_at_rd;

    sync_bits #(.WIDTH(ADDR_BITS + 1)) sync_wr_ptr (
        .clk(rd_clk), .rst(rd_hold), .in(wr_gray), .out(wr_gray_at_rd)
    );

    always @(posedge rd_clk) begin
        if (rd_hold)
            wr_bin_at_rd <= 0;
        else
            wr_bin_at_rd <= gray2bin(wr_gray_at_rd);
    end

    reg             out_valid;
    reg [WIDTH-1:0] out_data;
    wire            out_taken;
    wire            empty = (rd_bin == wr_bin_at_rd);
    wire            fetch = !rd_hold && !empty && (!out_valid || out_taken);

    always @(posedge rd_clk) begin
        if (fetch)
            out_data <= mem[rd_bin[ADDR_BITS-1:0]];
    end

    always @(posedge rd_clk) begin
        if (rd_hold) begin
            rd_bin    <= 0;
            rd_gray   <= 0;
            out_valid <= 1'b0;
        end else begin
            if (fetch) begin
                rd_bin    <= rd_bin + 1'b1;
                rd_gray   <= bin2gray(rd_bin + 1'b1);
                out_valid <= 1'b1;
            end else if (out_taken) begin
                out_valid <= 1'b0;
            end
        end
    end

    // reader's take
    wire final_valid;
    wire reader_takes;
    wire visible_valid;

    generate
        if (REGISTERED_TAKE != 0) begin : registered_take
            reg taken;

            // The final register keeps the taken entry for one more cycle, hidden
            // from the reader, so rd_ready drives only this flop and no enable.
            always @(posedge rd_clk) begin
                if (rd_hold)
                    taken <= 1'b0;
                else
                    taken <= final_valid && !taken && rd_ready;
            end

            assign reader_takes  = taken;
            assign visible_valid = final_valid && !taken;
        end else begin : direct_take
            assign reader_takes  = rd_ready;
            assign visible_valid = final_valid;
        end
    endgenerate

    // Optional output register. The RAM's read register holds its entry while
    // the output register is full, so the RAM output only ever drives the
    // output register's data inputs, and the FIFO still moves an entry a cycle.
    generate
        if (OUTPUT_REGISTER != 0) begin : output_register
            reg             stage_valid;
            reg [WIDTH-1:0] stage_data;

            assign out_taken = !stage_valid || reader_takes;

            always @(posedge rd_clk) begin
                if (out_valid && out_taken)
                    stage_data <= out_data;
            end

            always @(posedge rd_clk) begin
                if (rd_hold)
                    stage_valid <= 1'b0;
                else if (out_taken)
                    stage_valid <= out_valid;
            end

            assign final_valid = stage_valid;
            assign rd_data     = stage_data;
            assign rd_level    = (wr_bin_at_rd - rd_bin) + out_valid + visible_valid;
        end else begin : read_register_only
            assign out_taken   = reader_takes;
            assign final_valid = out_valid;
            assign rd_data     = out_data;
            assign rd_level    = (wr_bin_at_rd - rd_bin) + visible_valid;
        end
    endgenerate

    assign rd_valid = visible_valid;

endmodule
