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
    parser.add_argument("--below", action="append", default=[], metavar="CLOCK=NS",
                        help="list every endpoint of CLOCK below NS of slack with its path")
    args = parser.parse_args()
    below = {}
    for item in args.below:
        match = re.fullmatch(r"([A-Za-z_][\w]*)=([0-9.]+)", item)
        if not match:
            sys.exit(f"endpoints: cannot read --below {item}")
        below[match.group(1)] = float(match.group(2))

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
    arrivals = collections.defaultdict(list)
    drivers = {}
    for net in report["detailed_net_timings"]:
        launch = net.get("event", "")
        for end in net["endpoints"]:
            cell, port = end["cell"], end["port"]
            if cell not in cells:
                sys.exit(f"endpoints: sink {cell} is not in the routed netlist")
            if below and end.get("event") == launch:
                delay = end["delay"]
                arrivals[cell].append((max(delay) if isinstance(delay, list) else delay, port, launch))
                drivers[(cell, port)] = (net["driver"], net["port"])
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
            print(f"   {slack:7.2f} ns  {time:6.2f} ns  {unit_of(cell):28s} {shorten(cell)}.{port}")

    if below:
        delays = logic_delays(report, cells)
        for clock, limit in below.items():
            event = "posedge $glbnet$" + clock
            if event not in by_clock:
                sys.exit(f"endpoints: no endpoint of {clock}")
            rows = [row for row in sorted(by_clock[event]) if row[0] < limit]
            print(f"== {clock}: {len(rows)} endpoints below {limit:.2f} ns of slack")
            print("   slack     arrival  levels  routing         unit                         endpoint <- start")
            for slack, sink, time in rows:
                start, levels, routing = trace(sink, time, cells, delays)
                print(f"   {slack:5.2f} ns  {time:5.2f} ns  {levels:4d}  {routing:5.2f} ns {100 * routing / time:3.0f}%  "
                      f"{unit_of(sink[0]):28s} {shorten(sink[0])}.{sink[1]} <- {shorten(start)}")


def shorten(cell):
    return re.sub(r"(_(LUT4|TRELLIS_FF|CCU2C|TRELLIS_RAMW|MULT18X18D|DP16KD)[A-Z0-9_]*)+", "~", cell)


def logic_delays(report, cells):
    # Read the cell delays that the report's own critical paths used, by cell type and arc.
    table = {}
    for path in report.get("critical_paths", []):
        for step in path["path"]:
            if step["type"] in ("logic", "clk-to-q"):
                kind = cells.get(step["to"]["cell"], {}).get("type", "")
                table[(kind, step["from"]["port"], step["to"]["port"])] = step["delay"]
    if not table:
        sys.exit("endpoints: the report's critical paths give no cell delays")
    return table


def trace(sink, time, cells, delays):
    # The report gives arrivals at register inputs only, so the path is the
    # deepest one through the netlist, and its routing is what the cell
    # delays of the report's own critical paths leave of the arrival.
    driver = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    driver[bit] = (name, port)
    memo = {}

    def through(name):
        cell = cells[name]
        if cell["type"] in COMBINATIONAL:
            return True
        registered = [k for k, v in cell.get("parameters", {}).items() if k.startswith("REG_") and "CLK" in k
                      and str(v) not in ("NONE", "0")]
        return cell["type"] == "MULT18X18D" and not registered

    def step_delay(name, in_port, out_port):
        kind = cells[name]["type"]
        same = [d for (k, a, b), d in delays.items() if k == kind]
        return delays.get((kind, in_port, out_port), max(same) if same else 0.2)

    def deepest(name, out_port, depth):
        # levels and logic delay of the deepest path into this output
        if not through(name):
            kind = cells[name]["type"]
            launch = [d for (k, a, b), d in delays.items() if k == kind and a == b]
            return 0, max(launch) if launch else 0.4, name
        if (name, out_port) in memo:
            return memo[(name, out_port)]
        best = (0, 0.0, name)
        if depth < 64:
            cell = cells[name]
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) != "input" or re.match(r"(CLK|CE|RST|LSR|WCK|WRE)\d*$", port):
                    continue
                for bit in bits:
                    if bit not in driver:
                        continue
                    source, source_port = driver[bit]
                    levels, logic, start = deepest(source, source_port, depth + 1)
                    carry = port in ("FCI",)
                    candidate = (levels + (0 if carry else 1), logic + step_delay(name, port, out_port), start)
                    if candidate[:2] > best[:2]:
                        best = candidate
        memo[(name, out_port)] = best
        return best

    cell = cells[sink[0]]
    best = (0, 0.0, sink[0])
    for bit in cell["connections"].get(sink[1], []):
        if bit in driver:
            best = max(best, deepest(*driver[bit], 0)[:3], key=lambda row: row[:2])
    levels, logic, start = best
    return start, levels, max(time - logic, 0.0)


if __name__ == "__main__":
    main()
