`verilator_config
// port names such as abort and done are fine in Verilog
lint_off -rule SYMRSVDWORD
