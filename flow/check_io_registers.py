#!/usr/bin/env python3
"""I/O register placement check"""
import argparse
import csv
import json
import re
import sys

KINDS = ("oddr", "iddr", "iddrx2", "delay", "tristate")
CONSTANT_DRIVERS = ("$PACKER_GND", "$PACKER_VCC")


def clock_name(name):
    name = name.replace("$glbnet$", "").split(".")[-1]
    return name.split("$")[0]


def load_table(path):
    with open(path) as handle:
        rows = list(csv.DictReader((line for line in handle if not line.startswith("#")), delimiter="\t"))
    if not rows:
        raise ValueError(f"{path} has no rows")
    for row in rows:
        if set(row) != {"port", "count", "kinds", "clock", "budget"} or None in row.values():
            raise ValueError(f"bad row in {path}: {row}")
        if not row["count"].isdigit():
            raise ValueError(f"bad count in {path}: {row}")
        row["kinds"] = row["kinds"].split(",")
        for kind in row["kinds"]:
            if kind not in KINDS:
                raise ValueError(f"unknown kind {kind} in {path}")
    return rows


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            design = json.load(handle)
        tops = [module for module in design.get("modules", {}).values()
                if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            tops = list(design.get("modules", {}).values())
        if len(tops) != 1:
            raise ValueError(f"{path} has no single top module")
        top = tops[0]
        self.ports = top.get("ports", {})
        self.cells = top.get("cells", {})
        self.names = {}
        for name, net in top.get("netnames", {}).items():
            for bit in net["bits"]:
                self.names.setdefault(bit, []).append(name)
        self.driver = {}
        self.users = {}
        for cell_name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                direction = cell.get("port_directions", {}).get(port)
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (cell_name, port)
                    else:
                        self.users.setdefault(bit, []).append((cell_name, port))
        if not any(cell["type"] == "TRELLIS_IO" for cell in self.cells.values()):
            raise ValueError(f"{path} has no TRELLIS_IO cell, so it is not a packed nextpnr netlist")

    def bit(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def bel(self, cell):
        attributes = self.cells[cell].get("attributes", {})
        return attributes.get("NEXTPNR_BEL") or attributes.get("BEL")

    def from_fabric(self, cell, port):
        bit = self.bit(cell, port)
        if bit is None or bit not in self.driver:
            return False
        return not self.driver[bit][0].startswith(CONSTANT_DRIVERS)


def expand(netlist, pattern):
    if pattern.endswith("[*]"):
        name = pattern[:-3]
        if name not in netlist.ports:
            return name, []
        offset = netlist.ports[name].get("offset", 0)
        return name, [(f"{name}[{index + offset}]", bit) for index, bit in enumerate(netlist.ports[name]["bits"])]
    if pattern not in netlist.ports:
        return pattern, []
    return pattern, [(pattern, bit) for bit in netlist.ports[pattern]["bits"]]


def check_pin(netlist, pin, port_bit, kinds, clock):
    faults = []

    # find the pad cell of the pin
    pads = [cell for cell, port in netlist.users.get(port_bit, []) + [netlist.driver.get(port_bit, ("", ""))]
            if cell in netlist.cells and netlist.cells[cell]["type"] == "TRELLIS_IO" and port == "B"]
    if len(pads) != 1:
        return [f"{len(pads)} TRELLIS_IO cells on the pin"]
    pad = pads[0]
    pad_bel = netlist.bel(pad) or ""
    match = re.fullmatch(r"X([0-9]+)/Y([0-9]+)/PIO([A-D])", pad_bel)
    if not match:
        return [f"pad {pad} has no PIO location ({pad_bel or 'none'})"]

    # find the I/O logic beside the pad, through the pad's own connections
    logic = set()
    for port in ("IOLDO", "IOLTO"):
        bit = netlist.bit(pad, port)
        if bit is not None and bit in netlist.driver:
            logic.add(netlist.driver[bit][0])
    bit = netlist.bit(pad, "O")
    if bit is not None:
        logic.update(user for user, _ in netlist.users.get(bit, []))
    logic = sorted(cell for cell in logic if netlist.cells[cell]["type"] in ("IOLOGIC", "SIOLOGIC"))
    if len(logic) != 1:
        return [f"pad {pad} is connected to {len(logic)} IOLOGIC or SIOLOGIC cells, expected 1"]
    iol = logic[0]
    cell = netlist.cells[iol]
    iol_bel = netlist.bel(iol) or ""
    expected_bel = f"X{match.group(1)}/Y{match.group(2)}/{cell['type']}{match.group(3)}"
    if iol_bel != expected_bel:
        faults.append(f"{cell['type']} {iol} at {iol_bel or 'no location'}, expected {expected_bel}")

    # check the clock of the I/O logic
    clock_bit = netlist.bit(iol, "CLK")
    clock_names = {clock_name(name) for name in netlist.names.get(clock_bit, [])}
    if clock not in clock_names:
        faults.append(f"I/O logic clocked by {', '.join(sorted(clock_names)) or 'nothing'}, expected {clock}")

    # check each register kind the budget assumes
    mode = cell.get("parameters", {}).get("MODE", "")
    connected = {port for port in cell["connections"] if netlist.bit(iol, port) is not None}
    pad_connected = {port for port in netlist.cells[pad]["connections"] if netlist.bit(pad, port) is not None}
    pad_output = netlist.bit(pad, "O")
    pad_output_users = netlist.users.get(pad_output, []) if pad_output is not None else []
    for kind in kinds:
        if kind == "oddr":
            if mode != "IDDRX1_ODDRX1" or not {"TXDATA0", "TXDATA1", "IOLDO"} <= connected:
                faults.append(f"no ODDRX1F in the I/O logic (mode {mode or 'none'})")
            elif "I" in pad_connected or netlist.driver.get(netlist.bit(pad, "IOLDO"), ("",))[0] != iol:
                faults.append("pad output not driven by the I/O logic alone")
        elif kind == "iddr":
            if mode != "IDDRX1_ODDRX1" or not {"RXDATA0", "PADDI"} <= connected:
                faults.append(f"no IDDRX1F in the I/O logic (mode {mode or 'none'})")
            elif pad_output_users != [(iol, "PADDI")]:
                faults.append("pad input does not go to the I/O logic alone")
        elif kind == "iddrx2":
            if (mode != "IDDRXN" or cell["parameters"].get("IDDRXN.MODE") != "IDDRX2"
                    or not {"RXDATA0", "RXDATA1", "RXDATA2", "RXDATA3", "ECLK", "PADDI"} <= connected):
                faults.append(f"no IDDRX2F in the I/O logic (mode {mode or 'none'})")
            elif pad_output_users != [(iol, "PADDI")]:
                faults.append("pad input does not go to the I/O logic alone")
        elif kind == "delay":
            if not all(netlist.from_fabric(iol, port) for port in ("LOADN", "MOVE", "DIRECTION")):
                faults.append("no DELAYF controlled from the fabric in the I/O logic")
        elif kind == "tristate":
            if "IOLTO" not in connected or "T" in pad_connected:
                driver = netlist.driver.get(netlist.bit(pad, "T"), ("nothing",))[0]
                faults.append(f"output enable not in the I/O logic, pad T driven by {driver}")
    return faults


def check_device(netlist, log_path):
    with open(log_path) as handle:
        lines = handle.read().splitlines()

    # read the last utilisation table of the log
    table = {}
    for index, line in enumerate(lines):
        if line == "Info: Device utilisation:":
            table = {}
            for row in lines[index + 1:]:
                match = re.match(r"^Info:\s+(\S+):\s+([0-9]+)/\s*([0-9]+)\s+[0-9]+%$", row)
                if not match:
                    break
                table[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if not table:
        raise ValueError(f"{log_path} has no Device utilisation table")

    # every cell must have a site of its own type, and enough of them
    faults = []
    for kind, (used, available) in sorted(table.items()):
        if used > available:
            faults.append(f"{kind}: {used} used, the device has {available}")
    counts = {}
    for cell in netlist.cells.values():
        counts[cell["type"]] = counts.get(cell["type"], 0) + 1
    for kind, count in sorted(counts.items()):
        if table.get(kind, (0, 0))[1] == 0:
            faults.append(f"{kind}: {count} cells of a type the device lacks")
    used = ", ".join(f"{kind} {table[kind][0]}/{table[kind][1]}" for kind in sorted(table) if table[kind][0])
    print(f"check_io_registers: device cells {used}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Check that the budgeted I/O registers sit in the I/O logic of their pins")
    parser.add_argument("netlist", help="packed or routed JSON written by nextpnr-ecp5 --write")
    parser.add_argument("--table", default="flow/io_registers.tsv", help="expected registers by port")
    parser.add_argument("--device-log", help="nextpnr log of the run that wrote the netlist, to check cell types and counts")
    args = parser.parse_args()

    try:
        table = load_table(args.table)
        netlist = Netlist(args.netlist)
        device_faults = check_device(netlist, args.device_log) if args.device_log else []
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"check_io_registers: cannot read the inputs: {error}")
        return 2

    checked = 0
    faults = len(device_faults)
    for problem in device_faults:
        print(f"FAULT device: {problem}")
    for row in table:
        name, pins = expand(netlist, row["port"])
        if len(pins) != int(row["count"]):
            print(f"FAULT {row['port']}: {len(pins)} bits in the netlist, {row['count']} in the table")
            faults += 1
        for pin, bit in pins:
            checked += 1
            problems = check_pin(netlist, pin, bit, row["kinds"], row["clock"])
            for problem in problems:
                print(f"FAULT {pin}: {problem} ({row['budget']})")
            faults += len(problems)
        if pins:
            print(f"check_io_registers: {row['port']}: {len(pins)} pin{'s' if len(pins) != 1 else ''}, {'+'.join(row['kinds'])} on {row['clock']}")

    print(f"check_io_registers: {checked} pins checked, {faults} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
