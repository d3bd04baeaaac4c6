#!/usr/bin/env python3
"""Build the tree_builder testbench in Icarus and Verilator, run every case against
the model's tree, and check that the testbench fails on corrupted expectations."""

import argparse
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = ROOT / "tests" / "unit" / "build"
OUT = ROOT / "build" / "build"
RTL = sorted(str(p) for p in (ROOT / "rtl" / "build").glob("*.v"))
BENCH = [str(HERE / "sort_run_memory.v"), str(HERE / "tb_tree_builder.v")]
WRITER = [str(ROOT / "rtl" / "build" / "run_writer.v"), str(HERE / "tb_run_writer.v")]
CROSSING = [str(ROOT / "rtl" / "common" / "sync_bits.v"), str(ROOT / "rtl" / "common" / "async_fifo.v")]

# (simulator, case, plusargs, expected outcome)
SMALL = ["n1_d0", "n15_d0", "n16_d0", "n16_d1", "n300_d0", "n1024_d2_decks", "n1024_d7",
         "n1025_d2", "n2000_d3", "n2000_d7", "n3000_d4_equal", "n5000_d5_plane",
         "n5000_d5_two", "n5000_d5_geo", "n4100_d4_line"]
LARGE = ["n16384_d6_scene", "n16384_d6_decks", "n16384_d8"]
LAYER_SMALL = ["layer_n16_d1", "layer_n300_d0", "layer_n1024_d2_decks", "layer_n1024_d7", "layer_n1025_d2",
               "layer_n2000_d3", "layer_n2000_d7", "layer_n3000_d4_equal", "layer_n5000_d5_plane",
               "layer_n5000_d5_two", "layer_n5000_d5_geo", "layer_n4100_d4_line", "layer_n2000_d3_floor",
               "layer_n5000_d5_floor", "layer_n5000_d5_shelves"]
LAYER_LARGE = ["layer_n16384_d6_scene", "layer_n16384_d6_corridor", "layer_n16384_d6_decks", "layer_n16384_d8",
               "layer_n16384_d6_equal", "layer_n16384_d6_geo", "layer_n16384_d6_floor", "layer_n16384_d8_shelves"]

# the builder's planned share, and what is left beside scan reads at the link's k = 1 rate
PLANNED = ["+rate=107"]
BESIDE_SCAN = ["+rate=172", "+scan=72"]


