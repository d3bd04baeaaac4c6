#!/usr/bin/env python3
"""Check the io reset tree in the synthesized netlist (Yosys JSON).

The io reset leaves its synchronizer through a DCCA onto a global net
(doc/clocks_resets.rst, "Resets"). nextpnr gives that net no delay, so no logic
may hang on it: every sink must be either

  - the D input of a reset_copy flop (rtl/common/reset_copy.v), the second level
    of the tree, or
  - the asynchronous reset of a reset_sync flop (rtl/common/reset_sync.v) that
    brings the io reset into another clock domain.

Anything else (a LUT input, a clock enable, a synchronous reset pin, a block RAM
port, a top-level port) is listed and the check fails. A reset_copy instance
left without a flop of its own (merged into another by Yosys), a missing DCCA, a
net with no reset copy, or a netlist that does not parse also fail.

usage: check_reset_tree.py NETLIST.json [--buffer io_reset_buffer] [--top novella_knn_top]
"""

import argparse
import json
import sys
from collections import Counter

OUTPUT_PORTS = {"Q", "Z", "F", "CLKO", "DO0", "DO1", "DO2", "DO3", "OFX", "COUT", "S0", "S1", "O"}


def source_file(cell):
    src = cell.get("attributes", {}).get("src", "")
    return src.split("|")[0].split(":")[0]


def classify(cell, port):
    kind = cell.get("type")
    source = source_file(cell)
    params = cell.get("parameters", {})
    if kind == "TRELLIS_FF" and port == "DI" and source.endswith("rtl/common/reset_copy.v"):
        return "reset copy"
    if (kind == "TRELLIS_FF" and port == "LSR" and params.get("SRMODE") == "ASYNC"
            and source.endswith("rtl/common/reset_sync.v")):
        return "synchronizer input"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--buffer", default="io_reset_buffer")
    parser.add_argument("--top", default="novella_knn_top")
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as handle:
            design = json.load(handle)
        cells = design["modules"][arguments.top]["cells"]
    except (OSError, ValueError, KeyError) as error:
        print(f"reset tree: cannot read {arguments.netlist}: {error!r}")
        return 1

    buffer = cells.get(arguments.buffer)
    if buffer is None or buffer.get("type") != "DCCA":
        print(f"reset tree: no DCCA named {arguments.buffer}")
        return 1
    global_bits = [bit for bit in buffer["connections"].get("CLKO", []) if isinstance(bit, int)]
    if len(global_bits) != 1:
        print(f"reset tree: {arguments.buffer} has no driven output")
        return 1
    global_bit = global_bits[0]

    kinds = Counter()
    violations = []
    for name, cell in cells.items():
        if name == arguments.buffer:
            continue
        for port, bits in cell.get("connections", {}).items():
            if global_bit not in bits:
                continue
            direction = cell.get("port_directions", {}).get(port)
            if direction == "output" or (direction is None and port in OUTPUT_PORTS):
                violations.append((name, cell.get("type"), port, "drives the global net"))
                continue
            kind = classify(cell, port)
            if kind is None:
                violations.append((name, cell.get("type"), port, source_file(cell) or "no source"))
            else:
                kinds[kind] += 1

    ports = design["modules"][arguments.top].get("ports", {})
    for port_name, port in ports.items():
        if global_bit in port.get("bits", []):
            violations.append((port_name, "top-level port", port.get("direction", "?"), "port on the global net"))

    # every reset_copy instance must keep a flop of its own; Yosys merges plain
    # copies that share an input, and then a unit silently loses its copy
    instances = sorted(name for name, cell in cells.items()
                       if cell.get("type") == "$scopeinfo"
                       and cell.get("attributes", {}).get("module") == "reset_copy")
    flops = [name for name, cell in cells.items()
             if cell.get("type") == "TRELLIS_FF" and source_file(cell).endswith("rtl/common/reset_copy.v")]
    lost = [name for name in instances if not any(flop.startswith(name + ".") for flop in flops)]
    for name in lost:
        violations.append((name, "reset_copy", "-", "no flop of its own (merged or removed)"))

    total = sum(kinds.values()) + len(violations) - len(lost)
    print(f"reset tree: {arguments.buffer} drives {total} sink pins: "
          f"{kinds['reset copy']} reset copies, {kinds['synchronizer input']} synchronizer inputs, "
          f"{len(violations) - len(lost)} other; {len(instances)} reset_copy instances, {len(lost)} without a flop")
    for name, kind, port, where in sorted(violations)[:40]:
        print(f"  not allowed: {name} ({kind}.{port}, {where})")
    if len(violations) > 40:
        print(f"  ... and {len(violations) - 40} more")
    if kinds["reset copy"] == 0:
        print("reset tree: no reset copy on the global net")
        return 1
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
