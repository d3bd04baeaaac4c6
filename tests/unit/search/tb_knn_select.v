// knn_select against a sorting reference, with dense distance ties
`timescale 1ns / 1ps
module tb_knn_select;

    localparam QUERIES_PER_K = 150;
    localparam CRAFTED = 3;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg          rst = 1'b1;
    reg  [3:0]   k;
    reg          row_valid, row_first, row_last, row_saturated;
    reg  [9:0]   row;
    reg  [14:0]  row_query;
    reg  [15:0]  slot_valid;
    reg  [543:0] distance;
    wire         result_valid;
    wire [64:0]  result_data;

    knn_select dut (
        .clk(clk), .rst(rst), .k(k),
        .row_valid(row_valid), .row_first(row_first), .row_last(row_last), .row(row),
        .row_query(row_query), .row_saturated(row_saturated),
        .slot_valid(slot_valid), .distance(distance),
        .result_valid(result_valid), .result_data(result_data)
    );

    // candidates of the current query
    reg [33:0] cand_distance [0:95];
    reg        cand_valid    [0:95];
    reg        cand_taken    [0:95];
    integer    rows, base, points;

    // expected results, {query, saturated, none, location, distance}
    reg [64:0] want [0:16383];
    integer    want_in, want_out;

    integer seed = 11;
    integer errors = 0, passed = 0, failed = 0;

    task make_query;
        input integer query;
        input integer kind;
        integer i, j, best;
        reg [47:0] key, best_key;
        begin
            rows   = 1 + ($random(seed) & 32'h7FFF) % 6;
            base   = ($random(seed) & 32'h3FF) % (1024 - rows);
            points = (rows - 1) * 16 + 1 + ($random(seed) & 32'hFFFF) % 16;
            if (kind == 0 && ($random(seed) & 7) == 0)
                points = 1 + ($random(seed) & 32'hFFFF) % (rows * 16);
            for (i = 0; i < 96; i = i + 1) begin
                cand_valid[i]    = i < points;
                cand_taken[i]    = 1'b0;
                // small ranges make ties across banks, rows and lists common
                case (($random(seed) & 32'hFF) % 4)
                    0: cand_distance[i] = ($random(seed) & 32'hFFFF) % 4;
                    1: cand_distance[i] = ($random(seed) & 32'hFFFF) % 40;
                    2: cand_distance[i] = {$random(seed)} % 34'h3_0000_0000;
                    default: cand_distance[i] = 34'h2_FFFF_FFF0 + ($random(seed) & 7);
                endcase
                if (!cand_valid[i])
                    cand_distance[i] = {34{1'b1}};
            end

            // tie between bank 15 of the first row and bank 0 of the second
            if (kind == 1) begin
                rows = 2; points = 32;
                for (i = 0; i < 96; i = i + 1) begin
                    cand_valid[i]    = i < 32;
                    cand_distance[i] = i < 32 ? 34'd1000 + i : {34{1'b1}};
                end
                cand_distance[15] = 34'd5;
                cand_distance[16] = 34'd5;
            end
            // the lower location of a tie sits in a later list (bank 4 of row 0, bank 3 of row 1)
            if (kind == 2) begin
                rows = 2; points = 32;
                for (i = 0; i < 96; i = i + 1) begin
                    cand_valid[i]    = i < 32;
                    cand_distance[i] = i < 32 ? 34'd1000 + i : {34{1'b1}};
                end
                cand_distance[19] = 34'd7;
                cand_distance[4]  = 34'd7;
                cand_distance[20] = 34'd7;
            end
            // every candidate equal
            if (kind == 3) begin
                for (i = 0; i < 96; i = i + 1)
                    if (cand_valid[i]) cand_distance[i] = 34'd9;
            end

            for (j = 0; j < k; j = j + 1) begin
                best = -1;
                best_key = {48{1'b1}};
                for (i = 0; i < rows * 16; i = i + 1) begin
                    key = {cand_distance[i], base[9:0] + i[13:4], i[3:0]};
                    if (cand_valid[i] && !cand_taken[i] && (best < 0 || key < best_key)) begin
                        best = i;
                        best_key = key;
                    end
                end
                if (best >= 0) begin
                    cand_taken[best] = 1'b1;
                    want[want_in % 16384] = {query[14:0], query[3], 1'b0, best_key[13:0], best_key[47:14]};
                end else begin
                    want[want_in % 16384] = {query[14:0], query[3], {49{1'b1}}};
                end
                want_in = want_in + 1;
            end
        end
    endtask

    // row issue with the sequencer's cadence: one row a cycle at k = 1,
    // else one row every four cycles and last rows at least 2k cycles apart
    integer query, row_index, i, round, now, last_row_at, round_start;

    task tick;
        begin
            @(posedge clk);
            row_valid <= 1'b0;
            now = now + 1;
        end
    endtask

    initial begin
        want_in = 0;
        now = 0;
        row_valid = 1'b0;
        k = 4'd1;
        repeat (3) @(posedge clk);
        rst <= 1'b0;
        for (round = 1; round <= 8; round = round + 1) begin
            k <= round[3:0];
            round_start = want_in;
            repeat (4) tick;
            last_row_at = -100;
            for (query = 0; query < QUERIES_PER_K + CRAFTED; query = query + 1) begin
                make_query(query, query < CRAFTED ? query + 1 : 0);
                for (row_index = 0; row_index < rows; row_index = row_index + 1) begin
                    if (($random(seed) & 7) == 0)
                        repeat (1 + ($random(seed) & 3)) tick;
                    if (k > 1 && row_index == rows - 1)
                        while (now - last_row_at < 2 * k)
                            tick;
                    tick;
                    row_valid     <= 1'b1;
                    row_first     <= row_index == 0;
                    row_last      <= row_index == rows - 1;
                    row           <= base + row_index;
                    row_query     <= query;
                    row_saturated <= query[3];
                    for (i = 0; i < 16; i = i + 1) begin
                        slot_valid[i]          <= cand_valid[row_index * 16 + i];
                        distance[34 * i +: 34] <= cand_distance[row_index * 16 + i];
                    end
                    if (row_index == rows - 1)
                        last_row_at = now;
                    if (k > 1)
                        repeat (3) tick;
                end
            end
            repeat (60) tick;
            if (want_out != want_in || errors != 0) begin
                $display("k %0d: %0d results of %0d, %0d errors", round, want_out, want_in, errors);
                failed = failed + 1;
            end else begin
                $display("k %0d: %0d results checked", round, want_out - round_start);
                passed = passed + 1;
            end
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    always @(posedge clk) begin
        if (rst) begin
            want_out <= 0;
        end else if (result_valid) begin
            if (want_out >= want_in || result_data !== want[want_out % 16384]) begin
                errors = errors + 1;
                if (errors < 6)
                    $display("k %0d result %0d: got query %0d loc %0d dist %0d, want query %0d loc %0d dist %0d", k, want_out,
                             result_data[64:50], result_data[47:34], result_data[33:0],
                             want[want_out % 16384][64:50], want[want_out % 16384][47:34], want[want_out % 16384][33:0]);
            end
            want_out <= want_out + 1;
        end
    end

endmodule
