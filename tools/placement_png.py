#!/usr/bin/env python3
# Placement picture by unit

import argparse
import json
import re
import struct
import sys
import zlib
from collections import Counter
from pathlib import Path

# List the units in legend order, with their colours
UNITS = [
    ("engine 0", (31, 119, 180)),
    ("engine 1", (23, 190, 207)),
    ("engine 2", (44, 160, 44)),
    ("engine 3", (188, 189, 34)),
    ("cache", (214, 39, 40)),
    ("channel A", (255, 127, 14)),
    ("channel B", (140, 86, 75)),
    ("host link", (148, 103, 189)),
    ("reorder", (227, 119, 194)),
    ("trace", (255, 215, 0)),
    ("registers and resets", (99, 99, 99)),
    ("bridge PHY", (0, 0, 128)),
    ("I/O and clocks", (0, 0, 0)),
    ("other", (255, 0, 255)),
]
PAGE, TILE, INK = (255, 255, 255), (226, 226, 226), (0, 0, 0)

# Match instance paths below u_chip, first match wins
PATHS = [
    (r"u_core\.g_engine\[(\d)\]\.u_engine", "engine {}"),
    (r"u_core\.u_cache", "cache"),
    (r"u_channel_a", "channel A"),
    (r"u_channel_b", "channel B"),
    (r"u_core\.(u_link|u_queue|u_dispatch|u_loader)", "host link"),
    (r"u_core\.u_reorder", "reorder"),
    (r"u_core\.u_trace", "trace"),
    (r"u_bridge", "bridge PHY"),
    (None, "registers and resets"),
]
PATHS = [(re.compile(r"u_chip" + (r"\." + path if path else "") + r"(?:\.|$)"), unit) for path, unit in PATHS]

# Count pads, I/O registers and clock primitives as I/O whatever their instance
IO_TYPES = {
    "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DQSBUFM", "DDRDLL", "DLLDELD", "ECLKSYNCB",
    "TRELLIS_ECLKBUF", "ECLKBRIDGECS", "EHXPLLL", "DCCA", "DCSC", "CLKDIVF", "OSCG", "EXTREFB",
}

BEL = re.compile(r"X(\d+)/Y(\d+)/[A-Za-z0-9_.]+$")
WIRE = re.compile(r"X(\d+)/Y(\d+)/")

# Spell 5x7 glyphs, one row a number with the leftmost pixel in bit 4
FONT = {
    " ": (0, 0, 0, 0, 0, 0, 0),
    "A": (0x0E, 0x11, 0x11, 0x1F, 0x11, 0x11, 0x11),
    "B": (0x1E, 0x11, 0x11, 0x1E, 0x11, 0x11, 0x1E),
    "C": (0x0E, 0x11, 0x10, 0x10, 0x10, 0x11, 0x0E),
    "D": (0x1E, 0x11, 0x11, 0x11, 0x11, 0x11, 0x1E),
    "E": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x1F),
    "F": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x10),
    "G": (0x0E, 0x11, 0x10, 0x17, 0x11, 0x11, 0x0F),
    "H": (0x11, 0x11, 0x11, 0x1F, 0x11, 0x11, 0x11),
    "I": (0x0E, 0x04, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "J": (0x07, 0x02, 0x02, 0x02, 0x02, 0x12, 0x0C),
    "K": (0x11, 0x12, 0x14, 0x18, 0x14, 0x12, 0x11),
    "L": (0x10, 0x10, 0x10, 0x10, 0x10, 0x10, 0x1F),
    "M": (0x11, 0x1B, 0x15, 0x15, 0x11, 0x11, 0x11),
    "N": (0x11, 0x11, 0x19, 0x15, 0x13, 0x11, 0x11),
    "O": (0x0E, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E),
    "P": (0x1E, 0x11, 0x11, 0x1E, 0x10, 0x10, 0x10),
    "Q": (0x0E, 0x11, 0x11, 0x11, 0x15, 0x12, 0x0D),
    "R": (0x1E, 0x11, 0x11, 0x1E, 0x14, 0x12, 0x11),
    "S": (0x0F, 0x10, 0x10, 0x0E, 0x01, 0x01, 0x1E),
    "T": (0x1F, 0x04, 0x04, 0x04, 0x04, 0x04, 0x04),
    "U": (0x11, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E),
    "V": (0x11, 0x11, 0x11, 0x11, 0x11, 0x0A, 0x04),
    "W": (0x11, 0x11, 0x11, 0x15, 0x15, 0x15, 0x0A),
    "X": (0x11, 0x11, 0x0A, 0x04, 0x0A, 0x11, 0x11),
    "Y": (0x11, 0x11, 0x11, 0x0A, 0x04, 0x04, 0x04),
    "Z": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x10, 0x1F),
    "0": (0x0E, 0x11, 0x13, 0x15, 0x19, 0x11, 0x0E),
    "1": (0x04, 0x0C, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "2": (0x0E, 0x11, 0x01, 0x02, 0x04, 0x08, 0x1F),
    "3": (0x1F, 0x02, 0x04, 0x02, 0x01, 0x11, 0x0E),
    "4": (0x02, 0x06, 0x0A, 0x12, 0x1F, 0x02, 0x02),
    "5": (0x1F, 0x10, 0x1E, 0x01, 0x01, 0x11, 0x0E),
    "6": (0x06, 0x08, 0x10, 0x1E, 0x11, 0x11, 0x0E),
    "7": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x08, 0x08),
    "8": (0x0E, 0x11, 0x11, 0x0E, 0x11, 0x11, 0x0E),
    "9": (0x0E, 0x11, 0x11, 0x0F, 0x01, 0x02, 0x0C),
    ",": (0x00, 0x00, 0x00, 0x00, 0x0C, 0x04, 0x08),
    ".": (0x00, 0x00, 0x00, 0x00, 0x00, 0x0C, 0x0C),
    "/": (0x00, 0x01, 0x02, 0x04, 0x08, 0x10, 0x00),
}
SCALE = 2
ADVANCE = 6 * SCALE
LINE = 7 * SCALE


