#!/usr/bin/env python3
"""Check the clock and device settings of the flow against the specification.

Reads the PLL parameters of the top level, the FREQUENCY lines of the LPF and
the device options of flow/pnr.mk, and fails on any difference from the
specification's clock table.
"""

import argparse
import re
import sys
from pathlib import Path

# specification, "Units and clocks"
OSCILLATOR_MHZ = 25.0
RX_CLOCK_MHZ = 125.0
PLL_TARGETS_MHZ = {"pll_io": 125.0, "pll_core": 90.0, "pll_ctrl": 50.0}
VCO_RANGE_MHZ = (400.0, 800.0)
PFD_MINIMUM_MHZ = 3.125
DEVICE_OPTIONS = ["--85k", "--package CABGA554", "--speed 8"]


def fail(message):
    print(f"check_flow: {message}", file=sys.stderr)
    return 1


def pll_parameters(top_text):
    plls = {}
    pattern = re.compile(r"EHXPLLL\s*#\s*\((.*?)\)\s*(\w+)\s*\(", re.S)
    for match in pattern.finditer(top_text):
        parameters = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(1)))
        plls[match.group(2)] = parameters
    return plls


def lpf_frequencies(lpf_text):
    found = {}
    for line in lpf_text.splitlines():
        match = re.match(r'\s*FREQUENCY\s+PORT\s+"(\w+)"\s+([\d.]+)\s*MHZ\s*;', line, re.I)
        if match:
            found[match.group(1)] = float(match.group(2))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=Path(__file__).resolve().parent.parent, type=Path)
    arguments = parser.parse_args()
    root = arguments.root

    paths = {
        "top": root / "rtl/top/novella_knn_top.v",
        "lpf": root / "constraints/novella_knn.lpf",
        "pnr": root / "flow/pnr.mk",
    }
    for name, path in paths.items():
        if not path.is_file():
            return fail(f"missing {path}")

    errors = []

    plls = pll_parameters(paths["top"].read_text())
    for name, target in PLL_TARGETS_MHZ.items():
        if name not in plls:
            errors.append(f"PLL instance {name} not found in the top level")
            continue
        parameters = plls[name]
        try:
            input_divider = int(parameters["CLKI_DIV"])
            feedback_divider = int(parameters["CLKFB_DIV"])
            output_divider = int(parameters["CLKOP_DIV"])
        except (KeyError, ValueError) as problem:
            errors.append(f"{name}: unreadable divider ({problem})")
            continue
        if parameters.get("FEEDBK_PATH", "").strip('"') != "CLKOP":
            errors.append(f"{name}: feedback must come from CLKOP")
        output = OSCILLATOR_MHZ * feedback_divider / input_divider
        vco = output * output_divider
        pfd = OSCILLATOR_MHZ / input_divider
        if abs(output - target) > 1e-6:
            errors.append(f"{name}: CLKOP {output:.3f} MHz, specification {target} MHz")
        if not VCO_RANGE_MHZ[0] <= vco <= VCO_RANGE_MHZ[1]:
            errors.append(f"{name}: VCO {vco:.1f} MHz outside {VCO_RANGE_MHZ}")
        if pfd < PFD_MINIMUM_MHZ:
            errors.append(f"{name}: phase detector at {pfd:.3f} MHz below {PFD_MINIMUM_MHZ}")

    frequencies = lpf_frequencies(paths["lpf"].read_text())
    expected = {"clk_25m": OSCILLATOR_MHZ, "phy_rxc": RX_CLOCK_MHZ}
    for port, mhz in expected.items():
        if port not in frequencies:
            errors.append(f"LPF has no FREQUENCY for {port}")
        elif abs(frequencies[port] - mhz) > 1e-6:
            errors.append(f"LPF gives {port} {frequencies[port]} MHz, specification {mhz} MHz")

    # comments may name an option without using it
    pnr_text = "\n".join(line.split("#", 1)[0] for line in paths["pnr"].read_text().splitlines())
    for option in DEVICE_OPTIONS:
        if option not in pnr_text:
            errors.append(f"flow/pnr.mk lacks the device option '{option}'")
    for forbidden in ("--timing-allow-fail", "--ignore-loops", "--force"):
        if forbidden in pnr_text:
            errors.append(f"flow/pnr.mk uses {forbidden}")

    if errors:
        for error in errors:
            print(f"check_flow: {error}", file=sys.stderr)
        return 1

    print(f"check_flow: {len(PLL_TARGETS_MHZ)} PLLs, {len(expected)} input clocks "
          f"and the device options match the specification")
    return 0


if __name__ == "__main__":
    sys.exit(main())
