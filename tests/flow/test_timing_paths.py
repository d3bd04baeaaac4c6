"""timing_paths.py agrees with a consistent report and fails on each bad input."""

import json
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts/timing_paths.py"
CASES = ROOT / "tests/cases/timing"


def run(folder, *options):
    return subprocess.run([sys.executable, str(SCRIPT), str(folder), "--timing-db", str(CASES / "cells.json"),
                           *options], capture_output=True, text=True)


def make_run(tmp_path, placed="placed.json", report="report.json"):
    folder = tmp_path / "run"
    folder.mkdir()
    shutil.copy(CASES / placed, folder / "placed.json")
    shutil.copy(CASES / report, folder / "report.json")
    return folder


def test_consistent_report_passes(tmp_path):
    result = run(make_run(tmp_path))
    assert result.returncode == 0, result.stderr
    assert "| 0.300 | unit.source.count_TRELLIS_FF_Q | unit.sink.total_TRELLIS_FF_Q.DI | 0.60 / 1.10 |" in result.stdout
    assert "| unit.source -> unit.sink | 2 |" in result.stdout


def test_hold_passes_on_consistent_report(tmp_path):
    result = run(make_run(tmp_path), "--hold")
    assert result.returncode == 0, result.stderr
    assert "| 0.369 | clk | unit.sink.copy_TRELLIS_FF_Q.M | 0.600 | 0.231 |" in result.stdout


def test_disagreeing_critical_path_fails(tmp_path):
    result = run(make_run(tmp_path, report="report_bad_path.json"))
    assert result.returncode == 1
    assert "critical path sums to 2.700 ns, fmax gives 1.700 ns" in result.stderr


def test_truncated_report_fails(tmp_path):
    result = run(make_run(tmp_path, report="report_truncated.json"))
    assert result.returncode == 1
    assert "not valid JSON" in result.stderr


def test_missing_report_fails(tmp_path):
    folder = make_run(tmp_path)
    (folder / "report.json").unlink()
    result = run(folder)
    assert result.returncode == 1
    assert "unreadable" in result.stderr


def test_missing_timing_database_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(make_run(tmp_path)),
                             "--timing-db", str(tmp_path / "absent.json")], capture_output=True, text=True)
    assert result.returncode == 1
    assert "unreadable" in result.stderr


def test_hold_violation_fails(tmp_path):
    result = run(make_run(tmp_path, report="report_hold_violation.json"), "--hold")
    assert result.returncode == 1
    assert "| -0.131 | clk | unit.source.count_TRELLIS_FF_Q.M | 0.100 | 0.231 |" in result.stdout


def test_uncheckable_io_register_fails_hold(tmp_path):
    result = run(make_run(tmp_path, placed="placed_with_iologic.json"), "--hold")
    assert result.returncode == 1
    assert "hold not checked: io: pad to I/O register" in result.stderr


def test_io_register_covered_by_a_named_check_passes_hold(tmp_path):
    result = run(make_run(tmp_path, placed="placed_with_iologic.json"), "--hold", "--covered-by", "io=the I/O budgets")
    assert result.returncode == 0, result.stderr
    assert "covered by the I/O budgets: io: pad to I/O register" in result.stdout


def test_covered_by_an_unknown_class_fails(tmp_path):
    result = run(make_run(tmp_path, placed="placed_with_iologic.json"), "--hold", "--covered-by", "fabric=nothing")
    assert result.returncode != 0


@pytest.mark.parametrize("old, new, message", [
    ('"port": "DI", "event"', '"port": "XYZ", "event"', "no setup/hold for TRELLIS_FF.XYZ"),
    ('"delay": [1.2, 1.7]', '"delay": [1.7]', "not [min, max]"),
    ('"constraint": 500.0', '"constraint": "fast"', "not a number"),
])
def test_unparsable_part_fails(tmp_path, old, new, message):
    folder = make_run(tmp_path)
    text = (folder / "report.json").read_text()
    assert old in text
    (folder / "report.json").write_text(text.replace(old, new, 1))
    result = run(folder)
    assert result.returncode == 1
    assert message in result.stderr


def with_route_delays(tmp_path, name="route_delays.json"):
    folder = make_run(tmp_path)
    shutil.copy(CASES / name, folder / "route_delays.json")
    return folder


def test_route_delays_make_every_split_exact(tmp_path):
    result = run(with_route_delays(tmp_path))
    assert result.returncode == 0, result.stderr
    assert "| 1.100 | unit.source.count_TRELLIS_FF_Q | unit.sink.copy_TRELLIS_FF_Q.M | 0.40 / 0.50 |" in result.stdout
    assert "~" not in result.stdout


