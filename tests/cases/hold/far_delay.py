# Keep the clock delay LUTs at the far left of the die

# The registers sit beside their pins on the right edge, so the delayed clock
# crosses the die on fabric routing. nextpnr counts that last route in the
# clock skew, which is the part of the delay its hold check can see.
ctx.createRectangularRegion("far_left", 2, 2, 6, 6)
for name, cell in ctx.cells:
    if name.startswith("g_delay"):
        ctx.constrainCellToRegion(name, "far_left")
        print(f"far_delay: {name} kept in columns 2 to 6")
