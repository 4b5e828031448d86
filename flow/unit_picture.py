#!/usr/bin/env python3
"""Placement picture with each register colored by its unit."""

import re
import struct
import sys
import zlib
from pathlib import Path

import numpy

WIDTH = 700
UNITS = [
    ("front ends", ("u_fe_l.", "u_fe_r."), (230, 60, 60)),
    ("labelers", ("u_lab_l.", "u_lab_r."), (240, 150, 40)),
    ("stereo", ("u_stereo.",), (220, 220, 50)),
    ("indexer", ("u_index.",), (60, 170, 240)),
    ("pose solver", ("u_pose.",), (80, 210, 90)),
    ("result sender", ("u_res.", "u_release."), (200, 90, 220)),
    ("load port", ("u_load.",), (255, 255, 255)),
    ("configuration", ("u_cfg.", "u_status.", "u_rst_"), (150, 110, 70)),
]
SPARE = (255, 0, 255)
OTHER = (90, 90, 90)
MACRO = (170, 170, 170)


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: unit_picture.py PLACED.def OUT.png MACRO.lef...")
    def_text = Path(sys.argv[1]).read_text()
    sizes = macro_sizes(sys.argv[3:])

    # Read the outline and the placed components
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", def_text).groups()]
    die_width = (die[2] - die[0]) / dbu
    die_height = (die[3] - die[1]) / dbu
    scale = WIDTH / die_width
    height = int(round(die_height * scale))
    pixels = numpy.zeros((height, WIDTH, 3), dtype=numpy.uint8)
    section = def_text[def_text.index("\nCOMPONENTS"):def_text.index("END COMPONENTS")]
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
    counts = {name: 0 for name, _, _ in UNITS}
    macros = []
    spares = []
    for record in section.split(";"):
        found = pattern.search(record)
        if not found:
            continue
        instance, master, x, y, _ = found.groups()
        instance = instance.replace("\\", "")
        x = int(x) / dbu * scale
        y = height - 1 - int(y) / dbu * scale
        if master in sizes:
            macros.append((x, y, sizes[master]))
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        column = min(WIDTH - 1, max(0, int(x)))
        row = min(height - 1, max(0, int(y)))

        # Mark the spare cells larger, so that each group shows as a dot
        if instance.startswith("spare_"):
            spares.append((row, column))
            continue
        color = OTHER
        if master.startswith(("SDF", "DFF", "ICG")):
            for name, prefixes, unit_color in UNITS:
                if instance.startswith(prefixes):
                    color = unit_color
                    counts[name] += 1
                    break
        if color != OTHER or not pixels[row, column].any():
            pixels[row, column] = color

    for row, column in spares:
        pixels[max(0, row - 1):row + 2, max(0, column - 1):column + 2] = SPARE

    # Draw the macros over the cells
    for x, y, (macro_width, macro_height) in macros:
        left = int(x)
        right = int(x + macro_width * scale)
        top = int(y - macro_height * scale)
        bottom = int(y)
        pixels[max(0, top):bottom + 1, max(0, left):right + 1] = MACRO
        pixels[max(0, top):bottom + 1, [max(0, left), min(WIDTH - 1, right)]] = (40, 40, 40)
        pixels[[max(0, top), min(height - 1, bottom)], max(0, left):right + 1] = (40, 40, 40)

    write_png(sys.argv[2], pixels)
    for name, _, color in UNITS:
        print(f"unit_picture: {name} in rgb{color}, {counts[name]} registers and clock gates")
    print(f"unit_picture: spare cells in rgb{SPARE}, {len(spares)} cells")
    print(f"unit_picture: {len(macros)} macros, wrote {sys.argv[2]} ({WIDTH} x {height})")


if __name__ == "__main__":
    main()
