#!/usr/bin/env python3
"""Clock crossing check on routed delays"""
import argparse
import csv
import json
import re
import sys
from collections import defaultdict

# clock period in ns by clock net name
PERIODS = {
    "clk_sample": 10.0,
    "clk_core": 1000.0 / 90.0,
    "clk_eth_tx": 8.0,
    "clk_eth_rx": 8.0,
}

# launch to capture allowance outside the net delay: clock to output and setup
CELL_ALLOWANCE_NS = 1.0


def clock_of(event):
    if not event:
        return None
    name = event.split()[-1]
    for clock in PERIODS:
        if clock in name:
            return clock
    return name


def load_list(path):
    with open(path) as handle:
        rows = [row for row in csv.DictReader(
            (line for line in handle if not line.startswith("#")), delimiter="\t")]
    for row in rows:
        if set(row) != {"pattern", "kind", "source", "destination"}:
            sys.exit(f"check_crossings: bad row in {path}: {row}")
        if row["kind"] not in ("bit", "gray", "held", "reset"):
            sys.exit(f"check_crossings: unknown kind {row['kind']} in {path}")
        row["regex"] = re.compile(row["pattern"])
    return rows


def launch_registers(netlist_path):
    """Map each cell to the registers that launch its inputs through logic."""
    with open(netlist_path) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if not modules:
        sys.exit(f"check_crossings: no modules in {netlist_path}")
    module = next(iter(modules.values()))
    cells = module["cells"]
    aliases = {}
    for net, info in module.get("netnames", {}).items():
        for bit in info.get("bits", []):
            aliases.setdefault(bit, []).append(net)
    drivers = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    drivers[bit] = name
    memo = {}

    def walk(name, depth):
        # Synthesis names a capture register after any net near it, so the
        # registers behind its logic are what identifies a crossing.
        if name in memo:
            return memo[name]
        found = set()
        cell = cells.get(name)
        if cell is not None and depth < 24:
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) != "input":
                    continue
                for bit in bits:
                    source = drivers.get(bit)
                    if source is None:
                        continue
                    if cells[source]["type"] == "TRELLIS_COMB":
                        found |= walk(source, depth + 1)
                    else:
                        found.add(source)
        memo[name] = found
        return found

    def launched(name):
        cell = cells.get(name)
        if cell is None:
            return set()
        return walk(name, 0) if cell["type"] == "TRELLIS_COMB" else {name}

    def names(register):
        # the register's own name, every RTL name of the nets it drives and
        # its source line, which is all that is left of some renamed registers
        cell = cells.get(register, {})
        found = {register, "src:" + cell.get("attributes", {}).get("src", "")}
        for port, bits in cell.get("connections", {}).items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    found.update(aliases.get(bit, []))
        return found

    def clock(register):
        # the clock of a flip-flop from the nets on its clock pin
        cell = cells.get(register, {})
        for bit in cell.get("connections", {}).get("CLK", []):
            for net in aliases.get(bit, []):
                for name in PERIODS:
                    if name in net:
                        return name
        return None

    return launched, names, clock


