#!/usr/bin/env python3
"""Check the LPF pin and bank plan of novella_knn_top against the Trellis package database."""

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"
DEFAULT_DATABASE = Path("/usr/local/share/trellis/database")

# bank plan
BANK_VOLTAGE = {2: "3.3", 3: "3.3", 6: "2.5", 7: "2.5"}
STANDARD_VOLTAGE = {"LVCMOS33": "3.3", "LVCMOS25": "2.5"}

# clock pins
CLOCK_RULES = {
    "phy_rxc": ({"PCLKT6_0", "PCLKT6_1", "PCLKT7_0", "PCLKT7_1"}, 125.0),
    "clk_25m": ({"URC_GPLL0T_IN", "LRC_GPLL0T_IN"}, 25.0),
}

# Pad functions that leave the ball free for user I/O. A VREF ball is an
# ordinary PIO as long as its bank carries no referenced standard, which an
# LVCMOS-only plan never does.
USER_FUNCTION = re.compile(r"^(PCLK[TC]\d_\d|GR_PCLK\d_\d|[UL][LR]C_GPLL\d[TC]_IN|VREF\d_\d)$")
CONFIG_NAMES = {
    "D0", "D1", "D2", "D3", "D4", "D5", "D6", "D7", "IO0", "IO1", "IO2", "IO3",
    "IO4", "IO5", "IO6", "IO7", "MOSI", "MISO", "MOSI2", "MISO2", "SN", "CSN",
    "CS1N", "HOLDN", "DI", "BUSY", "CSSPIN", "CEN", "DOUT", "CSON", "WRITEN",
    "CCLK", "MCLK", "INITN", "DONE", "PROGRAMN", "TCK", "TDI", "TDO", "TMS",
}
CONFIG_BANKS = {8}

# IOBUF attributes
IOBUF_KEYS = ("DRIVE", "SLEWRATE", "PULLMODE")
PIO_TILES = ("PICL1", "PICR1")
OUTPUT_ONLY_KEYS = {"DRIVE", "SLEWRATE"}

# nextpnr writes DRIVE into the bitstream for 3.3 V pads only and drops it
# elsewhere, so a DRIVE on any other standard would silently do nothing.
DRIVE_STANDARDS = {"LVCMOS33"}
DIRECTIONS = {"input", "output", "inout"}


class CannotRun(Exception):
    pass


def find_database():
    env = os.environ.get("TRELLIS_DB")
    if env:
        return Path(env), "TRELLIS_DB"
    if DEFAULT_DATABASE.is_dir():
        return DEFAULT_DATABASE, "default path"

    # pytrellis sits in <prefix>/lib/trellis, the database in <prefix>/share/trellis
    probe = subprocess.run(
        [sys.executable, "-c", "import os, pytrellis; print(os.path.dirname(os.path.abspath(pytrellis.__file__)))"],
        capture_output=True, text=True)
    if probe.returncode == 0 and probe.stdout.strip():
        prefix = Path(probe.stdout.strip()).parent.parent
        return prefix / "share" / "trellis" / "database", "pytrellis"
    raise CannotRun("no Trellis database: TRELLIS_DB is unset, %s does not exist and pytrellis is not importable"
                    % DEFAULT_DATABASE)


def load_package(database, origin):
    iodb = database / "ECP5" / DEVICE / "iodb.json"
    if not iodb.is_file():
        raise CannotRun("%s not found (database from %s)" % (iodb, origin))
    try:
        data = json.loads(iodb.read_text())
        metadata = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
        package = data["packages"][PACKAGE]
        balls = {}
        for ball, site in package.items():
            pad = metadata[(site["row"], site["col"], site["pio"])]
            balls[ball] = {
                "bank": pad["bank"],
                "function": pad.get("function", ""),
                "dqs": pad.get("dqs", ""),
            }
    except (ValueError, KeyError, TypeError) as error:
        raise CannotRun("%s: unexpected layout (%s: %s)" % (iodb, type(error).__name__, error))
    if not balls:
        raise CannotRun("%s lists no balls for %s" % (iodb, PACKAGE))
    return balls


def load_pio_options(database):
    options = {}
    for tile in PIO_TILES:
        bits = database / "ECP5" / "tiledata" / tile / "bits.db"
        if not bits.is_file():
            raise CannotRun("%s not found" % bits)
        current = None
        for line in bits.read_text().splitlines():
            fields = line.split()
            if not fields:
                current = None
            elif fields[0] == ".config_enum":
                site, _, key = fields[1].partition(".")
                current = key if site == "PIOA" and key in IOBUF_KEYS else None
            elif current and not fields[0].startswith("."):
                options.setdefault(current, set()).add(fields[0])
    missing = [key for key in IOBUF_KEYS if not options.get(key)]
    if missing:
        raise CannotRun("no %s options for PIOA in %s" % (", ".join(missing), ", ".join(PIO_TILES)))
    return options


