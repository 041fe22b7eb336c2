#!/usr/bin/env python3
# ===========================================================================
# spare_map.py : picture of the spare-cell clusters
# ===========================================================================

import math
import re
import struct
import sys
import zlib

PREFIX = "spare_"
BIN = 10.0
SCALE = 3

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------


def read_def(path):
    units = 1000.0
    die = None
    cells = []
    in_components = False
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = component.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells.append((name, master, float(x) / units, float(y) / units, orient))
    if die is None:
        sys.exit("spare_map: no DIEAREA in " + path)
    return die, cells


def macro_size(lef_path):
    with open(lef_path) as handle:
        for line in handle:
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match:
                return float(match.group(1)), float(match.group(2))
    sys.exit("spare_map: no SIZE in " + lef_path)


# ---------------------------------------------------------------------------
# Drawing
# ---------------------------------------------------------------------------


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"tEXt", b"Comment\x00Made by flow/spare_map.py from the placed layout"))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (4, 6):
        sys.exit("usage: spare_map.py PLACED.def SRAM.lef OUT.png [FULL_REACH LOGIC_REACH]")
    full_reach = float(sys.argv[4]) if len(sys.argv) == 6 else 150.0
    logic_reach = float(sys.argv[5]) if len(sys.argv) == 6 else 0.0
    die, cells = read_def(sys.argv[1])
    sram_width, sram_height = macro_size(sys.argv[2])
    x0, y0, x1, y1 = die
    columns = int(math.ceil((x1 - x0) / BIN))
    rows = int(math.ceil((y1 - y0) / BIN))
    width = columns * SCALE
    height = rows * SCALE
    pixels = bytearray([255]) * (width * height * 3)

    def put(px, py, colour):
        if 0 <= px < width and 0 <= py < height:
            index = ((height - 1 - py) * width + px) * 3
            pixels[index:index + 3] = bytes(colour)

    def fill(bx0, by0, bx1, by1, colour):
        for py in range(int((by0 - y0) / BIN * SCALE), int((by1 - y0) / BIN * SCALE)):
            for px in range(int((bx0 - x0) / BIN * SCALE), int((bx1 - x0) / BIN * SCALE)):
                put(px, py, colour)

    # Cell density in grey, SRAMs in blue
    density = {}
    clusters = {}
    for name, master, x, y, orient in cells:
        if master.startswith("sky130_sram"):
            fill(x, y, x + sram_width, y + sram_height, (150, 170, 210))
            continue
        if "tapvpwrvgnd" in master or "fill" in master or "decap" in master:
            continue
        if name.startswith(PREFIX):
            cluster = name.split("_")[1]
            clusters.setdefault(cluster, []).append((x, y, "dlclkp" in master, "mux2" in master))
            continue
        key = (int((x - x0) / BIN), int((y - y0) / BIN))
        density[key] = density.get(key, 0) + 1
    peak = max(density.values()) if density else 1
    for (column, row), count in density.items():
        shade = int(235 - 150 * min(1.0, count / (0.6 * peak)))
        for dy in range(SCALE):
            for dx in range(SCALE):
                put(column * SCALE + dx, row * SCALE + dy, (shade, shade, shade))

    # Each full cluster's reach as a circle, its cells as a block, red where
    # it holds a clock gate and orange otherwise. A cluster without the larger
    # kinds is a logic cluster, drawn green with its own reach.
    for members in clusters.values():
        cx = sum(member[0] for member in members) / len(members)
        cy = sum(member[1] for member in members) / len(members)
        gated = any(member[2] for member in members)
        full = any(member[3] for member in members)
        if full:
            colour, reach, ring, half = (200, 0, 0) if gated else (230, 130, 0), full_reach, (240, 170, 170), 12
        else:
            colour, reach, ring, half = (0, 150, 60), logic_reach, (170, 220, 180), 7
        if reach > 0:
            steps = int(2 * math.pi * reach / BIN * SCALE)
            for step in range(steps):
                angle = 2 * math.pi * step / steps
                put(int((cx + reach * math.cos(angle) - x0) / BIN * SCALE),
                    int((cy + reach * math.sin(angle) - y0) / BIN * SCALE), ring)
        fill(cx - half, cy - half, cx + half, cy + half, colour)

    # Die outline
    for px in range(width):
        put(px, 0, (0, 0, 0))
        put(px, height - 1, (0, 0, 0))
    for py in range(height):
        put(0, py, (0, 0, 0))
        put(width - 1, py, (0, 0, 0))

    write_png(sys.argv[3], width, height, pixels)
    print("spare_map: %d clusters, %d cells, wrote %s" % (len(clusters), len(cells), sys.argv[3]))


if __name__ == "__main__":
    main()
