#!/usr/bin/env python3
"""Worst setup paths and a hold check per clock from a routed nextpnr-ecp5 run."""

import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

DEFAULT_TIMING_DB = "/usr/local/share/trellis/database/ECP5/timing/speed_{speed}/cells.json"
AGREEMENT_NS = 0.05
EXACT_NS = 0.002

# nextpnr-ecp5 gives IOLOGIC fixed figures in getPortClockingInfo instead of
# looking them up, so the timing database has nothing that matches them.
IOLOGIC_SETUP_NS = 0.1
IOLOGIC_HOLD_NS = 0.0
IOLOGIC_CLOCK_TO_OUT_NS = 0.5
IOLOGIC_IGNORED = {"IOLDO", "IOLDOI", "IOLDOD", "IOLTO", "PADDI", "DQSR90", "DQSW", "DQSW270"}

LUT_INPUTS = {"A", "B", "C", "D", "FCI", "FXA", "FXB", "F1", "M"}
COMB_OUTPUTS = {"F", "OFX", "FCO"}


class InputError(Exception):
    pass


def fail(message):
    print(f"timing_paths: {message}", file=sys.stderr)
    return 1


def need(condition, message):
    if not condition:
        raise InputError(message)


def number(value, where):
    need(isinstance(value, (int, float)) and not isinstance(value, bool) and math.isfinite(value),
         f"{where}: not a number ({value!r})")
    return float(value)


def load_json(path):
    try:
        return json.loads(Path(path).read_text())
    except OSError as problem:
        raise InputError(f"{path}: unreadable ({problem.strerror})")
    except ValueError as problem:
        raise InputError(f"{path}: not valid JSON ({problem})")


# Timing database

def load_setup_hold(path):
    """Setup and hold (max corner, ns) per database cell, clock pin and data pin."""
    database = load_json(path)
    need(isinstance(database, dict), f"{path}: not a cell table")
    table = {}
    for cell, entries in database.items():
        need(isinstance(entries, list), f"{path}: {cell} is not a list")
        for entry in entries:
            if not isinstance(entry, dict) or entry.get("type") != "SetupHold":
                continue
            # clock-to-clock entries of the DDR modes name a clock edge as the pin
            if not isinstance(entry.get("pin"), str):
                continue
            try:
                key = (cell, entry["clock"][1], entry["pin"])
                setup, hold = entry["setup"][2] / 1000.0, entry["hold"][2] / 1000.0
            except (KeyError, IndexError, TypeError):
                raise InputError(f"{path}: {cell} has a malformed SetupHold entry")
            old = table.get(key, (setup, hold))
            table[key] = (max(old[0], setup), max(old[1], hold))
    need(table, f"{path}: no SetupHold entries")
    return table


def load_arcs(path):
    """Combinational and clock-to-output delays (max corner, ns) per database cell, input and output."""
    database = load_json(path)
    need(isinstance(database, dict), f"{path}: not a cell table")
    table = {}
    for cell, entries in database.items():
        need(isinstance(entries, list), f"{path}: {cell} is not a list")
        for entry in entries:
            if not isinstance(entry, dict) or entry.get("type") != "IOPath":
                continue
            try:
                source = entry["from_pin"][1] if isinstance(entry["from_pin"], list) else entry["from_pin"]
                delay = min(entry["rising"][2], entry["falling"][2]) / 1000.0
                table[(cell, source, entry["to_pin"])] = delay
            except (KeyError, IndexError, TypeError):
                raise InputError(f"{path}: {cell} has a malformed IOPath entry")
    return table


def multiplier_registers(parameters):
    """The MULT18X18D timing entry that nextpnr-ecp5 0.11 picks from the cell's registers."""
    def registered(name):
        return str(parameters.get(name, "NONE")) != "NONE"
    inputs = registered("REG_INPUTA_CLK") or registered("REG_INPUTB_CLK")
    output = registered("REG_OUTPUT_CLK")
    if inputs and output:
        return "ALL"
    if inputs:
        return "INPUT"
    if output:
        return "OUTPUT"
    if registered("REG_PIPELINE_CLK"):
        return "PIPELINE"
    return "NONE"


def register_figures(database, cell_type, parameters, port):
    """Setup and hold of a register input as nextpnr-ecp5 0.11 takes them."""
    if cell_type == "TRELLIS_FF":
        pin = {"DI": "DI0", "M": "M0"}.get(port, port)
        key = ("SLOGICB", "CLK", pin)
    elif cell_type == "TRELLIS_COMB" and parameters.get("MODE") == "DPRAM":
        pin = "WD0" if port == "WD" else port
        key = ("SDPRAME", "WCK", pin)
    elif cell_type == "DP16KD":
        half = "CLKB" if port.rstrip("0123456789").endswith("B") else "CLKA"
        key = ("DP16KD:REGMODE_A=NOREG,REGMODE_B=NOREG", half, port)
    elif cell_type in ("IOLOGIC", "SIOLOGIC"):
        return IOLOGIC_SETUP_NS, IOLOGIC_HOLD_NS
    elif cell_type == "MULT18X18D" and multiplier_registers(parameters) != "NONE" and \
            re.fullmatch(r"[AB]\d+|CE\d|RST\d|SIGNED[AB]", port):
        # the database gives one entry for each bus and for clock enable and reset 0
        pin = re.sub(r"^(CE|RST)\d$", r"\g<1>0", port)
        pin = pin[0] if re.fullmatch(r"[AB]\d+", pin) else pin
        key = (f"MULT18X18D:REGS={multiplier_registers(parameters)}", "CLK0", pin)
    else:
        raise InputError(f"no register model for {cell_type}.{port}")
    if key not in database:
        raise InputError(f"timing database has no setup/hold for {cell_type}.{port} ({key[0]} {key[2]})")
    return database[key]


# Report

def clock_name(event):
    return event.split(" ", 1)[1] if " " in event else event


