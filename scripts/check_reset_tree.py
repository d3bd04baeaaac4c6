#!/usr/bin/env python3
"""Check a reset tree in the synthesized netlist (Yosys JSON).

A domain reset leaves its synchronizer, on a plain net (--net) or through a DCCA
onto a global net (--buffer), and reaches its units through one registered copy
a unit (clock and reset plan, "Resets"). No logic may hang on that first net, so
that every flop of the domain is the same two stages from the synchronizer, and
on a global net nothing may hang on the tree's untimed insertion delay. Every
sink must be

  - the D input of a reset_copy flop (rtl/common/reset_copy.v), the second level
    of the tree, on the synchronizer's clock net and edge, or
  - the asynchronous reset of a reset_sync flop (rtl/common/reset_sync.v), or the
    first stage of a sync_bits cell (rtl/common/sync_bits.v), that brings the
    reset into another clock domain.

Anything else (a LUT input, a clock enable, a synchronous reset pin, a block RAM
port, a top-level port) is listed and the check fails. A reset_copy instance
left without a flop of its own (merged into another by Yosys), a missing DCCA, a
DCCA or net not driven by a reset_sync flop, a net with no reset copy, or a
netlist that does not parse also fail.

usage: check_reset_tree.py NETLIST.json [--net rst_io | --buffer io_reset_buffer] [--top novella_knn_top]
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
    if kind == "TRELLIS_FF" and port == "DI" and source.endswith("rtl/common/sync_bits.v"):
        return "synchronizer input"
    if (kind == "TRELLIS_FF" and port == "LSR" and params.get("SRMODE") == "ASYNC"
            and source.endswith("rtl/common/reset_sync.v")):
        return "synchronizer input"
    return None


def reset_sync_driver(cells, bit):
    return [name for name, cell in cells.items()
            if cell.get("type") == "TRELLIS_FF" and bit in cell["connections"].get("Q", [])
            and source_file(cell).endswith("rtl/common/reset_sync.v")]


def clock_edge(cell):
    return cell.get("parameters", {}).get("CLKMUX", "CLK").strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--buffer", default="io_reset_buffer",
                        help="DCCA whose output net is checked (default io_reset_buffer)")
    parser.add_argument("--net", help="check this top-level net instead, driven by a reset_sync")
    parser.add_argument("--top", default="novella_knn_top")
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as handle:
            design = json.load(handle)
        cells = design["modules"][arguments.top]["cells"]
    except (OSError, ValueError, KeyError) as error:
        print(f"reset tree: cannot read {arguments.netlist}: {error!r}")
        return 1

    if arguments.net:
        label = arguments.net
        netnames = design["modules"][arguments.top].get("netnames", {})
        bits = [bit for bit in netnames.get(arguments.net, {}).get("bits", []) if isinstance(bit, int)]
        if len(bits) != 1:
            print(f"reset tree: no one-bit net named {arguments.net}")
            return 1
        global_bit = bits[0]
        drivers = reset_sync_driver(cells, global_bit)
        if len(drivers) != 1:
            print(f"reset tree: {arguments.net} is not driven by a reset_sync flop")
            return 1
        driver = drivers[0]
        synchronizer = drivers[0]
    else:
        label = arguments.buffer
        buffer = cells.get(arguments.buffer)
        if buffer is None or buffer.get("type") != "DCCA":
            print(f"reset tree: no DCCA named {arguments.buffer}")
            return 1
        global_bits = [bit for bit in buffer["connections"].get("CLKO", []) if isinstance(bit, int)]
        if len(global_bits) != 1:
            print(f"reset tree: {arguments.buffer} has no driven output")
            return 1
        global_bit = global_bits[0]
        driver = arguments.buffer
        input_bits = [bit for bit in buffer["connections"].get("CLKI", []) if isinstance(bit, int)]
        drivers = reset_sync_driver(cells, input_bits[0]) if len(input_bits) == 1 else []
        if len(drivers) != 1:
            print(f"reset tree: {arguments.buffer} is not driven by a reset_sync flop")
            return 1
        synchronizer = drivers[0]

    # a reset copy on another clock, or on the other edge, is a crossing
    driver_clock = cells[synchronizer]["connections"].get("CLK")
    driver_edge = clock_edge(cells[synchronizer])

    kinds = Counter()
    violations = []
    for name, cell in cells.items():
        if name == driver:
            continue
        for port, bits in cell.get("connections", {}).items():
            if global_bit not in bits:
                continue
            direction = cell.get("port_directions", {}).get(port)
            if direction == "output" or (direction is None and port in OUTPUT_PORTS):
                violations.append((name, cell.get("type"), port, "drives the checked net"))
                continue
            kind = classify(cell, port)
            if kind == "reset copy" and cell["connections"].get("CLK") != driver_clock:
                violations.append((name, cell.get("type"), port, "reset copy on another clock"))
                continue
            if kind == "reset copy" and clock_edge(cell) != driver_edge:
                violations.append((name, cell.get("type"), port, "reset copy on the other clock edge"))
                continue
            if kind is None:
                violations.append((name, cell.get("type"), port, source_file(cell) or "no source"))
            else:
                kinds[kind] += 1

    ports = design["modules"][arguments.top].get("ports", {})
    for port_name, port in ports.items():
        if global_bit in port.get("bits", []):
            violations.append((port_name, "top-level port", port.get("direction", "?"), "port on the checked net"))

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
    print(f"reset tree: {label} drives {total} sink pins: "
          f"{kinds['reset copy']} reset copies, {kinds['synchronizer input']} synchronizer inputs, "
          f"{len(violations) - len(lost)} other; {len(instances)} reset_copy instances, {len(lost)} without a flop")
    for name, kind, port, where in sorted(violations)[:40]:
        print(f"  not allowed: {name} ({kind}.{port}, {where})")
    if len(violations) > 40:
        print(f"  ... and {len(violations) - 40} more")
    if kinds["reset copy"] == 0:
        print(f"reset tree: no reset copy on {label}")
        return 1
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
