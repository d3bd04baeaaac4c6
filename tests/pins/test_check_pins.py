"""Tests of scripts/check_pins.py on the pin plan and on planted faults."""

import importlib.util
import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_pins.py"
PLAN = ROOT / "constraints" / "novella_knn.lpf"
PORTS = ROOT / "constraints" / "ports.txt"
CASES = sorted((ROOT / "tests" / "cases" / "pins").glob("*.lpf"))
DOCUMENT = ROOT / "doc" / "pins.rst"

spec = importlib.util.spec_from_file_location("check_pins", SCRIPT)
check_pins = importlib.util.module_from_spec(spec)
spec.loader.exec_module(check_pins)


def run_check(*arguments, environment=None):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)],
                          capture_output=True, text=True, env=environment, timeout=60)


def case_header(path):
    expects, code = [], None
    for line in path.read_text().splitlines():
        if not line.startswith("#"):
            break
        if line.startswith("# expect: "):
            expects.append(line[len("# expect: "):])
        elif line.startswith("# exit: "):
            code = int(line[len("# exit: "):])
    return expects, code


@pytest.fixture(scope="module")
def balls():
    database, origin = check_pins.find_database()
    return check_pins.load_package(database, origin)


def test_plan_passes():
    result = run_check(PLAN)
    assert result.returncode == 0, result.stderr
    lines = result.stdout.strip().splitlines()
    assert len(lines) == 1 and lines[0].startswith("check_pins: PASS, 56 pins"), result.stdout


def test_required_cases_present():
    names = {path.stem for path in CASES}
    for required in ("bad_ball_missing", "bad_wrong_bank", "bad_rxc_complement", "bad_mixed_bank"):
        assert required in names


@pytest.mark.parametrize("case", CASES, ids=[path.stem for path in CASES])
def test_planted_fault_fails(case):
    expects, code = case_header(case)
    assert expects and code in (1, 2), "%s has no expect or exit header" % case.name
    result = run_check(case)
    assert result.returncode == code, result.stdout + result.stderr
    assert "PASS" not in result.stdout
    for message in expects:
        assert message in result.stderr, "missing %r in:\n%s" % (message, result.stderr)


def test_missing_database_cannot_run(tmp_path):
    environment = dict(os.environ, TRELLIS_DB=str(tmp_path))
    result = run_check(PLAN, environment=environment)
    assert result.returncode == 2
    assert "cannot run" in result.stderr and "iodb.json not found" in result.stderr


def test_database_search_order(tmp_path, monkeypatch):
    monkeypatch.setenv("TRELLIS_DB", str(tmp_path))
    assert check_pins.find_database() == (tmp_path, "TRELLIS_DB")

    monkeypatch.delenv("TRELLIS_DB")
    monkeypatch.setattr(check_pins, "DEFAULT_DATABASE", tmp_path / "absent")
    if importlib.util.find_spec("pytrellis") is None:
        with pytest.raises(check_pins.CannotRun, match="no Trellis database"):
            check_pins.find_database()
    else:
        assert check_pins.find_database()[1] == "pytrellis"


def test_bad_ports_line_cannot_run(tmp_path):
    ports = tmp_path / "ports.txt"
    ports.write_text(PORTS.read_text() + "sdram_extra 1 output sdram\n")
    result = run_check(PLAN, "--ports", ports)
    assert result.returncode == 2
    assert "cannot parse" in result.stderr


def test_ports_file_contradicting_bank_plan(tmp_path):
    ports = tmp_path / "ports.txt"
    ports.write_text(PORTS.read_text().replace("phy_mdc         1   output  phy_management  6,7   LVCMOS25",
                                               "phy_mdc         1   output  phy_management  6,7   LVCMOS33"))
    result = run_check(PLAN, "--ports", ports)
    assert result.returncode == 2
    assert "LVCMOS33 in bank 6 contradicts the bank plan" in result.stderr


def test_database_clock_pads(balls):
    expected = {
        "H2": (6, "PCLKT6_0"), "H3": (6, "PCLKT6_1"), "N6": (7, "PCLKT7_0"), "K4": (7, "PCLKT7_1"),
        "C25": (2, "URC_GPLL0T_IN"), "W25": (3, "LRC_GPLL0T_IN"),
    }
    for ball, (bank, function) in expected.items():
        assert (balls[ball]["bank"], balls[ball]["function"]) == (bank, function), ball


def test_database_bank_sizes(balls):
    sizes = {}
    for pad in balls.values():
        sizes[pad["bank"]] = sizes.get(pad["bank"], 0) + 1
    assert {bank: sizes[bank] for bank in (2, 3, 6, 7)} == {2: 32, 3: 48, 6: 48, 7: 32}


def test_document_tables_match_plan(balls):
    sites = dict(re.findall(r'LOCATE COMP "([^"]+)" SITE "([^"]+)"', PLAN.read_text()))
    standards = dict(re.findall(r'IOBUF PORT "([^"]+)" IO_TYPE=(\w+)', PLAN.read_text()))
    row = re.compile(r"^\s+(\S+)\s+([A-Z]{1,2}\d{1,2})\s+(\d)\s+([LR]DQS?N?\d+)\s+(\S+)\s+(LVCMOS\d\d)\s*$")
    documented = {}
    for line in DOCUMENT.read_text().splitlines():
        match = row.match(line)
        if match:
            port, ball, bank, group, function, standard = match.groups()
            assert port not in documented, "%s appears twice in the document" % port
            documented[port] = ball
            pad = balls[ball]
            assert ball == sites[port], port
            assert int(bank) == pad["bank"], port
            assert group == pad["dqs"], port
            assert function == (pad["function"] or "none"), port
            assert standard == standards[port], port
    assert set(documented) == set(sites)
