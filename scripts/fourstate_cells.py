#!/usr/bin/env python3
"""Copy the gate-level cell models for the four-state run, with flip-flops that power up unknown.

    fourstate_cells.py CELLS OUT

CELLS is the copy that make gate-cells leaves. Only TRELLIS_FF changes, and any
change of its text in the installed Yosys stops the copy with exit code 1.
"""
import shutil
import sys
from pathlib import Path

# Icarus elaborates every generate block of a module once for each instance and
# looks through the scopes of all earlier instances as it does so. With the 43,000
# flip-flops of the netlist that alone takes half an hour, so the three parameter
# choices of TRELLIS_FF become plain expressions, which Icarus folds as constants.
EDITS = [
    ("""\twire muxce;
\tgenerate
\t\tcase (CEMUX)
\t\t\t"1": assign muxce = 1'b1;
\t\t\t"0": assign muxce = 1'b0;
\t\t\t"INV": assign muxce = ~CE;
\t\t\tdefault: assign muxce = CE;
\t\tendcase
\tendgenerate
""",
     """\t// parameter choices as constant expressions, because Icarus takes half an
\t// hour over the generate blocks of 43,000 instances
\twire muxce = (CEMUX == "1") ? 1'b1 : (CEMUX == "0") ? 1'b0 : (CEMUX == "INV") ? ~CE : CE;
"""),
    ("""\twire srval;
\tgenerate
\t\tif (LSRMODE == "PRLD")
\t\t\tassign srval = M;
\t\telse
\t\t\tassign srval = (REGSET == "SET") ? 1'b1 : 1'b0;
\tendgenerate
""",
     """\twire srval = (LSRMODE == "PRLD") ? M : (REGSET == "SET") ? 1'b1 : 1'b0;
"""),
    # The device loads srval into every flip-flop at configuration, and the Yosys model
    # does the same with an initial statement. A flip-flop without a reset would then
    # never show as unknown, which hides control state that no reset sets, so the copy
    # drops the statement. The power-up values that the RTL declares itself (reset
    # synchronizers and copies, the SDRAM pin registers, the RX divider) are set by
    # the four-state testbench from the RTL's own list.
    ("""\tinitial Q = srval;
""",
     """\t// no power-up value, so that a flip-flop without a reset stays unknown
"""),
    ("""\tgenerate
\t\tif (SRMODE == "ASYNC") begin
\t\t\talways @(posedge muxclk, posedge muxlsr)
\t\t\t\tif (muxlsr)
\t\t\t\t\tQ <= srval;
\t\t\t\telse if (muxce)
\t\t\t\t\tQ <= DI;
\t\tend else begin
\t\t\talways @(posedge muxclk)
\t\t\t\tif (muxlsr)
\t\t\t\t\tQ <= srval;
\t\t\t\telse if (muxce)
\t\t\t\t\tQ <= DI;
\t\tend
\tendgenerate
""",
     """\t// a synchronous flip-flop has a constant low async_lsr, which never has an edge
\twire async_lsr = (SRMODE == "ASYNC") ? muxlsr : 1'b0;
\talways @(posedge muxclk, posedge async_lsr)
\t\tif (muxlsr)
\t\t\tQ <= srval;
\t\telse if (muxce)
\t\t\tQ <= DI;
"""),
]


def main(argv):
    if len(argv) != 3:
        print("usage: fourstate_cells.py CELLS OUT")
        return 2
    cells, out = Path(argv[1]), Path(argv[2])
    models = sorted(cells.glob("*.vh")) + [cells / "cells_sim.v"]
    if not (cells / "common_sim.vh").is_file() or not (cells / "cells_sim.v").is_file():
        print(f"fourstate_cells: FAIL no cell models in {cells}")
        return 1

    text = (cells / "common_sim.vh").read_text()
    start = text.find("module TRELLIS_FF(")
    end = text.find("endmodule", start)
    if start < 0 or end < 0:
        print("fourstate_cells: FAIL no TRELLIS_FF in common_sim.vh")
        return 1
    module = text[start:end]
    for old, new in EDITS:
        if module.count(old) != 1:
            print("fourstate_cells: FAIL the TRELLIS_FF model of the installed Yosys has changed near:")
            print(old.splitlines()[0].strip() + " ... " + old.splitlines()[-1].strip())
            return 1
        module = module.replace(old, new)
    if "\tgenerate\n" in module or "\tinitial " in module:
        print("fourstate_cells: FAIL TRELLIS_FF still has a generate block or an initial statement")
        return 1

    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    for model in models:
        shutil.copy(model, out / model.name)
    (out / "common_sim.vh").write_text(text[:start] + module + text[end:])
    print(f"fourstate_cells: {len(models)} files copied to {out}, TRELLIS_FF without power-up value")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
