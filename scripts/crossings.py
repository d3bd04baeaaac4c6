#!/usr/bin/env python3
"""List the clock crossings of a routed image and check each one against the synchronizer cells."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# clock net to domain
DOMAIN_RULES = [
    ("phy_rxc", "rx"),
    ("io_clk", "io"),
    ("sdram_clock", "io"),
    ("core_clk", "core"),
    ("ctrl_clk", "ctrl"),
    ("clk_25m", "ref"),
]

KNOWN_TYPES = {
    "TRELLIS_FF", "TRELLIS_COMB", "TRELLIS_RAMW", "DP16KD", "MULT18X18D",
    "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA", "EHXPLLL",
}

FF_DATA = ("DI", "M", "CE", "LSR")
FF_SAMPLED = ("DI", "M")
DPRAM_WRITE = ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE")
LUT_INPUTS = ("A", "B", "C", "D")
IOLOGIC_DATA = ("TXDATA0", "TXDATA1", "TXDATA2", "TXDATA3", "TXDATA4", "TXDATA5", "TXDATA6",
                "TSDATA0", "TSDATA1", "CE", "LSR")
IOLOGIC_OUT = ("INFF", "RXDATA0", "RXDATA1", "RXDATA2", "RXDATA3", "RXDATA4", "RXDATA5", "RXDATA6")

def multiplier_clocks(name, cell):
    """Clock ports of a MULT18X18D's registers. All of them must share one clock, which the check assumes."""
    ports = sorted({str(value) for key, value in cell["parameters"].items()
                    if key.startswith("REG_") and key.endswith("_CLK") and str(value) != "NONE"})
    if len(ports) > 1:
        raise CannotRun(f"multiplier {name} has registers on {', '.join(ports)}, which this check does not model")
    return ports


STAGE1 = re.compile(r"^(?P<inst>.+)\.stage1_TRELLIS_FF_Q(_\d+)?$")
CHAIN = re.compile(r"^(?P<inst>.+)\.chain_TRELLIS_FF_Q(_\d+)?$")
HELD = re.compile(r"^(?P<inst>.+)\.held_TRELLIS_FF_Q(_\d+)?$")
MEMORY = re.compile(r"^(?P<inst>.+)\.mem\.\d+\.\d+(\$.*)?$")
LOCAL = re.compile(r"^(?P<inst>.+)\.[A-Za-z_][A-Za-z0-9_$\[\]]*$")


class CannotRun(Exception):
    pass


def domain_of(clock, overrides):
    bare = clock.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
    if bare in overrides:
        return overrides[bare]
    for pattern, domain in DOMAIN_RULES:
        if pattern in bare:
            return domain
    return bare


def src_files(cell):
    names = set()
    for entry in cell["attributes"].get("src", "").split("|"):
        if entry:
            names.add(Path(entry.split(":")[0]).name)
    return names


def load_json(path):
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise CannotRun(f"{path} cannot be read: {error}")


