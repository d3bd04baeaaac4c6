#!/usr/bin/env python3
"""Planted faults: draw them into a table, then check that the tests catch each.

draw  adds rows to tests/mutants/table.tsv: each row is a line of the design,
      constraints or flow, drawn by a seeded generator, with a fault from the
      fixed operator list below. Rows are only ever added.
run   copies the tracked tree once per row into build/mutants/<id>, plants the
      row's fault, runs the row's check there and expects it to fail. A planted
      run still going at six times the time of the same check's unplanted run
      (at least two minutes) is stopped and counts as undecided, which fails like
      a miss. It exits non-zero unless every row is caught and every unplanted
      run passes, and a row whose line can no longer be found counts as a
      failure, never as a skip.
"""

import argparse
import random
import re
import os
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests/mutants/table.tsv"

# bound of a planted run: a multiple of its unplanted run, with a floor
LIMIT_FACTOR = 6
LIMIT_FLOOR = 120.0
COLUMNS = ["id", "file", "line", "operator", "check", "anchor"]

# fixed operator list: name -> (applies to line, mutate line)
OPERATORS = {
    "negate-condition": (
        lambda line: re.search(r"\bif\s*\((.+)\)\s*(begin)?\s*$", line) is not None,
        lambda line: re.sub(r"\bif\s*\((.+)\)(\s*(begin)?\s*)$", r"if (!(\1))\2", line, count=1),
    ),
    "swap-equality": (
        lambda line: re.search(r"[=!]=", line) is not None and "<=" not in line.split("==")[0][-2:],
        lambda line: re.sub(r"(==|!=)", lambda m: "!=" if m.group(1) == "==" else "==", line, count=1),
    ),
    "swap-logic": (
        lambda line: "&&" in line or "||" in line,
        lambda line: re.sub(r"(&&|\|\|)", lambda m: "||" if m.group(1) == "&&" else "&&", line, count=1),
    ),
    "constant-plus-one": (
        lambda line: re.search(r"\d+'d\d+", line) is not None,
        lambda line: re.sub(r"(\d+)'d(\d+)", lambda m: f"{m.group(1)}'d{int(m.group(2)) + 1}", line, count=1),
    ),
    "stuck-at-zero": (
        lambda line: re.search(r"<=\s*[^;]+;", line) is not None and re.search(r"<=\s*\d*'[bdh]0+\s*;", line) is None,
        lambda line: re.sub(r"<=\s*[^;]+;", "<= 0;", line, count=1),
    ),
    "lpf-wrong-bank": (
        lambda line: line.lstrip().startswith("LOCATE COMP") and "SITE" in line,
        # A10 is a user ball in bank 0, which the plan leaves unused
        lambda line: re.sub(r'SITE\s+"\w+"', 'SITE "A10"', line, count=1),
    ),
    "lpf-wrong-standard": (
        lambda line: "IO_TYPE=LVCMOS25" in line or "IO_TYPE=LVCMOS33" in line,
        lambda line: line.replace("LVCMOS25", "LVCMOSXX").replace("LVCMOS33", "LVCMOS25").replace("LVCMOSXX", "LVCMOS33"),
    ),
    "flow-wrong-frequency": (
        lambda line: re.search(r"\.CLK(FB|OP)_DIV\(\d+\)", line) is not None or "FREQUENCY PORT" in line,
        lambda line: re.sub(r"(\.CLK(?:FB|OP)_DIV\()(\d+)\)|(FREQUENCY PORT \"\w+\" )(\d+)",
                            lambda m: f"{m.group(1)}{int(m.group(2)) + 1})" if m.group(1)
                            else f"{m.group(3)}{int(m.group(4)) + 10}", line, count=1),
    ),
}

# what each part of the tree is drawn from, and the check that must catch it
SOURCES = {
    "rtl-ctrl": (["rtl/ctrl"], ["negate-condition", "swap-equality", "swap-logic", "constant-plus-one", "stuck-at-zero"],
                 "bash tests/unit/ctrl/run.sh"),
    "rtl-search": (["rtl/search"], ["negate-condition", "swap-equality", "swap-logic", "constant-plus-one", "stuck-at-zero"],
                   "bash tests/unit/search/run_tests.sh tiny"),
    "rtl-net": (["rtl/net"], ["negate-condition", "swap-equality", "swap-logic", "constant-plus-one", "stuck-at-zero"],
                "bash tests/unit/net/run.sh"),
    "constraints": (["constraints/novella_knn.lpf"], ["lpf-wrong-bank", "lpf-wrong-standard"],
                    "python3 scripts/check_pins.py"),
    "flow": (["rtl/top/novella_knn_top.v", "constraints/novella_knn.lpf"], ["flow-wrong-frequency"],
             "python3 scripts/check_flow.py"),
}


def code_part(line):
    return line.split("//")[0]


def eligible_lines(paths, operator):
    applies, _ = OPERATORS[operator]
    found = []
    for base in paths:
        base_path = ROOT / base
        files = sorted(base_path.glob("*.v")) if base_path.is_dir() else [base_path]
        for path in files:
            for number, line in enumerate(path.read_text().splitlines(), start=1):
                code = code_part(line)
                if code.strip() and not code.lstrip().startswith(("`", "//", "#")) and applies(code):
                    found.append((path.relative_to(ROOT).as_posix(), number, line))
    return found


