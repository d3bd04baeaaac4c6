"""crossings.py passes a synchronized crossing and names a raw one, on a small routed design."""

import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts/crossings.py"
CASES = ROOT / "tests/cases/crossings"
BUILD = ROOT / "build/crossings"
DEVICE = ["--85k", "--package", "CABGA554", "--speed", "8"]


def build(variant, raw):
    for tool in ("yosys", "nextpnr-ecp5"):
        if shutil.which(tool) is None:
            pytest.fail(f"{tool} is not installed")
    folder = BUILD / variant
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)

    script = (f"read_verilog {ROOT}/rtl/common/sync_bits.v {CASES}/crossing_pair.v; "
              f"chparam -set RAW {raw} crossing_pair; "
              f"synth_ecp5 -top crossing_pair -json {folder}/synth.json")
    subprocess.run(["yosys", "-q", "-l", str(folder / "yosys.log"), "-p", script],
                   check=True, timeout=300, env=dict(os.environ, TMPDIR="/tmp"))

    subprocess.run(["nextpnr-ecp5", *DEVICE, "--threads", "1", "--seed", "1",
                    "--json", str(folder / "synth.json"), "--lpf", str(CASES / "crossing_pair.lpf"),
                    "--write", str(folder / "placed.json"), "--report", str(folder / "report.json"),
                    "--detailed-timing-report", "--log", str(folder / "nextpnr.log")],
                   check=True, timeout=600, capture_output=True)
    return folder


def check(folder):
    return subprocess.run([sys.executable, str(SCRIPT), str(folder)], capture_output=True, text=True)


@pytest.fixture(scope="module")
def raw_design():
    return build("raw", 1)


@pytest.fixture(scope="module")
def good_design():
    return build("good", 0)


def test_raw_crossing_fails(raw_design):
    result = check(raw_design)
    assert result.returncode == 1, result.stdout + result.stderr
    errors = [line for line in result.stdout.splitlines() if line.startswith("ERROR")]
    assert len(errors) == 1, result.stdout
    assert "other_a" in errors[0] and "no synchronizer" in errors[0]
    assert "sync_level" not in errors[0]


def test_synchronized_crossing_passes(good_design):
    result = check(good_design)
    assert result.returncode == 0, result.stdout + result.stderr
    rows = [line.split() for line in result.stdout.splitlines() if line.startswith("sync_level")]
    assert rows and rows[0][1:4] == ["level", "clk_a", "clk_b"] and rows[0][-1] == "pass", result.stdout
    assert result.stdout.splitlines()[-1].startswith("PASS: 1 crossing groups")


def test_missing_report_fails(good_design, tmp_path):
    shutil.copy(good_design / "placed.json", tmp_path / "placed.json")
    result = check(tmp_path)
    assert result.returncode == 2
    assert "report.json is missing" in result.stderr


def held_bus_run(tmp_path, edit=None, arrival=None, extra=None):
    """The hand-made two-clock netlist of tests/cases/crossings, with one connection or arrival changed."""
    design = json.loads((CASES / "held_bus_placed.json").read_text())
    report = json.loads((CASES / "held_bus_report.json").read_text())
    cells = design["modules"]["held_bus"]["cells"]
    if edit:
        cell, port, bit = edit
        cells[cell]["connections"][port] = [bit]
    if arrival:
        for net in report["detailed_net_timings"]:
            for endpoint in net["endpoints"]:
                if endpoint["cell"] == arrival[0]:
                    endpoint["delay"] = arrival[1]
    if extra:
        net = next(net for net in report["detailed_net_timings"] if net["net"] == "bus.held[0]")
        net["endpoints"].append(dict(net["endpoints"][0], delay=extra))
    (tmp_path / "placed.json").write_text(json.dumps(design))
    (tmp_path / "report.json").write_text(json.dumps(report))
    shutil.copy(CASES / "held_bus_route_delays.json", tmp_path / "route_delays.json")
    return check(tmp_path)


def test_enable_folded_into_held_bit_passes(tmp_path):
    result = held_bus_run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "ENABLE FOLDED bus.dst_data_TRELLIS_FF_Q.DI samples bus.held_TRELLIS_FF_Q through bus.armed_LUT4_Z" \
        in result.stdout
    row = [line for line in result.stdout.splitlines() if line.startswith("bus ")][0]
    assert row.endswith("pass (enable folded on 1 bit)"), row


def test_lut_with_two_held_bits_fails(tmp_path):
    # the LUT's own-output input now takes the other held bit
    result = held_bus_run(tmp_path, edit=("bus.armed_LUT4_Z", "B", 11))
    assert result.returncode == 1, result.stdout
    errors = [line for line in result.stdout.splitlines() if line.startswith("ERROR")]
    assert len(errors) == 1 and "combinational logic (bus.armed_LUT4_Z)" in errors[0], result.stdout
    assert "ENABLE FOLDED" not in result.stdout