class Netlist:
    def __init__(self, design):
        try:
            top = next(iter(design["modules"].values()))
            self.cells = top["cells"]
            netnames = top["netnames"]
        except (KeyError, StopIteration, AttributeError):
            raise CannotRun("placed.json has no top module with cells and nets")

        self.driver = {}
        self.sinks = defaultdict(list)
        for name, cell in self.cells.items():
            if cell["type"] not in KNOWN_TYPES:
                raise CannotRun(f"cell {name} has type {cell['type']}, which this check does not model")
            for port, bits in cell["connections"].items():
                if len(bits) != 1 or not isinstance(bits[0], int):
                    continue
                if cell["port_directions"][port] == "output":
                    self.driver[bits[0]] = (name, port)
                else:
                    self.sinks[bits[0]].append((name, port))

        self.name_of_bit = {}
        for name, net in netnames.items():
            if len(net["bits"]) == 1 and isinstance(net["bits"][0], int):
                bit = net["bits"][0]
                if bit not in self.name_of_bit or name.startswith("$glbnet$"):
                    self.name_of_bit[bit] = name

        self.module_of = self.instance_modules()

    def bit(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        if len(bits) == 1 and isinstance(bits[0], int):
            return bits[0]
        return None

    def instance_modules(self):
        votes = defaultdict(lambda: defaultdict(int))
        for name, cell in self.cells.items():
            match = LOCAL.match(name)
            if not match:
                continue
            for file_name in src_files(cell):
                if not file_name.startswith(("cells_", "brams_", "lutrams_", "arith_", "techmap")):
                    votes[match["inst"]][file_name] += 1
        return {inst: max(files, key=files.get) for inst, files in votes.items()}


class Timing:
    """Arrival times at register inputs, from the clock edge that launches them, and the clock targets."""

    def __init__(self, report, netlist):
        self.arrival = defaultdict(list)
        for net in report.get("detailed_net_timings", []):
            launch = net["event"].split(" ")[-1]
            for endpoint in net["endpoints"]:
                if endpoint["cell"] not in netlist.cells:
                    raise CannotRun(f"report.json names cell {endpoint['cell']}, absent from placed.json")
                self.arrival[(endpoint["cell"], endpoint["port"])].append((launch, tuple(endpoint["delay"])))
        if not self.arrival:
            raise CannotRun("report.json has no detailed net timings (run nextpnr with --detailed-timing-report)")

        self.frequency = {}
        for clock, figures in report.get("fmax", {}).items():
            self.frequency[clock] = figures["constraint"]


def derived_frequencies(log_path):
    found = {}
    if log_path.is_file():
        for line in log_path.read_text(errors="replace").splitlines():
            match = re.search(r"Derived frequency constraint of ([0-9.]+) MHz for net (\S+)", line)
            if match:
                found["$glbnet$" + match[2]] = float(match[1])
            match = re.search(r"constraining clock net '(\S+)' to ([0-9.]+) MHz", line)
            if match:
                found[match[1] + "$TRELLIS_IO_IN"] = float(match[2])
                found["$glbnet$" + match[1] + "$TRELLIS_IO_IN"] = float(match[2])
    return found


def lut_is_or(name, netlist):
    """True when the LUT output is 1 for all but one setting of the inputs it depends on."""
    cell = netlist.cells[name]
    init = cell["parameters"].get("INITVAL", "")
    if len(init) != 16 or set(init) - {"0", "1"}:
        return False
    table = [int(init[15 - index]) for index in range(16)]
    used = [i for i, port in enumerate(LUT_INPUTS) if netlist.bit(name, port) is not None]

    def value(assignment):
        index = 0
        for position, level in assignment.items():
            index |= level << position
        return table[index]

    # unused inputs must not matter
    zeros = 0
    for combination in range(1 << len(used)):
        setting = {position: (combination >> k) & 1 for k, position in enumerate(used)}
        results = set()
        for other in range(16):
            full = dict(setting)
            for position in range(4):
                if position not in used:
                    full[position] = (other >> position) & 1
            results.add(value(full))
        if len(results) != 1:
            return False
        zeros += 1 - results.pop()
    return zeros == 1


class Analysis:
    def __init__(self, netlist, timing, overrides, frequencies, route_delays=None):
        self.netlist = netlist
        self.route_delays = route_delays
        self.timing = timing
        self.overrides = overrides
        self.frequencies = frequencies
        self.clock_bits = set()
        self.clock_of = {}
        self.domain_cache = {}
        self.errors = []
        self.folded = []
        self.groups = {}

        self.find_clocks()
        self.pin_domains = self.resolve_pins()

    # clocks
    def find_clocks(self):
        cells = self.netlist.cells
        for name, cell in cells.items():
            kind = cell["type"]
            ports = []
            if kind == "TRELLIS_FF":
                ports = ["CLK"]
            elif kind == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM":
                ports = ["WCK"]
            elif kind == "DP16KD":
                ports = ["CLKA", "CLKB"]
            elif kind in ("IOLOGIC", "SIOLOGIC"):
                ports = ["CLK"]
            elif kind == "MULT18X18D":
                ports = multiplier_clocks(name, cell)
            for port in ports:
                bit = self.netlist.bit(name, port)
                if bit is None:
                    continue
                clock = self.netlist.name_of_bit.get(bit)
                if clock is None:
                    raise CannotRun(f"{name}.{port} is clocked by an unnamed net")
                self.clock_bits.add(bit)
                self.clock_of[(name, port)] = clock

    def cell_clock(self, name, port):
        cell = self.netlist.cells[name]
        kind = cell["type"]
        if kind == "TRELLIS_FF":
            return self.clock_of.get((name, "CLK"))
        if kind == "TRELLIS_COMB":
            return self.clock_of.get((name, "WCK"))
        if kind == "DP16KD":
            side = "A" if port.startswith(("DOA", "DIA", "ADA", "CEA", "OCEA", "WEA", "CSA", "RSTA")) else "B"
            # a 36-bit wide RAM writes DIA and DIB on port A and reads DOA and DOB on port B
            if int(cell["parameters"].get("DATA_WIDTH_A", "0"), 2) == 36:
                if port.startswith("DI"):
                    side = "A"
                elif port.startswith("DO"):
                    side = "B"
            return self.clock_of.get((name, "CLK" + side))
        if kind in ("IOLOGIC", "SIOLOGIC"):
            return self.clock_of.get((name, "CLK"))
        if kind == "MULT18X18D":
            ports = multiplier_clocks(name, cell)
            return self.clock_of.get((name, ports[0])) if ports else None
        return None

    # timing arcs of the netlist
    def comb_inputs(self, name, port):
        """Input ports of a combinational path to this output, or None when the output is a register."""
        cell = self.netlist.cells[name]
        kind = cell["type"]
        mode = cell["parameters"].get("MODE")
        if kind == "TRELLIS_COMB":
            if mode == "CCU2":
                return LUT_INPUTS + ("FCI",)
            if mode == "DPRAM":
                return LUT_INPUTS
            if port == "OFX":
                return LUT_INPUTS + ("FXA", "FXB", "M", "F1")
            return LUT_INPUTS
        if kind == "MULT18X18D" and multiplier_clocks(name, cell):
            return None
        if kind in ("TRELLIS_RAMW", "MULT18X18D"):
            return tuple(p for p, d in cell["port_directions"].items() if d == "input")
        if kind in ("IOLOGIC", "SIOLOGIC"):
            if port in IOLOGIC_OUT and self.clock_of.get((name, "CLK")):
                return None
            return ("PADDI",)
        if kind == "DCCA":
            return ("CLKI", "CE")
        return None

    def start_of(self, name, port):
        """The clock or pin that launches a value from this output, if it launches one."""
        cell = self.netlist.cells[name]
        kind = cell["type"]
        if kind == "TRELLIS_IO" and port == "O":
            return "pin:" + name.replace("$tr_io", "")
        if kind == "EHXPLLL" and port == "LOCK":
            return "async:" + name + ".LOCK"
        if kind == "TRELLIS_FF" and port == "Q":
            return self.cell_clock(name, port)
        if kind == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM" and port == "F":
            return self.cell_clock(name, port)
        if kind == "DP16KD" and port.startswith("DO"):
            return self.cell_clock(name, port)
        if kind in ("IOLOGIC", "SIOLOGIC") and port in IOLOGIC_OUT:
            return self.cell_clock(name, port)
        if kind == "MULT18X18D" and re.fullmatch(r"P\d+", port) and multiplier_clocks(name, cell):
            return self.cell_clock(name, port)
        return None

    # sources of a net, by clock
    def launch_inputs(self, name, port):
        """Start and combinational inputs behind one output."""
        start = self.start_of(name, port)
        kind = self.netlist.cells[name]["type"]
        inputs = self.comb_inputs(name, port) if start is None or kind == "TRELLIS_COMB" else None
        bits = [self.netlist.bit(name, p) for p in inputs or ()]
        return start, [b for b in bits if b is not None]

    def sources(self, bit):
        """Launching clocks and pins that reach a net, memoized and without recursion."""
        if bit in self.domain_cache:
            return self.domain_cache[bit]
        open_bits = set()
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.domain_cache:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None or current in self.clock_bits:
                self.domain_cache[current] = frozenset()
                stack.pop()
                continue
            start, inputs = self.launch_inputs(*driver)
            pending = [b for b in inputs if b not in self.domain_cache]
            if pending and current not in open_bits:
                open_bits.add(current)
                for input_bit in pending:
                    if input_bit in open_bits:
                        raise CannotRun(f"combinational loop through {driver[0]}")
                    stack.append(input_bit)
                continue
            if pending:
                raise CannotRun(f"combinational loop through {driver[0]}")
            found = {start} if start is not None else set()
            for input_bit in inputs:
                found |= self.domain_cache[input_bit]
            self.domain_cache[current] = frozenset(found)
            open_bits.discard(current)
            stack.pop()
        return self.domain_cache[bit]

    def trace(self, bit, foreign):
        """Foreign registers and pins behind a net, and the combinational cells passed on the way."""
        starts, passed = [], set()
        stack, visited = [bit], set()
        while stack:
            current = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            driver = self.netlist.driver.get(current)
            if driver is None or current in self.clock_bits:
                continue
            start, inputs = self.launch_inputs(*driver)
            if start is not None and start in foreign:
                starts.append((driver[0], driver[1], start))
            if start is None and not self.is_buffer(driver[0], foreign):
                passed.add(driver[0])
            for input_bit in inputs:
                if self.sources(input_bit) & foreign:
                    if start is not None:
                        passed.add(driver[0])
                    stack.append(input_bit)
        return starts, sorted(passed)

    def is_buffer(self, name, foreign):
        """A DCCA passes CLKI on, so its output is in the domain of its input, unless CE gates it from afar."""
        if self.netlist.cells[name]["type"] != "DCCA":
            return False
        enable = self.netlist.bit(name, "CE")
        return enable is None or not (self.sources(enable) & foreign)

    def folded_enable(self, passed, starts, destination):
        """The LUT when the held bit passes exactly one LUT whose other inputs are all destination signals."""
        if len(passed) != 1 or len(starts) != 1:
            return None
        name = passed[0]
        cell = self.netlist.cells[name]
        if cell["type"] != "TRELLIS_COMB" or cell["parameters"].get("MODE") not in (None, "LOGIC"):
            return None
        held = self.netlist.bit(starts[0][0], starts[0][1])
        foreign_inputs = 0
        for port in LUT_INPUTS:
            bit = self.netlist.bit(name, port)
            if bit is None:
                continue
            if bit == held:
                foreign_inputs += 1
            elif any(self.start_domain(s) != destination for s in self.sources(bit)):
                return None
        return name if foreign_inputs == 1 else None

    def routed_delay(self, name, port, foreign):
        """Largest sum of routed net delays from a foreign start to this input, or None without route_delays.json."""
        if self.route_delays is None:
            return None
        bit = self.netlist.bit(name, port)
        driver = self.netlist.driver.get(bit)
        if driver is None:
            return None
        key = (driver[0], driver[1], name, port)
        if key not in self.route_delays:
            raise CannotRun(f"route_delays.json has no delay from {driver[0]}.{driver[1]} to {name}.{port}")
        start, inputs = self.launch_inputs(*driver)
        if start is not None and start in foreign:
            return self.route_delays[key]
        behind = []
        for input_port in self.comb_inputs(*driver) or ():
            input_bit = self.netlist.bit(driver[0], input_port)
            if input_bit is not None and self.sources(input_bit) & foreign:
                behind.append(self.routed_delay(driver[0], input_port, foreign))
        known = [delay for delay in behind if delay is not None]
        return self.route_delays[key] + max(known) if known else None

    # input pins
    def resolve_pins(self):
        """An input pin takes the domain of its I/O register, else of the one domain it reaches."""
        reach = defaultdict(set)
        synchronized = set()
        registered = {}
        for name, cell in self.netlist.cells.items():
            if cell["type"] != "TRELLIS_IO":
                continue
            bit = self.netlist.bit(name, "O")
            if bit is None or bit in self.clock_bits:
                continue
            pin = "pin:" + name.replace("$tr_io", "")
            stack, visited = [bit], set()
            while stack:
                current = stack.pop()
                if current in visited:
                    continue
                visited.add(current)
                for sink, port in self.netlist.sinks.get(current, []):
                    kind = self.netlist.cells[sink]["type"]
                    clock = self.endpoint_clock(sink, port)
                    if clock is not None:
                        domain = domain_of(clock, self.overrides)
                        reach[pin].add(domain)
                        if self.synchronizer_kind(sink, port) in ("sync", "reset"):
                            synchronized.add(pin)
                        continue
                    if kind in ("IOLOGIC", "SIOLOGIC") and port == "PADDI" and self.clock_of.get((sink, "CLK")):
                        registered[pin] = domain_of(self.clock_of[(sink, "CLK")], self.overrides)
                        continue
                    for output, direction in self.netlist.cells[sink]["port_directions"].items():
                        if direction != "output":
                            continue
                        inputs = self.comb_inputs(sink, output)
                        if inputs and port in inputs and self.start_of(sink, output) is None:
                            out_bit = self.netlist.bit(sink, output)
                            if out_bit is not None:
                                stack.append(out_bit)
        domains = {}
        for pin in set(reach) | set(registered):
            if pin in registered:
                domains[pin] = registered[pin]
            elif pin not in synchronized and len(reach[pin]) == 1:
                domains[pin] = next(iter(reach[pin]))
            else:
                domains[pin] = "async"
        return domains

    def start_domain(self, start):
        if start.startswith("pin:"):
            return self.pin_domains.get(start, "async")
        if start.startswith("async:"):
            return "async"
        return domain_of(start, self.overrides)

    # endpoints
    def endpoint_clock(self, name, port):
        cell = self.netlist.cells[name]
        kind = cell["type"]
        if kind == "TRELLIS_FF" and port in FF_DATA:
            return self.clock_of.get((name, "CLK"))
        if kind == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM" and port in DPRAM_WRITE:
            return self.clock_of.get((name, "WCK"))
        if kind == "DP16KD" and not port.startswith(("CLK", "DO")):
            return self.cell_clock(name, port)
        if kind in ("IOLOGIC", "SIOLOGIC") and port in IOLOGIC_DATA:
            return self.clock_of.get((name, "CLK"))
        if kind == "MULT18X18D" and not port.startswith("CLK") and multiplier_clocks(name, cell):
            return self.cell_clock(name, port)
        return None

    def synchronizer_kind(self, name, port):
        cell = self.netlist.cells[name]
        files = src_files(cell)
        if cell["type"] != "TRELLIS_FF":
            return None
        if STAGE1.match(name) and "sync_bits.v" in files and port in FF_SAMPLED:
            return "sync"
        if "reset_sync.v" in files and port == "LSR" and cell["parameters"].get("SRMODE") == "ASYNC":
            return "reset"
        if port in FF_SAMPLED:
            return "bus"
        return None

    def reset_instance(self, name, bit, clock):
        """Stages are renamed after the nets they drive, so a chain is named by a stage that kept its name."""
        names = set()
        for sink, port in self.netlist.sinks.get(bit, []):
            match = CHAIN.match(sink)
            if match and port == "LSR" and self.clock_of.get((sink, "CLK")) == clock:
                names.add(match["inst"])
        return "/".join(sorted(names)) or name

    def is_fifo_memory(self, name):
        match = MEMORY.match(name)
        return bool(match) and self.netlist.module_of.get(match["inst"]) == "async_fifo.v"

    def run(self):
        for name, cell in self.netlist.cells.items():
            if cell["type"] == "DP16KD":
                self.check_ram(name)
            for port, direction in cell["port_directions"].items():
                if direction != "input":
                    continue
                clock = self.endpoint_clock(name, port)
                bit = self.netlist.bit(name, port)
                if clock is None or bit is None:
                    continue
                if bit in self.clock_bits:
                    self.error(f"{name}.{port}: clock net {self.netlist.name_of_bit[bit]} used as data")
                    continue
                domain = domain_of(clock, self.overrides)
                foreign = {s for s in self.sources(bit) if self.start_domain(s) != domain}
                if foreign:
                    self.classify(name, port, clock, bit, foreign)

    def check_ram(self, name):
        clocks = {side: self.clock_of.get((name, "CLK" + side)) for side in "AB"}
        if not clocks["A"] or not clocks["B"]:
            return
        domains = {domain_of(c, self.overrides) for c in clocks.values()}
        if len(domains) == 1:
            return
        match = MEMORY.match(name)
        if not self.is_fifo_memory(name):
            self.error(f"{name}: block RAM ports in {' and '.join(sorted(domains))}, not an async_fifo memory")
            return
        write_side = "A" if self.netlist.bit(name, "WEA") is not None or \
            int(self.netlist.cells[name]["parameters"].get("DATA_WIDTH_A", "0"), 2) == 36 else "B"
        read_side = "B" if write_side == "A" else "A"
        group = self.group(match["inst"], "FIFO memory", clocks[write_side], clocks[read_side])
        group["cells"].add(name)
        group["bits"] += sum(1 for p in self.netlist.cells[name]["connections"]
                             if p.startswith("DO") and self.netlist.sinks.get(self.netlist.bit(name, p)))

    def group(self, instance, kind, source_clock, destination_clock):
        key = (instance, kind)
        if key not in self.groups:
            self.groups[key] = {
                "instance": instance, "kind": kind, "sources": set(),
                "destination": domain_of(destination_clock, self.overrides),
                "destination_clock": destination_clock, "cells": set(), "bits": 0,
                "arrivals": [], "folded": 0, "mixed": 0, "routed": [],
            }
        group = self.groups[key]
        group["sources"].add(source_clock)
        return group

    def error(self, text):
        self.errors.append(text)

    def classify(self, name, port, clock, bit, foreign):
        starts, passed = self.trace(bit, foreign)
        source_names = sorted({s[0] for s in starts})
        source_domains = sorted({self.start_domain(s[2]) for s in starts})
        shown = ", ".join(source_names[:4]) + (f" and {len(source_names) - 4} more" if len(source_names) > 4 else "")
        domain = domain_of(clock, self.overrides)

        # async_fifo memory read through distributed RAM
        memories = {MEMORY.match(s[0])["inst"] for s in starts if self.is_fifo_memory(s[0])}
        if len(memories) == 1 and all(self.is_fifo_memory(s[0]) for s in starts):
            group = self.group(memories.pop(), "FIFO memory", starts[0][2], clock)
            group["cells"].add(name)
            group["bits"] = len(group["cells"])
            return

        # the held bus is known by its source, because its destination register is
        # often renamed after the net it drives
        kind = self.synchronizer_kind(name, port)
        instance = None
        if kind == "sync":
            instance = STAGE1.match(name)["inst"]
        elif kind == "reset":
            instance = self.reset_instance(name, bit, clock)
        elif kind == "bus":
            owners = {HELD.match(s)["inst"] if HELD.match(s) and "cdc_bus.v" in src_files(self.netlist.cells[s])
                      else None for s in source_names}
            if len(owners) == 1 and None not in owners:
                instance = owners.pop()
        if instance is None:
            self.error(f"{name}.{port} ({domain}) takes {'/'.join(source_domains)} data from {shown} "
                       f"with no synchronizer")
            return

        # A reset synchronizer may take an OR of reset requests. Its output rises
        # only when a request asserts, and a dip while requests hand over cannot
        # pass the later stages, which stay set.
        if kind == "reset":
            not_or = [p for p in passed if self.netlist.cells[p]["type"] != "TRELLIS_COMB"
                      or self.netlist.cells[p]["parameters"].get("MODE") not in (None, "LOGIC")
                      or not lut_is_or(p, self.netlist)]
            if not_or:
                self.error(f"{name}.{port}: reset request passes {', '.join(not_or[:4])}, "
                           f"which is not an OR of reset requests")
                return
        elif passed:
            # Synthesis may fold the sampling enable into the data as a 2:1 multiplexer. With one held
            # bit and only destination signals on the other inputs, no two foreign bits can combine.
            lut = self.folded_enable(passed, starts, domain) if kind == "bus" else None
            if lut is None:
                self.error(f"{name}.{port} ({domain}): combinational logic ({', '.join(passed[:4])}) "
                           f"between {shown} and the register that samples it")
                return
            self.folded.append((name, port, starts[0][0], lut))

        parent = instance.rsplit(".", 1)[0] if "." in instance else ""
        if kind == "sync":
            label = "level"
            if self.netlist.module_of.get(parent) == "async_fifo.v" and instance.endswith("_ptr"):
                label = "gray pointer"
        elif kind == "reset":
            label = "reset"
        else:
            label = "held bus"
            if instance.endswith(".crossing") and self.netlist.module_of.get(parent) == "value_snapshot.v":
                instance = parent
                label = "snapshot"

        for start in starts:
            group = self.group(instance, label, start[2], clock)
        group["cells"].add(name)
        group["bits"] = len(group["cells"])
        group["arrivals"].append(self.arrival(name, port, starts))
        if kind == "bus" and passed:
            group["folded"] += 1
            # The LUT output net carries one launch label, so destination paths through the enable
            # can be listed under the source clock. The larger figure is kept and the row says so.
            if len(self.arrival_entries(name, port, starts)) > 1:
                group["mixed"] += 1
        if kind == "reset":
            group["routed"].append(self.routed_delay(name, port, foreign))

    def arrival_entries(self, name, port, starts):
        launches = {"<async>" if s[2].startswith(("pin:", "async:")) else s[2] for s in starts}
        return [delay for launch, delay in self.timing.arrival.get((name, port), []) if launch in launches]

    def arrival(self, name, port, starts):
        """The report gives one launching clock per net, so it must be one of the foreign ones."""
        figures = self.arrival_entries(name, port, starts)
        if not figures:
            return (name, None, None, "no arrival from the source clock in report.json")
        return (name, min(f[0] for f in figures), max(f[1] for f in figures), "")

    # results
    def period(self, clock):
        frequency = self.frequencies.get(clock)
        if frequency is None:
            domain = domain_of(clock, self.overrides)
            same = [f for c, f in self.frequencies.items() if domain_of(c, self.overrides) == domain]
            frequency = max(same) if same else None
        return 1000.0 / frequency if frequency else None

    def rows(self):
        rows = []
        for key in sorted(self.groups, key=lambda k: (self.groups[k]["kind"], k[0])):
            group = self.groups[key]
            sources = sorted({self.start_domain(s) for s in group["sources"]})
            row = {
                "group": group["instance"], "kind": group["kind"], "source": "+".join(sources),
                "destination": group["destination"], "bits": group["bits"],
                "max": None, "skew": None, "bound": None, "result": "pass", "note": "",
            }
            if group["kind"] == "FIFO memory":
                row["note"] = "held by the gray pointers"
                rows.append(row)
                continue
            # A gray pointer can step on every source edge, so its bits must arrive within
            # the shorter of the two periods.
            clocks = [group["destination_clock"]]
            if group["kind"] == "gray pointer":
                clocks += sorted(group["sources"])
            periods = {clock: self.period(clock) for clock in clocks}
            unknown = [clock for clock, value in periods.items() if value is None]
            period = None if unknown else min(periods.values())
            row["bound"] = period
            missing = [a for a in group["arrivals"] if a[1] is None]
            if missing or period is None:
                row["result"] = "FAIL"
                row["note"] = missing[0][3] if missing else "no frequency for " + ", ".join(unknown)
                rows.append(row)
                continue
            row["max"] = max(a[2] for a in group["arrivals"])
            # skew is the latest arrival on the longest path against the earliest on the shortest
            if len(group["arrivals"]) > 1:
                row["skew"] = max(a[2] for a in group["arrivals"]) - min(a[1] for a in group["arrivals"])
            if group["folded"]:
                row["note"] = f"enable folded on {group['folded']} bit{'s' if group['folded'] > 1 else ''}"
            if group["mixed"]:
                row["note"] += f", {group['mixed']} with destination paths under the source label"
            if group["kind"] == "reset":
                routed = [delay for delay in group["routed"] if delay is not None]
                row["routed"] = max(routed) if len(routed) == len(group["routed"]) else None
                row["cycles"] = row["max"] / period
            # a group of one bit has no skew, so its arrival is held to the bound instead
            measure = row["skew"] if group["kind"] in ("gray pointer", "held bus", "snapshot", "level") and \
                row["skew"] is not None else row["max"]
            if measure > period:
                row["result"] = "FAIL"
                row["reason"] = f"{measure:.3f} ns against {period:.3f} ns"
            rows.append(row)
        return rows


def load_route_delays(path):
    """Routed delay per driver and sink, or None when the run did not write the file."""
    if not path.exists():
        return None
    data = load_json(path)
    if not isinstance(data, list):
        raise CannotRun(f"{path} is not a list of net sinks")
    delays = {}
    for row in data:
        if not (isinstance(row, list) and len(row) == 5 and all(isinstance(item, str) for item in row[:4])
                and isinstance(row[4], (int, float))):
            raise CannotRun(f"{path} has a malformed row {row!r}")
        delays[tuple(row[:4])] = float(row[4])
    return delays


def number(value):
    return "-" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="place-and-route folder with placed.json and report.json")
    parser.add_argument("--domain", action="append", default=[], metavar="CLOCK=DOMAIN",
                        help="put a clock net in a named domain")
    parser.add_argument("--json", type=Path, help="also write the rows and errors here")
    args = parser.parse_args()

    try:
        overrides = {}
        for item in args.domain:
            if "=" not in item:
                raise CannotRun(f"--domain {item} is not CLOCK=DOMAIN")
            clock, domain = item.split("=", 1)
            overrides[clock] = domain
        design = load_json(args.run / "placed.json")
        report = load_json(args.run / "report.json")
        netlist = Netlist(design)
        timing = Timing(report, netlist)
        frequencies = derived_frequencies(args.run / "nextpnr.log")
        frequencies.update(timing.frequency)
        route_delays = load_route_delays(args.run / "route_delays.json")
        analysis = Analysis(netlist, timing, overrides, frequencies, route_delays)
        analysis.run()
        rows = analysis.rows()
    except CannotRun as error:
        print(f"crossings: cannot run: {error}", file=sys.stderr)
        return 2

    clocks = sorted(set(analysis.clock_of.values()))
    print(f"Clock crossings of {args.run}")
    print()
    for clock in clocks:
        frequency = frequencies.get(clock)
        shown = f"{frequency:.2f} MHz" if frequency else "no frequency"
        print(f"  {clock:40s} {domain_of(clock, overrides):6s} {shown}")
    print()

    header = ("Group", "Kind", "From", "To", "Bits", "Max ns", "Skew ns", "Bound ns", "Result")
    table = [header] + [(r["group"], r["kind"], r["source"], r["destination"], str(r["bits"]),
                         number(r["max"]), number(r["skew"]),
                         number(r["bound"]) if r["bound"] else "pointers",
                         r["result"] + (f" ({r['note']})" if r["note"] else "")) for r in rows]
    widths = [max(len(line[i]) for line in table) for i in range(len(header) - 1)]
    for line in table:
        print("  ".join(cell.ljust(width) for cell, width in zip(line, widths)) + "  " + line[-1])
    print()

    for name, port, held, lut in analysis.folded:
        print(f"ENABLE FOLDED {name}.{port} samples {held} through {lut}")
    if analysis.folded:
        print()

    resets = [r for r in rows if r["kind"] == "reset" and r["max"] is not None]
    if resets:
        print("Reset synchronizers, held to one destination period")
        if route_delays is None:
            print("(no route_delays.json in the run folder, so the routed delay is not known)")
        header = ("Group", "From", "To", "Arrival ns", "Routed ns", "Period ns", "Cycles", "Result")
        table = [header] + [(r["group"], r["source"], r["destination"], number(r["max"]), number(r["routed"]),
                             number(r["bound"]), f"{r['cycles']:.2f}", r["result"]) for r in resets]
        widths = [max(len(line[i]) for line in table) for i in range(len(header) - 1)]
        for line in table:
            print("  ".join(cell.ljust(width) for cell, width in zip(line, widths)) + "  " + line[-1])
        print()

    for text in analysis.errors:
        print("ERROR " + text)
    failed = [r for r in rows if r["result"] != "pass"]
    for row in failed:
        print(f"FAIL {row['group']} ({row['kind']}): {row.get('reason') or row['note']}")
    if analysis.errors or failed:
        print()

    status = "PASS" if not analysis.errors and not failed else "FAIL"
    print(f"{status}: {len(rows)} crossing groups, {len(rows) - len(failed)} within bound, "
          f"{len(failed)} over bound or unchecked, {len(analysis.errors)} crossing errors")

    if args.json:
        args.json.write_text(json.dumps({"rows": rows, "errors": analysis.errors}, indent=1) + "\n")
    return 0 if status == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