def parse_location(value, where):
    need(isinstance(value, list) and len(value) == 2, f"{where}: bad location")
    return (int(number(value[0], where)), int(number(value[1], where)))


def load_report(path):
    report = load_json(path)
    need(isinstance(report, dict), f"{path}: not an object")
    for key in ("fmax", "critical_paths", "detailed_net_timings"):
        need(key in report, f"{path}: no '{key}' section (run nextpnr with --detailed-timing-report)")

    clocks = {}
    need(isinstance(report["fmax"], dict) and report["fmax"], f"{path}: empty fmax section")
    for name, figures in report["fmax"].items():
        need(isinstance(figures, dict), f"{path}: fmax {name} is not an object")
        achieved = number(figures.get("achieved"), f"fmax {name} achieved")
        constraint = number(figures.get("constraint"), f"fmax {name} constraint")
        need(achieved > 0 and constraint > 0, f"fmax {name}: zero frequency")
        clocks[name] = {"achieved": achieved, "constraint": constraint}

    paths = []
    need(isinstance(report["critical_paths"], list), f"{path}: critical_paths is not a list")
    for index, entry in enumerate(report["critical_paths"]):
        where = f"critical path {index}"
        need(isinstance(entry, dict) and isinstance(entry.get("path"), list) and entry["path"],
             f"{where}: no segments")
        need(isinstance(entry.get("from"), str) and isinstance(entry.get("to"), str), f"{where}: no clock events")
        segments = []
        for step, segment in enumerate(entry["path"]):
            spot = f"{where} segment {step}"
            need(isinstance(segment, dict), f"{spot}: not an object")
            need(segment.get("type") in ("clk-to-q", "source", "logic", "routing", "setup", "hold",
                                         "clk-to-clk", "clk-skew"), f"{spot}: unknown type {segment.get('type')!r}")
            ends = []
            for side in ("from", "to"):
                point = segment.get(side)
                need(isinstance(point, dict) and isinstance(point.get("cell"), str)
                     and isinstance(point.get("port"), str), f"{spot}: no '{side}' cell and port")
                ends.append((point["cell"], point["port"], parse_location(point.get("loc"), spot)))
            segments.append({"type": segment["type"], "delay": number(segment.get("delay"), spot),
                             "from": ends[0], "to": ends[1]})
        paths.append({"launch": entry["from"], "capture": entry["to"], "segments": segments})

    endpoints = []
    need(isinstance(report["detailed_net_timings"], list) and report["detailed_net_timings"],
         f"{path}: detailed_net_timings is empty")
    for index, net in enumerate(report["detailed_net_timings"]):
        where = f"net timing {index}"
        need(isinstance(net, dict) and isinstance(net.get("event"), str) and isinstance(net.get("net"), str)
             and isinstance(net.get("endpoints"), list), f"{where}: malformed")
        for sink in net["endpoints"]:
            need(isinstance(sink, dict) and isinstance(sink.get("cell"), str) and isinstance(sink.get("port"), str)
                 and isinstance(sink.get("event"), str), f"{where} ({net['net']}): malformed endpoint")
            delay = sink.get("delay")
            need(isinstance(delay, list) and len(delay) == 2, f"{where} ({net['net']}): delay is not [min, max]")
            endpoints.append({"launch": net["event"], "capture": sink["event"], "cell": sink["cell"],
                              "port": sink["port"], "net": net["net"],
                              "early": number(delay[0], where), "late": number(delay[1], where)})
    return clocks, paths, endpoints


# Netlist

