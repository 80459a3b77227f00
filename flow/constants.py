#!/usr/bin/env python3
"""Constant inputs on unused multiplier control lines and on distributed RAM addresses"""
import argparse
import collections
import copy
import json
import os
import re
import sys

LINES = [f"{signal}{index}" for signal in ("CLK", "CE", "RST") for index in range(4)]
REGISTERS = ("INPUTA", "INPUTB", "INPUTC", "PIPELINE", "OUTPUT")

# Every MULT18X18D setting that the pass understands, with its default
# first. A setting outside this table stops the pass.
SETTINGS = {"CLK0_DIV": ("ENABLED",), "CLK1_DIV": ("ENABLED",), "CLK2_DIV": ("ENABLED",),
            "CLK3_DIV": ("ENABLED",), "GSR": ("ENABLED", "DISABLED"), "RESETMODE": ("SYNC", "ASYNC"),
            "MULT_BYPASS": ("DISABLED",), "CAS_MATCH_REG": ("FALSE",), "HIGHSPEED_CLK": ("NONE",),
            "SOURCEB_MODE": ("B_SHIFT",)}
for register in REGISTERS:
    SETTINGS[f"REG_{register}_CLK"] = ("NONE", "CLK0", "CLK1", "CLK2", "CLK3")
    SETTINGS[f"REG_{register}_CE"] = ("CE0", "CE1", "CE2", "CE3")
    SETTINGS[f"REG_{register}_RST"] = ("RST0", "RST1", "RST2", "RST3")


class UnknownConfiguration(Exception):
    pass


