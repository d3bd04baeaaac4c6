"""gate_pads.py turns each BIDIR TRELLIS_IO into a BB when the pads match the inout pins, and fails the rest."""

import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts/gate_pads.py"
CASES = ROOT / "tests/cases/gate_pads"
PORTS = CASES / "ports.txt"


def run(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)],
                          capture_output=True, text=True)


def copy(tmp_path, name):
    path = tmp_path / name
    shutil.copyfile(CASES / name, path)
    return path


def test_good_netlist_passes(tmp_path):
    netlist = copy(tmp_path, "good.v")
    result = run(netlist, PORTS)
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.splitlines() == ["gate_pads: 3 BIDIR TRELLIS_IO turned into BB, one for each inout pin"]
    assert netlist.read_text() == (CASES / "good_gated.v").read_text()


def test_input_and_output_pads_stay(tmp_path):
    netlist = copy(tmp_path, "good.v")
    assert run(netlist, PORTS).returncode == 0
    text = netlist.read_text()
    assert text.count("TRELLIS_IO #(") == 2
    assert 'DIR("INPUT")\n  ) clk_pad (' in text
    assert 'DIR("OUTPUT")\n  ) led_pad (' in text
    assert text.count("  BB ") == 3


@pytest.mark.parametrize("name, message", [
    ("missing_pad.v", '2 BIDIR TRELLIS_IO turned into BB, 3 inout pins in {ports}, 0 "BIDIR" left'),
    ("extra_pad.v", '4 BIDIR TRELLIS_IO turned into BB, 3 inout pins in {ports}, 0 "BIDIR" left'),
    ("two_parameters.v", '3 BIDIR TRELLIS_IO turned into BB, 3 inout pins in {ports}, 1 "BIDIR" left'),
], ids=["missing_pad", "extra_pad", "two_parameters"])
def test_bad_netlist_fails_untouched(tmp_path, name, message):
    netlist = copy(tmp_path, name)
    result = run(netlist, PORTS)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "gate_pads: FAIL " + message.format(ports=PORTS) in result.stdout
    assert netlist.read_bytes() == (CASES / name).read_bytes()


@pytest.mark.parametrize("name, pins", [
    ("output_pin.v", ["('led', None)", "('mdio', None)"]),
    ("repeated_bit.v", ["('data_bus', 1)"]),
], ids=["output_pin", "repeated_bit"])
def test_pad_on_wrong_pin_fails_untouched(tmp_path, name, pins):
    netlist = copy(tmp_path, name)
    result = run(netlist, PORTS)
    assert result.returncode == 1, result.stdout + result.stderr
    assert result.stdout.splitlines() == [
        'gate_pads: FAIL 3 BIDIR TRELLIS_IO turned into BB, 3 inout pins in %s, 0 "BIDIR" left' % PORTS,
        *["gate_pads: pad and port list differ at " + pin for pin in pins],
    ]
    assert netlist.read_bytes() == (CASES / name).read_bytes()


# good_gated.v stands for a second run over a netlist that has been gated already
@pytest.mark.parametrize("name", ["already_bb.v", "good_gated.v"], ids=["already_bb", "second_run"])
def test_existing_bb_fails_untouched(tmp_path, name):
    netlist = copy(tmp_path, name)
    result = run(netlist, PORTS)
    assert result.returncode == 1, result.stdout + result.stderr
    assert result.stdout.splitlines() == ["gate_pads: FAIL %s has BB instances already" % netlist]
    assert netlist.read_bytes() == (CASES / name).read_bytes()


def test_short_ports_row_fails(tmp_path):
    netlist = copy(tmp_path, "good.v")
    result = run(netlist, CASES / "ports_short_row.txt")
    assert result.returncode != 0
    assert "ports_short_row.txt:5: expected 6 columns, got 5" in result.stderr
    assert "gate_pads: 3" not in result.stdout
    assert netlist.read_bytes() == (CASES / "good.v").read_bytes()


def test_long_ports_row_fails(tmp_path):
    netlist = copy(tmp_path, "good.v")
    ports = tmp_path / "ports.txt"
    ports.write_text(PORTS.read_text() + "spare 1 inout spare 6,7 LVCMOS25 PULLUP\n")
    result = run(netlist, ports)
    assert result.returncode != 0
    assert "expected 6 columns, got 7" in result.stderr
    assert netlist.read_bytes() == (CASES / "good.v").read_bytes()


@pytest.mark.parametrize("count", [0, 1, 3])
def test_wrong_argument_count(tmp_path, count):
    netlist = copy(tmp_path, "good.v")
    result = run(*[netlist, PORTS, PORTS][:count])
    assert result.returncode == 2
    assert "usage: gate_pads.py NETLIST PORTS" in result.stdout
    assert netlist.read_bytes() == (CASES / "good.v").read_bytes()


def test_missing_files_fail(tmp_path):
    netlist = copy(tmp_path, "good.v")
    assert run(tmp_path / "absent.v", PORTS).returncode != 0
    assert run(netlist, tmp_path / "absent.txt").returncode != 0
    assert netlist.read_bytes() == (CASES / "good.v").read_bytes()
