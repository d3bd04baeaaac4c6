"""scripts/check_regions.py on small placed images written for it in tests/cases/regions."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "regions"


def run(name):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "check_regions.py"), str(CASES / name),
                           "--floorplan", str(ROOT / "flow" / "floorplan.py")],
                          capture_output=True, text=True)


def test_every_block_ram_in_its_region_passes():
    result = run("placed_good.json")
    assert result.returncode == 0, result.stdout
    assert "3 block RAMs, 0 outside" in result.stdout


def test_region_block_ram_pushed_out_fails():
    result = run("placed_outside.json")
    assert result.returncode == 1
    assert "net.command_fifo.mem.0.0 at (40,46) is outside region network" in result.stdout


def test_free_block_ram_inside_a_region_fails():
    result = run("placed_intruder.json")
    assert result.returncode == 1
    assert "search.store.block.0 at (13,46) is inside region network" in result.stdout


def test_block_ram_without_location_fails():
    result = run("placed_no_bel.json")
    assert result.returncode == 1
    assert "has no NEXTPNR_BEL" in result.stdout