class Netlist:
    def __init__(self, path):
        design = load_json(path)
        try:
            modules = design["modules"]
            need(len(modules) == 1, f"{path}: expected one module, found {len(modules)}")
            top = next(iter(modules.values()))
            raw_cells, raw_nets = top["cells"], top["netnames"]
        except (KeyError, TypeError, AttributeError):
            raise InputError(f"{path}: not a nextpnr netlist (modules/top/cells/netnames)")

        self.cells = {}
        self.driver = {}
        self.users = defaultdict(list)
        self.outputs = defaultdict(list)
        for name, cell in raw_cells.items():
            try:
                cell_type = cell["type"]
                directions = cell["port_directions"]
                connections = cell["connections"]
                attributes = cell.get("attributes", {})
                parameters = cell.get("parameters", {})
            except (KeyError, TypeError):
                raise InputError(f"{path}: cell {name} is malformed")
            bel = attributes.get("NEXTPNR_BEL", "")
            match = re.match(r"X(\d+)/Y(\d+)/", bel)
            need(match is not None, f"{path}: cell {name} is not placed")
            self.cells[name] = {"type": cell_type, "loc": (int(match[1]), int(match[2])), "bel": bel,
                                "parameters": parameters, "connections": connections}
            for port, bits in connections.items():
                need(isinstance(bits, list), f"{path}: cell {name} port {port} is malformed")
                direction = directions.get(port)
                need(direction in ("input", "output", "inout"), f"{path}: cell {name} port {port} has no direction")
                if direction == "output":
                    self.outputs[name].append(port)
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.users[bit].append((name, port))

        self.net_bit = {}
        for name, net in raw_nets.items():
            try:
                bits = net["bits"]
            except (KeyError, TypeError):
                raise InputError(f"{path}: net {name} is malformed")
            if len(bits) == 1 and isinstance(bits[0], int):
                self.net_bit.setdefault(name, bits[0])

    def input_bit(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def clock_net(self, cell):
        for port in ("CLK", "WCK", "CLKA", "CLKB"):
            bit = self.input_bit(cell, port)
            if bit is not None:
                return bit
        return None


def is_startpoint(cell_type, parameters, port):
    if cell_type == "TRELLIS_FF" or cell_type == "DP16KD":
        return True
    if cell_type in ("IOLOGIC", "SIOLOGIC"):
        return port not in IOLOGIC_IGNORED
    if cell_type == "TRELLIS_IO":
        return True
    if cell_type == "MULT18X18D":
        return multiplier_registers(parameters) != "NONE" and re.fullmatch(r"P\d+", port) is not None
    return False


def comb_inputs(netlist, cell, port):
    """Input ports with a combinational arc to an output, as in nextpnr-ecp5."""
    info = netlist.cells[cell]
    cell_type = info["type"]
    connected = [name for name, bits in info["connections"].items() if bits and isinstance(bits[0], int)]
    if cell_type == "TRELLIS_COMB" and port in COMB_OUTPUTS:
        if port == "FCO":
            return [name for name in connected if name in ("A", "B", "C", "D", "FCI")]
        return [name for name in connected if name in LUT_INPUTS]
    if cell_type == "TRELLIS_RAMW":
        return [name for name in connected if name[0] in "ABCD" and name[1:].isdigit()]
    if cell_type == "MULT18X18D" and port.startswith("P"):
        if multiplier_registers(info["parameters"]) != "NONE":
            return []
        return [name for name in connected if name[0] in "AB" and name[1:].isdigit()]
    if cell_type == "DCCA":
        return ["CLKI"]
    return []


# Delay models for the trace

class EstimateModel:
    """Arc delays seen in nextpnr's own path reports, and a routing estimate fitted to them."""

    exact = False

    def __init__(self, netlist, paths):
        self.arcs = {}
        distances, delays = [], []
        for path in paths:
            for segment in path["segments"]:
                (from_cell, from_port, from_loc), (to_cell, to_port, to_loc) = segment["from"], segment["to"]
                if segment["type"] in ("logic", "clk-to-q") and from_cell in netlist.cells:
                    key = (netlist.cells[from_cell]["type"], from_port, to_port)
                    self.arcs[key] = max(self.arcs.get(key, 0.0), segment["delay"])
                if segment["type"] == "routing" and from_loc != to_loc:
                    distances.append(abs(from_loc[0] - to_loc[0]) + abs(from_loc[1] - to_loc[1]))
                    delays.append(segment["delay"])
        self.route_base, self.route_slope = 0.3, 0.05
        if len(distances) >= 2 and len(set(distances)) > 1:
            mean_d, mean_t = sum(distances) / len(distances), sum(delays) / len(delays)
            spread = sum((d - mean_d) ** 2 for d in distances)
            self.route_slope = max(0.0, sum((d - mean_d) * (t - mean_t) for d, t in zip(distances, delays)) / spread)
            self.route_base = max(0.0, mean_t - self.route_slope * mean_d)
        by_output = defaultdict(float)
        for (cell_type, _, to_port), delay in self.arcs.items():
            by_output[(cell_type, to_port)] = max(by_output[(cell_type, to_port)], delay)
        self.by_output = by_output

    def inputs(self, netlist, cell, port):
        return comb_inputs(netlist, cell, port)

    def type_arc(self, cell_type, from_port, to_port):
        if (cell_type, from_port, to_port) in self.arcs:
            return self.arcs[(cell_type, from_port, to_port)]
        if (cell_type, to_port) in self.by_output:
            return self.by_output[(cell_type, to_port)]
        if cell_type in ("DCCA", "TRELLIS_RAMW"):
            return 0.0
        if cell_type in ("IOLOGIC", "SIOLOGIC"):
            return IOLOGIC_CLOCK_TO_OUT_NS
        return 0.4

    def arc(self, netlist, cell, from_port, to_port):
        return self.type_arc(netlist.cells[cell]["type"], from_port, to_port)

    def launch(self, netlist, cell, port):
        cell_type = netlist.cells[cell]["type"]
        return 0.0 if cell_type == "TRELLIS_IO" else self.type_arc(cell_type, "CLK", port)

    def route(self, netlist, driver, sink):
        a, b = netlist.cells[driver[0]]["loc"], netlist.cells[sink[0]]["loc"]
        if a == b:
            return 0.1
        return self.route_base + self.route_slope * (abs(a[0] - b[0]) + abs(a[1] - b[1]))


LUT_PINS = ("A", "B", "C", "D")
COMB_ARCS = {"F": LUT_PINS, "OFX": LUT_PINS + ("M", "F1", "FXA", "FXB")}
CARRY_ARCS = {"F": LUT_PINS + ("FCI",), "FCO": LUT_PINS + ("FCI",)}


class ExactModel:
    """Routed delays from route_delays.json and cell arcs from the timing database, as nextpnr-ecp5 0.11 builds them.

    nextpnr splits a slice into TRELLIS_COMB cells and derives their arcs from the SLOGICB and SCCU2C
    entries. The upper half of a carry pair gets FCI to F less the FCI to FCO delay, with a zero FCI to
    FCO arc, so a carry ripple is counted once per slice.
    """

    exact = True

    def __init__(self, arcs, route_delays):
        self.arcs = arcs
        self.route_delays = route_delays

    def table(self, cell, from_pin, to_pin):
        key = (cell, from_pin, to_pin)
        need(key in self.arcs, f"timing database has no delay for {cell} {from_pin} to {to_pin}")
        return self.arcs[key]

    def comb_kind(self, netlist, cell):
        info = netlist.cells[cell]
        if info["parameters"].get("MODE") != "CCU2":
            return "logic"
        half = re.search(r"\.K([01])$", info["bel"])
        need(half is not None, f"carry cell {cell} is not on a K0 or K1 site ({info['bel']})")
        return "carry" + half[1]

    def inputs(self, netlist, cell, port):
        info = netlist.cells[cell]
        cell_type = info["type"]
        connected = [name for name, bits in info["connections"].items() if bits and isinstance(bits[0], int)]
        if cell_type == "TRELLIS_COMB":
            arcs = COMB_ARCS if self.comb_kind(netlist, cell) == "logic" else CARRY_ARCS
            return [name for name in connected if name in arcs.get(port, ())]
        if cell_type == "TRELLIS_RAMW":
            return [name for name in connected if ("SRAMWB", name, port) in self.arcs]
        if cell_type == "DCCA":
            return ["CLKI"] if port == "CLKO" and "CLKI" in connected else []
        if cell_type == "MULT18X18D" and re.fullmatch(r"P\d+", port):
            if multiplier_registers(info["parameters"]) != "NONE":
                return []
            return [name for name in connected if re.fullmatch(r"[AB]\d+", name)]
        return []

    def arc(self, netlist, cell, from_port, to_port):
        cell_type = netlist.cells[cell]["type"]
        if cell_type in ("TRELLIS_RAMW", "DCCA"):
            return 0.0
        if cell_type == "MULT18X18D":
            return self.table("MULT18X18D:REGS=NONE", from_port[0], "P")
        need(cell_type == "TRELLIS_COMB", f"no arc model for {cell_type} ({cell})")
        kind = self.comb_kind(netlist, cell)
        pin = from_port
        if kind == "logic":
            if to_port == "F":
                return self.table("SLOGICB", pin + "0", "F0")
            if pin == "F1":
                return self.table("SLOGICB", "A1", "OFX0") - self.table("SLOGICB", "A1", "F1")
            if pin in ("FXA", "FXB"):
                return self.table("SLOGICB", pin, "OFX1")
            return self.table("SLOGICB", pin + "0", "OFX0")
        half = kind[-1]
        output = "F" + half if to_port == "F" else "FCO"
        if pin == "FCI":
            if to_port == "FCO":
                return self.table("SCCU2C", "FCI", "FCO") if half == "0" else 0.0
            if half == "1":
                return self.table("SCCU2C", "FCI", "F1") - self.table("SCCU2C", "FCI", "FCO")
            return self.table("SCCU2C", "FCI", "F0")
        return self.table("SCCU2C", pin + half, output)

    def launch(self, netlist, cell, port):
        info = netlist.cells[cell]
        cell_type = info["type"]
        if cell_type == "TRELLIS_IO":
            return 0.0
        if cell_type in ("IOLOGIC", "SIOLOGIC"):
            return IOLOGIC_CLOCK_TO_OUT_NS
        if cell_type == "TRELLIS_FF":
            return self.table("SLOGICB", "CLK", "Q0")
        if cell_type == "MULT18X18D":
            mode = multiplier_registers(info["parameters"])
            need(mode != "NONE", f"multiplier {cell} has no register to launch from")
            return self.table(f"MULT18X18D:REGS={mode}", "CLK0", "P")
        need(cell_type == "DP16KD", f"no clock-to-output model for {cell_type} ({cell})")
        modes = ",".join(f"REGMODE_{side}={info['parameters'].get('REGMODE_' + side, 'NOREG')}" for side in "AB")
        return self.table(f"DP16KD:{modes}", ram_half(port), port)

    def route(self, netlist, driver, sink):
        known = self.route_delays.get((driver[0], driver[1], sink[0], sink[1]))
        need(known is not None, f"route_delays.json has no delay from {driver[0]}.{driver[1]} to {sink[0]}.{sink[1]}")
        return known


def parameter_value(value):
    """Yosys writes integer parameters as binary strings."""
    text = str(value)
    try:
        return int(text, 2) if set(text) <= {"0", "1"} else int(text)
    except ValueError:
        raise InputError(f"parameter value {text!r} is not an integer")


def ram_half(port):
    return "CLKB" if port.rstrip("0123456789").endswith("B") else "CLKA"


def load_route_delays(path):
    if not path.exists():
        return None
    data = load_json(path)
    need(isinstance(data, list) and data, f"{path}: not a list of net sinks")
    delays = {}
    for row in data:
        need(isinstance(row, list) and len(row) == 5 and all(isinstance(item, str) for item in row[:4]),
             f"{path}: malformed row {row!r}")
        delays[tuple(row[:4])] = number(row[4], str(path))
    return delays


class Tracer:
    """Latest arrival at cell outputs from the registers of one clock, and the path that sets it.

    With a cone, only the given cell outputs can carry a path, and the seeded ones start it.
    """

    def __init__(self, netlist, model, clock_bit=None, cone=None, seeds=None):
        self.netlist = netlist
        self.model = model
        self.clock_bit = clock_bit
        self.cone = cone
        self.arrival = {node: (time, None) for node, time in (seeds or {}).items()}

    def launches_here(self, cell, port):
        if self.clock_bit is None:
            return True
        info = self.netlist.cells[cell]
        if info["type"] == "TRELLIS_IO":
            return False
        if info["type"] == "DP16KD":
            clock_port = ram_half(port)
            # a 36-bit block RAM reads both halves on port B
            if parameter_value(info["parameters"].get("DATA_WIDTH_A", "0")) == 36:
                clock_port = "CLKB"
            return self.netlist.input_bit(cell, clock_port) == self.clock_bit
        return self.netlist.clock_net(cell) == self.clock_bit

    def output_arrival(self, cell, port):
        stack = [(cell, port)]
        while stack:
            node = stack[-1]
            if node in self.arrival:
                stack.pop()
                continue
            if self.cone is not None and node not in self.cone:
                self.arrival[node] = (-math.inf, None)
                stack.pop()
                continue
            info = self.netlist.cells[node[0]]
            if is_startpoint(info["type"], info["parameters"], node[1]):
                if self.launches_here(*node):
                    self.arrival[node] = (self.model.launch(self.netlist, *node), None)
                else:
                    self.arrival[node] = (-math.inf, None)
                stack.pop()
                continue
            # a cell output with no timed input is a constant, so it never starts a path
            pending, best = [], (-math.inf, None)
            for port_in in self.model.inputs(self.netlist, *node):
                bit = self.netlist.input_bit(node[0], port_in)
                driver = self.netlist.driver.get(bit)
                if driver is None:
                    continue
                if driver not in self.arrival:
                    if driver not in stack:
                        pending.append(driver)
                    continue
                if self.arrival[driver][0] == -math.inf:
                    continue
                time = (self.arrival[driver][0] + self.model.route(self.netlist, driver, (node[0], port_in))
                        + self.model.arc(self.netlist, node[0], port_in, node[1]))
                if best[1] is None or time > best[0]:
                    best = (time, (port_in, driver))
            if pending:
                stack.extend(pending)
                continue
            self.arrival[node] = best
            stack.pop()
        return self.arrival[(cell, port)]

    def path(self, cell, port):
        """Start of the latest path into an endpoint, its cell delays and its routing delays."""
        bit = self.netlist.input_bit(cell, port)
        driver = self.netlist.driver.get(bit)
        if driver is None:
            return None, 0.0, 0.0
        logic = 0.0
        routing = self.model.route(self.netlist, driver, (cell, port))
        node = driver
        while True:
            arrival, through = self.output_arrival(*node)
            if arrival == -math.inf:
                return None, logic, routing
            if through is None:
                return node, logic + self.model.launch(self.netlist, *node), routing
            logic += self.model.arc(self.netlist, node[0], through[0], node[1])
            routing += self.model.route(self.netlist, through[1], (node[0], through[0]))
            node = through[1]


# Module classes

def module_path(cell, depth):
    parts = []
    for part in cell.split(".")[:-1]:
        if not part or part[0].isdigit() or "$" in part or "[" in part:
            break
        parts.append(part)
    return ".".join(parts[:depth]) if parts else "(top)"


# Reports

def setup_rows(clocks, endpoints, netlist, database):
    """Worst setup figure per endpoint, for launch and capture on the same clock edge."""
    worst = {}
    entries = Counter()
    for sink in endpoints:
        if sink["launch"] != sink["capture"] or sink["launch"] == "<async>":
            continue
        clock = clock_name(sink["capture"])
        need(clock in clocks, f"endpoint {sink['cell']}.{sink['port']}: clock {clock} has no fmax entry")
        need(sink["cell"] in netlist.cells, f"endpoint {sink['cell']} is not in the netlist")
        info = netlist.cells[sink["cell"]]
        setup, hold = register_figures(database, info["type"], info["parameters"], sink["port"])
        key = (clock, sink["cell"], sink["port"])
        required = sink["late"] + setup
        # nextpnr writes one launch event per net, so a second entry for the same endpoint is a path
        # from another clock under the same label. The worse figure is kept and the row is marked.
        entries[key] += 1
        if key not in worst or required > worst[key]["required"]:
            period = 1000.0 / clocks[clock]["constraint"]
            worst[key] = {"clock": clock, "cell": sink["cell"], "port": sink["port"], "setup": setup,
                          "hold": hold, "late": sink["late"], "early": sink["early"], "required": required,
                          "slack": period - required}
    for key, row in worst.items():
        row["ambiguous"] = entries[key] > 1
        if row["ambiguous"]:
            row["early"] = min(sink["early"] for sink in endpoints
                               if (clock_name(sink["capture"]), sink["cell"], sink["port"]) == key
                               and sink["launch"] == sink["capture"])
    return worst


def check_against_nextpnr(clocks, paths, rows):
    problems = []
    for clock, figures in clocks.items():
        nextpnr_worst = 1000.0 / figures["achieved"]
        ours = [row["required"] for row in rows.values() if row["clock"] == clock]
        if not ours:
            problems.append(f"{clock}: nextpnr reports {nextpnr_worst:.3f} ns, no same-clock endpoint found")
            continue
        if abs(max(ours) - nextpnr_worst) > AGREEMENT_NS:
            problems.append(f"{clock}: worst path {max(ours):.3f} ns here, nextpnr fmax gives {nextpnr_worst:.3f} ns")
        critical = [path for path in paths
                    if path["launch"] == path["capture"] and clock_name(path["capture"]) == clock]
        if not critical:
            problems.append(f"{clock}: report.json has no critical path for it")
            continue
        segments = critical[0]["segments"]
        total = sum(segment["delay"] for segment in segments)
        if abs(total - nextpnr_worst) > AGREEMENT_NS:
            problems.append(f"{clock}: critical path sums to {total:.3f} ns, fmax gives {nextpnr_worst:.3f} ns")
        end_cell, end_port, _ = segments[-1]["to"]
        row = rows.get((clock, end_cell, end_port))
        if row is None:
            problems.append(f"{clock}: critical path ends at {end_cell}.{end_port}, not an endpoint here")
            continue
        if abs(row["required"] - total) > AGREEMENT_NS:
            problems.append(f"{clock}: {end_cell}.{end_port} needs {row['required']:.3f} ns here, "
                            f"the critical path {total:.3f} ns")
        if segments[-1]["type"] == "setup" and abs(segments[-1]["delay"] - row["setup"]) > 0.005:
            problems.append(f"{clock}: setup of {end_cell}.{end_port} is {row['setup']:.3f} ns here, "
                            f"{segments[-1]['delay']:.3f} ns in nextpnr")
    return problems


def critical_path_split(paths, clock, cell, port):
    for path in paths:
        if path["launch"] != path["capture"] or clock_name(path["capture"]) != clock:
            continue
        segments = path["segments"]
        if segments[-1]["to"][:2] != (cell, port):
            continue
        logic = sum(s["delay"] for s in segments if s["type"] in ("clk-to-q", "source", "logic", "setup", "hold"))
        routing = sum(s["delay"] for s in segments) - logic
        return segments[0]["from"][0], logic, routing
    return None


def short_clock(clock):
    return clock.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


class Splitter:
    """Start cell and logic / routing split of an endpoint's worst path, one tracer per clock."""

    def __init__(self, netlist, model, paths):
        self.netlist = netlist
        self.model = model
        self.paths = paths
        self.tracers = {}
        self.problems = []

    def tracer(self, clock):
        if clock not in self.tracers:
            clock_bit = None
            if self.model.exact:
                clock_bit = self.netlist.net_bit.get(clock)
                need(clock_bit is not None, f"clock {clock} is not a net of placed.json")
            self.tracers[clock] = Tracer(self.netlist, self.model, clock_bit)
        return self.tracers[clock]

    def split(self, row):
        """Start, logic and routing in ns, and "~" where the split is an estimate."""
        known = critical_path_split(self.paths, row["clock"], row["cell"], row["port"])
        if known:
            return known + ("",)
        node, logic, routing = self.tracer(row["clock"]).path(row["cell"], row["port"])
        start = node[0] if node else "(unresolved)"
        if not self.model.exact:
            logic += row["setup"]
            return start, logic, row["required"] - logic, "~"
        # an endpoint with two launch clocks under one label has no arrival of its own to compare with
        if row["ambiguous"]:
            return start, logic + row["setup"], routing, "~"
        if node is None or abs(logic + routing - row["late"]) > EXACT_NS:
            self.problems.append(f"{row['cell']}.{row['port']}: traced path from {start} arrives at "
                                 f"{logic + routing:.3f} ns, nextpnr reports {row['late']:.3f} ns")
            return start, logic + row["setup"], routing, "~"
        return start, logic + row["setup"], routing, ""


def print_setup(clocks, rows, netlist, splitter, count, depth, only):
    for clock in sorted(clocks):
        if only and short_clock(clock) not in only:
            continue
        period = 1000.0 / clocks[clock]["constraint"]
        ranked = sorted((row for row in rows.values() if row["clock"] == clock), key=lambda row: row["slack"])
        print(f"\n{short_clock(clock)}: period {period:.3f} ns, {len(ranked)} endpoints, "
              f"{sum(row['slack'] < 0 for row in ranked)} failing, "
              f"{sum(row['ambiguous'] for row in ranked)} with an unknown launch clock (marked ?)")
        print("| Slack (ns) | Start | End | Logic / routing (ns) | Start at | End at |")
        print("|---|---|---|---|---|---|")
        classes = Counter()
        for row in ranked[:count]:
            start, logic, routing, mark = splitter.split(row)
            start_loc = netlist.cells[start]["loc"] if start in netlist.cells else ("?", "?")
            end_loc = netlist.cells[row["cell"]]["loc"]
            print(f"| {'?' if row['ambiguous'] else ''}{row['slack']:.3f} | {start} | {row['cell']}.{row['port']} | "
                  f"{mark}{logic:.2f} / {mark}{routing:.2f} | ({start_loc[0]},{start_loc[1]}) | "
                  f"({end_loc[0]},{end_loc[1]}) |")
            classes[f"{module_path(start, depth)} -> {module_path(row['cell'], depth)}"] += 1
        print(f"\n| Class ({short_clock(clock)}, worst {min(count, len(ranked))}) | Paths |")
        print("|---|---|")
        for name, paths_in_class in classes.most_common():
            print(f"| {name} | {paths_in_class} |")


# The three places where the requirements expect closure to be hard, as endpoint name patterns
HARD_PATHS = [
    ("store blocks into the multiplier columns",
     r"search\.store\.lane_bank\[\d+\]\.point[01]_|search\.lane\d+\.unit\[\d+\]\.square\."),
    ("sorter merge comparators", r"builder\.(merger|multiway)\."),
    ("k-nearest compare-and-insert", r"search\.lane\d+\.select\.list\[\d+\]\."),
]


def hard_path_rows(rows):
    """Worst setup row of each hard class and the endpoint count. A class with no endpoint fails."""
    found = []
    for name, pattern in HARD_PATHS:
        members = [row for row in rows.values() if re.match(pattern, row["cell"])]
        need(members, f"hard path class '{name}' matches no endpoint (pattern {pattern} is stale)")
        found.append((name, min(members, key=lambda row: row["slack"]), members))
    return found


def print_hard(found, splitter):
    print("\n| Hard path | Clock | Endpoints | Failing | Worst slack (ns) | Start | End | Logic / routing (ns) |")
    print("|---|---|---|---|---|---|---|---|")
    for name, worst, members in found:
        start, logic, routing, mark = splitter.split(worst)
        print(f"| {name} | {short_clock(worst['clock'])} | {len(members)} | "
              f"{sum(row['slack'] < 0 for row in members)} | {'?' if worst['ambiguous'] else ''}{worst['slack']:.3f} | "
              f"{start} | {worst['cell']}.{worst['port']} | {mark}{logic:.2f} / {mark}{routing:.2f} |")


def print_hold(clocks, endpoints, rows, netlist, count):
    """Hold on same-clock paths. Returns the classes that are present but cannot be checked here."""
    uncheckable = Counter()
    for sink in endpoints:
        if sink["launch"] == "<async>":
            uncheckable["pads: input pad to register (no input delay known)"] += 1
        elif sink["capture"] == "<async>":
            continue
        elif clock_name(sink["launch"]) != clock_name(sink["capture"]):
            uncheckable["crossings: crossing between clocks (not timed by nextpnr)"] += 1
        elif sink["launch"] != sink["capture"]:
            uncheckable["opposite-edge path on one clock"] += 1
    io_cells = sum(1 for info in netlist.cells.values() if info["type"] in ("IOLOGIC", "SIOLOGIC"))
    if io_cells:
        uncheckable["io: pad to I/O register and I/O register to pad (ports outside the timing graph)"] += io_cells

    # Clock skew is zero only where nextpnr sees zero routing delay to the clock pins, which holds for
    # nets on the global network. A clock routed through fabric has skew that the report does not carry.
    fabric_clocks = sorted(clock for clock in clocks if not clock.startswith("$glbnet$"))
    for clock in fabric_clocks:
        uncheckable[f"register paths on fabric-routed clock {clock} (skew unknown)"] += sum(
            1 for row in rows.values() if row["clock"] == clock)

    checked = [row for row in rows.values() if row["clock"] not in fabric_clocks]
    for row in checked:
        row["hold_slack"] = row["early"] - row["hold"]
    ranked = sorted(checked, key=lambda row: row["hold_slack"])
    negative = [row for row in ranked if row["hold_slack"] < 0]
    print(f"\nhold: {len(checked)} same-clock endpoints checked, {len(negative)} with negative slack")
    print("| Hold slack (ns) | Clock | End | Earliest arrival (ns) | Hold (ns) |")
    print("|---|---|---|---|---|")
    for row in (negative or ranked)[:max(count, len(negative))]:
        print(f"| {row['hold_slack']:.3f} | {short_clock(row['clock'])} | {row['cell']}.{row['port']} | "
              f"{row['early']:.3f} | {row['hold']:.3f} |")
    return negative, uncheckable


# Paths through the global network

CLOCK_PIN = re.compile(r"CLK[0-9AB]?|WCK|ECLK|SCLK|CLKI|CLKFB|ECLKI")


def global_data_buffers(netlist, route_delays):
    """Global buffers (DCCA) whose output reaches a pin other than a clock input.

    Each comes with its data pins, the driver of its input and the routed delay to that input.
    """
    need(route_delays is not None, "route_delays.json is missing, and --global-data-paths needs the routed delays")
    found = {}
    for name, info in sorted(netlist.cells.items()):
        if info["type"] != "DCCA":
            continue
        bits = info["connections"].get("CLKO", [])
        users = netlist.users.get(bits[0], []) if bits and isinstance(bits[0], int) else []
        data_pins = [user for user in users if not CLOCK_PIN.fullmatch(user[1])]
        if not data_pins:
            continue
        driver = netlist.driver.get(netlist.input_bit(name, "CLKI"))
        need(driver is not None, f"global buffer {name} drives data pins but its input has no driver")
        route = route_delays.get((driver[0], driver[1], name, "CLKI"))
        need(route is not None, f"route_delays.json has no delay from {driver[0]}.{driver[1]} to the input of "
                                f"global buffer {name}, which drives {len(data_pins)} data pins")
        found[name] = {"data_pins": data_pins, "driver": driver, "route": route}
    return found


def global_cone(netlist, model, buffer):
    """Cell outputs reached from a global buffer through logic, and the input pins where those paths end."""
    cone = {(buffer, "CLKO")}
    ends = set()
    queue = [(buffer, "CLKO")]
    while queue:
        cell, port = queue.pop()
        bits = netlist.cells[cell]["connections"].get(port, [])
        if not bits or not isinstance(bits[0], int):
            continue
        for user in netlist.users.get(bits[0], []):
            if CLOCK_PIN.fullmatch(user[1]):
                continue
            following = [(user[0], output) for output in netlist.outputs[user[0]]
                         if user[1] in model.inputs(netlist, user[0], output)]
            if not following:
                ends.add(user)
            for node in following:
                if node not in cone:
                    cone.add(node)
                    queue.append(node)
    return cone, ends


def global_data_paths(clocks, endpoints, rows, netlist, splitter, buffers, insertion):
    """Setup slack, with an assumed tree insertion, of every endpoint that a global buffer reaches on a data pin.

    nextpnr gives the global network no delay. On a clock the insertion cancels between launch and
    capture, but a signal that enters the tree from a register and leaves it on a data pin carries the
    insertion in its data path alone, so we trace the worst path through each such buffer and add it.
    """
    model = splitter.model
    rows_by_pin = defaultdict(list)
    for row in rows.values():
        rows_by_pin[(row["cell"], row["port"])].append(row)
    crossing_pins = {(sink["cell"], sink["port"]) for sink in endpoints if sink["launch"] != sink["capture"]}

    found, problems = {}, []
    for buffer, entry in buffers.items():
        cone, ends = global_cone(netlist, model, buffer)

        timed, crossings, untimed = Counter(), 0, 0
        cone_tracers = {}
        for end in sorted(ends):
            end_rows = rows_by_pin.get(end, [])
            if not end_rows:
                if end in crossing_pins:
                    crossings += 1
                else:
                    untimed += 1
                continue
            for row in end_rows:
                tracer = splitter.tracer(row["clock"])
                leaving = tracer.output_arrival(buffer, "CLKO")[0]
                # a start on another clock makes this a crossing, which nextpnr does not time
                if leaving == -math.inf:
                    crossings += 1
                    continue
                start = tracer.path(buffer, "CLKI")[0][0]
                if row["clock"] not in cone_tracers:
                    cone_tracers[row["clock"]] = Tracer(netlist, model, cone=cone, seeds={(buffer, "CLKO"): leaving})
                through = cone_tracers[row["clock"]]
                end_driver = netlist.driver[netlist.input_bit(*end)]
                arrival = through.output_arrival(*end_driver)[0] + model.route(netlist, end_driver, end)
                if arrival > row["late"] + EXACT_NS:
                    problems.append(f"{end[0]}.{end[1]}: path through {buffer} arrives at {arrival:.3f} ns, "
                                    f"later than the {row['late']:.3f} ns that nextpnr reports")
                    continue
                period = 1000.0 / clocks[row["clock"]]["constraint"]
                slack = period - arrival - insertion - row["setup"]
                key = (row["clock"],) + end
                timed[row["clock"]] += 1
                if key not in found or slack < found[key]["slack"]:
                    found[key] = {"clock": row["clock"], "start": start, "buffer": buffer, "cell": end[0],
                                  "port": end[1], "slack": slack, "nextpnr_slack": row["slack"],
                                  "worst": abs(arrival - row["late"]) <= EXACT_NS}

        driver = entry["driver"]
        if not timed:
            problems.append(f"global buffer {buffer} drives {len(entry['data_pins'])} data pins, but no path "
                            f"through it is timed on one clock")
        counts = [f"{amount} timed on {short_clock(clock)}" for clock, amount in sorted(timed.items())]
        counts += [f"{crossings} on a crossing into another clock", f"{untimed} not timed by nextpnr (not checked)"]
        print(f"\n{buffer}: from {driver[0]}.{driver[1]} ({entry['route']:.3f} ns routed to its input), "
              f"{len(entry['data_pins'])} data pins on the global net, {len(ends)} path ends: {', '.join(counts)}")
    return found, problems


def print_global(found, count, insertion):
    failing = [entry for entry in found.values() if entry["slack"] < 0]
    for clock in sorted({entry["clock"] for entry in found.values()}):
        ranked = sorted((entry for entry in found.values() if entry["clock"] == clock), key=lambda entry: entry["slack"])
        print(f"\n{short_clock(clock)} through the global network: {len(ranked)} endpoints, "
              f"{sum(entry['slack'] < 0 for entry in ranked)} failing with {insertion:.3f} ns of insertion (A), "
              f"{sum(entry['worst'] for entry in ranked)} with their worst path through a global buffer")
        print("| Slack through the buffer (ns) | nextpnr slack (ns) | Start | Global buffer | End |")
        print("|---|---|---|---|---|")
        for entry in ranked[:count]:
            print(f"| {entry['slack']:.3f} | {entry['nextpnr_slack']:.3f} | {entry['start']} | {entry['buffer']} | "
                  f"{entry['cell']}.{entry['port']} |")
    return failing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="folder with placed.json and report.json")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels in a class name")
    parser.add_argument("--clock", action="append", default=[], help="only this clock (short name)")
    parser.add_argument("--hold", action="store_true")
    parser.add_argument("--covered-by", action="append", default=[], metavar="CLASS=CHECK",
                        help="a hold class (pads, crossings or io) that another named check covers")
    parser.add_argument("--hard", action="store_true", help="worst slack of the three hard path classes")
    parser.add_argument("--global-data-paths", action="store_true",
                        help="setup through global buffers that drive data pins, with an assumed tree insertion")
    parser.add_argument("--insertion", type=float, default=2.5,
                        help="assumed clock tree insertion for --global-data-paths, ns (default 2.5)")
    parser.add_argument("--speed", default="8")
    parser.add_argument("--timing-db", help="Trellis cells.json of the speed grade")
    arguments = parser.parse_args()

    run = Path(arguments.run)
    if not (math.isfinite(arguments.insertion) and arguments.insertion >= 0):
        return fail(f"--insertion {arguments.insertion} is not a delay")
    timing_db = arguments.timing_db or DEFAULT_TIMING_DB.format(speed=arguments.speed)
    try:
        database = load_setup_hold(timing_db)
        clocks, paths, endpoints = load_report(run / "report.json")
        netlist = Netlist(run / "placed.json")
        route_delays = load_route_delays(run / "route_delays.json")
        rows = setup_rows(clocks, endpoints, netlist, database)
        found = hard_path_rows(rows) if arguments.hard else []
        buffers = global_data_buffers(netlist, route_delays) if arguments.global_data_paths else {}
    except InputError as problem:
        return fail(str(problem))

    problems = check_against_nextpnr(clocks, paths, rows)
    for problem in problems:
        print(f"timing_paths: disagrees with nextpnr: {problem}", file=sys.stderr)
    if problems:
        return 1
    print(f"worst path of every clock agrees with nextpnr within {AGREEMENT_NS} ns")

    try:
        if route_delays is None:
            model = EstimateModel(netlist, paths)
            print(f"start cells of paths other than nextpnr's critical ones are traced with a routing estimate of "
                  f"{model.route_base:.2f} + {model.route_slope:.3f} ns per tile; their logic/routing split is marked ~")
        else:
            model = ExactModel(load_arcs(timing_db), route_delays)
            print(f"start cells are traced with the routed delays of route_delays.json and the cell delays of the "
                  f"timing database, and every traced arrival must match nextpnr's within {EXACT_NS} ns")
        splitter = Splitter(netlist, model, paths)
        print_setup(clocks, rows, netlist, splitter, arguments.count, arguments.depth, set(arguments.clock))
        if arguments.hard:
            print_hard(found, splitter)
    except InputError as problem:
        return fail(str(problem))
    except KeyError as problem:
        return fail(f"netlist is missing {problem}")
    for problem in splitter.problems:
        print(f"timing_paths: disagrees with nextpnr: {problem}", file=sys.stderr)
    if splitter.problems:
        return 1

    status = 0
    if arguments.global_data_paths:
        print(f"\npaths through global buffers that drive data pins, with an assumed clock tree insertion of "
              f"{arguments.insertion:.3f} ns (A) added to the routed delays")
        try:
            through, problems = global_data_paths(clocks, endpoints, rows, netlist, splitter, buffers,
                                                  arguments.insertion)
        except InputError as problem:
            return fail(str(problem))
        except KeyError as problem:
            return fail(f"netlist is missing {problem}")
        for problem in problems:
            print(f"timing_paths: global network: {problem}", file=sys.stderr)
        if problems:
            return 1
        if not buffers:
            print("no global buffer drives a data pin")
        failing = print_global(through, arguments.count, arguments.insertion)
        if failing:
            print(f"timing_paths: {len(failing)} endpoints fail setup through the global network with "
                  f"{arguments.insertion:.3f} ns of assumed insertion", file=sys.stderr)
            status = 1

    if arguments.hold:
        negative, uncheckable = print_hold(clocks, endpoints, rows, netlist, arguments.count)
        covered = dict(entry.split("=", 1) for entry in arguments.covered_by if "=" in entry)
        if len(covered) != len(arguments.covered_by) or not set(covered) <= {"pads", "crossings", "io"}:
            return fail(f"--covered-by takes pads, crossings or io as CLASS=CHECK: {arguments.covered_by}")
        left = 0
        for name, amount in sorted(uncheckable.items()):
            key = name.split(":", 1)[0]
            if key in covered:
                print(f"hold not checked here, covered by {covered[key]}: {name}: {amount}")
            else:
                print(f"timing_paths: hold not checked: {name}: {amount}", file=sys.stderr)
                left += 1
        if negative or left:
            return 1
    return status


if __name__ == "__main__":
    sys.exit(main())
