#!/usr/bin/env python3
"""SRAM bus turnaround route check"""
import argparse
import json
import re
import sys

# The read-to-write and write-to-read rules of the SRAM bus turnaround hold
# while the route R from the output enable register to the pads stays at or
# under this limit, where the write data setup margin runs out.
LIMIT_NS = 7.8
# clock to output of a fabric flip-flop that the turnaround budget assumes
CLOCK_TO_OUTPUT_NS = 0.40
PINS = 36
NET = "u_avg.pins.dq_tristate"
PORT = "sram_dq"
LOCATE = re.compile(r'^\s*LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;')


class Fault(Exception):
    pass


def progress(text):
    print(f"check_sram_turnaround: {text}", flush=True)


def read_json(path):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        raise Fault(f"cannot read {path}: {error}")
    if not isinstance(data, dict):
        raise Fault(f"{path} is not a JSON object")
    return data


def constrained_pins(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Fault(f"cannot read {path}: {error}")
    sites = {}
    pattern = re.compile(re.escape(PORT) + r"\[([0-9]+)\]$")
    for line in lines:
        match = LOCATE.match(line)
        pin = pattern.match(match.group(1)) if match else None
        if pin:
            sites[int(pin.group(1))] = match.group(2)
    if sorted(sites) != list(range(PINS)):
        raise Fault(f"{path} places {len(sites)} {PORT} pins, expected {PORT}[0] to {PORT}[{PINS - 1}]")
    return sites


def data_pads(netlist, sites):
    """Map each pad cell of the data bus to its pin, and find the net on its T input."""
    modules = netlist.get("modules", {})
    tops = [module for module in modules.values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise Fault("the netlist has no single top module")
    top = tops[0]
    cells = top.get("cells", {})
    port = top.get("ports", {}).get(PORT)
    if port is None:
        raise Fault(f"the netlist has no port {PORT}")
    offset = port.get("offset", 0)
    bits = {bit: index + offset for index, bit in enumerate(port["bits"])}
    if sorted(bits.values()) != list(range(PINS)):
        raise Fault(f"port {PORT} has {len(bits)} bits in the netlist, expected {PINS}")

    # find the pad cell on every pin and check it against the constraints
    pads = {}
    for name, cell in cells.items():
        if cell.get("type") != "TRELLIS_IO":
            continue
        for bit in cell.get("connections", {}).get("B", []):
            if bit in bits:
                pin = bits[bit]
                if pin in pads.values():
                    raise Fault(f"{PORT}[{pin}] has more than one TRELLIS_IO cell")
                pads[name] = pin
    faults = []
    for pin in range(PINS):
        if pin not in pads.values():
            faults.append(f"{PORT}[{pin}] has no TRELLIS_IO cell in the netlist")
    for name, pin in sorted(pads.items(), key=lambda item: item[1]):
        site = cells[name].get("attributes", {}).get("LOC")
        if site != sites[pin]:
            faults.append(f"{PORT}[{pin}] pad {name} is at {site}, the constraints place it at {sites[pin]}")
    if faults:
        raise Fault("; ".join(faults))

    # require one output enable net on every T input
    names = {}
    for net_name, net in top.get("netnames", {}).items():
        for bit in net.get("bits", []):
            names.setdefault(bit, []).append(net_name)
    enables = {}
    for name, pin in pads.items():
        connection = cells[name].get("connections", {}).get("T", [])
        bit = connection[0] if connection and isinstance(connection[0], int) else None
        enables.setdefault(bit, []).append(pin)
    if len(enables) != 1:
        groups = ", ".join(f"{'/'.join(names.get(bit, ['unconnected']))} ({len(pins)} pins)"
                           for bit, pins in enables.items())
        raise Fault(f"the T inputs of the {PORT} pads are on {len(enables)} nets: {groups}")
    bit = next(iter(enables))
    if bit is None or NET not in names.get(bit, []):
        raise Fault(f"the T inputs of the {PORT} pads are on {'/'.join(names.get(bit, ['no net']))}, not {NET}")

    # The budget adds the flip-flop's clock to output to R, so a driver of
    # another kind would leave part of the path uncounted.
    drivers = [(name, cell) for name, cell in cells.items()
               for port_name, connection in cell.get("connections", {}).items()
               if cell.get("port_directions", {}).get(port_name) == "output" and bit in connection]
    if len(drivers) != 1 or drivers[0][1].get("type") != "TRELLIS_FF":
        found = ", ".join(f"{name} ({cell.get('type')})" for name, cell in drivers) or "nothing"
        raise Fault(f"{NET} is driven by {found}, expected one TRELLIS_FF")
    flip_flops = {name for name, cell in cells.items() if cell.get("type") == "TRELLIS_FF"}
    return pads, names[bit], drivers[0][0], flip_flops


def clock_to_output(report, flip_flops):
    # nextpnr gives a sink's arrival from the launching clock edge, so the
    # flip-flop's clock to output is read from the critical paths and taken off
    values = set()
    for path in report.get("critical_paths", []):
        for segment in path.get("path", []):
            if segment.get("type") != "clk-to-q" or segment.get("from", {}).get("cell") not in flip_flops:
                continue
            try:
                values.add(round(float(segment["delay"]), 3))
            except (KeyError, TypeError, ValueError):
                raise Fault(f"unparsed clk-to-q segment in the critical paths: {segment}")
    if not values:
        raise Fault("the report's critical paths give no TRELLIS_FF clock to output, so R cannot be separated")
    return max(values)


def main():
    parser = argparse.ArgumentParser(description="Check the route from the SRAM output enable register to the data pads")
    parser.add_argument("report", help="nextpnr --report JSON written with --detailed-timing-report")
    parser.add_argument("--netlist", required=True, help="nextpnr --write JSON of the same run")
    parser.add_argument("--lpf", default="constraints/ssa_top.lpf", help="pin constraints that place the data pins")
    args = parser.parse_args()

    try:
        sites = constrained_pins(args.lpf)
        pads, aliases, driver, flip_flops = data_pads(read_json(args.netlist), sites)
        progress(f"{len(pads)} {PORT} pads placed as constrained, every T input on {NET} from {driver}")
        report = read_json(args.report)
        timings = report.get("detailed_net_timings")
        if not timings:
            raise Fault("the report has no detailed_net_timings, so it was written without --detailed-timing-report")
        entries = [net for net in timings if net.get("net") in aliases]
        if not entries:
            raise Fault(f"{NET} is not in the report's net timings")
        if any(net.get("driver") != driver for net in entries):
            raise Fault(f"the report drives {NET} from {entries[0].get('driver')}, the netlist from {driver}")
        clock_to_q = clock_to_output(report, flip_flops)
        progress(f"flip-flop clock to output {clock_to_q:.3f} ns, budget {CLOCK_TO_OUTPUT_NS:.2f} ns")
    except Fault as error:
        progress(f"FAULT {error}")
        progress("R not measured, FAIL, 1 fault")
        return 2

    # collect the sinks of the net, keeping the latest arrival of each
    faults = []
    arrivals = {}
    for net in entries:
        for endpoint in net.get("endpoints", []):
            sink = (endpoint.get("cell"), endpoint.get("port"))
            try:
                arrival = max(float(value) for value in endpoint["delay"])
            except (KeyError, TypeError, ValueError):
                faults.append(f"sink {sink[0]}.{sink[1]} has no delay pair")
                continue
            arrivals[sink] = max(arrival, arrivals.get(sink, arrival))
    routes = {}
    for (cell, port), arrival in arrivals.items():
        if cell in pads and port == "T":
            routes[pads[cell]] = (round(arrival - clock_to_q, 3), cell)
        else:
            faults.append(f"sink {cell}.{port} is not the T input of an {PORT} pad")
    if len(arrivals) != PINS:
        faults.append(f"{NET} has {len(arrivals)} sinks in the report, expected {PINS}")
    for pin in range(PINS):
        if pin not in routes:
            faults.append(f"{PORT}[{pin}] has no T sink on {NET}")
    if clock_to_q > CLOCK_TO_OUTPUT_NS:
        faults.append(f"clock to output {clock_to_q:.3f} ns exceeds the budget's {CLOCK_TO_OUTPUT_NS:.2f} ns")

    # report the spread and judge the worst route
    if routes:
        worst = max(routes, key=lambda pin: routes[pin][0])
        best = min(routes, key=lambda pin: routes[pin][0])
        progress(f"{len(routes)} T sinks, best {routes[best][0]:.3f} ns to {PORT}[{best}], "
                 f"worst {routes[worst][0]:.3f} ns to {PORT}[{worst}] ({routes[worst][1]}.T)")
        if routes[worst][0] > LIMIT_NS:
            faults.append(f"R = {routes[worst][0]:.3f} ns to {PORT}[{worst}] exceeds {LIMIT_NS} ns")
    for fault in faults:
        progress(f"FAULT {fault}")
    if not routes:
        progress(f"R not measured, FAIL, {len(faults)} fault{'s' if len(faults) != 1 else ''}")
        return 1
    verdict = f"FAIL, {len(faults)} fault{'s' if len(faults) != 1 else ''}" if faults else "pass"
    progress(f"R = {routes[worst][0]:.3f} ns to {PORT}[{worst}], best {routes[best][0]:.3f} ns, "
             f"limit {LIMIT_NS} ns, {verdict}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
