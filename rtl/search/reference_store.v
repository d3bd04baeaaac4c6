// Banked reference store: two copies of 16 banks x 3 coordinates.
// Port A of every block reads for lane 0 and port B for lane 1, so one row
// address gives each lane 16 points a cycle, three cycles after the row.
// The builder writes through port A of the copy it names. It never writes a
// copy that a batch reads, so its address simply takes port A while it writes.
module reference_store (
    input  wire          clk,
    input  wire          rst,
    input  wire          active_copy,

    // builder write port
    input  wire          write_copy,
    input  wire          write,
    input  wire [9:0]    write_row,
    input  wire [3:0]    write_bank,
    input  wire [15:0]   write_x,
    input  wire [15:0]   write_y,
    input  wire [15:0]   write_z,
    input  wire          write_valid,

    // lane reads, bank b at bits 49b+48..49b as {valid, x, y, z}
    input  wire [9:0]    lane0_row,
    input  wire [9:0]    lane1_row,
    output wire [783:0]  lane0_points,
    output wire [783:0]  lane1_points
);

    localparam GROUPS = 4;
    localparam BANKS_PER_GROUP = 16 / GROUPS;

    // builder write, first stage
    reg        staged_write;
    reg        staged_copy;
    reg [9:0]  staged_row;
    reg [3:0]  staged_bank;
    reg [15:0] staged_x, staged_y, staged_z;
    reg        staged_valid;

    always @(posedge clk) begin
        if (rst)
            staged_write <= 1'b0;
        else
            staged_write <= write;
        staged_copy  <= write_copy;
        staged_row   <= write_row;
        staged_bank  <= write_bank;
        staged_x     <= write_x;
        staged_y     <= write_y;
        staged_z     <= write_z;
        staged_valid <= write_valid;
    end

    // block outputs, indexed by copy, bank and coordinate
    wire [2*16*3*18-1:0] read_a_all;
    wire [2*16*3*18-1:0] read_b_all;

    genvar c, g, b, j;
    generate
        for (c = 0; c < 2; c = c + 1) begin : copy

            // per-copy write controls
            reg [15:0] bank_write;
            reg [17:0] word_x, word_y, word_z;

            always @(posedge clk) begin
                if (rst)
                    bank_write <= 16'd0;
                else
                    bank_write <= (staged_write && staged_copy == c) ? (16'd1 << staged_bank) : 16'd0;
                word_x <= {1'b0, staged_valid, staged_x};
                word_y <= {1'b0, staged_valid, staged_y};
                word_z <= {1'b0, staged_valid, staged_z};
            end

            for (g = 0; g < GROUPS; g = g + 1) begin : group

                // Row addresses are duplicated per group of twelve blocks
                // to keep the fan-out of each register low.
                reg [9:0] address_a, address_b;
                (* keep *) always @(posedge clk) begin
                    address_a <= (staged_write && staged_copy == c) ? staged_row : lane0_row;
                    address_b <= lane1_row;
                end

                for (b = g * BANKS_PER_GROUP; b < (g + 1) * BANKS_PER_GROUP; b = b + 1) begin : bank
                    for (j = 0; j < 3; j = j + 1) begin : coordinate
                        localparam integer AT = ((c * 16 + b) * 3 + j) * 18;
                        store_block block (
                            .clk       (clk),
                            .address_a (address_a),
                            .write_a   (bank_write[b]),
                            .data_a    (j == 0 ? word_x : j == 1 ? word_y : word_z),
                            .read_a    (read_a_all[AT +: 18]),
                            .address_b (address_b),
                            .read_b    (read_b_all[AT +: 18])
                        );
                    end
                end
            end
        end

        // copy select and point registers
        for (b = 0; b < 16; b = b + 1) begin : lane_bank
            localparam integer AT0 = (b * 3) * 18;
            localparam integer AT1 = ((16 + b) * 3) * 18;

            reg select0, select1;
            (* keep *) always @(posedge clk) begin
                select0 <= active_copy;
                select1 <= active_copy;
            end

            // valid flag from the x block, coordinates from all three
            wire [48:0] copy0_a = {read_a_all[AT0 + 16], read_a_all[AT0 +: 16], read_a_all[AT0 + 18 +: 16], read_a_all[AT0 + 36 +: 16]};
            wire [48:0] copy1_a = {read_a_all[AT1 + 16], read_a_all[AT1 +: 16], read_a_all[AT1 + 18 +: 16], read_a_all[AT1 + 36 +: 16]};
            wire [48:0] copy0_b = {read_b_all[AT0 + 16], read_b_all[AT0 +: 16], read_b_all[AT0 + 18 +: 16], read_b_all[AT0 + 36 +: 16]};
            wire [48:0] copy1_b = {read_b_all[AT1 + 16], read_b_all[AT1 +: 16], read_b_all[AT1 + 18 +: 16], read_b_all[AT1 + 36 +: 16]};

            reg [48:0] point0, point1;
            always @(posedge clk) begin
                point0 <= select0 ? copy1_a : copy0_a;
                point1 <= select1 ? copy1_b : copy0_b;
            end

            assign lane0_points[49 * b +: 49] = point0;
            assign lane1_points[49 * b +: 49] = point1;
        end
    endgenerate

endmodule
