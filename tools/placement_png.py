#!/usr/bin/env python3
# Placement picture from a nextpnr SVG

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

RECT = re.compile(r'<rect x="(-?[\d.]+)" y="(-?[\d.]+)" width="(-?[\d.]+)" height="(-?[\d.]+)" '
                  r'stroke="(#[0-9A-Fa-f]{3,6})" fill="(#[0-9A-Fa-f]{3,6}|none)"/>')
VIEW = re.compile(r'viewBox="0 0 ([\d.]+) ([\d.]+)"')


def colour(text):
    text = text.lstrip("#")
    if len(text) == 3:
        text = "".join(character * 2 for character in text)
    return tuple(int(text[i:i + 2], 16) for i in (0, 2, 4))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


def main():
    parser = argparse.ArgumentParser(description="Draw nextpnr's placement SVG as a small PNG")
    parser.add_argument("svg")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--limit", type=int, default=200_000, help="largest PNG in bytes")
    arguments = parser.parse_args()

    # Read the outline and the cell rectangles
    text = Path(arguments.svg).read_text()
    view = VIEW.search(text)
    if not view:
        sys.exit(f"placement_png: no viewBox in {arguments.svg}")
    scale = arguments.width / float(view.group(1))
    width, height = arguments.width, int(float(view.group(2)) * scale) + 1
    rectangles = RECT.findall(text)
    if not rectangles:
        sys.exit(f"placement_png: no rectangles in {arguments.svg}")

    # Shade every site lightly and mark the used ones, at least two pixels wide
    palette = [(255, 255, 255), (232, 232, 232)]
    index = {rgb: number for number, rgb in enumerate(palette)}
    pixels = bytearray(width * height)
    used = 0
    for filled in (False, True):
        for x, y, w, h, stroke, fill in rectangles:
            if (fill != "none") != filled:
                continue

            # Edge I/O sites are drawn with negative widths
            x, y, w, h = float(x), float(y), float(w), float(h)
            x, w = (x + w, -w) if w < 0 else (x, w)
            y, h = (y + h, -h) if h < 0 else (y, h)
            left, top = max(0, int(x * scale)), max(0, int(y * scale))
            right = min(width - 1, max(left + filled, int((x + w) * scale)))
            bottom = min(height - 1, max(top + filled, int((y + h) * scale)))
            value = 1
            if filled:
                used += 1
                rgb = tuple(channel // 2 for channel in colour(stroke))
                value = index.setdefault(rgb, len(palette))
                if value == len(palette):
                    palette.append(rgb)
            for row in range(top, bottom + 1):
                pixels[row * width + left:row * width + right + 1] = bytes([value]) * (right - left + 1)
    if len(palette) > 256:
        sys.exit("placement_png: more than 256 colours")

    # Write an indexed PNG
    raw = b"".join(b"\0" + bytes(pixels[row * width:(row + 1) * width]) for row in range(height))
    png = (b"\x89PNG\r\n\x1a\n"
           + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
           + chunk(b"PLTE", b"".join(bytes(rgb) for rgb in palette))
           + chunk(b"IDAT", zlib.compress(raw, 9))
           + chunk(b"IEND", b""))
    Path(arguments.png).write_bytes(png)
    print(f"placement_png: {len(rectangles)} rectangles, {used} used sites, "
          f"{width} x {height} pixels, {len(png)} bytes in {arguments.png}")
    if len(png) > arguments.limit:
        sys.exit(f"placement_png: {arguments.png} is larger than {arguments.limit} bytes")


if __name__ == "__main__":
    main()
