# Vertical split of the die, applied before placement

# left part at full height for the receiver, channels and rings: their 130
# EBR take 81% of the 160 EBR sites up to column 93
ctx.createRectangularRegion("front", 2, 2, 93, 93)
# right half for the back end, under bank 1 and beside bank 2
ctx.createRectangularRegion("back", 60, 2, 124, 93)

FRONT = ("u_receiver", "u_lvds_rx", "g_channel")
BACK = ("u_fft", "u_avg", "u_control", "u_eth", "u_disc", "u_sched", "u_bus_stage")

# the registers of the ring read path sit where the placer puts them, between
# the rings and the FFT
FREE = ("u_fft.ring_boundary",)

# constrain logic cells by the first level of their hierarchical name
placed = {"front": 0, "back": 0}
for name, cell in ctx.cells:
    if cell.type in ("TRELLIS_IO", "EHXPLLL", "DCCA", "ECLKSYNCB", "CLKDIVF", "IOLOGIC", "SIOLOGIC"):
        continue
    if name.startswith(FREE):
        continue
    top = name.split(".")[0]
    if top.startswith(FRONT):
        ctx.constrainCellToRegion(name, "front")
        placed["front"] += 1
    elif top.startswith(BACK):
        ctx.constrainCellToRegion(name, "back")
        placed["back"] += 1

print(f"regions: {placed['front']} cells in front, {placed['back']} in back")
