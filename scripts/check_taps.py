#!/usr/bin/env python3
import argparse
import csv
import os
import sys
import tomllib

# taps of each supply net (doc/layout.rst, Power grid)
WANTED = {"VDD": 4, "VDDT": 4, "VSS": 6}

# the sources are written to 1 nm
TOLERANCE_UM = 0.005

failures = 0


def result(ok, what):
    global failures
    print(f"taps: {'pass' if ok else 'FAIL'}  {what}")
    if not ok:
        failures += 1


def point(layer, x, y):
    return f"{layer} ({x:.3f}, {y:.3f})"


def read_rows(path):
    with open(path, newline="") as file:
        return list(csv.DictReader(line for line in file if not line.startswith("#")))


# Included files add up and none may set a key that another has set to another value, as sign-off
# reads them. Lists of tables are joined.
def merge(into, other, path, where=""):
    for key, value in other.items():
        name = f"{where}{key}"
        if key not in into:
            into[key] = value
        elif isinstance(into[key], dict) and isinstance(value, dict):
            merge(into[key], value, path, name + ".")
        elif isinstance(into[key], list) and isinstance(value, list) and all(isinstance(item, dict) for item in into[key] + value):
            into[key] = into[key] + value
        elif into[key] != value:
            raise ValueError(f"{path} sets {name} again, to another value")


def read_config(path, root, seen=()):
    if path in seen:
        raise ValueError(f"{path} includes itself")
    with open(os.path.join(root, path), "rb") as file:
        try:
            config = tomllib.load(file)
        except tomllib.TOMLDecodeError as error:
            raise ValueError(f"{path}: {error}")
    includes = config.pop("include", [])
    if isinstance(includes, str):
        includes = [includes]
    merged = {}
    for include in includes:
        merge(merged, read_config(include, root, seen + (path,)), include)
    merge(merged, config, path)
    return merged


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", required=True, help="pin table of the layout, from scripts/layout_pins.tcl")
    parser.add_argument("--straps", required=True, help="supply shapes of the layout, from scripts/layout_pins.tcl")
    parser.add_argument("--root", default=".", help="folder that the configurations' paths start from")
    parser.add_argument("configs", nargs="+")
    arguments = parser.parse_args()

    # layout
    taps = {net: [] for net in WANTED}
    straps = {}
    try:
        for row in read_rows(arguments.pins):
            if row["direction"] in ("power", "ground"):
                taps.setdefault(row["pin"], []).append((row["side"], row["layer"], float(row["x_um"]), float(row["y_um"])))
        for row in read_rows(arguments.straps):
            if row["shape"] == "stripe":
                box = tuple(float(row[key]) for key in ("x0_um", "y0_um", "x1_um", "y1_um"))
                straps.setdefault((row["net"], row["layer"]), []).append(box)
        layout = True
    except (OSError, KeyError, TypeError, ValueError) as error:
        layout = False
        result(False, f"layout's taps and straps read ({error})")
    if layout:
        result(True, f"layout's taps and straps read from {arguments.pins} and {arguments.straps}")
        for net, wanted in WANTED.items():
            sides = ", ".join(f"{side} {layer}" for side, layer, _, _ in taps[net])
            result(len(taps[net]) == wanted, f"layout has {len(taps[net])} taps of {net}, {wanted} wanted ({sides})")
        others = sorted(set(taps) - set(WANTED))
        result(not others, f"layout has taps of no other net ({' '.join(others) or 'none'})")

    # configurations, as sign-off reads them
    for path in arguments.configs:
        try:
            sources = read_config(path, arguments.root).get("power", {}).get("sources")
            if not isinstance(sources, dict):
                raise ValueError("no power.sources")
            read = True
        except (OSError, ValueError) as error:
            read = False
            result(False, f"{path} read with its includes ({error})")
        if not read:
            continue
        result(True, f"{path} read with its includes")
        others = sorted(set(sources) - set(WANTED))
        result(not others, f"{path} has sources of no other net ({' '.join(others) or 'none'})")

        for net, wanted in WANTED.items():
            if not isinstance(sources.get(net), list):
                given = "none given" if net not in sources else repr(sources[net])
                result(False, f"{path} has a list of sources of {net} ({given})")
                continue
            points = []
            for index, entry in enumerate(sources[net]):
                if (isinstance(entry, list) and len(entry) == 3 and isinstance(entry[0], str)
                        and all(isinstance(value, (int, float)) and not isinstance(value, bool) for value in entry[1:])):
                    points.append((entry[0], float(entry[1]), float(entry[2])))
                else:
                    result(False, f"{path} sources.{net} point {index + 1} is a layer and two numbers ({entry!r})")
            result(len(points) == wanted and len(points) == len(taps[net]) and len(sources[net]) == len(points),
                   f"{path} has {len(sources[net])} sources of {net}, {wanted} wanted, {len(taps[net])} taps in the layout")

            # each tap to the nearest source on its layer, one source a tap
            left = list(points)
            for side, layer, x, y in taps[net]:
                near = [source for source in left if source[0] == layer]
                best = min(near, key=lambda source: abs(source[1] - x) + abs(source[2] - y), default=None)
                same = best is not None and abs(best[1] - x) <= TOLERANCE_UM and abs(best[2] - y) <= TOLERANCE_UM
                if same:
                    left.remove(best)
                nearest = "" if same else f" (nearest {'none on the layer' if best is None else point(*best)})"
                result(same, f"{path} {net} {side} tap {point(layer, x, y)} is a source{nearest}")
            for source in left:
                result(False, f"{path} {net} source {point(*source)} is a tap of the layout")

            # each source on a strap of its net
            for layer, x, y in points:
                on = any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in straps.get((net, layer), []))
                result(on, f"{path} {net} source {point(layer, x, y)} lies on a {layer} strap of {net}")

    print(f"taps: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
