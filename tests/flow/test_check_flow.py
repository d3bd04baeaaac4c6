"""check_flow.py passes on the project and fails on each planted fault."""

import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts/check_flow.py"
FILES = ["rtl/top/novella_knn_top.v", "constraints/novella_knn.lpf", "flow/pnr.mk"]


def run(root):
    return subprocess.run([sys.executable, str(SCRIPT), "--root", str(root)],
                          capture_output=True, text=True)


@pytest.fixture
def tree(tmp_path):
    for name in FILES:
        target = tmp_path / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, target)
    return tmp_path


def replace(path, old, new):
    text = path.read_text()
    assert old in text, old
    path.write_text(text.replace(old, new, 1))


def test_project_passes():
    result = run(ROOT)
    assert result.returncode == 0, result.stderr


@pytest.mark.parametrize("name, old, new, message", [
    ("rtl/top/novella_knn_top.v", ".CLKFB_DIV(18)", ".CLKFB_DIV(19)", "pll_core: CLKOP"),
    ("rtl/top/novella_knn_top.v", ".CLKOP_DIV(12)", ".CLKOP_DIV(20)", "pll_ctrl: VCO"),
    ("rtl/top/novella_knn_top.v", ") pll_io (", ") pll_main (", "pll_io not found"),
    ("constraints/novella_knn.lpf", '"phy_rxc" 125', '"phy_rxc" 100', "phy_rxc 100"),
    ("flow/pnr.mk", "--speed 8", "--speed 6", "--speed 8"),
    ("flow/pnr.mk", "NEXTPNR_OPTIONS := --placer static",
     "NEXTPNR_OPTIONS := --placer static --timing-allow-fail", "timing-allow-fail"),
])
def test_planted_fault_fails(tree, name, old, new, message):
    replace(tree / name, old, new)
    result = run(tree)
    assert result.returncode == 1
    assert message in result.stderr


def test_missing_file_fails(tree):
    (tree / "flow/pnr.mk").unlink()
    result = run(tree)
    assert result.returncode == 1
    assert "missing" in result.stderr
