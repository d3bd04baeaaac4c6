"""check_reset_tree.py on small io reset trees synthesized for the LFE5U-85F."""

import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts/check_reset_tree.py"
CASES = "tests/cases/reset_tree"
CELLS = ["rtl/common/reset_copy.v", "rtl/common/reset_sync.v"]
NET_CELLS = CELLS + ["rtl/common/sync_bits.v"]


def synthesize(case, folder, cells=CELLS):
    if shutil.which("yosys") is None:
        pytest.fail("yosys is not installed")
    netlist = folder / f"{case}.json"

    # relative paths from the root, so the cells' src attributes read rtl/common/...
    script = (f"read_verilog -defer {CASES}/{case}.v {' '.join(cells)}; "
              "hierarchy -top novella_knn_top; "
              f"synth_ecp5 -top novella_knn_top -nowidelut -json {netlist}")
    result = subprocess.run(["yosys", "-q", "-l", str(folder / f"{case}.log"), "-p", script],
                            cwd=ROOT, capture_output=True, text=True, timeout=120,
                            env=dict(os.environ, TMPDIR="/tmp"))
    assert result.returncode == 0, result.stdout + result.stderr
    return netlist


def check(netlist, *options):
    return subprocess.run([sys.executable, str(SCRIPT), str(netlist), *options],
                          capture_output=True, text=True, timeout=60)


def global_sinks(netlist, kind, port=None):
    """Cells of one type, from outside the two reset cells, that take the DCCA's output."""
    cells = json.loads(netlist.read_text())["modules"]["novella_knn_top"]["cells"]
    global_bit = cells["io_reset_buffer"]["connections"]["CLKO"][0]
    names = []
    for name, cell in cells.items():
        source = cell.get("attributes", {}).get("src", "")
        if cell["type"] != kind or any(source.startswith(path) for path in CELLS):
            continue
        pins = [pin for pin, bits in cell["connections"].items()
                if global_bit in bits and cell["port_directions"].get(pin) == "input"]
        if pins and (port is None or port in pins):
            names.append(name)
    return names


def test_good_tree_passes(tmp_path):
    result = check(synthesize("good", tmp_path))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "2 reset copies, 3 synchronizer inputs, 0 other" in result.stdout, result.stdout


# the global reaches a pin that is neither a copy's D input nor a synchronizer's reset
@pytest.mark.parametrize("case, kind, port", [
    ("bad_enable_logic", "LUT4", None),
    ("bad_sync_reset", "TRELLIS_FF", "LSR"),
    ("bad_clock_enable", "TRELLIS_FF", "CE"),
    ("bad_async_register", "TRELLIS_FF", "LSR"),
    ("bad_plain_copy", "TRELLIS_FF", "DI"),
])
def test_wrong_sink_fails(tmp_path, case, kind, port):
    netlist = synthesize(case, tmp_path)
    result = check(netlist)
    assert result.returncode != 0, result.stdout + result.stderr

    # the fault must survive synthesis, and every cell it leaves is named
    offenders = global_sinks(netlist, kind, port)
    assert offenders, f"{case}: no {kind} on the global net after synthesis"
    listed = [line for line in result.stdout.splitlines() if "not allowed" in line]
    for name in offenders:
        assert any(name in line and f"{kind}." in line for line in listed), result.stdout
    if port is not None:
        assert any(f"{kind}.{port}" in line for line in listed), result.stdout


def test_global_on_output_port_fails(tmp_path):
    result = check(synthesize("bad_output_port", tmp_path))
    assert result.returncode != 0, result.stdout + result.stderr
    assert "reset_probe" in result.stdout, result.stdout


def test_no_reset_copy_fails(tmp_path):
    result = check(synthesize("bad_no_copy", tmp_path))
    assert result.returncode != 0, result.stdout + result.stderr
    assert "no reset copy" in result.stdout, result.stdout


@pytest.mark.parametrize("case", ["bad_buffer_renamed", "bad_buffer_missing"])
def test_missing_buffer_fails(tmp_path, case):
    result = check(synthesize(case, tmp_path))
    assert result.returncode != 0, result.stdout + result.stderr
    assert "no DCCA named io_reset_buffer" in result.stdout, result.stdout


# on the global net too, a reset copy on core_clk is a crossing without a synchronizer
def test_copy_on_other_clock_fails(tmp_path):
    netlist = synthesize("bad_copy_other_clock", tmp_path)
    result = check(netlist)
    assert result.returncode == 1, result.stdout + result.stderr
    module = json.loads(netlist.read_text())["modules"]["novella_knn_top"]
    copies = [name for name in global_sinks_of_cells(netlist, "rtl/common/reset_copy.v")
              if module["cells"][name]["connections"]["CLK"] == module["netnames"]["core_clk"]["bits"]]
    assert len(copies) == 1, copies
    listed = [line for line in result.stdout.splitlines() if "not allowed" in line]
    assert listed == [f"  not allowed: {copies[0]} (TRELLIS_FF.DI, reset copy on another clock)"], result.stdout