def read_ports(path):
    if not path.is_file():
        raise CannotRun("%s not found" % path)
    ports = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split()
        where = "%s:%d" % (path, number)
        if len(fields) != 6:
            raise CannotRun("%s: cannot parse %r (expected 6 columns)" % (where, line))
        name, width, direction, interface, banks, standard = fields
        if not re.fullmatch(r"[a-z_][a-z0-9_]*", name):
            raise CannotRun("%s: bad port name %r" % (where, name))
        if name in ports:
            raise CannotRun("%s: port %s listed twice" % (where, name))
        if not width.isdigit() or int(width) < 1:
            raise CannotRun("%s: bad width %r" % (where, width))
        if direction not in DIRECTIONS:
            raise CannotRun("%s: bad direction %r" % (where, direction))
        if not re.fullmatch(r"\d+(,\d+)*", banks):
            raise CannotRun("%s: bad bank list %r" % (where, banks))
        if standard not in STANDARD_VOLTAGE:
            raise CannotRun("%s: unknown IO standard %r" % (where, standard))
        bank_list = [int(bank) for bank in banks.split(",")]
        for bank in bank_list:
            if BANK_VOLTAGE.get(bank) != STANDARD_VOLTAGE[standard]:
                raise CannotRun("%s: %s in bank %d contradicts the bank plan" % (where, standard, bank))
        ports[name] = {"width": int(width), "direction": direction, "interface": interface,
                       "banks": bank_list, "standard": standard}
    if not ports:
        raise CannotRun("%s lists no ports" % path)
    return ports


def port_bits(ports):
    bits = {}
    for name, port in ports.items():
        if port["width"] == 1:
            bits[name] = name
        else:
            for index in range(port["width"]):
                bits["%s[%d]" % (name, index)] = name
    return bits


