#!/usr/bin/env python3
# Cell models for a netlist simulation

import argparse
import collections
import json
import re
import sys

# cells whose models this testbench checks the parameters of
SUPPORTED = {
    "DP16KD": {
        "DATA_WIDTH_A": {1, 2, 4, 9, 18, 36},
        "DATA_WIDTH_B": {1, 2, 4, 9, 18, 36},
        "REGMODE_A": {"NOREG", "OUTREG"},
        "REGMODE_B": {"NOREG", "OUTREG"},
        "WRITEMODE_A": {"NORMAL", "WRITETHROUGH", "READBEFOREWRITE"},
        "WRITEMODE_B": {"NORMAL", "WRITETHROUGH", "READBEFOREWRITE"},
        "RESETMODE": {"SYNC", "ASYNC"},
        "CLKAMUX": {"CLKA", "INV"},
        "CLKBMUX": {"CLKB", "INV"},
    },
    "MULT18X18D": {
        "REG_INPUTA_CLK": {"NONE", "CLK0"},
        "REG_INPUTB_CLK": {"NONE", "CLK0"},
        "REG_PIPELINE_CLK": {"NONE"},
        "REG_OUTPUT_CLK": {"NONE", "CLK0"},
    },
}

# fabric cells whose yosys models are flattened into the top module
FLATTENED = {"LUT4", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "TRELLIS_IO"}


def parameter_value(text):
    """JSON parameters are bit strings, or strings with a trailing space."""
    if re.fullmatch(r"[01xz]+", text):
        return int(text.replace("x", "0").replace("z", "0"), 2)
    return text.rstrip(" ")


