#!/usr/bin/env python3
"""Frame ring paths of a routed run"""
import argparse
import collections
import json
import os
import re
import subprocess
import sys

# A flip-flop is a decision register when its src attribute points at an
# always block of the ring source that assigns one of these registers. The
# routed names of flip-flops come from whatever net synthesis found beside
# them, so the names alone do not tell a decision register from its neighbour.
DECISION_REGISTERS = {
    # registered full test and registered sample with its tuning compare
    "ring_full_held", "pending_valid", "pending_new",
    # decision copies that drive the enables
    "block_write", "write_enable", "frame_begin", "resync_set", "publish",
    "slot_load", "slot_step", "slot_clear", "entry_write",
}

# input pins that enable a write or a clock
ENABLE_PORTS = {"CE", "WRE", "WEA", "WEB", "CEA", "CEB", "OCEA", "OCEB",
                "CSA0", "CSA1", "CSA2", "CSB0", "CSB1", "CSB2"}

COMBINATIONAL = {"TRELLIS_COMB"}


def fail(message):
    print(f"ring_paths: {message}")
    sys.exit(1)


def load(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read the {what} {path}: {error}")


def decision_lines(source):
    """Lines of the always blocks that assign a decision register."""
    try:
        with open(source) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read the ring source {source}: {error}")
    found = set()
    for number, line in enumerate(lines, 1):
        if not re.match(r"\s*always_ff\b", line):
            continue
        depth = 0
        assigned = set()
        for body in lines[number - 1:]:
            code = body.split("//")[0]
            assigned.update(re.findall(r"(\w+)\s*(?:\[[^\]]*\])*\s*<=", code))
            depth += len(re.findall(r"\bbegin\b", code)) - len(re.findall(r"\bend\b", code))
            if depth <= 0 and (";" in code or re.search(r"\bend\b", code)):
                break
        if assigned & DECISION_REGISTERS:
            found.add(number)
    return found


def main():
    parser = argparse.ArgumentParser(description="Worst ring endpoint and decision-to-enable routes")
    parser.add_argument("routed", nargs="?", help="nextpnr --write JSON")
    parser.add_argument("report", nargs="?", help="nextpnr --report JSON with --detailed-timing-report")
    parser.add_argument("--source", default="rtl/ring/ssa_frame_ring.sv",
                        help="ring source the netlist was made from")
    parser.add_argument("--instance", default="u_ring",
                        help="instance name of the rings, empty for a ring placed out of context")
    parser.add_argument("--clock", default="clk_sample")
    parser.add_argument("--self-test", metavar="CASES", help="run the cases listed in CASES/expect.tsv")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(self_test(args.self_test))
    if not args.routed or not args.report:
        fail("give the routed netlist and the report")

    # report sections
    print(f"ring_paths: reading {args.report}")
    report = load(args.report, "report")
    if not isinstance(report, dict):
        fail(f"{args.report} is not a nextpnr report")
    for key in ("detailed_net_timings", "fmax", "critical_paths"):
        if key not in report:
            fail(f"the report has no {key} section (run nextpnr with --report and --detailed-timing-report)")
    clocks = [name for name in report["fmax"] if re.search(rf"(^|[.$]){re.escape(args.clock)}$", name)]
    if len(clocks) != 1:
        fail(f"the report has {len(clocks)} clocks named {args.clock}")
    period = 1000.0 / report["fmax"][clocks[0]]["constraint"]
    event = "posedge " + clocks[0]

    # clock-to-output of a fabric flip-flop, from the report's own paths
    clock_to_q = [step["delay"] for path in report["critical_paths"] for step in path.get("path", [])
                  if step.get("type") == "clk-to-q" and "TRELLIS_FF" in step["from"]["cell"]]
    if not clock_to_q:
        fail("no flip-flop clock-to-output in the report's critical paths")
    clock_to_q = min(clock_to_q)

    # ring cells of the netlist
    print(f"ring_paths: reading {args.routed}")
    design = load(args.routed, "routed netlist")
    modules = design.get("modules", {}) if isinstance(design, dict) else {}
    if not modules:
        fail("no modules in the routed netlist")
    cells = next(iter(modules.values())).get("cells", {})
    ring_pattern = re.compile(rf"^(.*?(?:^|\.){re.escape(args.instance)})\.")
    instance_of = {}
    for name in cells:
        match = ring_pattern.match(name)
        if match:
            instance_of[name] = match.group(1)
        elif not args.instance:
            instance_of[name] = "(top)"
    if not instance_of:
        fail(f"no cell of a ring instance ({args.instance}) in the netlist")
    instances = sorted(set(instance_of.values()))
    print(f"ring_paths: {len(instance_of)} cells in {len(instances)} rings, {clocks[0]} period {period:.2f} ns")

    # decision registers, by the always block they come from
    lines = decision_lines(args.source)
    source_name = os.path.basename(args.source)
    decisions = set()
    for name in instance_of:
        cell = cells[name]
        if cell.get("type") != "TRELLIS_FF":
            continue
        for place in str(cell.get("attributes", {}).get("src", "")).split("|"):
            match = re.match(r"(.*):(\d+)\.\d+", place)
            if match and os.path.basename(match.group(1)) == source_name and int(match.group(2)) in lines:
                decisions.add(name)
    if not decisions:
        fail(f"no decision register of {source_name} in the rings")
    counts = collections.Counter(instance_of[name] for name in decisions)
    print(f"ring_paths: decision registers per ring: {min(counts.values())} to {max(counts.values())}")

    # latest arrival at every register input, and the net that brings it
    # The report gives arrivals at register inputs only, not inside logic.
    arrival = {}
    feeder = {}
    for net in report["detailed_net_timings"]:
        if net.get("event") != event:
            continue
        for end in net.get("endpoints", []):
            if end.get("event") != event:
                continue
            delay = end["delay"]
            latest = max(delay) if isinstance(delay, list) else delay
            pin = (end["cell"], end["port"])
            if latest > arrival.get(pin, -1.0):
                arrival[pin] = latest
                feeder[pin] = net

    def combinational(cell, port):
        kind = cells.get(cell, {}).get("type")
        if kind not in COMBINATIONAL:
            return False
        mode = cells[cell].get("parameters", {}).get("MODE", "LOGIC")
        return not (mode == "DPRAM" and port.startswith(("WD", "WAD", "WRE", "WCK")))

    def place(cell):
        bel = cells.get(cell, {}).get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)", bel)
        return f"({match.group(1)},{match.group(2)})" if match else "(?)"

    def short(cell):
        return re.sub(r"(_(LUT4|TRELLIS_FF|CCU2C|TRELLIS_COMB)[A-Za-z0-9_$]*)+", "~", cell)

    # (a) worst setup endpoint into ring logic
    endpoints = [(pin, time) for pin, time in arrival.items()
                 if pin[0] in instance_of and not combinational(*pin)]
    if not endpoints:
        fail(f"no {clocks[0]} endpoint in the rings")
    print(f"== worst {clocks[0]} endpoint of each ring (slack, arrival)")
    worst_by_ring = {}
    for pin, time in endpoints:
        ring = instance_of[pin[0]]
        if time > worst_by_ring.get(ring, (None, -1.0))[1]:
            worst_by_ring[ring] = (pin, time)
    for ring in instances:
        if ring in worst_by_ring:
            pin, time = worst_by_ring[ring]
            print(f"   {period - time:6.2f} ns  {time:6.2f} ns  {short(pin[0])}.{pin[1]} {place(pin[0])}")
    close = sum(1 for _, time in endpoints if 0 <= period - time < 1.0)
    failing = sum(1 for _, time in endpoints if period - time < 0)
    print(f"   {failing} ring endpoints below zero slack, {close} within 1 ns")
    worst_pin, worst_time = max(endpoints, key=lambda item: item[1])
    last = feeder[worst_pin]
    print(f"== worst ring path, slack {period - worst_time:.2f} ns, arrival {worst_time:.2f} ns")
    print(f"   into {short(worst_pin[0])}.{worst_pin[1]} {place(worst_pin[0])} "
          f"from {short(last['driver'])}.{last['port']} {place(last['driver'])}")

    # the whole path where nextpnr reports it as the clock's critical path
    for path in report["critical_paths"]:
        steps = path.get("path", [])
        if not steps or steps[-1]["to"]["cell"] != worst_pin[0] or steps[-1]["to"]["port"] != worst_pin[1]:
            continue
        logic = sum(step["delay"] for step in steps if step.get("type") in ("clk-to-q", "logic", "setup"))
        routing = sum(step["delay"] for step in steps if step.get("type") == "routing")
        print(f"   critical path from {short(steps[0]['from']['cell'])} {place(steps[0]['from']['cell'])}: "
              f"{logic:.2f} ns logic, {routing:.2f} ns routing")
        for step in steps:
            if step.get("type") == "routing":
                print(f"     routing {step['delay']:5.2f} ns  {short(step['net'])} "
                      f"{place(step['from']['cell'])} -> {place(step['to']['cell'])}")

    # netlist drivers, to walk back from an enable through logic
    driver_of = {}
    for name, cell in cells.items():
        for port, bits in cell.get("connections", {}).items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    driver_of[bit] = (name, port)
    cones = {}

    def cone(cell):
        """Registers that reach a logic cell, with the fewest logic levels."""
        if cell in cones:
            return cones[cell]
        cones[cell] = {}
        found = {}
        for port, bits in cells[cell].get("connections", {}).items():
            if cells[cell].get("port_directions", {}).get(port) != "input" or not combinational(cell, port):
                continue
            for bit in bits:
                source = driver_of.get(bit)
                if source is None or source[0] not in instance_of:
                    continue
                if combinational(*source):
                    reached = {register: levels + 1 for register, levels in cone(source[0]).items()}
                else:
                    reached = {source[0]: 1}
                for register, levels in reached.items():
                    found[register] = min(levels, found.get(register, levels))
        cones[cell] = found
        return found

    # (b) decision registers to the enables they reach
    # The figure is the latest arrival at an enable whose logic cone holds a
    # decision register. When another register starts the latest path into
    # that enable, it is an upper bound for the decision path.
    print("== latest enable reached from a decision register")
    enable_paths = []
    for pin, time in arrival.items():
        if pin[0] not in instance_of or pin[1] not in ENABLE_PORTS or combinational(*pin):
            continue
        source = feeder[pin]["driver"]
        if source in decisions:
            enable_paths.append((time, pin, 0, source))
        elif combinational(source, "F"):
            reached = {register: levels for register, levels in cone(source).items() if register in decisions}
            if reached:
                register = min(reached, key=reached.get)
                enable_paths.append((time, pin, reached[register], register))
    if not enable_paths:
        fail("no enable of the rings is reached from a decision register")
    time, pin, levels, register = max(enable_paths)
    print(f"   {time:6.2f} ns at {short(pin[0])}.{pin[1]} {place(pin[0])}, slack {period - time:.2f} ns")
    print(f"   from {short(register)} {place(register)} through {levels} logic levels at the fewest")
    print(f"   {sum(1 for item in enable_paths if item[2] == 0)} of {len(enable_paths)} enables "
          f"are driven straight from a decision register")

    print("== longest routed net from a decision register")
    routes = [(time - clock_to_q, pin) for pin, time in arrival.items() if feeder[pin]["driver"] in decisions]
    if routes:
        route, pin = max(routes)
        source = feeder[pin]["driver"]
        print(f"   {route:6.2f} ns routing, {short(source)} {place(source)} -> {short(pin[0])}.{pin[1]} {place(pin[0])}")
    else:
        print("   every decision register drives logic only")
    direct = [(route, pin) for route, pin in routes if pin[1] in ENABLE_PORTS]
    if direct:
        direct_route, pin = max(direct)
        print(f"   {direct_route:6.2f} ns routing into an enable, {short(pin[0])}.{pin[1]} {place(pin[0])}")
        direct_text = f"{direct_route:.2f} ns"
    else:
        print("   no decision register drives an enable straight")
        direct_text = "none"

    # one line for tables
    print(f"ring_paths: worst {short(worst_pin[0])}.{worst_pin[1]} slack {period - worst_time:.2f} ns, "
          f"latest decision-reached enable {time:.2f} ns ({levels} levels), "
          f"longest decision-to-enable route {direct_text}")


def self_test(cases):
    """Run every listed case and compare its status and message."""
    table = os.path.join(cases, "expect.tsv")
    try:
        with open(table) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        print(f"ring_paths: cannot read {table}: {error}")
        return 1
    passed = failed = 0
    for row in rows:
        if len(row) != 5 or row[3] not in ("pass", "fail"):
            print(f"FAIL unparsed row {row}")
            failed += 1
            continue
        name, routed, report, want, text = row
        command = [sys.executable, os.path.abspath(__file__), os.path.join(cases, routed), os.path.join(cases, report),
                   "--source", os.path.join(cases, "ring_source.sv")]
        result = subprocess.run(command, capture_output=True, text=True, timeout=300)
        output = result.stdout + result.stderr
        good = (result.returncode == 0) == (want == "pass") and text in output
        print(f"{'PASS' if good else 'FAIL'} {name}: status {result.returncode}, expected to {want} with '{text}'")
        if not good:
            print("    " + output.replace("\n", "\n    "))
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    main()
