import argparse
import re
import struct
import zlib

parser = argparse.ArgumentParser(description="PNG map of a detailed route's violation report over the die.")
parser.add_argument("report", help="the router's DRC report (5_route_drc.rpt-N.rpt)")
parser.add_argument("png")
parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"), help="um")
parser.add_argument("--block", nargs=4, type=float, action="append", default=[],
                    metavar=("X0", "Y0", "X1", "Y1"), help="outline of a hardened block, um")
parser.add_argument("--pixel", type=float, default=2.0, help="um per pixel")
args = parser.parse_args()

# VIOLATION COUNT PER PIXEL
width = int(args.die[0] / args.pixel) + 1
height = int(args.die[1] / args.pixel) + 1
count = [[0] * width for _ in range(height)]
box_line = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
total = 0
with open(args.report) as report:
    for line in report:
        match = box_line.search(line)
        if not match:
            continue
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        column = min(width - 1, int((x0 + x1) / 2 / args.pixel))
        row = min(height - 1, int((y0 + y1) / 2 / args.pixel))
        count[row][column] += 1
        total += 1
if total == 0:
    raise SystemExit(f"no violation box read from {args.report}")

# COLOURS
# Blocks are grey, violations yellow (one) to red (ten or more), the rest white.
pixels = [[(255, 255, 255)] * width for _ in range(height)]
for x0, y0, x1, y1 in args.block:
    for row in range(int(y0 / args.pixel), min(height, int(y1 / args.pixel) + 1)):
        for column in range(int(x0 / args.pixel), min(width, int(x1 / args.pixel) + 1)):
            pixels[row][column] = (200, 200, 200)
for row in range(height):
    for column in range(width):
        hits = count[row][column]
        if hits:
            level = min(hits, 10) / 10.0
            pixels[row][column] = (255, int(220 * (1.0 - level)), 0)

# PNG, north up
raw = b"".join(b"\x00" + bytes(value for pixel in pixels[row] for value in pixel)
               for row in reversed(range(height)))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(args.png, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))
print(f"{total} violations drawn on {width} x {height} pixels")
