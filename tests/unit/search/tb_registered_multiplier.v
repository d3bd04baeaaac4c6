// registered_multiplier: the synthesized MULT18X18D against the simulation branch, random operands and enables
`timescale 1ns / 1ps
module tb_registered_multiplier;

    localparam CYCLES = 20000;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg               load_a = 1'b0, load_b = 1'b0, load_product = 1'b0;
    reg signed [17:0] a = 18'd0, b = 18'd0;
    wire signed [35:0] product, product_netlist;

    registered_multiplier model (
        .clk(clk), .load_a(load_a), .load_b(load_b), .load_product(load_product), .a(a), .b(b), .product(product)
    );

    registered_multiplier_netlist netlist (
        .clk(clk), .load_a(load_a), .load_b(load_b), .load_product(load_product), .a(a), .b(b),
        .product(product_netlist)
    );

    integer seed = 3;
    integer cycle = 0, compared = 0, errors = 0;

    // operands at the extremes of the range half of the time
    function signed [17:0] operand;
        input integer pick;
        case (pick & 7)
            0: operand = 18'sh1FFFF;
            1: operand = -18'sh20000;
            2: operand = 18'sd0;
            3: operand = -18'sd1;
            default: operand = $random(seed);
        endcase
    endfunction

    always @(posedge clk) begin
        cycle <= cycle + 1;
        a            <= operand($random(seed));
        b            <= operand($random(seed));
        load_a       <= cycle < 4 || ($random(seed) & 3) != 0;
        load_b       <= cycle < 4 || ($random(seed) & 3) != 0;
        load_product <= cycle < 4 || ($random(seed) & 3) != 0;

        // both sides hold known values once the first loads have gone through
        if (cycle > 4) begin
            compared <= compared + 1;
            if (product_netlist !== product) begin
                errors = errors + 1;
                if (errors < 6)
                    $display("cycle %0d: netlist %0d, simulation branch %0d", cycle, product_netlist, product);
            end
        end

        if (cycle == CYCLES) begin
            $display("%0d cycles compared, %0d errors", compared, errors);
            if (errors == 0 && compared > 0)
                $display("1 passed, 0 failed");
            else
                $display("0 passed, 1 failed");
            $finish;
        end
    end

endmodule
