#!/usr/bin/env python3
"""Placement picture from a routed netlist"""
import argparse
import json
import re
import struct
import sys
import zlib

COLOURS = [
    ("u_receiver", (230, 159, 0)), ("u_lvds_rx", (230, 159, 0)),
    ("g_channel", (86, 180, 233)), ("u_fft", (0, 158, 115)),
    ("u_avg", (213, 94, 0)), ("u_control", (204, 121, 167)),
    ("u_eth", (240, 228, 66)), ("u_disc", (0, 114, 178)), ("u_sched", (0, 114, 178)),
]
RING = (255, 255, 255)
OTHER = (120, 120, 120)
WIDTH, HEIGHT, SCALE = 127, 96, 4


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw cell placement by unit")
    parser.add_argument("routed", help="nextpnr --write JSON")
    parser.add_argument("png")
    args = parser.parse_args()
    with open(args.routed) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if not modules:
        sys.exit("placement_png: no modules in the routed netlist")
    cells = next(iter(modules.values())).get("cells", {})

    # count cells per tile and unit
    tiles = {}
    placed = 0
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        if ".u_ring." in name:
            colour = RING
        else:
            colour = next((c for prefix, c in COLOURS if name.startswith(prefix)), OTHER)
        tiles.setdefault((x, y), []).append(colour)
        placed += 1
    if placed == 0:
        sys.exit("placement_png: no placed cells found")

    pixels = [[(16, 16, 16)] * (WIDTH * SCALE) for _ in range(HEIGHT * SCALE)]
    for (x, y), colours in tiles.items():
        colour = max(set(colours), key=colours.count)
        shade = min(1.0, 0.4 + len(colours) / 16)
        colour = tuple(int(v * shade) for v in colour)
        for dy in range(SCALE):
            for dx in range(SCALE):
                if x < WIDTH and y < HEIGHT:
                    pixels[y * SCALE + dy][x * SCALE + dx] = colour
    write_png(args.png, pixels, WIDTH * SCALE, HEIGHT * SCALE)
    print(f"placement_png: {placed} cells drawn into {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
