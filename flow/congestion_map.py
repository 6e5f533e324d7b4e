"""Heat map of global-route overflow from the router's congestion report, as a PNG."""

import argparse
import json
import re
import struct
import sys
import zlib

VIOLATION = re.compile(
    r"violation type: (\w+) congestion.*?overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
    re.S)


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("outline", help="JSON with die, core and macro boxes in um")
    parser.add_argument("png")
    parser.add_argument("--bin", type=float, default=20.0, help="bin size in um")
    parser.add_argument("--pixels", type=int, default=4, help="pixels per bin")
    args = parser.parse_args()

    text = open(args.report).read()
    violations = VIOLATION.findall(text)
    if not violations and "violation type" in text:
        sys.exit("congestion map: report lines not parsed")
    outline = json.load(open(args.outline))
    die = outline["die"]
    columns = int((die[2] - die[0]) / args.bin) + 1
    rows = int((die[3] - die[1]) / args.bin) + 1
    overflow = [0] * (columns * rows)
    total = 0
    for _kind, amount, x0, y0, x1, y1 in violations:
        x = int((float(x0) + float(x1)) / 2 / args.bin)
        y = int((float(y0) + float(y1)) / 2 / args.bin)
        overflow[y * columns + x] += int(amount)
        total += int(amount)
    peak = max(overflow) or 1

    # Grey die, darker core and macros, overflow from yellow to red
    scale = args.pixels
    width, height = columns * scale, rows * scale
    pixels = bytearray([235] * (width * height * 3))
    def fill(box, colour):
        x0, y0, x1, y1 = (int(v / args.bin * scale) for v in box)
        for y in range(max(0, y0), min(height, y1)):
            top = height - 1 - y
            for x in range(max(0, x0), min(width, x1)):
                pixels[(top * width + x) * 3:(top * width + x) * 3 + 3] = bytes(colour)
    fill(outline["core"], (205, 205, 205))
    for box in outline.get("macros", []):
        fill(box, (120, 140, 170))
    for box in outline.get("keepouts", []):
        fill(box, (170, 200, 170))
    for index, amount in enumerate(overflow):
        if amount:
            y, x = divmod(index, columns)
            level = amount / peak
            fill((x * args.bin, y * args.bin, (x + 1) * args.bin, (y + 1) * args.bin),
                 (255, int(220 * (1 - level)), 0))
    write_png(args.png, pixels, width, height)
    print(f"congestion map: {len(violations)} congested cells, total overflow {total}, "
          f"peak {peak} in a {args.bin:g} um bin, {args.png}")


if __name__ == "__main__":
    main()