def fail(message):
    sys.exit(f"placement_png: FAIL, {message}")


def unit_of(name, kind):
    if kind in IO_TYPES:
        return "I/O and clocks"

    # Drop backslashes, because escaped identifiers keep them in some netlists
    path = name.replace("\\", "")
    if path.startswith("$flatten"):
        path = path[len("$flatten"):]
    for pattern, unit in PATHS:
        match = pattern.match(path)
        if match:
            return unit.format(*match.groups())
    if path.startswith("$"):
        return "other"
    return "I/O and clocks"


def is_top(module):
    # Read the flag, which yosys writes as a string of binary digits
    flag = module.get("attributes", {}).get("top", 0)
    if isinstance(flag, str):
        return flag.strip("0 ") != ""
    return bool(flag)


def top_module(design, source):
    modules = design.get("modules")
    if not isinstance(modules, dict) or not modules:
        fail(f"no modules in {source}")
    flagged = [name for name, module in modules.items() if is_top(module)]
    if len(flagged) == 1:
        return flagged[0]
    placed = [name for name, module in modules.items()
              if any("NEXTPNR_BEL" in cell.get("attributes", {}) for cell in module.get("cells", {}).values())]
    if len(placed) == 1:
        return placed[0]
    fail(f"{source} has {len(flagged)} modules marked top and {len(placed)} with placed cells")


def device_size(module, sites):
    columns = max(x for x, _ in sites) + 1
    rows = max(y for _, y in sites) + 1

    # Widen the grid with the routed wires, because they reach tiles that hold no cell
    for net in module.get("netnames", {}).values():
        routing = net.get("attributes", {}).get("ROUTING", "")
        for match in WIRE.finditer(routing):
            columns = max(columns, int(match.group(1)) + 1)
            rows = max(rows, int(match.group(2)) + 1)
    return columns, rows


def text_width(text):
    return len(text) * ADVANCE - SCALE


def draw_text(pixels, width, left, top, text, value):
    for position, character in enumerate(text.upper()):
        glyph = FONT.get(character)
        if glyph is None:
            fail(f"no glyph for {character!r} in {text!r}")
        for row, bits in enumerate(glyph):
            for column in range(5):
                if bits & (0x10 >> column):
                    x = left + position * ADVANCE + column * SCALE
                    y = top + row * SCALE
                    for line in range(y, y + SCALE):
                        pixels[line * width + x:line * width + x + SCALE] = bytes([value]) * SCALE


def fill(pixels, width, left, top, right, bottom, value):
    for row in range(top, bottom):
        pixels[row * width + left:row * width + right] = bytes([value]) * (right - left)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