def modules_in(path):
    with open(path, errors="replace") as handle:
        text = handle.read()
    # conditional includes are left out with NO_INCLUDES, so they never count
    return [name for name in re.findall(r"^\s*module\s+(\\?\S+?)\s*[#(;]", text, re.M)
            if not name.startswith("\\$") and not name.startswith("$")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--yosys", nargs="*", default=[], help="multi-module files of yosys, always compiled")
    parser.add_argument("--project", nargs="*", default=[], help="the project's one-module files")
    parser.add_argument("--testbench", nargs="*", default=[], help="this testbench's one-module files")
    parser.add_argument("--split-ff", help="write the netlist with one cell type per TRELLIS_FF setting")
    parser.add_argument("--ff-wrappers", help="write a wrapper module per TRELLIS_FF setting")
    parser.add_argument("--flip-lut", help="invert the INIT of the first LUT4 driving a net with this text")
    parser.add_argument("--flip-ram", action="store_true", help="invert INITVAL_00 of the first DP16KD")
    parser.add_argument("--release", help="write a preload module that sets the flip-flop driving phy_reset_n")
    parser.add_argument("--files", help="write the chosen model files, one a line")
    parser.add_argument("--flat", help="write the top module alone, with cell names for flattening")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    tops = [name for name, module in design["modules"].items()
            if module.get("cells") and not module.get("attributes", {}).get("blackbox")]
    if len(tops) != 1:
        print(f"cells: expected one netlist module, found {tops}")
        return 1
    top = design["modules"][tops[0]]
    cells = top["cells"]
    counts = collections.Counter(cell["type"] for cell in cells.values())
    counts.pop("$scopeinfo", None)
    for cell_type, count in sorted(counts.items()):
        print(f"cells: {count:7d} {cell_type}")
    failures = 0

    # choose a provider for every module name, yosys first
    provider = {}
    chosen = []
    for group, paths in (("yosys", args.yosys), ("project", args.project), ("testbench", args.testbench)):
        for path in paths:
            names = modules_in(path)
            clashes = [name for name in names if name in provider]
            if clashes and group == "yosys":
                print(f"cells: {path} repeats {clashes}")
                return 1
            if clashes:
                for name in clashes:
                    print(f"cells: {name} is in {provider[name]} and {path}, taken from {provider[name]}")
                continue
            for name in names:
                provider[name] = path
            chosen.append(path)

    for cell_type in sorted(counts):
        if cell_type.startswith("$"):
            print(f"cells: {cell_type} is an internal yosys cell, the netlist is not mapped")
            failures += 1
        elif cell_type not in provider:
            print(f"cells: no model for {cell_type}")
            failures += 1
        else:
            print(f"cells: {cell_type} from {provider[cell_type]}")

    # parameters that the testbench models cover
    for name, cell in cells.items():
        rules = SUPPORTED.get(cell["type"])
        if not rules:
            continue
        for parameter, allowed in rules.items():
            if parameter in cell.get("parameters", {}):
                value = parameter_value(cell["parameters"][parameter])
                if value not in allowed:
                    print(f"cells: {cell['type']} {name} has {parameter} = {value}, not modelled")
                    failures += 1

    # Flip one LUT, to show that the smoke test sees a changed netlist
    if args.flip_lut:
        names = {}
        for name, net in top["netnames"].items():
            for bit in net["bits"]:
                names.setdefault(bit, name)
        for name, cell in sorted(cells.items()):
            if cell["type"] != "LUT4":
                continue
            driven = names.get(cell["connections"]["Z"][0], "")
            if args.flip_lut in driven:
                init = cell["parameters"]["INIT"]
                cell["parameters"]["INIT"] = "".join("1" if bit == "0" else "0" for bit in init)
                print(f"cells: flipped INIT of LUT4 {name}, driving {driven}, from {init} to {cell['parameters']['INIT']}")
                break
        else:
            print(f"cells: no LUT4 drives a net named like {args.flip_lut}")
            failures += 1

    # flip the first rows of one block RAM, for the cell check
    if args.flip_ram:
        rams = sorted(name for name, cell in cells.items() if cell["type"] == "DP16KD")
        if not rams:
            print("cells: no DP16KD to flip")
            failures += 1
        else:
            parameters = cells[rams[0]]["parameters"]
            parameters["INITVAL_00"] = "".join("1" if bit == "0" else "0"
                                               for bit in parameters.get("INITVAL_00", "0" * 320))
            print(f"cells: flipped INITVAL_00 of DP16KD {rams[0]}")

    # Give every TRELLIS_FF setting its own cell type, because Icarus
    # elaborates the generate blocks of the yosys model so slowly that a
    # netlist of 50,000 flip-flops takes most of an hour to compile.
    if args.split_ff:
        settings = {}
        for cell in cells.values():
            if cell["type"] == "TRELLIS_FF":
                key = tuple(sorted(cell.get("parameters", {}).items()))
                if key not in settings:
                    settings[key] = f"TRELLIS_FF_{len(settings)}"
                cell["type"] = settings[key]
                cell["parameters"] = {}
        with open(args.split_ff, "w") as handle:
            json.dump(design, handle)
        with open(args.ff_wrappers, "w") as handle:
            for key, wrapper in settings.items():
                overrides = ", ".join(f".{p}({verilog_value(v)})" for p, v in key)
                handle.write(f"module {wrapper} (input CLK, LSR, CE, DI, M, output Q);\n"
                             f"    TRELLIS_FF #({overrides}) cell (.CLK(CLK), .LSR(LSR), .CE(CE), .DI(DI), .M(M), .Q(Q));\n"
                             f"endmodule\n")
        print(f"cells: {len(settings)} TRELLIS_FF settings")
    elif args.flat:
        write_flat(design, tops[0], args.flat)
    elif args.flip_lut or args.flip_ram:
        print("cells: a flip needs --split-ff or --flat for its output")
        failures += 1

    # The flip-flop that drives phy_reset_n is found by its output, because
    # synthesis keeps no name for the PHY reset timer.
    if args.release:
        port = top["ports"].get("phy_reset_n", {}).get("bits", [None])[0]
        drivers = [name for name, cell in cells.items()
                   if cell["type"].startswith("TRELLIS_FF") and cell["connections"].get("Q") == [port]]
        if len(drivers) != 1:
            print(f"cells: {len(drivers)} flip-flops drive phy_reset_n, expected one")
            failures += 1
        else:
            path = f"dut.\\{drivers[0]} "
            with open(args.release, "w") as handle:
                handle.write("`timescale 1ns/1ps\n"
                             "// Early release of the PHY reset, netlist\n\n"
                             "module preload;\n\n"
                             "    task apply;\n"
                             "        begin\n"
                             f"            @(posedge {path}.CLK);\n"
                             "            #1.0;\n"
                             f"            {path}.\\cell.Q  = 1'b1;\n"
                             "        end\n"
                             "    endtask\n\n"
                             "endmodule\n")
            print(f"cells: phy_reset_n comes from {drivers[0]}")

    if args.files:
        with open(args.files, "w") as handle:
            handle.write("".join(path + "\n" for path in chosen))
    return 1 if failures else 0


def write_flat(design, top_name, path):
    """Name the cells by kind, so that each flip-flop and memory can be found
    after yosys has flattened its model into the top module."""
    top = design["modules"][top_name]
    renamed = {}
    counts = collections.Counter()
    for name, cell in sorted(top["cells"].items()):
        kind = cell["type"]
        if kind == "$scopeinfo":
            continue
        if kind == "TRELLIS_FF":
            # the reset input is unused when it is tied low and not inverted
            unused = cell["connections"].get("LSR") in (["0"], None) and \
                cell["parameters"].get("LSRMUX", "LSR").rstrip(" ") == "LSR"
            prefix = "ff_free" if unused else "ff_reset"
        elif kind == "TRELLIS_DPR16X4":
            # an undefined INITVAL is configured as zero
            cell["parameters"]["INITVAL"] = cell["parameters"]["INITVAL"].replace("x", "0")
            prefix = "lutram"
        elif kind == "DP16KD":
            prefix = "bram"
        elif kind == "MULT18X18D":
            prefix = "mult"
        elif kind in ("LUT4", "CCU2C", "TRELLIS_IO"):
            prefix = kind.lower()
        else:
            renamed[name] = cell
            continue
        renamed[f"{prefix}_{counts[prefix]}"] = cell
        counts[prefix] += 1
    top["cells"] = renamed

    # Keep only the port names and name the output of every flip-flop whose
    # reset is unused, so that the start state can reach each one. This also
    # keeps the flattened Verilog small.
    netnames = {name: net for name, net in top["netnames"].items() if name in top["ports"]}
    for name, cell in renamed.items():
        if name.startswith("ff_free_"):
            netnames["q_" + name] = {"hide_name": 0, "bits": cell["connections"]["Q"],
                                       "attributes": {"keep": "00000000000000000000000000000001"}}
    top["netnames"] = netnames

    # keep the port lists of the cells that stay instances
    used = {cell["type"] for cell in renamed.values()}
    modules = {name: module for name, module in design["modules"].items()
               if name in used and name not in FLATTENED and module.get("attributes", {}).get("blackbox")}
    modules[top_name] = top
    with open(path, "w") as handle:
        json.dump({"creator": design.get("creator", ""), "modules": modules}, handle)
    print("cells: flat names " + ", ".join(f"{count} {prefix}" for prefix, count in sorted(counts.items())))


def verilog_value(text):
    if re.fullmatch(r"[01xz]+", text):
        return f"{len(text)}'b{text}"
    return '"' + text.rstrip(" ") + '"'


if __name__ == "__main__":
    sys.exit(main())
