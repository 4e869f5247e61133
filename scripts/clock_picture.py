#!/usr/bin/env python3
"""Draws the clk_core trees of a DEF as a PNG: trunk, tap groups and clock gates over the memories."""

import argparse
import re
import struct
import zlib

BACKGROUND = (20, 20, 28)
CORE = (45, 45, 60)
MEMORY = (95, 95, 95)
TRUNK = (255, 210, 60)
GROUP = (80, 200, 255)
LEAF = (120, 120, 170)
GATE = (240, 90, 90)
AON_TRUNK = (120, 255, 120)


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
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    cells = {}
    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        cells[name] = (master, int(x) / units, int(y) / units, orient)
    nets = {}
    section = text[text.index("\nNETS "):text.index("END NETS")]
    for block in section.split(";"):
        head = re.match(r"\s*- (\S+)", block)
        if head:
            nets[head.group(1)] = re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])
    pins = {}
    section = text[text.index("\nPINS "):text.index("END PINS")]
    for name, x, y in re.findall(r"- (\S+) \+ NET .*?\+ PLACED \( (-?\d+) (-?\d+) \)", section, re.S):
        pins[name] = (int(x) / units, int(y) / units)
    return die, cells, nets, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=1500)
    args = parser.parse_args()

    die, cells, nets, pins = read_def(args.def_file)
    sizes = macro_sizes(args.lef)
    scale = args.width / die[2]
    height = int(die[3] * scale) + 1
    image = [[BACKGROUND] * args.width for _ in range(height)]

    def plot(x, y, colour):
        column, row = int(x * scale), height - 1 - int(y * scale)
        if 0 <= column < args.width and 0 <= row < height:
            image[row][column] = colour

    def box(x0, y0, x1, y1, colour):
        for row in range(max(0, height - 1 - int(y1 * scale)), min(height, height - int(y0 * scale))):
            for column in range(max(0, int(x0 * scale)), min(args.width, int(x1 * scale) + 1)):
                image[row][column] = colour

    def line(start, end, colour, thick=0):
        (x0, y0), (x1, y1) = start, end
        steps = int(max(abs(x1 - x0), abs(y1 - y0)) * scale) + 1
        for step in range(steps + 1):
            x = x0 + (x1 - x0) * step / steps
            y = y0 + (y1 - y0) * step / steps
            for dx in range(-thick, thick + 1):
                for dy in range(-thick, thick + 1):
                    plot(x + dx / scale, y + dy / scale, colour)

    def manhattan(start, end, colour, thick=0):
        line(start, (end[0], start[1]), colour, thick)
        line((end[0], start[1]), end, colour, thick)

    box(10.08, 11.34, die[2] - 10.08, die[3] - 11.34, CORE)
    for name, (master, x, y, orient) in cells.items():
        if master in sizes:
            width, tall = sizes[master]
            box(x, y, x + width, y + tall, MEMORY)

    def centre(name):
        master, x, y, orient = cells[name]
        return (x + 2.0, y + 1.9)

    drivers = {}
    loads = {}
    for net, members in nets.items():
        for cell, pin in members:
            if cell == "PIN":
                drivers[net] = ("PIN", pin)
            elif pin in ("X", "Y", "GCLK"):
                drivers[net] = (cell, pin)
            else:
                loads.setdefault(net, []).append((cell, pin))
    driven = {}
    for net, (cell, pin) in drivers.items():
        driven[cell if cell != "PIN" else "PIN:" + pin] = net

    start = driven.get("PIN:clk_core")
    queue = [(start, pins.get("clk_core", (0.0, 0.0)))]
    seen = set()
    while queue:
        net, origin = queue.pop()
        if net in seen or net not in loads:
            continue
        seen.add(net)
        for cell, pin in loads[net]:
            if cell not in cells:
                continue
            master = cells[cell][0]
            target = centre(cell)
            if re.match(r"(trk_|aon|clock_pin)", cell) and master.startswith("sg13g2_buf"):
                manhattan(origin, target, AON_TRUNK if cell.startswith(("aon", "clock_pin")) else TRUNK, 1)
            elif cell.startswith("clock_group"):
                line(origin, target, GROUP)
            elif "slgcp" in master:
                line(origin, target, GATE)
                box(target[0] - 1, target[1] - 1, target[0] + 1, target[1] + 1, GATE)
            elif master.startswith("sg13g2_buf"):
                line(origin, target, LEAF)
            else:
                continue
            if cell in driven:
                queue.append((driven[cell], target))

    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in image)
    chunk = lambda kind, data: (struct.pack(">I", len(data)) + kind + data
                                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
    with open(args.png, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", args.width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main()
