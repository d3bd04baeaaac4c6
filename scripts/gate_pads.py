#!/usr/bin/env python3
"""Give the gate-level netlist's bidirectional pads the board model of the RTL runs.

The RTL instantiates BB for every inout pin, and the RTL runs simulate BB with
sim/ecp5_models.v, whose input path carries the round trip from the SDRAM
clock pad to the DQ input registers. The SDRAM read capture depends on that
delay: the data arrive for the fourth io_clk edge only after it. synth_ecp5 maps
each BB to a TRELLIS_IO with DIR "BIDIR", whose model in the Yosys library has
no delay, so the netlist would capture every SDRAM read one edge early. This
script turns each of those TRELLIS_IO instances back into a BB with the same
four pins, so the netlist and the RTL run on the same board model.

    gate_pads.py NETLIST PORTS

PORTS is constraints/ports.txt. The pads changed must be exactly the inout
pins there, one each, and no BIDIR TRELLIS_IO may remain. Anything else fails
with exit code 1, and a wrong argument count exits with 2.
"""
import re
import sys

# write_verilog -noattr prints a cell with one parameter as three lines
BIDIR_IO = re.compile(r'TRELLIS_IO #\(\n\s*\.DIR\("BIDIR"\)\n\s*\) ')
BB_PIN = re.compile(r'^\s*BB \S+\s*\(\n\s*\.B\((\w+)(?:\[(\d+)\])?\),', re.M)


def inout_pins(ports_path):
    """Inout pins of the port list, as a set of (name, bit)."""
    pins = set()
    with open(ports_path) as ports:
        for number, line in enumerate(ports, 1):
            line = line.split('#', 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 6:
                raise ValueError('%s:%d: expected 6 columns, got %d' % (ports_path, number, len(fields)))
            if fields[2] == 'inout':
                width = int(fields[1])
                pins.update((fields[0], bit if width > 1 else None) for bit in range(width))
    return pins


def pad_pins(text):
    """The pins that the BB instances of a netlist drive, as (name, bit or None)."""
    pins = []
    for name, bit in BB_PIN.findall(text):
        pins.append((name, int(bit) if bit else None))
    return pins


def main(argv):
    if len(argv) != 3:
        print('usage: gate_pads.py NETLIST PORTS')
        return 2
    netlist_path, ports_path = argv[1], argv[2]
    expected = inout_pins(ports_path)
    with open(netlist_path) as netlist:
        text = netlist.read()
    if 'BB ' in text:
        print('gate_pads: FAIL %s has BB instances already' % netlist_path)
        return 1
    text, changed = BIDIR_IO.subn('BB ', text)
    left = text.count('"BIDIR"')
    pads = pad_pins(text)
    if changed != len(expected) or left or len(pads) != changed or set(pads) != expected:
        print('gate_pads: FAIL %d BIDIR TRELLIS_IO turned into BB, %d inout pins in %s, %d "BIDIR" left'
              % (changed, len(expected), ports_path, left))
        for pin in sorted(set(pads) ^ expected, key=str):
            print('gate_pads: pad and port list differ at %s' % (pin,))
        return 1
    with open(netlist_path, 'w') as netlist:
        netlist.write(text)
    print('gate_pads: %d BIDIR TRELLIS_IO turned into BB, one for each inout pin' % changed)
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
