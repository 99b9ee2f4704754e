#!/usr/bin/env python3
"""Copy of a netlist with the scan clock multiplexers written as buffers of the functional clock"""

import argparse
import re
import sys

MUX = re.compile(r"AO22x2_ASAP7_75t_(?:R|L|SL)\s+(\\?u_clkgen\.(u_\w+_mux)\.u_cell)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
MUXES = {"u_link_mux", "u_div2_mux", "u_div4_mux", "u_pclk_mux"}


def assigned(text, net):
    """Right side of 'assign NET = X;', or the net itself"""
    found = re.search(r"assign\s+" + re.escape(net) + r"\s*=\s*(\S+?)\s*;", text)
    return found.group(1) if found else net


def inverted_from(text, net):
    """Input of the $not cell that drives NET, if one does"""
    for cell in re.finditer(r"\\\$not\s+#\(.*?\)\s*\S+\s*\((.*?)\);", text, re.S):
        pins = dict(PIN.findall(cell.group(1)))
        if pins.get("Y") == net:
            return pins.get("A")
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--reference", action="store_true",
                        help="check that each multiplexer selects by scan_mode, as the RTL wires it")
    arguments = parser.parse_args()
    text = open(arguments.netlist).read()

    seen = set()
    failures = []

    def to_buffer(found):
        name, mux, body = found.groups()
        pins = dict(PIN.findall(body))
        seen.add(mux)

        # Check the select wiring of the reference: B2 = scan_mode and A2 = ~scan_mode
        if arguments.reference:
            select = assigned(text, pins["B2"])
            inverted = inverted_from(text, pins["A2"])
            if select != "scan_mode" or inverted is None or assigned(text, inverted) != "scan_mode":
                failures.append(f"{mux} does not select by scan_mode (B2 {pins['B2']}, A2 {pins['A2']})")
        return f"BUFx4_ASAP7_75t_L {name} (.A({pins['A1']}), .Y({pins['Y']}));"

    text = MUX.sub(to_buffer, text)
    if seen != MUXES:
        failures.append(f"found the multiplexers {sorted(seen)}, expected {sorted(MUXES)}")
    for failure in failures:
        print(f"clock_mux: FAIL, {failure}")
    if failures:
        return 1
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"clock_mux: wrote {arguments.out} with {len(seen)} clock multiplexers as buffers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
