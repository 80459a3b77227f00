#!/usr/bin/env python3
# Start state of the flattened netlist

import argparse
import json
import re
import sys

# registers of the multiplier model, with their widths
MULTIPLIER_REGISTERS = {"a_held": 18, "b_held": 18, "signed_a_held": 1, "signed_b_held": 1,
                        "product_pipe": 37, "product_out": 37}

# output registers of the block RAM model
BLOCK_RAM_REGISTERS = ("latch_a", "latch_b", "output_a", "output_b")


def undefined_or_zero(text):
    return set(text) <= {"0", "x", "z"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flat", help="Verilog written by yosys from the flattened netlist")
    parser.add_argument("prepared", help="JSON netlist with the flat cell names")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.prepared) as handle:
        modules = json.load(handle)["modules"]
    tops = [module for module in modules.values() if not module.get("attributes", {}).get("blackbox")]
    if len(tops) != 1:
        print(f"start: expected one netlist module, found {len(tops)}")
        return 1
    cells = tops[0]["cells"]
    with open(args.flat) as handle:
        text = handle.read()

    # Take the initial value off every flip-flop whose reset is unused. Its
    # register carries the name yosys kept for the net, and the named alias
    # q_<cell> leads to it.
    alias = dict(re.findall(r"^  assign q_(ff_free_\d+) = (\S+) ;$", text, re.M))
    declaration = re.compile(r"^  reg (\S+) += 1'h([01]);$", re.M)
    initial = {match.group(1): match.group(2) for match in declaration.finditer(text)}
    flip_flops = []
    for name in sorted((name for name in cells if name.startswith("ff_free_")), key=lambda n: int(n[8:])):
        register = alias.get(name, "q_" + name)
        if register not in initial:
            print(f"start: no register with an initial value for {name} ({register})")
            return 1
        flip_flops.append((register, initial[register]))
    chosen = {register for register, _ in flip_flops}
    text = declaration.sub(lambda m: f"  reg {m.group(1)} ;" if m.group(1) in chosen else m.group(0), text)

    # Memories with a defined INIT are tables that configuration always
    # loads, so only the others take the start pattern.
    lutrams = sorted(name for name, cell in cells.items() if cell["type"] == "TRELLIS_DPR16X4")
    for name in lutrams:
        if f"\\{name}.mem " not in text:
            print(f"start: no memory of {name} in the flattened Verilog")
            return 1
    block_rams = sorted(name for name, cell in cells.items() if cell["type"] == "DP16KD")
    free_rams = [name for name in block_rams
                 if all(undefined_or_zero(value) for key, value in cells[name]["parameters"].items()
                        if key.startswith("INITVAL_"))]
    stages = ("INPUTA", "INPUTB", "PIPELINE", "OUTPUT")
    multipliers = sorted(name for name, cell in cells.items() if cell["type"] == "MULT18X18D" and
                         any(cell["parameters"].get(f"REG_{stage}_CLK", "NONE").strip() != "NONE" for stage in stages))
    # A synchronous reset clears the registers at a clock edge, after their
    # start values are set. An asynchronous one would hold them at zero from
    # time 0, which setting start values 1 ps later would break.
    for name in multipliers:
        parameters = cells[name]["parameters"]
        resets = {parameters.get(f"REG_{stage}_RST", "RST0").strip() for stage in stages
                  if parameters.get(f"REG_{stage}_CLK", "NONE").strip() != "NONE"}
        used = any(cells[name]["connections"].get(line) != ["0"] for line in resets)
        if used and parameters.get("RESETMODE", "SYNC").strip() != "SYNC":
            print(f"start: multiplier {name} has an asynchronous reset in use, which is not modelled here")
            return 1

    # The flip-flops take their start values at time 0 from one vector, which
    # keeps the generated code small. The memories are set 1 ps later, after
    # their models have loaded INIT.
    count = len(flip_flops)
    if count == 0:
        print("start: no flip-flop with an unused reset")
        return 1
    gsr = f"{int(''.join(value for _, value in reversed(flip_flops)), 2):x}"
    lines = ["",
             "  // start state, chosen with +start_mode (0 gsr, 1 zeros, 2 ones, 3 random) and +start_seed",
             "  integer start_mode;",
             "  reg [63:0] start_state;",
             "  integer start_row;",
             f"  reg [{count - 1}:0] start_flops;",
             f"  localparam [{count - 1}:0] START_GSR = {count}'h{gsr};",
             "",
             "  function [63:0] start_bits(input integer width, input [63:0] gsr);",
             "    integer bit_index;",
             "    begin",
             "      start_bits = 64'd0;",
             "      for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin",
             "        start_state = start_state ^ (start_state << 13);",
             "        start_state = start_state ^ (start_state >> 7);",
             "        start_state = start_state ^ (start_state << 17);",
             "        case (start_mode)",
             "          0: start_bits[bit_index] = gsr[bit_index];",
             "          1: start_bits[bit_index] = 1'b0;",
             "          2: start_bits[bit_index] = 1'b1;",
             "          default: start_bits[bit_index] = start_state[32];",
             "        endcase",
             "      end",
             "    end",
             "  endfunction",
             "",
             "  initial begin",
             "    if (!$value$plusargs(\"start_mode=%d\", start_mode)) start_mode = 0;",
             "    if (!$value$plusargs(\"start_seed=%d\", start_state)) start_state = 64'd1;",
             "    start_state = start_state * 64'h9e3779b97f4a7c15 + 64'd1;",
             f"    for (start_row = 0; start_row < {count}; start_row = start_row + 1)",
             "      start_flops[start_row] = start_bits(1, {63'd0, START_GSR[start_row]});"]
    for index, (name, _) in enumerate(flip_flops):
        lines.append(f"    {name} = start_flops[{index}];")
    lines.append("  end")

    # Every register and memory row takes the next word of one pool, so the
    # function is called in two loops only and the generated code stays small.
    sites = []
    words = 0
    for name in block_rams:
        for register in BLOCK_RAM_REGISTERS:
            sites.append(f"    {name}.{register} = start_words[{words}][17:0];")
            words += 1
    for name in multipliers:
        for register, width in MULTIPLIER_REGISTERS.items():
            sites.append(f"    {name}.{register} = start_words[{words}][{width - 1}:0];")
            words += 1
    sites.append("    if (start_mode != 0) begin")
    for name in lutrams:
        sites.append(f"      for (start_row = 0; start_row < 16; start_row = start_row + 1) "
                     f"\\{name}.mem [start_row] = start_words[{words} + start_row][3:0];")
        words += 16
    for name in free_rams:
        sites.append(f"      for (start_row = 0; start_row < 1024; start_row = start_row + 1) "
                     f"{name}.rows[start_row] = start_words[{words} + start_row][17:0];")
        words += 1024
    sites.append("    end")
    lines += ["",
              f"  reg [63:0] start_words [0:{max(words, 1) - 1}];",
              "  initial begin",
              "    #0.001;",
              f"    for (start_row = 0; start_row < {words}; start_row = start_row + 1)",
              "      start_words[start_row] = start_bits(64, 64'd0);"]
    lines += sites
    lines.append("  end")
    lines.append("")

    # The register behind phy_reset_n is set from inside the netlist, because
    # a value written from C++ would not reach the logic that reads it.
    block = re.search(r"^  always @\(posedge (\S+) [^)]*\)\n    if \(\S+ \) phy_reset_n <= ", text, re.M)
    if "phy_reset_n" in tops[0]["ports"] and not block:
        print("start: no register drives phy_reset_n in the flattened Verilog")
        return 1
    if block:
        clock = block.group(1)
        lines += ["  // early release of the PHY reset at +phy_release_ns, after a clk_core edge",
                  "  integer phy_release_ns;",
                  "  initial begin",
                  "    if ($value$plusargs(\"phy_release_ns=%d\", phy_release_ns)) begin",
                  "      #(phy_release_ns);",
                  "      while (!phy_reset_n) begin",
                  f"        @(posedge {clock} );",
                  "        #1;",
                  "        phy_reset_n = 1'b1;",
                  f"        @(posedge {clock} );",
                  "        #1;",
                  "      end",
                  "    end",
                  "  end",
                  ""]

    end = text.rstrip().rfind("endmodule")
    if end < 0:
        print("start: no endmodule in the flattened Verilog")
        return 1
    with open(args.output, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        handle.write(text[:end])
        handle.write("\n".join(lines))
        handle.write("\nendmodule\n")
    print(f"start: {len(flip_flops)} flip-flops with an unused reset, {len(lutrams)} LUT RAMs, "
          f"{len(free_rams)} of {len(block_rams)} block RAMs without INIT, {len(multipliers)} registered multipliers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