def global_sinks_of_cells(netlist, source):
    """Flops from one source file whose D input takes the DCCA's output."""
    cells = json.loads(netlist.read_text())["modules"]["novella_knn_top"]["cells"]
    global_bit = cells["io_reset_buffer"]["connections"]["CLKO"][0]
    return [name for name, cell in cells.items()
            if cell["type"] == "TRELLIS_FF" and cell.get("attributes", {}).get("src", "").startswith(source)
            and global_bit in cell["connections"].get("DI", [])]


def test_buffer_option_finds_renamed_buffer(tmp_path):
    result = check(synthesize("bad_buffer_renamed", tmp_path), "--buffer", "io_reset_global")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "io_reset_global drives 5 sink pins" in result.stdout, result.stdout


@pytest.mark.parametrize("text", [
    '{"creator": "Yosys", "modules": {"novella_knn_top": {"cells": {"io_reset_buffer": {"type": "DC',
    "",
    '{"creator": "Yosys", "modules": {"other_top": {"cells": {}}}}',
])
def test_unreadable_netlist_fails(tmp_path, text):
    netlist = tmp_path / "netlist.json"
    netlist.write_text(text)
    result = check(netlist)
    assert result.returncode != 0, result.stdout + result.stderr
    assert "cannot read" in result.stdout, result.stdout


def test_missing_netlist_fails(tmp_path):
    result = check(tmp_path / "absent.json")
    assert result.returncode != 0, result.stdout + result.stderr
    assert "cannot read" in result.stdout, result.stdout


# trees on a plain fabric net (--net rst_io)

def net_sinks(netlist, kind, port=None, source=None, net="rst_io"):
    """Cells of one type that take the named net on an input pin, optionally from one source file."""
    module = json.loads(netlist.read_text())["modules"]["novella_knn_top"]
    net_bit = module["netnames"][net]["bits"][0]
    names = []
    for name, cell in module["cells"].items():
        if cell["type"] != kind:
            continue
        if source is not None and not cell.get("attributes", {}).get("src", "").startswith(source):
            continue
        pins = [pin for pin, bits in cell["connections"].items()
                if net_bit in bits and cell["port_directions"].get(pin) == "input"]
        if pins and (port is None or port in pins):
            names.append(name)
    return names


def test_net_good_tree_passes(tmp_path):
    result = check(synthesize("net_good", tmp_path, NET_CELLS), "--net", "rst_io")
    assert result.returncode == 0, result.stdout + result.stderr
    assert ("rst_io drives 6 sink pins: 2 reset copies, 4 synchronizer inputs, 0 other; "
            "2 reset_copy instances, 0 without a flop") in result.stdout, result.stdout


# rst_io reaches a pin that is neither a copy's D input nor a synchronizer's input
@pytest.mark.parametrize("case, kind, port, source", [
    ("net_bad_enable_logic", "LUT4", None, None),
    ("net_bad_sync_reset", "TRELLIS_FF", "LSR", f"{CASES}/net_bad_sync_reset.v"),
    ("net_bad_clock_enable", "TRELLIS_FF", "CE", f"{CASES}/net_bad_clock_enable.v"),
    ("net_bad_plain_copy", "TRELLIS_FF", "DI", f"{CASES}/net_bad_plain_copy.v"),
    ("net_bad_sync_bits_reset", "TRELLIS_FF", "LSR", "rtl/common/sync_bits.v"),
])
def test_net_wrong_sink_fails(tmp_path, case, kind, port, source):
    netlist = synthesize(case, tmp_path, NET_CELLS)
    result = check(netlist, "--net", "rst_io")
    assert result.returncode != 0, result.stdout + result.stderr

    # the fault must survive synthesis, and every cell it leaves is named
    offenders = net_sinks(netlist, kind, port, source)
    assert offenders, f"{case}: no {kind} on rst_io after synthesis"
    listed = [line for line in result.stdout.splitlines() if "not allowed" in line]
    for name in offenders:
        assert any(name in line and f"{kind}." in line for line in listed), result.stdout
    if port is not None:
        assert any(f"{kind}.{port}" in line for line in listed), result.stdout


def test_net_on_output_port_fails(tmp_path):
    result = check(synthesize("net_bad_output_port", tmp_path, NET_CELLS), "--net", "rst_io")
    assert result.returncode != 0, result.stdout + result.stderr
    assert "not allowed: reset_probe (top-level port.output" in result.stdout, result.stdout