def read_table():
    if not TABLE.exists():
        return []
    rows = []
    for text in TABLE.read_text().splitlines():
        if text.startswith("#") or not text.strip():
            continue
        fields = text.split("\t")
        if len(fields) != len(COLUMNS):
            raise SystemExit(f"mutants: unparsed table line: {text!r}")
        rows.append(dict(zip(COLUMNS, fields)))
    return rows


def draw(arguments):
    rows = read_table()
    generator = random.Random(arguments.seed)
    added = []
    for source in arguments.sources:
        paths, operators, check = SOURCES[source]
        operator = generator.choice(operators)
        candidates = eligible_lines(paths, operator)
        if not candidates:
            raise SystemExit(f"mutants: no line for {operator} in {paths}")
        path, number, line = generator.choice(candidates)
        row = {"id": f"M{len(rows) + len(added) + 1}", "file": path, "line": str(number),
               "operator": operator, "check": check, "anchor": line.strip()}
        added.append(row)
    TABLE.parent.mkdir(parents=True, exist_ok=True)
    header = not TABLE.exists()
    with TABLE.open("a") as table:
        if header:
            table.write("# Planted faults, drawn by scripts/mutants.py draw; rows are only ever added\n")
            table.write("# " + "\t".join(COLUMNS) + "\n")
        for row in added:
            table.write("\t".join(row[column] for column in COLUMNS) + "\n")
    for row in added:
        print(f"{row['id']} {row['file']}:{row['line']} {row['operator']}: {row['anchor']}")


def plant(tree, row):
    path = tree / row["file"]
    lines = path.read_text().splitlines(keepends=True)
    matches = [index for index, line in enumerate(lines) if line.strip() == row["anchor"]]
    if not matches:
        raise RuntimeError(f"line not found: {row['anchor']!r}")
    recorded = int(row["line"]) - 1
    index = min(matches, key=lambda candidate: abs(candidate - recorded))
    _, mutate = OPERATORS[row["operator"]]
    original = lines[index]
    code, comment = (original.split("//", 1) + [None])[:2]
    changed = mutate(code) + (("//" + comment) if comment is not None else "")
    if changed == original:
        raise RuntimeError("operator left the line unchanged")
    lines[index] = changed
    path.write_text("".join(lines))
    return original.strip(), changed.strip()


def copy_tree(name):
    tree = ROOT / "build/mutants" / name
    if tree.exists():
        shutil.rmtree(tree)
    tracked = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True, check=True).stdout.split()
    for path in tracked:
        target = tree / path
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(ROOT / path, target)
    (tree / "build").mkdir()
    return tree


def run_check(tree, check, limit=None):
    """Run a check in its copy; limit() gives the seconds allowed so far, or None."""
    start = time.monotonic()
    log = (tree / "build/check.log").open("w")
    process = subprocess.Popen(check, shell=True, cwd=tree, stdout=log, stderr=subprocess.STDOUT,
                               start_new_session=True)
    while True:
        try:
            code = process.wait(timeout=2)
            log.close()
            return code, time.monotonic() - start, False
        except subprocess.TimeoutExpired:
            allowed = limit() if limit else None
            if allowed is not None and time.monotonic() - start > allowed:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                log.close()
                return None, time.monotonic() - start, True


def run_baseline(check, index):
    # the unplanted copy must pass, or a failure would prove nothing
    tree = copy_tree(f"baseline{index}")
    code, seconds, _ = run_check(tree, check)
    return check, code, seconds


def run_row(row, baseline):
    tree = copy_tree(row["id"])
    try:
        before, after = plant(tree, row)
    except RuntimeError as problem:
        return row, "error", str(problem)

    # A planted run that is stopped has shown nothing, so it fails like a miss.
    # The checks' own timeouts must end a hung testbench well inside the bound.
    def limit():
        if not baseline.done():
            return None
        _, code, seconds = baseline.result()
        return max(LIMIT_FLOOR, LIMIT_FACTOR * seconds) if code == 0 else None

    code, seconds, stopped = run_check(tree, row["check"], limit)
    if stopped:
        return row, "undecided", f"{before}  ->  {after}  (stopped after {seconds:.0f} s)"
    verdict = "caught" if code != 0 else "missed"
    return row, verdict, f"{before}  ->  {after}"


def run(arguments):
    rows = read_table()
    if arguments.only:
        rows = [row for row in rows if row["id"] in arguments.only]
    if not rows:
        print("mutants: the table has no rows", file=sys.stderr)
        return 1
    checks = sorted({row["check"] for row in rows})
    # baselines and planted rows share one pool, so the rows need not wait for the
    # slowest baseline
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        baseline_futures = {check: pool.submit(run_baseline, check, index) for index, check in enumerate(checks)}
        row_futures = [pool.submit(run_row, row, baseline_futures[row["check"]]) for row in rows]
        baselines = [future.result() for future in baseline_futures.values()]
        results = [future.result() for future in row_futures]
    broken = [check for check, status, _ in baselines if status != 0]
    for check in broken:
        print(f"mutants: baseline fails without a planted fault: {check}")
    caught = 0
    for row, verdict, detail in results:
        print(f"{row['id']} {verdict:9} {row['file']}:{row['line']} {row['operator']}: {detail}")
        caught += verdict == "caught"
    failed = len(results) - caught + len(broken)
    print(f"mutants: {caught} passed, {failed} failed")
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("sources", nargs="+", choices=sorted(SOURCES))
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--jobs", type=int, default=4)
    run_parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()
    if arguments.command == "draw":
        draw(arguments)
        return 0
    return run(arguments)


if __name__ == "__main__":
    sys.exit(main())
