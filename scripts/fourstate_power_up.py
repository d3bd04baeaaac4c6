#!/usr/bin/env python3
"""Write the power-up values that the RTL declares as initial assignments to the netlist's flip-flops.

    fourstate_power_up.py RTL_JSON NETLIST_JSON OUT

RTL_JSON holds the RTL's registers with an init attribute (Yosys, after proc
and flatten). NETLIST_JSON is the gate-level netlist with its vectors split into
single bits. Each declared bit goes to the TRELLIS_FF whose Q drives it. A bit
that has no net in the netlist was removed by synthesis and is skipped, but one
that is driven by anything other than a TRELLIS_FF stops the script with exit
code 1, and so does an RTL without a single declared value.
"""
import json
import sys


def load(path, what):
    try:
        with open(path) as handle:
            design = json.load(handle)
        return next(iter(design["modules"].values()))
    except (OSError, ValueError, KeyError, StopIteration) as error:
        raise SystemExit(f"fourstate_power_up: FAIL cannot read the {what} {path}: {error}")


def bit_names(name, width, offset):
    """Netlist names of one RTL register bit after the split, most specific first."""
    for index in range(width):
        names = [f"{name}[{offset + index}]"]
        if width == 1:
            names.append(name)
        yield index, names


def main(argv):
    if len(argv) != 4:
        print("usage: fourstate_power_up.py RTL_JSON NETLIST_JSON OUT")
        return 2
    rtl = load(argv[1], "RTL power-up list")
    netlist = load(argv[2], "netlist")

    # flip-flop by the net bit on its Q
    flop_of = {}
    for cell_name, cell in netlist["cells"].items():
        if cell["type"] == "TRELLIS_FF":
            bits = cell["connections"].get("Q", [])
            if len(bits) == 1 and isinstance(bits[0], int):
                flop_of[bits[0]] = cell_name
    nets = {name: net["bits"] for name, net in netlist["netnames"].items()}

    lines = []
    set_count = 0
    skipped = []
    for name, net in sorted(rtl["netnames"].items()):
        init = net["attributes"].get("init")
        if init is None:
            continue
        width = len(net["bits"])
        value = init.rjust(width, "0")[::-1] if isinstance(init, str) else format(int(init), f"0{width}b")[::-1]
        for index, names in bit_names(name, width, net.get("offset", 0)):
            found = next((n for n in names if n in nets), None)
            if found is None:
                skipped.append(names[0])
                continue
            if value[index] not in "01":
                continue
            bit = nets[found][0]
            if bit not in flop_of:
                print(f"fourstate_power_up: FAIL {found} has a power-up value in the RTL "
                      f"but no TRELLIS_FF drives it in the netlist")
                return 1
            lines.append(f"        bench.dut.\\{flop_of[bit]} .Q = 1'b{value[index]};")
            set_count += 1

    if not set_count:
        print("fourstate_power_up: FAIL no power-up value found in the RTL list")
        return 1
    with open(argv[3], "w") as out:
        out.write("    initial begin\n" + "\n".join(lines) + "\n    end\n")
    print(f"fourstate_power_up: {set_count} flip-flops given their power-up value, "
          f"{len(skipped)} declared bits not in the netlist{': ' + ' '.join(skipped) if skipped else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