def test_net_from_plain_register_fails(tmp_path):
    netlist = synthesize("net_bad_plain_driver", tmp_path, NET_CELLS)
    assert net_sinks(netlist, "TRELLIS_FF", "DI", "rtl/common/reset_copy.v"), "rst_io lost in synthesis"
    result = check(netlist, "--net", "rst_io")
    assert result.returncode != 0, result.stdout + result.stderr
    assert "rst_io is not driven by a reset_sync flop" in result.stdout, result.stdout


def test_net_no_reset_copy_fails(tmp_path):
    result = check(synthesize("net_bad_no_copy", tmp_path, NET_CELLS), "--net", "rst_io")
    assert result.returncode != 0, result.stdout + result.stderr
    assert "4 synchronizer inputs, 0 other" in result.stdout, result.stdout
    assert "no reset copy on rst_io" in result.stdout, result.stdout


# the unused copy's flop is removed in synthesis, so its instance has none
def test_net_lost_copy_fails(tmp_path):
    result = check(synthesize("net_bad_lost_copy", tmp_path, NET_CELLS), "--net", "rst_io")
    assert result.returncode != 0, result.stdout + result.stderr
    assert "not allowed: copy_mem (reset_copy.-, no flop of its own" in result.stdout, result.stdout


# the core domain takes a reset_copy of rst_io on core_clk where it needs a reset_sync
def test_net_copy_on_other_clock_fails(tmp_path):
    netlist = synthesize("net_bad_copy_other_clock", tmp_path, NET_CELLS)
    result = check(netlist, "--net", "rst_io")
    assert result.returncode == 1, result.stdout + result.stderr
    assert ("rst_io drives 2 sink pins: 1 reset copies, 0 synchronizer inputs, 1 other; "
            "2 reset_copy instances, 0 without a flop") in result.stdout, result.stdout

    # both copies survive synthesis on their own clocks, and only the core one is named
    module = json.loads(netlist.read_text())["modules"]["novella_knn_top"]
    copies = net_sinks(netlist, "TRELLIS_FF", "DI", "rtl/common/reset_copy.v")
    by_clock = {clock: [name for name in copies
                        if module["cells"][name]["connections"]["CLK"] == module["netnames"][clock]["bits"]]
                for clock in ("io_clk", "core_clk")}
    assert len(by_clock["io_clk"]) == 1 and len(by_clock["core_clk"]) == 1, by_clock
    listed = [line for line in result.stdout.splitlines() if "not allowed" in line]
    assert listed == [f"  not allowed: {by_clock['core_clk'][0]} (TRELLIS_FF.DI, reset copy on another clock)"], \
        result.stdout


# the second unit's copy sits on the falling edge of the synchronizer's own clock net
def test_net_copy_on_falling_edge_fails(tmp_path):
    netlist = synthesize("net_bad_copy_falling_edge", tmp_path, NET_CELLS)
    result = check(netlist, "--net", "rst_io")
    assert result.returncode == 1, result.stdout + result.stderr

    # both copies are on io_clk, and only the inverted one is named
    module = json.loads(netlist.read_text())["modules"]["novella_knn_top"]
    copies = net_sinks(netlist, "TRELLIS_FF", "DI", "rtl/common/reset_copy.v")
    edges = {name: module["cells"][name]["parameters"].get("CLKMUX", "CLK").strip() for name in copies}
    inverted = [name for name, edge in edges.items() if edge == "INV"]
    assert len(copies) == 2 and len(inverted) == 1, edges
    assert all(module["cells"][name]["connections"]["CLK"] == module["netnames"]["io_clk"]["bits"]
               for name in copies), copies
    listed = [line for line in result.stdout.splitlines() if "not allowed" in line]
    assert listed == [f"  not allowed: {inverted[0]} (TRELLIS_FF.DI, reset copy on the other clock edge)"], \
        result.stdout


def test_missing_net_fails(tmp_path):
    result = check(synthesize("net_good", tmp_path, NET_CELLS), "--net", "rst_missing")
    assert result.returncode != 0, result.stdout + result.stderr
    assert "no one-bit net named rst_missing" in result.stdout, result.stdout


@pytest.mark.parametrize("text", [
    '{"creator": "Yosys", "modules": {"novella_knn_top": {"netnames": {"rst_io": {"bi',
    '{"creator": "Yosys", "modules": {"other_top": {"cells": {}}}}',
])
def test_net_unreadable_netlist_fails(tmp_path, text):
    netlist = tmp_path / "netlist.json"
    netlist.write_text(text)
    result = check(netlist, "--net", "rst_io")
    assert result.returncode != 0, result.stdout + result.stderr
    assert "cannot read" in result.stdout, result.stdout