def test_global_reset_buffer_is_same_domain(tmp_path):
    result = held_bus_run(tmp_path)
    assert "user_TRELLIS_FF_Q" not in result.stdout
    assert result.stdout.splitlines()[-1].startswith("PASS: 2 crossing groups")


def test_global_reset_buffer_fed_from_other_domain_fails(tmp_path):
    result = held_bus_run(tmp_path, edit=("reset_b_buffer", "CLKI", 16))
    assert result.returncode == 1, result.stdout
    errors = [line for line in result.stdout.splitlines() if line.startswith("ERROR")]
    assert len(errors) == 1, result.stdout
    assert errors[0].startswith("ERROR user_TRELLIS_FF_Q.LSR (clk_b) takes clk_a data from request_a_TRELLIS_FF_Q")
    assert "no synchronizer" in errors[0]


def reset_row(result):
    lines = result.stdout.splitlines()
    table = lines.index("Reset synchronizers, held to one destination period")
    return lines[table + 2].split()


def test_reset_synchronizer_shows_routed_delay_and_cycles(tmp_path):
    result = held_bus_run(tmp_path)
    assert reset_row(result) == ["reset_b", "clk_a", "clk_b", "6.300", "5.900", "10.000", "0.63", "pass"]


def test_reset_synchronizer_over_one_period_fails(tmp_path):
    result = held_bus_run(tmp_path, arrival=("reset_b.chain_TRELLIS_FF_Q_1", [2.0, 10.6]))
    assert result.returncode == 1, result.stdout
    assert reset_row(result) == ["reset_b", "clk_a", "clk_b", "10.600", "5.900", "10.000", "1.06", "FAIL"]
    assert "FAIL reset_b (reset): 10.600 ns against 10.000 ns" in result.stdout


def test_folded_bit_with_second_arrival_under_source_label_is_kept(tmp_path):
    # a destination path through the enable, listed under the source clock as nextpnr does
    result = held_bus_run(tmp_path, extra=[0.9, 11.2])
    assert result.returncode == 1, result.stdout
    row = [line for line in result.stdout.splitlines() if line.startswith("bus ")][0]
    assert "11.200" in row and row.endswith(
        "FAIL (enable folded on 1 bit, 1 with destination paths under the source label)"), row


def gray_pointer_run(tmp_path, arrival=None):
    """The hand-made gray pointer of tests/cases/crossings: clk_a at 125 MHz writes, clk_b at 50 MHz reads."""
    report = json.loads((CASES / "gray_pointer_report.json").read_text())
    if arrival:
        for net in report["detailed_net_timings"]:
            for endpoint in net["endpoints"]:
                if endpoint["cell"] == arrival[0]:
                    endpoint["delay"] = arrival[1]
    shutil.copy(CASES / "gray_pointer_placed.json", tmp_path / "placed.json")
    (tmp_path / "report.json").write_text(json.dumps(report))
    return check(tmp_path)


def gray_row(result):
    return [line.split() for line in result.stdout.splitlines() if line.startswith("fifo.sync_wr_ptr ")][0]


def test_gray_pointer_is_bound_by_the_faster_source(tmp_path):
    result = gray_pointer_run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert gray_row(result)[1:] == ["gray", "pointer", "clk_a", "clk_b", "2", "1.400", "0.800", "8.000", "pass"]


def test_gray_pointer_skew_between_the_two_periods_fails(tmp_path):
    # 11.4 ns of skew is inside the 20 ns read period but not the 8 ns write period
    result = gray_pointer_run(tmp_path, arrival=("fifo.sync_wr_ptr.stage1_TRELLIS_FF_Q_1", [0.7, 12.0]))
    assert result.returncode == 1, result.stdout
    assert gray_row(result)[-4:] == ["12.000", "11.400", "8.000", "FAIL"]
    assert "FAIL fifo.sync_wr_ptr (gray pointer): 11.400 ns against 8.000 ns" in result.stdout


def test_multiplier_registers_on_two_clocks_cannot_run():
    import importlib.util
    spec = importlib.util.spec_from_file_location("crossings_script", ROOT / "scripts" / "crossings.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    one = {"parameters": {"REG_INPUTA_CLK": "CLK0", "REG_OUTPUT_CLK": "CLK0", "REG_PIPELINE_CLK": "NONE"}}
    assert module.multiplier_clocks("m", one) == ["CLK0"]
    assert module.multiplier_clocks("m", {"parameters": {"REG_INPUTA_CLK": "NONE"}}) == []
    two = {"parameters": {"REG_INPUTA_CLK": "CLK0", "REG_OUTPUT_CLK": "CLK1"}}
    with pytest.raises(module.CannotRun, match="registers on CLK0, CLK1"):
        module.multiplier_clocks("m", two)
