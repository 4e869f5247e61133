#!/usr/bin/env python3
"""Static drop of one supply net's strap mesh, fed at its taps alone, for sizing the straps.

Via, rail and cell resistance is left out, so the figure is a lower bound.
"""

import argparse

import numpy as np

TOP_METAL_OHMS = 0.021
METAL5_OHMS = 0.103
SUPPLY = 1.2

CORE_WIDTH = 2922.7
TRACKING_HEIGHT = 1670.8
CORE_HEIGHT = 1950.5
STRIP_HEIGHT = 279.7

# per net: current share of the block, height, taps as (edge, place)
NETS = {
    "VDDT": (0.85, TRACKING_HEIGHT, [("north", 1 / 8), ("north", 3 / 8), ("north", 5 / 8), ("north", 7 / 8)]),
    "VSS": (1.0, CORE_HEIGHT, [("south", 0.4), ("south", 0.8), ("north", 0.25), ("north", 0.75),
                               ("east", 140.0), ("west", 985.0)]),
    "VDD": (0.15, STRIP_HEIGHT, [("south", 0.3), ("south", 0.7), ("east", 85.0), ("east", 195.0)]),
}


def drop(current, height, taps, top_pitch, top_width, m5_pitch, m5_width):
    columns = int(CORE_WIDTH // top_pitch)
    rows = max(2, int(height // m5_pitch))
    row_pitch = height / rows
    xs = (np.arange(columns) + 0.5) * top_pitch
    ys = (np.arange(rows) + 0.5) * row_pitch
    across = m5_width / (METAL5_OHMS * top_pitch)
    along = top_width / (TOP_METAL_OHMS * row_pitch)
    size = columns * rows
    conductance = np.zeros((size, size))

    def join(a, b, g):
        conductance[a, a] += g
        conductance[b, b] += g
        conductance[a, b] -= g
        conductance[b, a] -= g

    for row in range(rows):
        for column in range(columns):
            node = row * columns + column
            if column + 1 < columns:
                join(node, node + 1, across)
            if row + 1 < rows:
                join(node, node + columns, along)

    for edge, place in taps:
        if edge in ("south", "north"):
            column = int(np.argmin(abs(xs - place * CORE_WIDTH)))
            node = (0 if edge == "south" else rows - 1) * columns + column
            conductance[node, node] += 2 * along
        else:
            row = int(np.argmin(abs(ys - place)))
            node = row * columns + (0 if edge == "west" else columns - 1)
            conductance[node, node] += 2 * across

    return np.linalg.solve(conductance, np.full(size, current / size)).max()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power-mw", type=float, default=64.0)
    parser.add_argument("--top-pitch", type=float, default=75.6)
    parser.add_argument("--top-width", type=float, default=10.0)
    parser.add_argument("--m5-pitch", type=float, default=30.24)
    parser.add_argument("--m5-width", type=float, nargs="+", default=[2.0, 3.0, 4.0])
    args = parser.parse_args()

    print("| Metal5 width (um) | net | drop (mV) | drop (% of 1.2 V) |")
    for m5_width in args.m5_width:
        for net, (share, height, taps) in NETS.items():
            current = share * args.power_mw * 1e-3 / SUPPLY
            volts = drop(current, height, taps, args.top_pitch, args.top_width, args.m5_pitch, m5_width)
            print(f"| {m5_width:.1f} | {net} | {volts * 1e3:.1f} | {volts / SUPPLY * 100:.2f} |")


if __name__ == "__main__":
    main()
