// The eight nearest candidates seen by one insertion list, in order. Every
// entry compares the candidate distance with its own, so the loop is one
// comparator deep, and a candidate goes behind equal distances, so the lower
// store location wins a tie. Empty entries and padding candidates are all ones.
module insertion_list (
    input  wire         clk,
    input  wire         candidate_first,
    input  wire [33:0]  candidate_distance,
    input  wire [13:0]  candidate_location,
    output reg  [383:0] entries             // entry j at 48j, {distance, location}
);

    wire [47:0] candidate = {candidate_distance, candidate_location};
    wire [7:0]  below;

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : compare
            assign below[g] = candidate_distance < entries[48 * g + 14 +: 34];
        end
    endgenerate

    integer j;
    always @(posedge clk) begin
        if (candidate_first || below[0])
            entries[47:0] <= candidate;
        for (j = 1; j < 8; j = j + 1) begin
            if (candidate_first)
                entries[48 * j +: 48] <= {48{1'b1}};
            else if (below[j])
                entries[48 * j +: 48] <= below[j - 1] ? entries[48 * (j - 1) +: 48] : candidate;
        end
    end

endmodule
