#!/usr/bin/env python3
"""Draws a placed DEF as a small PNG, each cell coloured by its unit."""

import argparse
import os
import re
import struct
import zlib

UNITS = [
    ("u_trk/u_frame_writer/", (230, 159, 0)),
    ("u_trk/u_filter/", (240, 228, 66)),
    ("u_trk/u_labeler/", (86, 180, 233)),
    ("u_trk/u_watershed/", (0, 114, 178)),
    ("u_trk/u_stats/", (0, 158, 115)),
    ("u_trk/u_tracker/", (204, 121, 167)),
    ("u_trk/", (150, 150, 200)),
    ("u_ingest/", (213, 94, 0)),
    ("u_afe_fifo/", (255, 140, 100)),
    ("", (200, 200, 200)),
]
BACKGROUND = (20, 20, 28)
CORE = (45, 45, 60)
MEMORY = (110, 110, 110)
EDGE = (255, 255, 255)
FENCE = (255, 60, 60)


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section):
        cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units))
    regions = text[text.index("\nREGIONS"):text.index("END REGIONS")] if "\nREGIONS" in text else ""
    fences = [[int(v) / units for v in box]
              for box in re.findall(r"- TRK(?:_FRAME)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", regions)]
    return die, cells, fences


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--um-per-pixel", type=float, default=4.0)
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef")
    memories = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    sizes = macro_sizes([os.path.join(platform, "sg13g2_stdcell.lef")]
                        + [os.path.join(memories, name) for name in os.listdir(memories) if name.endswith(".lef")])
    die, cells, fences = read_def(args.def_file)
    scale = args.um_per_pixel
    width = int((die[2] - die[0]) / scale) + 1
    height = int((die[3] - die[1]) / scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x0, y0, x1, y1, colour):
        for y in range(max(0, int(y0 / scale)), min(height, int(y1 / scale) + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, int(x0 / scale)), min(width, int(x1 / scale) + 1)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    def outline(x0, y0, x1, y1, colour):
        fill(x0, y0, x1, y0, colour)
        fill(x0, y1, x1, y1, colour)
        fill(x0, y0, x0, y1, colour)
        fill(x1, y0, x1, y1, colour)

    fill(10.0, 11.0, die[2] - 10.0, die[3] - 11.0, CORE)
    for name, master, x, y in cells:
        if master.startswith("RM_IHPSG13"):
            w, h = sizes[master]
            fill(x, y, x + w, y + h, MEMORY)
            outline(x, y, x + w, y + h, EDGE)
            continue
        if master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        w, h = sizes.get(master, (1.0, 3.78))
        colour = next(colour for prefix, colour in UNITS if name.startswith(prefix))
        fill(x, y, x + w, y + h, colour)
    for fence in fences:
        outline(*fence, FENCE)
    write_png(args.png_file, pixels, width, height)


if __name__ == "__main__":
    main()