def top_module(design, path):
    modules = design.get("modules", {})
    tops = [module for module in modules.values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        tops = list(modules.values())
    if len(tops) != 1:
        raise UnknownConfiguration(f"{path} has no single top module")
    return tops[0]


def setting(cell_name, parameters, name):
    value = parameters.get(name, SETTINGS[name][0])

    # yosys marks a string parameter made of 0 and 1 with a trailing space
    if isinstance(value, str) and value.endswith(" "):
        value = value[:-1]
    if value not in SETTINGS[name]:
        raise UnknownConfiguration(f"{cell_name}: {name} = {value!r} is not handled")
    return value


def lines_used(cell_name, cell):
    parameters = cell.get("parameters", {})
    for name in parameters:
        if name not in SETTINGS:
            raise UnknownConfiguration(f"{cell_name}: parameter {name} is not handled")
    for name in SETTINGS:
        setting(cell_name, parameters, name)

    # collect the clock, enable and reset line of every register in use
    used = set()
    for register in REGISTERS:
        clock = setting(cell_name, parameters, f"REG_{register}_CLK")
        if clock != "NONE":
            used.add(clock)
            used.add(setting(cell_name, parameters, f"REG_{register}_CE"))
            used.add(setting(cell_name, parameters, f"REG_{register}_RST"))
    return used


def cut_constants(design, path):
    top = top_module(design, path)
    cells = top.get("cells", {})

    # A multiplier that feeds an ALU54B shares its block with the ALU's
    # registers, which this pass does not model.
    for name, cell in cells.items():
        if cell["type"] == "ALU54B":
            raise UnknownConfiguration(f"{name}: ALU54B is not handled")

    cut = []
    kept = collections.Counter()
    for name, cell in sorted(cells.items()):
        if cell["type"] != "MULT18X18D":
            continue
        used = lines_used(name, cell)
        connections = cell["connections"]
        for port in LINES:
            bits = connections.get(port)
            if bits is None or bits == ["x"]:
                continue
            if port not in used and bits in (["0"], ["1"]):
                connections[port] = ["x"]
                cut.append((name, port))
            elif bits in (["0"], ["1"]):
                kept[port.rstrip("0123456789")] += 1
    return cut, kept


# Distributed RAM address bits that synthesis ties to a constant. The packer
# cannot fold them into the RAM's read LUTs or write port, so nextpnr routes
# each from the one constant driver of the device. They get drivers of their
# own, one for every LOCAL_GROUP cells of a memory, which the placer keeps
# near the memory.
LOCAL_PINS = {"TRELLIS_DPR16X4": ("RAD", "WAD")}
LOCAL_GROUP = 8
LOCAL_INIT = {"0": "0" * 16, "1": "1" * 16}


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def memory_name(name):
    """Cell name without the word and bit indices that yosys appends"""
    parts = name.split(".")
    while len(parts) > 1 and parts[-1].isdigit():
        parts.pop()
    return ".".join(parts)


def local_constants(design, path):
    top = top_module(design, path)
    cells = top.setdefault("cells", {})
    nets = top.setdefault("netnames", {})

    # the next free bit number
    used_bits = [bit for net in nets.values() for bit in net.get("bits", []) if isinstance(bit, int)]
    used_bits += [bit for cell in cells.values() for bits in cell.get("connections", {}).values()
                  for bit in bits if isinstance(bit, int)]
    next_bit = max(used_bits, default=1) + 1

    # group the tied pins by memory and value
    groups = collections.defaultdict(list)
    for name in sorted(cells, key=natural_key):
        cell = cells[name]
        for port in LOCAL_PINS.get(cell["type"], ()):
            for index, bit in enumerate(cell.get("connections", {}).get(port, [])):
                if bit in LOCAL_INIT:
                    groups[(memory_name(name), bit)].append((name, port, index))

    drivers = []
    for (memory, value), pins in sorted(groups.items()):
        members = []
        for name, _, _ in pins:
            if name not in members:
                members.append(name)
        for number in range(0, len(members), LOCAL_GROUP):
            chosen = set(members[number:number + LOCAL_GROUP])
            # yosys keeps cells and nets in one name space, so the net has a name of its own
            driver = f"{memory}.constant_{value}_{number // LOCAL_GROUP}"
            net = f"{driver}_Z"
            for taken in (driver, net):
                if taken in cells or taken in nets:
                    raise UnknownConfiguration(f"{taken} already exists")
            bit = next_bit
            next_bit += 1
            cells[driver] = {
                "hide_name": 0, "type": "LUT4", "parameters": {"INIT": LOCAL_INIT[value]},
                "attributes": {"src": "flow/constants.py"},
                "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
                "connections": {"A": ["0"], "B": ["0"], "C": ["0"], "D": ["0"], "Z": [bit]},
            }
            nets[net] = {"hide_name": 0, "bits": [bit], "attributes": {"src": "flow/constants.py"}}
            count = 0
            for name, port, index in pins:
                if name in chosen:
                    cells[name]["connections"][port][index] = bit
                    count += 1
            drivers.append((driver, value, len(chosen), count))
    return drivers


def constant_pins(design, path):
    counts = collections.Counter()
    for cell in top_module(design, path).get("cells", {}).values():
        if cell["type"] not in ("MULT18X18D", "DP16KD"):
            continue
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "input":
                for bit in bits:
                    if bit in ("0", "1"):
                        counts[(cell["type"], port.rstrip("0123456789"), bit)] += 1
    return counts


def run_pass(source, target):
    print(f"constants: reading {source}")
    try:
        with open(source) as handle:
            design = json.load(handle)
        cut, kept = cut_constants(design, source)
        drivers = local_constants(design, source)
    except (OSError, ValueError, KeyError, UnknownConfiguration) as error:
        print(f"constants: FAIL, {error}", file=sys.stderr)
        return 1

    # report what is cut and what stays on the constant nets
    multipliers = {name for name, _ in cut}
    by_line = collections.Counter(port.rstrip("0123456789") for _, port in cut)
    print(f"constants: {len(cut)} inputs cut on {len(multipliers)} MULT18X18D "
          f"({', '.join(f'{line} {count}' for line, count in sorted(by_line.items())) or 'none'})")
    print(f"constants: kept on lines in use: "
          f"{', '.join(f'{line} {count}' for line, count in sorted(kept.items())) or 'none'}")
    memories = {driver.rsplit(".", 1)[0] for driver, _, _, _ in drivers}
    print(f"constants: {sum(count for _, _, _, count in drivers)} distributed RAM address bits on "
          f"{sum(cells for _, _, cells, _ in drivers)} TRELLIS_DPR16X4 of {len(memories)} memories "
          f"given {len(drivers)} local constant drivers")
    pins = constant_pins(design, source)
    for kind in ("MULT18X18D", "DP16KD"):
        ports = collections.Counter()
        for (other, port, _), count in pins.items():
            if other == kind:
                ports[port] += count
        print(f"constants: {kind} pins still tied: "
              f"{', '.join(f'{port} {count}' for port, count in sorted(ports.items())) or 'none'}")

    # write beside the target and rename, so that a failed run leaves no netlist
    print(f"constants: writing {target}")
    partial = target + ".partial"
    with open(partial, "w") as handle:
        json.dump(design, handle)
    os.replace(partial, target)
    return 0


def count_sinks(path):
    print(f"constants: counting constant-net sinks in {path}")
    try:
        with open(path) as handle:
            design = json.load(handle)
        top = top_module(design, path)
    except (OSError, ValueError, UnknownConfiguration) as error:
        print(f"constants: FAIL, {error}", file=sys.stderr)
        return 1
    nets = {}
    for name in ("$PACKER_GND_NET", "$PACKER_VCC_NET"):
        if name not in top.get("netnames", {}):
            print(f"constants: FAIL, {path} has no net {name}", file=sys.stderr)
            return 1
        nets[top["netnames"][name]["bits"][0]] = name
    counts = collections.Counter()
    for cell in top.get("cells", {}).values():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) != "input":
                continue
            for bit in bits:
                if bit in nets:
                    counts[(nets[bit], cell["type"], port.rstrip("0123456789"))] += 1
    for net in sorted(set(nets.values())):
        total = sum(count for (name, _, _), count in counts.items() if name == net)
        print(f"{net}: {total} sinks")
        for (name, kind, port), count in sorted(counts.items()):
            if name == net:
                print(f"  {kind} {port}: {count}")
    return 0