def main():
    parser = argparse.ArgumentParser(description="Draw a routed nextpnr-ecp5 design coloured by unit")
    parser.add_argument("routed", help="JSON written by nextpnr-ecp5 --write")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--limit", type=int, default=200_000, help="largest PNG in bytes")
    arguments = parser.parse_args()

    # Load the routed design
    source = Path(arguments.routed)
    if not source.is_file():
        fail(f"no file {source}")
    print(f"placement_png: reading {source}")
    try:
        design = json.loads(source.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {source}: {error}")
    top = top_module(design, source)
    module = design["modules"][top]
    cells = module.get("cells", {})
    if not cells:
        fail(f"module {top} has no cells")

    # Sort every cell into its tile and unit
    tiles = {}
    counts = Counter()
    unmatched = []
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel is None:
            fail(f"cell {name} has no NEXTPNR_BEL, so the design is not placed")
        site = BEL.match(bel)
        if not site:
            fail(f"cell {name} has a BEL that cannot be parsed: {bel!r}")
        unit = unit_of(name, cell.get("type", ""))
        if unit == "other":
            unmatched.append(name)
        counts[unit] += 1
        tiles.setdefault((int(site.group(1)), int(site.group(2))), Counter())[unit] += 1
    columns, rows = device_size(module, tiles)
    print(f"placement_png: {len(cells)} placed cells of module {top} in {len(tiles)} tiles "
          f"of a {columns} x {rows} grid")
    if unmatched:
        print(f"placement_png: {len(unmatched)} cells match no unit, for example "
              + ", ".join(sorted(unmatched)[:3]))

    # Print where each unit lies, over the middle 80% of its cells in each direction
    print(f"placement_png: {'unit':24} {'columns':>9} {'rows':>9} {'centre':>9}")
    for unit in sorted(counts, key=lambda name: -counts[name]):
        xs = sorted(x for (x, y), found in tiles.items() for _ in range(found[unit]))
        ys = sorted(y for (x, y), found in tiles.items() for _ in range(found[unit]))
        if not xs:
            continue
        low, high = len(xs) // 10, (len(xs) * 9) // 10 - (1 if len(xs) >= 10 else 0)
        print(f"placement_png: {unit:24} {xs[low]:4d}-{xs[high]:<4d} {ys[low]:4d}-{ys[high]:<4d} "
              f"{sum(xs) // len(xs):4d},{sum(ys) // len(ys):<4d}")

    # Lay out the title, the grid and the legend
    margin = 10
    pitch = (arguments.width - 2 * margin) // columns
    if pitch < 2:
        fail(f"--width {arguments.width} leaves less than 2 pixels a tile")
    square = pitch - 1
    grid_left = (arguments.width - columns * pitch) // 2
    grid_top = margin + LINE + margin
    legend = [(unit, colour) for unit, colour in UNITS if counts[unit] or unit != "other"]
    label = max(len(unit) for unit, _ in legend) + 1
    entry = LINE + 8 + (label + 7) * ADVANCE
    grid_width = columns * pitch
    per_row = max(1, (grid_width + 3 * ADVANCE) // (entry + 3 * ADVANCE))
    legend_rows = -(-len(legend) // per_row)
    legend_top = grid_top + rows * pitch + margin + 4
    title = f"placement by unit, {len(cells):,} cells, {columns} x {rows} tiles"
    if grid_left + max(text_width(title), entry) > arguments.width - margin:
        fail(f"--width {arguments.width} is too narrow for the title and the legend")
    width = arguments.width
    height = legend_top + legend_rows * (LINE + 8) + margin

    # Colour the page, then every tile lightly, then the used ones by their main unit
    palette = [PAGE, TILE, INK] + [colour for _, colour in UNITS]
    value = {unit: 3 + number for number, (unit, _) in enumerate(UNITS)}
    order = {unit: number for number, (unit, _) in enumerate(UNITS)}
    pixels = bytearray(width * height)
    for y in range(rows):
        for x in range(columns):
            left, top_edge = grid_left + x * pitch, grid_top + y * pitch
            units = tiles.get((x, y))
            shade = 1
            if units:
                shade = value[min(units, key=lambda unit: (-units[unit], order[unit]))]
            fill(pixels, width, left, top_edge, left + square, top_edge + square, shade)

    # Write the title and the legend
    draw_text(pixels, width, grid_left, margin, title, 2)
    column_width = (grid_width + 3 * ADVANCE) // per_row
    for number, (unit, _) in enumerate(legend):
        left = grid_left + (number // legend_rows) * column_width
        top_edge = legend_top + (number % legend_rows) * (LINE + 8)
        fill(pixels, width, left, top_edge, left + LINE, top_edge + LINE, value[unit])
        draw_text(pixels, width, left + LINE + 8, top_edge, unit, 2)
        figure = f"{counts[unit]:,}"
        draw_text(pixels, width, left + entry - text_width(figure), top_edge, figure, 2)

    # Encode as an indexed PNG
    raw = b"".join(b"\0" + bytes(pixels[row * width:(row + 1) * width]) for row in range(height))
    png = (b"\x89PNG\r\n\x1a\n"
           + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
           + chunk(b"PLTE", b"".join(bytes(rgb) for rgb in palette))
           + chunk(b"IDAT", zlib.compress(raw, 9))
           + chunk(b"IEND", b""))
    if len(png) > arguments.limit:
        fail(f"the picture takes {len(png)} bytes, more than the limit of {arguments.limit}")
    Path(arguments.png).write_bytes(png)

    summary = ", ".join(f"{unit} {counts[unit]}" for unit, _ in UNITS if counts[unit])
    print(f"placement_png: {summary}")
    print(f"placement_png: wrote {arguments.png}, {width} x {height} pixels, {len(png)} bytes")


if __name__ == "__main__":
    main()
