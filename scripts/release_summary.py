#!/usr/bin/env python3
"""Release table: one row a part, with its figure and whether it passed.

A part passes only with a status file that says pass. A part without one did not
run and fails, and a part whose figure cannot be read from its log is shown
without one but keeps its status.
"""

import re
import sys
from pathlib import Path


def last(pattern, text, template):
    matches = re.findall(pattern, text, re.M)
    if not matches:
        return ""
    found = matches[-1]
    return template.format(*found) if isinstance(found, tuple) else template.format(found)


def every(pattern, text, joiner=", "):
    return joiner.join(re.findall(pattern, text, re.M))


FIGURES = {
    "checkout": lambda log: " ".join(filter(None, [
        last(r"^commit ([0-9a-f]{7})", log, "commit {}"),
        last(r"^changed files (\d+)", log, "{} changed files"),
        last(r"^checkout: (.*)$", log, "{}")])),
    "tb-long": lambda log: last(r"^(\d+) passed, (\d+) failed$", log, "{} checks passed, {} failed"),
    "pnr-seeds": lambda log: "; ".join(filter(None, [
        every(r"^(seed \d+: (?:met|not met))$", log),
        last(r"^seeds met (\d+ of \d+)", log, "{} met")])),
    "crossings": lambda log: last(r"^(crossing reports failed on \d+ of \d+ seeds|crossings: .* not found)$",
                                  log, "{}"),
    "io-packing": lambda log: last(r"^(?:check_io_packing: )?(\d+ RGMII and SDRAM pins, \d+ registers, all in I/O cells"
                                   r"|io-packing: .* not found|check_io_packing: cannot run: .*)", log, "{}"),
    "pins": lambda log: last(r"^(\d+ passed)(?:,.*)? in [0-9.]+s", log, "pytest {}"),
    "coverage": lambda log: last(r"^coverage: rtl line coverage ([0-9.]+%) \((\d+ of \d+) lines\)", log,
                                 "{} of rtl lines ({})"),
    "gate-smoke": lambda log: " ".join(filter(None, [
        last(r"^verilator scan_basic\s+passed\s+(\d+)\s+failed\s+(\d+)", log, "scan_basic {} passed, {} failed,"),
        last(r"^gate-smoke: (\d+) s$", log, "{} s")])),
    "four-state": lambda log: " ".join(filter(None, [
        last(r"^clean: FOURSTATE SUMMARY errors=(\d+)", log, "{} unknown values after reset,"),
        last(r"^plant: FOURSTATE ERROR (\S+)", log, "planted X on {} caught,"),
        last(r"^(\d+ passed, \d+ failed)$", log, "{},"),
        last(r"^four-state run: (\d+) s$", log, "{} s")])),
    "pack": lambda log: last(r"^bitstream (\d+) bytes$", log, "bitstream {} bytes"),
}


def main():
    results = Path(sys.argv[1])
    parts = sys.argv[2:]
    rows = []
    failed = 0
    for part in parts:
        status_file = results / f"{part}.status"
        log_file = results / f"{part}.log"
        status = status_file.read_text().strip() if status_file.exists() else "did not run"
        log = log_file.read_text(errors="replace") if log_file.exists() else ""
        reader = FIGURES.get(part)
        figure = reader(log) if reader and log else ""
        if status == "fail" and not figure and log:
            lines = [line.strip() for line in log.splitlines()
                     if line.strip() and not re.match(r"make(\[\d+\])?: ", line)]
            figure = lines[-1][:70] if lines else ""
        verdict = "pass" if status == "pass" else "fail"
        if verdict == "fail":
            failed += 1
            if status == "did not run":
                figure = figure or "did not run"
        rows.append((part, figure or "-", verdict))

    width = max(len(row[0]) for row in rows) if rows else 6
    figure_width = max(len(row[1]) for row in rows) if rows else 6
    lines = [f"{'target':{width}}  {'figure':{figure_width}}  result"]
    lines += [f"{part:{width}}  {figure:{figure_width}}  {verdict}" for part, figure, verdict in rows]
    lines.append(f"{len(rows) - failed} passed, {failed} failed")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    (results / "summary.txt").write_text(text)
    return 0 if rows and failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
