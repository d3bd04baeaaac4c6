#!/usr/bin/env python3
"""Host's check of each batch on the payloads that the top-level testbench received."""

import argparse
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from knnmodel import frames, host  # noqa: E402


def read_payloads(path):
    lines = path.read_text().split()
    if not lines or lines[-1] != "end":
        raise ValueError(f"{path} does not end with the testbench's closing line")
    return [bytes.fromhex(line) for line in lines[:-1]]


def end_statuses(payloads, batch):
    found = []
    for payload in payloads:
        if len(payload) == frames.STATUS_BYTES and payload[0] == frames.STATUS:
            message = frames.parse_message(payload)
            if message["kind"] in (frames.BATCH_DONE, frames.BATCH_ABORTED) and message["id"] == batch:
                found.append(payload)
    return found


def check_case(folder, simulator):
    """Returns (passed, failed) over the batches that the case lists."""
    listed = json.loads((folder / "receipts.json").read_text())["batches"]
    received = folder / f"received_{simulator}.txt"
    try:
        payloads = read_payloads(received)
    except (OSError, ValueError) as error:
        print(f"receipts {folder.name}: FAIL {error}")
        return 0, len(listed)

    passed = failed = 0
    for entry in listed:
        batch, length, k = entry["batch"], entry["length"], entry["k"]
        label = f"receipts {folder.name} batch {batch}"
        ends = end_statuses(payloads, batch)
        if len(ends) != 1:
            print(f"{label}: FAIL {len(ends)} end statuses arrived, expected one")
            failed += 1
            continue
        own = [payload for payload in payloads
               if payload[:1] == bytes([frames.RESULT]) and payload[2:4] == batch.to_bytes(2, "big")]
        try:
            receipt = host.receive_batch(batch, length, k, own, ends[0], entry["tile_points"])
        except ValueError as error:
            print(f"{label}: FAIL a payload does not parse: {error}")
            failed += 1
            continue
        status = receipt.status
        summary = (f"{'BATCH_DONE' if receipt.done else 'BATCH_ABORTED'}, {status['frames']} frames, "
                   f"{status['count']} records, {len(receipt.dropped)} dropped queries seen, "
                   f"{len(receipt.lost)} frames lost")
        if receipt.ok:
            print(f"{label}: {summary}")
            passed += 1
        else:
            print(f"{label}: FAIL {summary}")
            for problem in receipt.problems[:5]:
                print(f"    {problem}")
            failed += 1
    return passed, failed


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("cases", help="the case folder of scripts/run_tb.sh (build/tb/cases)")
    parser.add_argument("set", help="the set whose list cases_<set>.txt names the cases that ran")
    args = parser.parse_args(argv)

    folder = pathlib.Path(args.cases)
    listing = folder / f"cases_{args.set}.txt"
    if not listing.exists():
        print(f"receipts: FAIL no list {listing}")
        print("0 passed, 1 failed")
        return 1
    passed = failed = 0
    for line in listing.read_text().splitlines():
        name, kind = line.split()[:2]
        if kind == "long" and args.sim == "icarus":
            continue
        if (folder / name / "receipts.json").exists():
            case_passed, case_failed = check_case(folder / name, args.sim)
            passed += case_passed
            failed += case_failed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
