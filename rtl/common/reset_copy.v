// Registered copy of a synchronous reset: one stage of a reset tree.
// The keep attribute on the process stops Yosys from merging copies that share
// an input, so each copy is a flop of its own that the placer can put beside the
// unit it drives. Like reset_sync, it powers up in reset, so the unit behind it
// is held from the first clock edge and not one edge later.
module reset_copy (
    input  wire clk,
    input  wire in,
    output reg  out
);

    // power-up value, as in reset_sync
    /* verilator lint_off PROCASSINIT */
    initial out = 1'b1;
    /* verilator lint_on PROCASSINIT */

    (* keep *) always @(posedge clk)
        out <= in;

endmodule
