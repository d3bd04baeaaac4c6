#!/usr/bin/env python3
"""Print each clock's achieved frequency from nextpnr reports; fail on a missing section."""

import json
import sys
from pathlib import Path


def main():
    reports = [Path(name) for name in sys.argv[1:]]
    if not reports:
        print("pnr_summary: no report given", file=sys.stderr)
        return 1
    failed = 0
    for report in reports:
        try:
            fmax = json.loads(report.read_text())["fmax"]
        except (OSError, ValueError, KeyError) as problem:
            print(f"pnr_summary: {report}: unreadable ({problem})", file=sys.stderr)
            return 1
        if not fmax:
            print(f"pnr_summary: {report}: no clock figures", file=sys.stderr)
            return 1
        for clock, figures in sorted(fmax.items()):
            achieved, target = figures["achieved"], figures["constraint"]
            verdict = "met" if achieved >= target else "NOT MET"
            failed += verdict != "met"
            print(f"{report.parent.name} {clock.replace('$glbnet$', ''):24} {achieved:7.2f} MHz "
                  f"against {target:6.2f} MHz  {verdict}")
    print(f"pnr_summary: {failed} clock figures below target (reported, not a CI failure)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
