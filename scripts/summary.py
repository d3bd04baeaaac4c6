#!/usr/bin/env python3
"""Closing summary of make test: one line a check with its wall time, then "N passed, N failed".

A check passes only with a status file that says pass. A missing status file is a
failure, so a check that never ran cannot pass.
"""

import sys
from pathlib import Path


def main():
    results = Path(sys.argv[1])
    checks = sys.argv[2:]
    passed = failed = 0
    for check in checks:
        status_file = results / f"{check}.status"
        status = status_file.read_text().strip() if status_file.exists() else "did not run"
        if status == "pass":
            passed += 1
        else:
            failed += 1
            log = results / f"{check}.log"
            tail = log.read_text(errors="replace").splitlines()[-15:] if log.exists() else []
            print(f"--- {check}: {status}, last lines of {log}:")
            for line in tail:
                print(f"    {line}")
        seconds_file = results / f"{check}.seconds"
        seconds = f"{seconds_file.read_text().strip()} s" if seconds_file.exists() else "no time"
        print(f"{check:16} {status:12} {seconds}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
