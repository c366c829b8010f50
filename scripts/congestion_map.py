"""Congestion map of a global route, as a PNG.

Reads the router's congestion report (each gcell edge over its adjusted
capacity, with its box and 'usage - capacity') and the layout's DEF for the
die and the macros. Macros are drawn grey, and each pixel is coloured by the
tracks over capacity in the gcells under it, from yellow (1) to dark red (the
report's largest). Prints the totals that the picture shows.
"""

import argparse
import re
import struct
import sys
import zlib


def read_layout(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA\s*\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\d+)\s+(\d+)", text).groups()]
    macros = []
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(RM_IHPSG13_\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(\d+)\s+(\d+)\s*\)\s+(\S+)", text):
        macros.append((name, master, int(x) / units, int(y) / units, orient))
    return die, macros


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_congestion(path):
    boxes = []
    with open(path) as handle:
        text = handle.read()
    for capacity, usage, x1, y1, x2, y2 in re.findall(
            r"capacity:(\d+) usage:(\d+) congestion:\d+\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
        boxes.append((int(usage) - int(capacity), float(x1), float(y1), float(x2), float(y2)))
    return boxes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=600)
    args = parser.parse_args()
    try:
        die, macros = read_layout(args.layout)
        sizes = macro_sizes(args.lef)
        boxes = read_congestion(args.report)
    except (OSError, AttributeError) as error:
        print(f"congestion map: cannot read the inputs: {error}")
        return 1
    if not boxes:
        print(f"congestion map: no congested gcell in {args.report}")
        return 1

    x0, y0, x1, y1 = die
    scale = args.width / (x1 - x0)
    width = args.width
    height = int(round((y1 - y0) * scale))
    pixels = bytearray([255] * (width * height * 3))

    def paint(bx1, by1, bx2, by2, colour):
        left = max(0, int((bx1 - x0) * scale))
        right = min(width, max(left + 1, int((bx2 - x0) * scale)))
        top = max(0, int((y1 - by2) * scale))
        bottom = min(height, max(top + 1, int((y1 - by1) * scale)))
        for row in range(top, bottom):
            for column in range(left, right):
                index = (row * width + column) * 3
                pixels[index:index + 3] = bytes(colour)

    for name, master, mx, my, orient in macros:
        if master not in sizes:
            print(f"congestion map: no LEF size for {master}")
            return 1
        mw, mh = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            mw, mh = mh, mw
        paint(mx, my, mx + mw, my + mh, (190, 190, 190))

    worst = max(box[0] for box in boxes)
    heat = {}
    for over, bx1, by1, bx2, by2 in boxes:
        heat[(bx1, by1, bx2, by2)] = heat.get((bx1, by1, bx2, by2), 0) + over
    for (bx1, by1, bx2, by2), over in sorted(heat.items(), key=lambda item: item[1]):
        share = max(0.0, min(1.0, over / max(1, worst)))
        paint(bx1, by1, bx2, by2, (255 - int(115 * share), int(220 * (1 - share)), 0))
    write_png(args.png, width, height, pixels)
    print(f"congestion map: {len(boxes)} edges over capacity by {sum(box[0] for box in boxes)} tracks in "
          f"{len(heat)} gcells, worst edge {worst} tracks, written to {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
