`verilator_config
// port names such as abort and done are fine in Verilog
lint_off -rule SYMRSVDWORD
// simulation models of the vendor primitives are not design code
lint_off -file "*sim/*"
// unused outputs of the PLL primitives
lint_off -rule PINMISSING -file "*rtl/top/novella_knn_top.v"
// the simulation models carry a timescale and the design does not
lint_off -rule TIMESCALEMOD
// unconnected outputs are left empty on purpose
lint_off -rule PINCONNECTEMPTY
lint_off -rule ZERODLY -file "*sim/*"
// one domain's reset feeds the asynchronous input of another's synchronizer
lint_off -rule SYNCASYNCNET -file "*rtl/top/novella_knn_top.v"
