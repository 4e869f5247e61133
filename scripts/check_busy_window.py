#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib

FIGURES = ("busy_from_ns", "busy_to_ns", "busy_cycles")

# the bench prints times to the picosecond
TOLERANCE_NS = 0.0005


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="signoff/ttp_busy.toml")
    parser.add_argument("--reference", default="signoff/ttp.toml")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--log", required=True, help="log of the bench's workload run")
    arguments = parser.parse_args()

    problems = []

    # figures of the workload run
    figures = {}
    try:
        with open(arguments.log) as file:
            text = file.read()
    except OSError as error:
        print(f"BUSY WINDOW FAIL: {error}")
        return 1
    if not re.search(r"^BENCH PASS$", text, re.M):
        problems.append(f"{arguments.log} has no BENCH PASS")
    for name in FIGURES:
        values = re.findall(rf"^FIGURE {name} (\S+)$", text, re.M)
        # the bench prints the longest window so far after each frame, so the last print holds
        if not values:
            problems.append(f"{arguments.log} prints no FIGURE {name}")
            continue
        try:
            figures[name] = float(values[-1])
        except ValueError:
            problems.append(f"FIGURE {name} {values[-1]} is no number")

    # windows of the configuration and the reference
    with open(arguments.config, "rb") as file:
        power = tomllib.load(file).get("power", {})
    with open(arguments.reference, "rb") as file:
        reference = tomllib.load(file).get("power", {})
    with open(arguments.design) as file:
        period = float(json.load(file)["clocks"][0]["period_ns"])
    for key in ("from_ns", "to_ns"):
        value = power.get(key)
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            problems.append(f"{arguments.config}: power.{key} is {value!r}, not a number")
    for key in sorted(set(power) | set(reference)):
        if key in ("from_ns", "to_ns"):
            continue
        if power.get(key) != reference.get(key):
            problems.append(f"power.{key} of {arguments.config} differs from {arguments.reference}")

    if not problems and len(figures) == len(FIGURES):
        start, stop = float(power["from_ns"]), float(power["to_ns"])
        cycles = (stop - start) / period
        print(f"bench:         {figures['busy_from_ns']:.3f} to {figures['busy_to_ns']:.3f} ns, "
              f"{figures['busy_cycles']:.0f} cycles")
        print(f"configuration: {start:.3f} to {stop:.3f} ns, {cycles:.3f} cycles of {period} ns")
        if abs(start - figures["busy_from_ns"]) > TOLERANCE_NS:
            problems.append(f"from_ns {start:.3f} is not the bench's {figures['busy_from_ns']:.3f}")
        if abs(stop - figures["busy_to_ns"]) > TOLERANCE_NS:
            problems.append(f"to_ns {stop:.3f} is not the bench's {figures['busy_to_ns']:.3f}")
        if abs(cycles - figures["busy_cycles"]) > TOLERANCE_NS / period:
            problems.append(f"the window holds {cycles:.3f} cycles, the bench's {figures['busy_cycles']:.0f}")

    for problem in problems:
        print(f"BUSY WINDOW FAIL: {problem}")
    if problems:
        return 1
    print("BUSY WINDOW PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