def main():
    parser = argparse.ArgumentParser(description="Check every clock crossing in a nextpnr report")
    parser.add_argument("report", help="nextpnr --report JSON written with --detailed-timing-report")
    parser.add_argument("--list", default="flow/crossings.tsv", help="listed crossings")
    parser.add_argument("--netlist", help="nextpnr --write JSON, to match crossings by their launching registers")
    parser.add_argument("--enumerate", action="store_true",
                        help="print every crossing endpoint grouped by instance and exit with status 1")
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)
    if "detailed_net_timings" not in report:
        sys.exit("check_crossings: the report has no detailed_net_timings section")
    if args.enumerate:
        groups = defaultdict(list)
        for net in report["detailed_net_timings"]:
            source = clock_of(net.get("event"))
            for endpoint in net.get("endpoints", []):
                destination = clock_of(endpoint.get("event"))
                if source and destination and source != destination and "<async>" not in (source, destination):
                    instance = re.sub(r"(_TRELLIS_FF|_DP16KD|_LUT4|\$).*$", "", endpoint["cell"])
                    groups[(source, destination, instance)].append(max(endpoint["delay"]))
        for (source, destination, instance), delays in sorted(groups.items()):
            print(f"{source} -> {destination}  {instance}  {len(delays)} endpoints, worst {max(delays):.3f} ns")
        return 1
    listed = load_list(args.list)
    launches = launch_registers(args.netlist) if args.netlist else None
    register_clock = {net["driver"]: clock_of(net.get("event")) for net in report["detailed_net_timings"]}

    faults = []
    groups = defaultdict(list)
    seen = defaultdict(int)
    worst = defaultdict(float)
    crossings = 0
    for net in report["detailed_net_timings"]:
        source = clock_of(net.get("event"))
        for endpoint in net.get("endpoints", []):
            destination = clock_of(endpoint.get("event"))
            if source is None or destination is None or source == destination:
                continue
            # pads are budgeted in the I/O timing document, not here
            if "<async>" in (source, destination):
                continue
            crossings += 1
            cell = endpoint["cell"]
            delay = max(endpoint["delay"])
            match = next((row for row in listed if row["regex"].search(cell)), None)
            by_launch = None
            if launches is not None:
                # every register behind the logic must be one listed crossing's source
                launched, names_of, clock_of_register = launches
                registers = {name for name in launched(net["driver"])
                             if (register_clock.get(name) or clock_of_register(name)) == source}
                rows = [next((row for row in listed
                              if any(row["regex"].search(name) for name in names_of(register))), None)
                        for register in registers]
                if registers and all(row is not None for row in rows) and len({row["pattern"] for row in rows}) == 1:
                    by_launch = rows[0]
            if match is None:
                match = by_launch
            if match is None:
                faults.append(f"unlisted crossing {source} -> {destination}: {net['driver']} -> {cell}")
                continue
            # Count the crossing under its launching registers' pattern too,
            # because synthesis may name a capture register after a net of
            # another crossing
            for row in [match] + ([by_launch] if by_launch is not None and by_launch is not match else []):
                seen[row["pattern"]] += 1
                worst[row["pattern"]] = max(worst[row["pattern"]], delay)
                if row["source"] not in source or row["destination"] not in destination:
                    faults.append(f"crossing {cell} runs {source} -> {destination}, listed as "
                                  f"{row['source']} -> {row['destination']}")
                shorter = min(PERIODS.get(source, 0.0), PERIODS.get(destination, 0.0))
                # held data settles two destination cycles before its flag is seen
                bound = (2 if row["kind"] == "held" else 1) * shorter - CELL_ALLOWANCE_NS
                if delay > bound:
                    faults.append(f"crossing {net['driver']} -> {cell}: {delay:.3f} ns exceeds {bound:.3f} ns")
            if match["kind"] == "gray":
                instance = re.sub(r"\.stage.*$|_TRELLIS_FF.*$", "", cell)
                groups[(match["pattern"], instance)].append((delay, source))

    # skew between the bits of one gray-coded bus
    for (pattern, instance), bits in sorted(groups.items()):
        delays = [delay for delay, _ in bits]
        skew = max(delays) - min(delays)
        limit = PERIODS.get(bits[0][1], 0.0)
        status = "ok" if skew <= limit else "FAULT"
        print(f"check_crossings: gray {instance}: {len(bits)} bits, skew {skew:.3f} ns, limit {limit:.3f} ns, {status}")
        if skew > limit:
            faults.append(f"gray bus {instance}: skew {skew:.3f} ns exceeds one source period {limit:.3f} ns")

    for row in listed:
        if seen[row["pattern"]] == 0:
            faults.append(f"listed crossing {row['pattern']} not found in the routed design")

    for row in listed:
        if seen[row["pattern"]]:
            print(f"check_crossings: {row['kind']} {row['source']} -> {row['destination']} {row['pattern']}: "
                  f"{seen[row['pattern']]} endpoints, worst {worst[row['pattern']]:.3f} ns")
    print(f"check_crossings: {crossings} crossing endpoints, {len(listed)} listed patterns")
    for fault in faults:
        print(f"check_crossings: FAULT {fault}")
    if faults:
        print(f"check_crossings: {len(faults)} faults")
        return 1
    print("check_crossings: every crossing is listed and bounded")
    return 0


if __name__ == "__main__":
    sys.exit(main())
