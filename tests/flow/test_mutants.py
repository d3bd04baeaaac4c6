"""mutants.py: a planted run that is stopped at its bound fails, one that fails is caught."""

import sys
from concurrent.futures import Future
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

import mutants  # noqa: E402

ROW = {"id": "test-row", "file": "rtl/net/frame_builder.v", "line": "220", "operator": "stuck-at-zero",
       "anchor": "remaining    <= frame_length;"}


def finished_baseline(seconds):
    baseline = Future()
    baseline.set_result(("check", 0, seconds))
    return baseline


def test_stopped_run_is_undecided(monkeypatch):
    monkeypatch.setattr(mutants, "LIMIT_FLOOR", 3.0)
    row, verdict, detail = mutants.run_row(dict(ROW, check="sleep 60"), finished_baseline(0.1))
    assert verdict == "undecided", detail
    assert "stopped after" in detail


def test_failing_run_is_caught():
    row, verdict, detail = mutants.run_row(dict(ROW, check="exit 3"), finished_baseline(0.1))
    assert verdict == "caught", detail


def test_passing_run_is_missed():
    row, verdict, detail = mutants.run_row(dict(ROW, check="true"), finished_baseline(0.1))
    assert verdict == "missed", detail


def test_lost_anchor_is_an_error():
    row, verdict, detail = mutants.run_row(dict(ROW, anchor="no such line", check="exit 3"),
                                           finished_baseline(0.1))
    assert verdict == "error", detail