def run(cmd, timeout):
    done = subprocess.run(cmd, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    return done.returncode, done.stdout + done.stderr


def compile_all(stride, out):
    sim = out / "sim"
    sim.mkdir(parents=True, exist_ok=True)
    verilator = ["verilator", "--binary", "--timing", "-O3", "--timescale", "1ns/1ps", "-Wno-fatal",
                 "-Wno-lint", "-Wno-style", f"-GTILE_STRIDE={stride}", "--top-module", "tb_tree_builder"]
    layer = ["-GSPLIT_RULE=1"]
    builds = {
        "icarus": ["iverilog", "-g2005", "-Wall", "-Wno-timescale", f"-Ptb_tree_builder.TILE_STRIDE={stride}",
                   "-o", str(sim / "tb.vvp"), "-s", "tb_tree_builder"] + RTL + BENCH,
        "icarus_layer": ["iverilog", "-g2005", "-Wall", "-Wno-timescale", f"-Ptb_tree_builder.TILE_STRIDE={stride}",
                         "-Ptb_tree_builder.SPLIT_RULE=1", "-o", str(sim / "tb_layer.vvp"),
                         "-s", "tb_tree_builder"] + RTL + BENCH,
        "icarus_timeout": ["iverilog", "-g2005", "-Wall", "-Wno-timescale", f"-Ptb_tree_builder.TILE_STRIDE={stride}",
                           "-Ptb_tree_builder.TIMEOUT_CYCLES=5000", "-o", str(sim / "tb_timeout.vvp"),
                           "-s", "tb_tree_builder"] + RTL + BENCH,
        "verilator": verilator + ["-Mdir", str(sim / "vl"), "-o", "tb_tree_builder"] + RTL + BENCH,
        "verilator_layer": verilator + layer + ["-Mdir", str(sim / "vl_layer"), "-o", "tb_tree_builder"] + RTL + BENCH,
        # the memory on a 125 MHz clock behind rtl/common/async_fifo.v (Icarus cannot elaborate it)
        "verilator_async": verilator + ["-DASYNC_FIFOS", "-Mdir", str(sim / "vl_async"), "-o", "tb_tree_builder"]
                           + RTL + CROSSING + BENCH,
        "verilator_async_timeout": verilator + ["-DASYNC_FIFOS", "-GTIMEOUT_CYCLES=5000",
                                                "-Mdir", str(sim / "vl_async_timeout"), "-o", "tb_tree_builder"]
                                   + RTL + CROSSING + BENCH,
        "verilator_async_layer": verilator + layer + ["-DASYNC_FIFOS", "-Mdir", str(sim / "vl_async_layer"),
                                                      "-o", "tb_tree_builder"] + RTL + CROSSING + BENCH,
        "icarus_writer": ["iverilog", "-g2005", "-Wall", "-Wno-timescale", "-o", str(sim / "tb_run_writer.vvp"),
                          "-s", "tb_run_writer"] + WRITER,
        "verilator_writer": ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                             "-Wno-style", "--top-module", "tb_run_writer", "-Mdir", str(sim / "vl_writer"),
                             "-o", "tb_run_writer"] + WRITER,
    }
    for name, cmd in builds.items():
        code, text = run(cmd, 1200)
        if code != 0:
            print(text)
            sys.exit(f"FAIL: {name} build")
    for rule in (0, 1):
        lint = ["verilator", "--lint-only", "-Wall", f"-GSPLIT_RULE={rule}", "--top-module", "tree_builder"] + RTL
        code, text = run(lint, 300)
        if code != 0:
            print(text)
            sys.exit(f"FAIL: verilator lint of rtl/build, SPLIT_RULE={rule}")
    return {
        "icarus": ["vvp", "-n", str(sim / "tb.vvp")],
        "icarus_timeout": ["vvp", "-n", str(sim / "tb_timeout.vvp")],
        "icarus_layer": ["vvp", "-n", str(sim / "tb_layer.vvp")],
        "verilator_layer": [str(sim / "vl_layer" / "tb_tree_builder")],
        "verilator_async_layer": [str(sim / "vl_async_layer" / "tb_tree_builder")],
        "verilator": [str(sim / "vl" / "tb_tree_builder")],
        "verilator_async": [str(sim / "vl_async" / "tb_tree_builder")],
        "verilator_async_timeout": [str(sim / "vl_async_timeout" / "tb_tree_builder")],
        "icarus_writer": ["vvp", "-n", str(sim / "tb_run_writer.vvp")],
        "verilator_writer": [str(sim / "vl_writer" / "tb_run_writer")],
    }


def outcome(text):
    """PASS or FAIL from the testbench's last verdict; anything else is an error."""
    verdicts = re.findall(r"^(PASS|FAIL)\b.*$", text, re.M)
    if not verdicts:
        return "ERROR"
    return "PASS" if verdicts[-1] == "PASS" and "FAIL" not in verdicts else "FAIL"