STATEMENTS = [
    ("locate", re.compile(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"')),
    ("iobuf", re.compile(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+\s*=\s*"?[\w.]+"?)+)')),
    ("frequency", re.compile(r'FREQUENCY\s+PORT\s+"([^"]+)"\s+([0-9]+(?:\.[0-9]+)?)\s*MHZ', re.IGNORECASE)),
]


def read_lpf(path):
    if not path.is_file():
        raise CannotRun("%s not found" % path)
    statements = []
    pending, start = "", None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = re.split(r"#|//", line, 1)[0]
        while text.strip():
            if start is None:
                start = number
            head, separator, text = text.partition(";")
            pending += " " + head
            if not separator:
                break
            statements.append((start, pending.strip()))
            pending, start = "", None
    if pending.strip():
        raise CannotRun("%s:%d: statement without ';': %r" % (path, start, pending.strip()))

    parsed = []
    for number, text in statements:
        for kind, pattern in STATEMENTS:
            match = pattern.fullmatch(text)
            if match:
                parsed.append((number, kind, match.groups()))
                break
        else:
            raise CannotRun("%s:%d: cannot parse %r" % (path, number, text))
    return parsed


def check(lpf_path, ports_path):
    database, origin = find_database()
    balls = load_package(database, origin)
    iobuf_values = load_pio_options(database)
    ports = read_ports(ports_path)
    bits = port_bits(ports)
    statements = read_lpf(lpf_path)
    faults = []

    # gather statements per port bit
    sites = defaultdict(list)
    attributes = defaultdict(dict)
    frequencies = {}
    for number, kind, groups in statements:
        name = groups[0]
        where = "line %d" % number
        if kind == "frequency":
            if name in frequencies:
                faults.append("%s: second FREQUENCY for %s" % (where, name))
            frequencies[name] = float(groups[1])
            continue
        if name not in bits:
            faults.append("%s: %s names %s, which is not a port of the top level"
                          % (where, kind.upper(), name))
            continue
        if kind == "locate":
            sites[name].append(groups[1])
            continue
        for key, value in re.findall(r'(\w+)\s*=\s*"?([\w.]+)"?', groups[1]):
            key, value = key.upper(), value.upper()
            if key in attributes[name]:
                faults.append("%s: %s given twice for %s" % (where, key, name))
            elif key != "IO_TYPE" and key not in iobuf_values:
                faults.append("%s: unsupported IOBUF attribute %s on %s" % (where, key, name))
            elif key in iobuf_values and value not in iobuf_values[key]:
                faults.append("%s: %s=%s on %s is not one of %s"
                              % (where, key, value, name, ", ".join(sorted(iobuf_values[key], key=lambda option: (len(option), option)))))
            attributes[name][key] = value

    # sites, banks and standards
    owner = {}
    bank_users = defaultdict(lambda: defaultdict(list))
    placed = {}
    for bit, name in bits.items():
        port = ports[name]
        if not sites[bit]:
            faults.append("%s has no LOCATE" % bit)
        elif len(sites[bit]) > 1:
            faults.append("%s has %d LOCATE lines (%s)" % (bit, len(sites[bit]), ", ".join(sites[bit])))
        io_type = attributes[bit].get("IO_TYPE")
        if io_type is None:
            faults.append("%s has no IO_TYPE" % bit)
        elif io_type != port["standard"]:
            faults.append("%s: IO_TYPE %s, but ports.txt gives %s" % (bit, io_type, port["standard"]))
        if port["direction"] == "input":
            for key in sorted(OUTPUT_ONLY_KEYS & set(attributes[bit])):
                faults.append("%s is an input and cannot take %s" % (bit, key))
        if "DRIVE" in attributes[bit] and io_type is not None and io_type not in DRIVE_STANDARDS:
            faults.append("%s: DRIVE on %s is dropped by nextpnr (3.3 V pads only)" % (bit, io_type))
        if len(sites[bit]) != 1:
            continue

        ball = sites[bit][0]
        if ball in owner:
            faults.append("ball %s is used twice (%s and %s)" % (ball, owner[ball], bit))
            continue
        owner[ball] = bit
        pad = balls.get(ball)
        if pad is None:
            faults.append("%s: ball %s is not a user I/O ball of %s %s" % (bit, ball, DEVICE, PACKAGE))
            continue
        placed[bit] = pad
        bank, function = pad["bank"], pad["function"]
        tokens = set(function.split("/")) if function else set()
        if bank in CONFIG_BANKS or tokens & CONFIG_NAMES:
            faults.append("%s: ball %s is a configuration pin (bank %d, %s)"
                          % (bit, ball, bank, function or "no function listed"))
        elif function and not USER_FUNCTION.match(function):
            faults.append("%s: ball %s has special function %s" % (bit, ball, function))
        if bank not in port["banks"]:
            faults.append("%s: ball %s is in bank %d, planned %s"
                          % (bit, ball, bank, ",".join(map(str, port["banks"]))))
        if io_type in STANDARD_VOLTAGE:
            voltage = STANDARD_VOLTAGE[io_type]
            bank_users[bank][voltage].append(bit)
            planned = BANK_VOLTAGE.get(bank)
            if planned is None:
                faults.append("%s: bank %d has no VCCIO in the bank plan" % (bit, bank))
            elif planned != voltage:
                faults.append("%s: %s on ball %s, but bank %d is a %s V bank"
                              % (bit, io_type, ball, bank, planned))
        elif io_type is not None:
            faults.append("%s: IO_TYPE %s is not allowed by the bank plan" % (bit, io_type))

    # one VCCIO per bank
    for bank in sorted(bank_users):
        if len(bank_users[bank]) > 1:
            mix = " and ".join("%s V (%s)" % (voltage, ", ".join(users))
                               for voltage, users in sorted(bank_users[bank].items()))
            faults.append("bank %d mixes VCCIO %s" % (bank, mix))

    # clock inputs
    for name, (functions, frequency) in CLOCK_RULES.items():
        if name not in bits:
            faults.append("clock %s is missing from ports.txt" % name)
            continue
        pad = placed.get(name)
        if pad is not None and pad["function"] not in functions:
            ball = sites[name][0]
            faults.append("%s: ball %s (%s) is not a clock input of the plan (%s)"
                          % (name, ball, pad["function"] or "no pad function", ", ".join(sorted(functions))))
        if name not in frequencies:
            faults.append("%s has no FREQUENCY" % name)
        elif abs(frequencies[name] - frequency) > 1e-9:
            faults.append("%s: FREQUENCY %g MHz, expected %g MHz" % (name, frequencies[name], frequency))
    for name in frequencies:
        if name not in CLOCK_RULES:
            faults.append("FREQUENCY on %s, which is not a board clock input" % name)

    return faults, bits, placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lpf", nargs="?", type=Path, default=ROOT / "constraints" / "novella_knn.lpf")
    parser.add_argument("--ports", type=Path, default=ROOT / "constraints" / "ports.txt")
    arguments = parser.parse_args()

    try:
        faults, bits, placed = check(arguments.lpf, arguments.ports)
    except CannotRun as error:
        print("check_pins: cannot run: %s" % error, file=sys.stderr)
        return 2

    if faults:
        for fault in faults:
            print("check_pins: %s" % fault, file=sys.stderr)
        print("check_pins: FAIL, %d fault(s) in %s" % (len(faults), arguments.lpf), file=sys.stderr)
        return 1

    per_bank = defaultdict(int)
    for pad in placed.values():
        per_bank[pad["bank"]] += 1
    banks = ", ".join("%d in bank %d at %s V" % (count, bank, BANK_VOLTAGE[bank])
                      for bank, count in sorted(per_bank.items()))
    clocks = ", ".join("%s on %s" % (name, placed[name]["function"]) for name in sorted(CLOCK_RULES))
    print("check_pins: PASS, %d pins of %s checked against %s (%s), %s"
          % (len(bits), arguments.lpf.name, PACKAGE, banks, clocks))
    return 0


if __name__ == "__main__":
    sys.exit(main())
