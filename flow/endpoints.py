#!/usr/bin/env python3
"""Worst endpoints of each clock from a routed run"""
import argparse
import collections
import json
import re
import sys

# The detailed net timings of nextpnr give, for every sink of every net, the
# earliest and latest arrival of the launching clock's edge. A register input
# whose latest arrival exceeds its own clock's period fails setup.
COMBINATIONAL = {"TRELLIS_COMB"}


def unit_of(name):
    parts = name.split(".")
    if parts[0].startswith("g_channel["):
        second = parts[1] if len(parts) > 1 else ""
        return "g_channel[*]." + (second if second.startswith("u_") else "?")
    return parts[0] if parts[0].startswith("u_") else "(top)"


def main():
    parser = argparse.ArgumentParser(description="Rank the worst endpoints of each clock")
    parser.add_argument("routed", help="nextpnr --write JSON")
    parser.add_argument("report", help="nextpnr --report JSON with --detailed-timing-report")
    parser.add_argument("--top", type=int, default=20)
    parser.add_argument("--margin", type=float, default=1.0, help="slack below which a passing endpoint is counted")
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)
    for key in ("detailed_net_timings", "fmax"):
        if key not in report:
            sys.exit(f"endpoints: the report has no {key} section")
    with open(args.routed) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if not modules:
        sys.exit("endpoints: no modules in the routed netlist")
    cells = next(iter(modules.values()))["cells"]

    periods = {}
    for clock, figures in report["fmax"].items():
        periods["posedge " + clock] = 1000.0 / figures["constraint"]

    def combinational(cell, port):
        # the write side of a distributed RAM is a register input
        kind = cells[cell]["type"]
        if kind not in COMBINATIONAL:
            return False
        mode = cells[cell].get("parameters", {}).get("MODE", "LOGIC")
        return not (mode == "DPRAM" and port.startswith(("WD", "WAD", "WRE", "WCK")))

    # latest arrival at every register input of the same clock
    endpoints = {}
    sink_event = {}
    for net in report["detailed_net_timings"]:
        launch = net.get("event", "")
        for end in net["endpoints"]:
            cell, port = end["cell"], end["port"]
            if cell not in cells:
                sys.exit(f"endpoints: sink {cell} is not in the routed netlist")
            if combinational(cell, port) or end.get("event") != launch:
                continue
            delay = end["delay"]
            latest = max(delay) if isinstance(delay, list) else delay
            if latest > endpoints.get((cell, port), -1.0):
                endpoints[(cell, port)] = latest
                sink_event[(cell, port)] = launch

    # slack per endpoint and clock
    by_clock = collections.defaultdict(list)
    for sink, time in endpoints.items():
        event = sink_event.get(sink, "")
        if event not in periods:
            continue
        by_clock[event].append((periods[event] - time, sink, time))
    if not by_clock:
        sys.exit("endpoints: no endpoint with a constrained clock")
    for clock in sorted(by_clock):
        rows = sorted(by_clock[clock])
        failing = [row for row in rows if row[0] < 0]
        print(f"== {clock}: period {periods[clock]:.2f} ns, {len(failing)} of {len(rows)} endpoints below zero slack")
        units = collections.Counter(unit_of(row[1][0]) for row in failing)
        print("   failing endpoints by unit: " + (", ".join(f"{u} {n}" for u, n in units.most_common()) or "none"))
        close = collections.Counter(unit_of(row[1][0]) for row in rows if 0 <= row[0] < args.margin)
        print(f"   endpoints within {args.margin} ns by unit: " + (", ".join(f"{u} {n}" for u, n in close.most_common()) or "none"))
        for slack, (cell, port), time in rows[:args.top]:
            short = re.sub(r"(_(LUT4|TRELLIS_FF|CCU2C)[A-Z0-9_]*)+", "~", cell)
            print(f"   {slack:7.2f} ns  {time:6.2f} ns  {unit_of(cell):28s} {short}.{port}")


if __name__ == "__main__":
    main()