def corrupt(source, target, name, line):
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)
    path = target / name
    lines = path.read_text().splitlines()
    line += sum(1 for text in lines if text.startswith("//"))
    lines[line] = f"{int(lines[line], 16) ^ 1:0{len(lines[line])}x}"
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stride", type=int, default=3, choices=(3, 4), help="tile area words a point")
    parser.add_argument("--quick", action="store_true", help="skip the 16,384-point cases")
    parser.add_argument("--out", type=Path, default=OUT, help="folder for cases and simulators")
    parser.add_argument("--jobs", type=int, default=1, help="simulations run at once")
    args = parser.parse_args()

    out = args.out.resolve()
    cases = out / "cases"
    code, text = run([sys.executable, str(HERE / "gen_cases.py"), "--out", str(cases)], 900)
    if code != 0:
        print(text)
        sys.exit("FAIL: case generation")
    simulators = compile_all(args.stride, out)

    jobs = []
    for case in SMALL:
        jobs.append(("icarus", case, ["+stall=20", f"+seed={len(jobs) + 1}"], "PASS"))
        jobs.append(("verilator", case, ["+stall=0"], "PASS"))
    jobs.append(("icarus", "n2000_d3", ["+stall=20", "+abort_at=40000"], "PASS"))
    jobs.append(("icarus", "n1025_d2", ["+stall=10", "+abort_at=3000"], "PASS"))
    jobs.append(("icarus_timeout", "n2000_d3", ["+stall=20", "+hang_at=30000"], "PASS"))
    jobs.append(("icarus", "n1025_d2", ["+stall=20", "+twice"], "PASS"))
    jobs.append(("icarus", "n300_d0", ["+stall=0", "+abort_late"], "PASS"))
    jobs.append(("verilator", "n1025_d2", ["+stall=0", "+abort_late"], "PASS"))
    jobs.append(("verilator_async", "n2000_d7", ["+stall=20"], "PASS"))
    jobs.append(("verilator_async", "n2000_d3", ["+stall=20", "+abort_at=40000"], "PASS"))
    jobs.append(("verilator_async_timeout", "n2000_d3", ["+stall=20", "+hang_at=30000"], "PASS"))
    for case in LAYER_SMALL:
        jobs.append(("verilator_layer", case, ["+stall=0"], "PASS"))
        jobs.append(("verilator_layer", case, ["+stall=20", f"+seed={len(jobs) + 1}"], "PASS"))
    for case in ("layer_n2000_d3_floor", "layer_n1025_d2"):
        jobs.append(("icarus_layer", case, ["+stall=20", f"+seed={len(jobs) + 1}"], "PASS"))
    jobs.append(("verilator_async_layer", "layer_n2000_d7", ["+stall=20"], "PASS"))
    # the sort budget starts again at every build
    jobs.append(("verilator_layer", "layer_n3000_d4_equal", ["+stall=10", "+twice"], "PASS"))
    jobs.append(("verilator_layer", "layer_n2000_d7", ["+stall=0", "+abort_late"], "PASS"))
    jobs.append(("verilator_async_layer", "layer_n2000_d7", ["+stall=20", "+abort_at=60000"], "PASS"))
    if not args.quick:
        jobs.append(("icarus_layer", "layer_n2000_d7", ["+stall=20", "+abort_at=60000"], "PASS"))
        for case in LARGE:
            jobs.append(("verilator", case, ["+stall=25"], "PASS"))
            jobs.append(("verilator", case, PLANNED, "PASS"))
        jobs.append(("verilator_async", "n16384_d6_scene", PLANNED, "PASS"))
        for case in LAYER_LARGE:
            jobs.append(("verilator_layer", case, ["+stall=25"], "PASS"))
            jobs.append(("verilator_layer", case, PLANNED, "PASS"))
            jobs.append(("verilator_layer", case, BESIDE_SCAN, "PASS"))
        jobs.append(("verilator_async_layer", "layer_n16384_d6_scene", PLANNED, "PASS"))
        jobs.append(("verilator_async_layer", "layer_n16384_d6_equal", BESIDE_SCAN, "PASS"))

    # the checks must catch a wrong node, store word and index entry
    bad = cases / "bad"
    for name, line in (("nodes.hex", 3), ("store.hex", 40), ("index.hex", 77)):
        corrupt(cases / "n2000_d3", bad / name.split(".")[0], name, line)
        jobs.append(("verilator", f"bad/{name.split('.')[0]}", [], "FAIL"))
    corrupt(cases / "layer_n2000_d7", bad / "layer_nodes", "nodes.hex", 5)
    jobs.append(("verilator_layer", "bad/layer_nodes", [], "FAIL"))
    # and a tree that sorted again past the budget
    jobs.append(("verilator_layer", "unbounded_n3000_d4_equal", [], "FAIL"))

    # run_writer alone: a reset in the cycle after a block's 32nd push leaves no request behind
    jobs.append(("icarus_writer", "run_writer_reset", [], "PASS"))
    jobs.append(("verilator_writer", "run_writer_reset", [], "PASS"))

    def simulate(job):
        simulator, case, plusargs, expected = job
        start = time.time()
        text = ""
        try:
            arguments = [] if simulator.endswith("_writer") else [f"+case={cases / case}"]
            code, text = run(simulators[simulator] + arguments + plusargs, 3600)
            result = outcome(text)
        except subprocess.TimeoutExpired:
            result = "TIMEOUT"
        return result, text, time.time() - start

    failures = 0
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for (simulator, case, plusargs, expected), (result, text, seconds) in zip(jobs, pool.map(simulate, jobs)):
            timing = re.search(r"(\d+) cycles \((\d+) us", text)
            figure = f"{timing.group(1)} cycles, {timing.group(2)} us" if timing and result == "PASS" else ""
            verdict = "ok" if result == expected else "WRONG"
            failures += result != expected
            print(f"{verdict:5s} {simulator:21s} {case:24s} {' '.join(plusargs):24s} {result:5s} "
                  f"{seconds:6.1f} s  {figure}", flush=True)
            if result != expected:
                print(text[-3000:])
    print(f"{len(jobs) - failures} of {len(jobs)} as expected")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
