#!/usr/bin/env python3
"""Run a top-level case with one part of the design as its synthesized netlist.

    gate_hybrid.py PART [case ...]

PART is one of the units that novella_knn_top instantiates, synthesized alone
with synth_ecp5 and simulated inside the RTL of everything else, or "top" for
the top level's own logic (resets, crossings, pads, PLL) synthesized with the
seven units kept as black boxes and simulated around their RTL. Each run builds
in minutes where the whole netlist takes over half an hour, so a gate-level
mismatch can be put down to one part. The default case is scan_basic.

The RTL copy, netlist and testbench output go to build/gate-hybrid/PART.
"""
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BUILD = ROOT / "build"
CELLS = BUILD / "gate" / "cells"

# Parameters as novella_knn_top passes them with SIM_SHORT set
UNITS = {
    "net_top": ("rtl/net/net_top.v", {}),
    "mem_top": ("rtl/mem/mem_top.v", {"INIT_CYCLES": 200}),
    "ctrl_top": ("rtl/ctrl/ctrl_top.v", {"PHY_RESET_CYCLES": 200, "MDIO_POLL_CYCLES": 2000}),
    "core_control": ("rtl/core/core_control.v", {}),
    "tree_builder": ("rtl/build/tree_builder.v", {"TIMEOUT_CYCLES": 900000, "SPLIT_RULE": 1}),
    "search_core": ("rtl/search/search_core.v", {}),
    "packer": ("rtl/core/packer.v", {}),
}
TOP_FILE = "rtl/top/novella_knn_top.v"
READ = ("read_verilog -defer rtl/common/*.v rtl/net/*.v rtl/mem/*.v rtl/ctrl/*.v "
        "rtl/build/*.v rtl/search/*.v rtl/core/*.v rtl/top/*.v")


def fail(message):
    print("gate_hybrid: FAIL " + message)
    sys.exit(1)


def check_parameters():
    """The table above must match what the top level passes each unit."""
    text = (ROOT / TOP_FILE).read_text()
    short = dict(re.findall(r"localparam (\w+)\s*=\s*SIM_SHORT \? (\d+)", text))
    for unit, (_, parameters) in UNITS.items():
        found = re.search(r"\b%s\s*(#\((.*?)\))?\s*\w+\s*\(" % unit, text, re.S)
        if not found:
            fail("no instance of %s in %s" % (unit, TOP_FILE))
        passed = {}
        for name, value in re.findall(r"\.(\w+)\((\w+)\)", found.group(2) or ""):
            passed[name] = int(short.get(value, value))
        if passed != parameters:
            fail("%s gets %s from the top level, the table says %s" % (unit, passed, parameters))


def synthesize(part, work):
    script = [READ]
    if part == "top":
        script.append("hierarchy -top novella_knn_top -chparam SIM_SHORT 1")
        # parameterized units are renamed by hierarchy, so they are selected by pattern
        boxes = [unit if not parameters else "$paramod*%s*" % unit for unit, (_, parameters) in UNITS.items()]
        script.append("blackbox " + " ".join(boxes))
        script.append("synth_ecp5 -top novella_knn_top -nowidelut")
    else:
        chparam = "".join(" -chparam %s %d" % item for item in UNITS[part][1].items())
        script.append("hierarchy -top %s%s" % (part, chparam))
        script.append("synth_ecp5 -top %s -nowidelut" % part)
    script.append("delete t:$scopeinfo")
    script.append("write_verilog -noattr %s" % (work / "netlist.v"))
    (work / "synth.ys").write_text("\n".join(script) + "\n")
    subprocess.run(["yosys", "-q", "-l", str(work / "yosys.log"), str(work / "synth.ys")],
                   cwd=ROOT, check=True, env=dict(os.environ, TMPDIR="/tmp"))
    return (work / "netlist.v").read_text()


def main(argv):
    if len(argv) < 2 or argv[1] not in list(UNITS) + ["top"]:
        print("usage: gate_hybrid.py {%s|top} [case ...]" % "|".join(UNITS))
        return 2
    part, cases = argv[1], argv[2:] or ["scan_basic"]
    if not (CELLS / "cells_sim.v").is_file():
        fail("no cell models in %s (make gate-cells)" % CELLS)
    check_parameters()

    work = BUILD / "gate-hybrid" / part
    shutil.rmtree(work, ignore_errors=True)
    (work / "rtl").mkdir(parents=True)
    replaced = TOP_FILE if part == "top" else UNITS[part][0]
    for source in sorted((ROOT / "rtl").rglob("*.v")):
        relative = source.relative_to(ROOT).as_posix()
        if relative != replaced:
            target = work / relative
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(source, target)

    start = time.time()
    netlist = synthesize(part, work)
    if part == "top":
        # black-box instances keep their derived names; give them back the RTL's
        for unit, (_, parameters) in UNITS.items():
            if parameters:
                settings = ", ".join(".%s(%d)" % item for item in parameters.items())
                netlist, count = re.subn(r"\\\$paramod\S*?\\%s\S* " % unit,
                                         "%s #(%s) " % (unit, settings), netlist)
                if count != 1:
                    fail("%d instances of %s found in the netlist" % (count, unit))
    else:
        # the RTL top sets the unit's parameters, which the netlist has fixed
        header = re.search(r"^module %s\b[^;]*;\n" % part, netlist, re.M)
        if not header:
            fail("no module %s in the netlist" % part)
        declarations = "".join("  parameter %s = %d;\n" % item for item in UNITS[part][1].items())
        netlist = netlist[:header.end()] + declarations + netlist[header.end():]
    netlist_path = work / "rtl" / ("netlist_%s.v" % part)
    netlist_path.write_text(netlist)
    if part == "top":
        subprocess.run([sys.executable, "scripts/gate_pads.py", str(netlist_path), "constraints/ports.txt"],
                       cwd=ROOT, check=True)
    print("gate_hybrid: %s synthesized in %d s" % (part, time.time() - start))

    models = [str(CELLS / "cells_sim.v"), "tests/gate/ecp5_blocks.v", "sim/ecp5_models.v",
              "sim/ehxplll_model.v", "sim/phy_model.v", "sim/sdram_check_model.v"]
    environment = dict(os.environ, RTL_ROOT=str(work / "rtl"), TB_MODELS=" ".join(models),
                       TB_VERILATOR_FLAGS="-I%s -DNO_INCLUDES -Werror-MODDUP -Wno-SPECIFYIGN" % CELLS,
                       TB_OUT=str(work / "tb"), TB_DEFINES="-DTB_NO_RTL_PROBES")
    if part == "top":
        environment["TB_DEFINES"] += " -DTB_NO_SIM_SHORT"
    status = subprocess.run(["scripts/run_tb.sh", "--sim", "verilator",
                             "--jobs", os.environ.get("GATE_JOBS", "4")] + cases,
                            cwd=ROOT, env=environment).returncode
    print("gate_hybrid: %s %d s" % (part, time.time() - start))
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv))
