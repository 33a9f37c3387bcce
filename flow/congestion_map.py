"""Draw a global route's congestion report as a PNG.

Usage: python3 flow/congestion_map.py CONGESTION_REPORT MACROS PNG [DIE_WIDTH DIE_HEIGHT NOTCH_WIDTH NOTCH_HEIGHT]

CONGESTION_REPORT is the file that global_route -congestion_report_file
writes, MACROS the outline list that flow/route_probe.tcl writes. Each
pixel is 10 um. Red marks overflow in gcells that have tracks, blue
overflow in gcells that have none on that layer, that is, wires the router
laid over a macro; grey marks the macros and tan the notch. The report's
overflow totals are printed, split the same way. The script fails if the
report has no entries it can read.
"""

import re
import struct
import sys
import zlib

SCALE = 10.0

report_path, macro_path, image_path = sys.argv[1:4]
die_width, die_height, notch_width, notch_height = (
    [float(v) for v in sys.argv[4:8]] if len(sys.argv) > 4 else [3100.0, 2900.0, 1400.0, 1550.0])
width, height = int(die_width / SCALE), int(die_height / SCALE)

text = open(report_path).read()
entry = re.compile(r"capacity:(\d+) usage:(\d+) overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
entries = entry.findall(text)
if text.count("violation type:") != len(entries):
    sys.exit(f"congestion_map: read {len(entries)} of {text.count('violation type:')} entries")
tracked = [[0] * width for _ in range(height)]
untracked = [[0] * width for _ in range(height)]
totals = {"with tracks": 0, "without tracks": 0}
for capacity, _, overflow, x0, y0, x1, y1 in entries:
    grid = untracked if int(capacity) == 0 else tracked
    totals["without tracks" if int(capacity) == 0 else "with tracks"] += int(overflow)
    for row in range(int(float(y0) / SCALE), min(height, int(float(y1) / SCALE) + 1)):
        for column in range(int(float(x0) / SCALE), min(width, int(float(x1) / SCALE) + 1)):
            grid[row][column] += int(overflow)

macros = []
for line in open(macro_path):
    fields = line.split()
    if len(fields) != 5:
        sys.exit(f"congestion_map: unreadable macro line: {line.strip()}")
    macros.append(tuple(float(v) for v in fields[1:]))

rows = []
for line in range(height):
    row = height - 1 - line
    pixels = bytearray([0])
    for column in range(width):
        x, y = column * SCALE, row * SCALE
        colour = (255, 255, 255)
        if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in macros):
            colour = (200, 200, 220)
        if x > die_width - notch_width and y < notch_height:
            colour = (240, 220, 150)
        if untracked[row][column]:
            colour = (0, 0, min(255, 100 + 20 * untracked[row][column]))
        if tracked[row][column]:
            colour = (min(255, 120 + 30 * tracked[row][column]), 0, 0)
        pixels += bytes(colour)
    rows.append(bytes(pixels))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(image_path, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(b"".join(rows))))
    image.write(chunk(b"IEND", b""))
print(f"congestion_map: {len(entries)} congested gcells, overflow {totals['with tracks']} with tracks, "
      f"{totals['without tracks']} without; wrote {image_path}")