def test_estimate_is_marked_without_route_delays(tmp_path):
    result = run(make_run(tmp_path))
    assert result.returncode == 0, result.stderr
    assert "| unit.sink.copy_TRELLIS_FF_Q.M | ~0.40 / ~0.50 |" in result.stdout


def test_route_delays_that_miss_nextpnr_arrival_fail(tmp_path):
    result = run(with_route_delays(tmp_path, "route_delays_bad.json"))
    assert result.returncode == 1
    assert "copy_TRELLIS_FF_Q.M: traced path from unit.source.count_TRELLIS_FF_Q arrives at 1.100 ns, " \
           "nextpnr reports 0.900 ns" in result.stderr


def test_route_delays_missing_a_sink_fail(tmp_path):
    folder = with_route_delays(tmp_path)
    rows = [row for row in json.loads((folder / "route_delays.json").read_text()) if row[3] != "M"]
    (folder / "route_delays.json").write_text(json.dumps(rows))
    result = run(folder)
    assert result.returncode == 1
    assert "route_delays.json has no delay from unit.source.count_TRELLIS_FF_Q.Q" in result.stderr


def hard_run(tmp_path, rename=None):
    folder = tmp_path / "hard"
    folder.mkdir()
    for source, target in (("placed_hard.json", "placed.json"), ("report_hard.json", "report.json"),
                           ("route_delays_hard.json", "route_delays.json")):
        text = (CASES / source).read_text()
        if rename:
            text = text.replace(*rename)
        (folder / target).write_text(text)
    return folder


def test_hard_paths_report_each_class(tmp_path):
    result = run(hard_run(tmp_path), "--hard")
    assert result.returncode == 0, result.stderr
    lines = [line for line in result.stdout.splitlines() if line.startswith(("| store", "| sorter", "| k-nearest"))]
    assert lines == [
        "| store blocks into the multiplier columns | clk | 1 | 0 | 0.500 | search.store.lane_bank[0].point0_TRELLIS_FF_Q"
        " | search.lane0.unit[0].square.diff_x_TRELLIS_FF_Q.DI | 0.40 / 1.10 |",
        "| sorter merge comparators | clk | 1 | 0 | 1.000 | builder.merger.landing_record_a_TRELLIS_FF_Q"
        " | builder.merger.out_record_TRELLIS_FF_Q.DI | 0.40 / 0.60 |",
        "| k-nearest compare-and-insert | clk | 1 | 0 | 1.300 | search.lane0.select.list[0].inserter.entries_TRELLIS_FF_Q"
        " | search.lane0.select.list[0].inserter.entries_TRELLIS_FF_Q_1.DI | 0.40 / 0.30 |",
    ]


def test_hard_class_without_endpoint_fails(tmp_path):
    result = run(hard_run(tmp_path, rename=("builder.merger", "builder.merge_unit")), "--hard")
    assert result.returncode == 1
    assert "hard path class 'sorter merge comparators' matches no endpoint" in result.stderr


def global_run(tmp_path, report="report_global.json", route_delays="route_delays_global.json"):
    folder = make_run(tmp_path, placed="placed_global.json", report=report)
    if route_delays:
        shutil.copy(CASES / route_delays, folder / "route_delays.json")
    return folder


def global_lines(stdout):
    return [line for line in stdout.splitlines() if " | io_reset_buffer | " in line]


def test_reset_through_global_buffer_passes_with_margin(tmp_path):
    result = run(global_run(tmp_path), "--global-data-paths")
    assert result.returncode == 0, result.stderr
    assert "assumed clock tree insertion of 2.500 ns (A)" in result.stdout
    assert "io_reset_buffer: from reset_io.reset_TRELLIS_FF_Q.Q (0.900 ns routed to its input), 4 data pins on the " \
           "global net, 4 path ends: 2 timed on clk, 1 on a crossing into another clock, 1 not timed" in result.stdout
    assert "clk through the global network: 2 endpoints, 0 failing with 2.500 ns of insertion (A), " \
           "1 with their worst path through a global buffer" in result.stdout
    assert global_lines(result.stdout) == [
        "| 0.700 | 2.500 | reset_io.reset_TRELLIS_FF_Q | io_reset_buffer | unit.sink.flag_TRELLIS_FF_Q.DI |",
        "| 0.913 | 3.413 | reset_io.reset_TRELLIS_FF_Q | io_reset_buffer | unit.sink.hold_TRELLIS_FF_Q.LSR |",
    ]
    assert "$gbuf$clk:" not in result.stdout


