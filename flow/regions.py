# Vertical split of the die, applied before placement
import re

RECTANGLES = {
    # left part at full height for the receiver, channels and rings: their
    # 130 EBR take 81% of the 160 EBR sites up to column 93
    "front": (2, 2, 93, 93),
    # right half for the back end, under bank 1 and beside bank 2
    "back": (60, 2, 124, 93),
}

# region of each top-level instance
PLACES = {
    "u_lvds_rx": "front",
    "u_receiver": "front",
    "g_channel": "front",
    "u_fft": "back",
    "u_avg": "back",
    "u_sram_test": "back",
    "u_disc": "back",
    "u_sched": "back",
    "u_control": "back",
    "u_bus_stage": "back",
    "u_eth": "back",
    "u_clocks": "back",
    "lock_sync": "back",
    "u_locked_sync": "back",
}

# Synthesis names a few cells after the top-level net they drive or read
# instead of after their instance, so these nets need rules of their own.
PLACES.update({
    "led": "back",
    "phy_mdc": "back",
    "phy_reset_n": "back",
    "receiver_locked_core": "back",
    "search_running": "back",
    "tap_first": "back",
    "tap_last": "back",
    "rst_sample_local": "front",
})

# cells left free of both regions, by name prefix and by whole name
FREE = ("u_fft.ring_boundary",)
CONSTANTS = ("$PACKER_GND", "$PACKER_VCC")

# carry cells that nextpnr adds at the ends of a chain
CARRY_FEED = "$nextpnr_CCU2C_"

LOGIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B"}
SKIPPED = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "EHXPLLL", "DCCA", "DCSC", "ECLKSYNCB", "ECLKBRIDGECS",
           "TRELLIS_ECLKBUF", "CLKDIVF"}
CELL_SUFFIX = re.compile(r"_(?:TRELLIS_|LUT4|CCU2C|PFUMX|L6MUX21|DP16KD|MULT18X18D|ALU54B)|\$")


def owner(name):
    """Top-level instance or net that a cell is named after"""
    first = name.split(".")[0] if "." in name else CELL_SUFFIX.split(name)[0]
    return re.sub(r"\[\d+\]", "", first) or name


def rule(name):
    """Region or 'free' by name, None when no rule matches"""
    if name.startswith(FREE) or name in CONSTANTS:
        return "free"
    return PLACES.get(owner(name))


def named_neighbour(name, chain):
    """Nearest cell of a carry chain that is not a carry feed"""
    seen = {name}
    queue = [name]
    while queue:
        for neighbour in chain.get(queue.pop(0), []):
            if neighbour in seen:
                continue
            if not neighbour.startswith(CARRY_FEED):
                return neighbour
            seen.add(neighbour)
            queue.append(neighbour)
    return None


# create the regions
for region, corners in RECTANGLES.items():
    ctx.createRectangularRegion(region, *corners)
problems = []

# Sort the cells by type. The iterators of nextpnr's maps work in a plain for
# loop only, not in a comprehension.
skipped = 0
logic = {}
for name, cell in ctx.cells:
    if cell.type in SKIPPED:
        skipped += 1
    elif cell.type in LOGIC:
        logic[name] = cell
    else:
        problems.append(f"{name} has the cell type {cell.type}, which is neither logic nor skipped")
if not logic:
    problems.append("the netlist has no logic cells")

# link the cells of each carry chain through their carry inputs
chain = {}
for name, cell in logic.items():
    if "$CCU2_COMB" not in name:
        continue
    net = cell.ports["FCI"].net
    if net is not None and net.driver.cell is not None:
        driver = net.driver.cell.name
        chain.setdefault(name, []).append(driver)
        chain.setdefault(driver, []).append(name)

# Place every logic cell by its rule. A carry feed takes the place of its
# chain, because the placer moves a chain as one piece.
places = {}
unmatched = {}
for name in logic:
    named = named_neighbour(name, chain) if name.startswith(CARRY_FEED) else name
    place = rule(named) if named else None
    group = f"cells named after {owner(named)}" if named else "carry feeds in no chain with a named cell"
    if place is None:
        unmatched.setdefault(group, []).append(name)
    else:
        places[name] = place
for group, names in sorted(unmatched.items()):
    example = next((name for name in names if not name.startswith(CARRY_FEED)), names[0])
    problems.append(f"{group} match no rule ({len(names)}, for example {example})")

# A free prefix that matches nothing lets its cells fall into a unit's region
# unnoticed, so it stops the run.
for prefix in FREE:
    if not any(name.startswith(prefix) for name in logic):
        problems.append(f"no cell begins with the free prefix {prefix}")
for region in RECTANGLES:
    if region not in places.values():
        problems.append(f"no cell is placed in the {region} region")

if problems:
    for problem in problems:
        print(f"regions: {problem}")
    raise RuntimeError("regions: placement stopped by the problems above")

# count slice sites inside each rectangle
sites = {region: {"TRELLIS_COMB": 0, "TRELLIS_FF": 0} for region in RECTANGLES}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind not in ("TRELLIS_COMB", "TRELLIS_FF"):
        continue
    location = ctx.getBelLocation(bel)
    for region, (x0, y0, x1, y1) in RECTANGLES.items():
        if x0 <= location.x <= x1 and y0 <= location.y <= y1:
            sites[region][kind] += 1

# constrain and report
for region in RECTANGLES:
    members = [name for name, place in places.items() if place == region]
    for name in members:
        ctx.constrainCellToRegion(name, region)
    fill = []
    for kind, label in (("TRELLIS_COMB", "LUT"), ("TRELLIS_FF", "FF")):
        used = sum(1 for name in members if logic[name].type == kind)
        total = sites[region][kind]
        share = f"{100.0 * used / total:.1f}%" if total else "no sites"
        fill.append(f"{used} {label} of {total} ({share})")
    print(f"regions: {region}: {len(members)} cells, {', '.join(fill)}")
free = [name for name, place in places.items() if place == "free"]
for prefix in FREE + CONSTANTS + (CARRY_FEED,):
    count = sum(1 for name in free if name.startswith(prefix))
    if count:
        print(f"regions: free: {count} cells named {prefix}...")
print(f"regions: {skipped} I/O, PLL and clock buffer cells skipped")