def changed_ports(before, after, path):
    cells_before = top_module(before, path)["cells"]
    cells_after = top_module(after, path)["cells"]
    changed = []
    for name, cell in cells_before.items():
        for port, bits in cell["connections"].items():
            if cells_after[name]["connections"].get(port) != bits:
                changed.append(f"{name}.{port}")
    return sorted(changed)


def new_drivers(before, after, path):
    """Cells that the passes added, each checked against the pins it drives"""
    cells_before = top_module(before, path)["cells"]
    cells_after = top_module(after, path)["cells"]
    found = []
    for name in sorted(set(cells_after) - set(cells_before)):
        cell = cells_after[name]
        value = name.rsplit("_", 2)[-2] if "constant_" in name else None
        bit = cell["connections"].get("Z", [None])[0]
        loads = {other for other, data in cells_after.items()
                 for bits in data["connections"].values() if bit in bits and other != name}
        # the expected INIT is written out here, not taken from the pass's table
        nets_after = top_module(after, path).get("netnames", {})
        good = (cell["type"] == "LUT4" and value in ("0", "1") and name not in nets_after
                and any(net.get("bits") == [bit] for net in nets_after.values())
                and cell["parameters"].get("INIT") == value * 16
                and all(cell["connections"].get(pin) == ["0"] for pin in "ABCD")
                and 0 < len(loads) <= LOCAL_GROUP)
        found.append(f"+{name}" if good else f"+{name}(bad)")
    return found


def self_test(folder):
    passed = failed = 0
    table = os.path.join(folder, "cases.txt")
    try:
        with open(table) as handle:
            rows = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        print(f"self-test: FAIL, {error}")
        return 1
    if not rows:
        print(f"self-test: FAIL, {table} has no cases")
        return 1
    for row in rows:
        case, _, expected = row.partition("|")
        path = os.path.join(folder, case)
        try:
            with open(path) as handle:
                before = json.load(handle)
            after = copy.deepcopy(before)
            cut_constants(after, path)
            local_constants(after, path)
            result = " ".join(new_drivers(before, after, path) + changed_ports(before, after, path)) or "none"
        except UnknownConfiguration as error:
            result = "error"
            print(f"self-test: {case}: refused, {error}")
        except (OSError, ValueError, KeyError) as error:
            result = f"unreadable ({error})"
        if result == expected:
            passed += 1
            print(f"self-test: {case}: pass")
        else:
            failed += 1
            print(f"self-test: {case}: FAIL, expected {expected}, got {result}")
    print(f"self-test: {passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", help="synthesized netlist (yosys JSON)")
    parser.add_argument("output", nargs="?", help="netlist to write")
    parser.add_argument("--sinks", metavar="PACKED", help="count constant-net sinks of a packed netlist")
    parser.add_argument("--self-test", metavar="FOLDER", help="run the cases listed in FOLDER/cases.txt")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.self_test)
    if args.sinks:
        return count_sinks(args.sinks)
    if not args.netlist or not args.output:
        parser.error("give a netlist and an output, --sinks or --self-test")
    return run_pass(args.netlist, args.output)


if __name__ == "__main__":
    sys.exit(main())
