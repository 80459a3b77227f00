#!/usr/bin/env python3
"""DSP register check"""
import argparse
import json
import re
import sys

# Only the channel multipliers may use the MULT18X18D's own registers, and
# only on clk_sample, because nextpnr times every register of a DSP block
# against its first clock line and the crossing check cannot see a block
# that mixes two clocks.
CHANNEL = re.compile(r"^g_channel\[[0-7]\]\.")
REGISTER = re.compile(r"^REG_\w+_CLK$")
LINE = re.compile(r"^CLK[0-3]$")


def clock_name(names):
    for name in names:
        short = name.replace("$glbnet$", "").split(".")[-1]
        if short in ("clk_sample", "clk_core", "clk_eth_tx", "clk_eth_rx"):
            return short
    return names[0] if names else "unconnected"


def main():
    parser = argparse.ArgumentParser(description="Check which MULT18X18D use their own registers")
    parser.add_argument("netlist", help="Yosys or nextpnr JSON netlist")
    args = parser.parse_args()
    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"check_dsp_registers: cannot read {args.netlist}: {error}")
    modules = design.get("modules", {})
    tops = [m for m in modules.values() if m.get("attributes", {}).get("top")] or list(modules.values())[:1]
    if not tops:
        sys.exit("check_dsp_registers: no module in the netlist")
    top = tops[0]
    names = {}
    for name, net in top.get("netnames", {}).items():
        for bit in net["bits"]:
            names.setdefault(bit, []).append(name)

    multipliers = registered = 0
    faults = []
    for name, cell in top.get("cells", {}).items():
        if cell["type"] != "MULT18X18D":
            continue
        multipliers += 1
        lines = set()
        for parameter, value in cell.get("parameters", {}).items():
            if not REGISTER.match(parameter):
                continue
            value = str(value)
            if value == "NONE":
                continue
            if not LINE.match(value):
                faults.append(f"{name}: {parameter} = {value} is not a clock line")
                continue
            lines.add(value)
        if not lines:
            continue
        registered += 1
        if not CHANNEL.match(name):
            faults.append(f"{name}: registers on {', '.join(sorted(lines))} outside the channels")
        for line in sorted(lines):
            bits = cell["connections"].get(line, [])
            clock = clock_name(names.get(bits[0], [])) if bits and isinstance(bits[0], int) else "unconnected"
            if clock != "clk_sample":
                faults.append(f"{name}: registers on {line}, which is {clock}, not clk_sample")

    if multipliers == 0:
        sys.exit("check_dsp_registers: no MULT18X18D in the netlist")
    for fault in faults:
        print(f"check_dsp_registers: {fault}")
    print(f"check_dsp_registers: {multipliers} MULT18X18D, {registered} with registers, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