def test_reset_through_global_buffer_fails_on_tight_clock(tmp_path):
    result = run(global_run(tmp_path, report="report_global_tight.json"), "--global-data-paths")
    assert result.returncode == 1
    assert "clk: period 4.000 ns, 3 endpoints, 0 failing" in result.stdout
    assert global_lines(result.stdout) == [
        "| -0.300 | 1.500 | reset_io.reset_TRELLIS_FF_Q | io_reset_buffer | unit.sink.flag_TRELLIS_FF_Q.DI |",
        "| -0.087 | 2.413 | reset_io.reset_TRELLIS_FF_Q | io_reset_buffer | unit.sink.hold_TRELLIS_FF_Q.LSR |",
    ]
    assert "2 endpoints fail setup through the global network with 2.500 ns of assumed insertion" in result.stderr


def test_insertion_comes_from_the_command_line(tmp_path):
    result = run(global_run(tmp_path, report="report_global_tight.json"), "--global-data-paths", "--insertion", "1.5")
    assert result.returncode == 0, result.stderr
    assert "assumed clock tree insertion of 1.500 ns (A)" in result.stdout
    assert "| 0.700 | 1.500 | reset_io.reset_TRELLIS_FF_Q | io_reset_buffer | unit.sink.flag_TRELLIS_FF_Q.DI |" \
        in result.stdout


def test_global_paths_are_not_checked_by_default(tmp_path):
    result = run(global_run(tmp_path, report="report_global_tight.json"))
    assert result.returncode == 0, result.stderr
    assert "global network" not in result.stdout


def test_missing_route_to_global_buffer_input_fails(tmp_path):
    folder = global_run(tmp_path)
    rows = [row for row in json.loads((folder / "route_delays.json").read_text()) if row[2] != "io_reset_buffer"]
    (folder / "route_delays.json").write_text(json.dumps(rows))
    result = run(folder, "--global-data-paths")
    assert result.returncode == 1
    assert "route_delays.json has no delay from reset_io.reset_TRELLIS_FF_Q.Q to the input of global buffer " \
           "io_reset_buffer, which drives 4 data pins" in result.stderr


def test_global_paths_without_route_delays_fail(tmp_path):
    result = run(global_run(tmp_path, route_delays=None), "--global-data-paths")
    assert result.returncode == 1
    assert "--global-data-paths needs the routed delays" in result.stderr


def test_global_path_later_than_nextpnr_fails(tmp_path):
    folder = global_run(tmp_path)
    rows = json.loads((folder / "route_delays.json").read_text())
    for row in rows:
        if row[2] == "io_reset_buffer":
            row[4] = 1.9
    (folder / "route_delays.json").write_text(json.dumps(rows))
    result = run(folder, "--global-data-paths", "--count", "0")
    assert result.returncode == 1
    assert "unit.sink.hold_TRELLIS_FF_Q.LSR: path through io_reset_buffer arrives at 2.300 ns, later than the " \
           "1.300 ns that nextpnr reports" in result.stderr


def test_clock_buffer_on_a_data_pin_without_driver_fails(tmp_path):
    folder = global_run(tmp_path)
    text = (folder / "placed.json").read_text()
    old = '"connections": {"I": [31], "B": [60]}'
    assert old in text
    (folder / "placed.json").write_text(text.replace(old, '"connections": {"I": [3], "B": [60]}'))
    result = run(folder, "--global-data-paths")
    assert result.returncode == 1
    assert "global buffer $gbuf$clk drives data pins but its input has no driver" in result.stderr


def load_script():
    import importlib.util
    spec = importlib.util.spec_from_file_location("timing_paths", SCRIPT)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def test_registered_multiplier_pins_take_the_entry_of_their_registers():
    paths = load_script()
    database = {("MULT18X18D:REGS=ALL", "CLK0", "A"): (0.042, 0.032),
                ("MULT18X18D:REGS=ALL", "CLK0", "CE0"): (0.210, 0.021),
                ("MULT18X18D:REGS=INPUT", "CLK0", "B"): (0.042, 0.032)}
    both = {"REG_INPUTA_CLK": "CLK0", "REG_INPUTB_CLK": "CLK0", "REG_OUTPUT_CLK": "CLK0"}
    assert paths.multiplier_registers(both) == "ALL"
    assert paths.register_figures(database, "MULT18X18D", both, "A7") == (0.042, 0.032)
    assert paths.register_figures(database, "MULT18X18D", both, "CE2") == (0.210, 0.021)
    assert paths.register_figures(database, "MULT18X18D", {"REG_INPUTB_CLK": "CLK0"}, "B0") == (0.042, 0.032)
    assert paths.is_startpoint("MULT18X18D", both, "P12")
    assert not paths.is_startpoint("MULT18X18D", {"REG_OUTPUT_CLK": "NONE"}, "P12")


def test_unregistered_multiplier_input_is_no_endpoint():
    paths = load_script()
    with pytest.raises(paths.InputError, match="no register model for MULT18X18D.A3"):
        paths.register_figures({}, "MULT18X18D", {"REG_INPUTA_CLK": "NONE"}, "A3")
