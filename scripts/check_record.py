#!/usr/bin/env python3
"""Holds runs/signoff.csv to the recorded figures of each sign-off report."""

import csv
import json
import math
import sys

# the file keeps six significant digits
TOLERANCE = 1e-5


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: check_record.py SIGNOFF_CSV REPORT_JSON...")
    table = sys.argv[1]
    rows = {}
    try:
        with open(table) as file:
            for row in csv.DictReader(file):
                rows[(row["name"], row["figure"])] = float(row["value"])
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"record: FAIL, {table} cannot be read ({error})")

    failed = 0
    for path in sys.argv[2:]:
        try:
            report = json.load(open(path))
            name = report["name"]
            recorded = {figure: value["value"] for check in report["checks"].values()
                        for figure, value in (check.get("figures") or {}).items() if value.get("recorded")}
        except (OSError, KeyError, ValueError, AttributeError) as error:
            print(f"record: FAIL, {path} cannot be read ({error})")
            failed += 1
            continue
        if not recorded:
            print(f"record: FAIL, {path} has no recorded figure")
            failed += 1
            continue
        wrong = []
        for figure, value in sorted(recorded.items()):
            kept = rows.get((name, figure))
            if kept is None or not math.isclose(kept, value, rel_tol=TOLERANCE, abs_tol=TOLERANCE):
                wrong.append(f"{figure} {value} ({'no row' if kept is None else kept})")
        if wrong:
            print(f"record: FAIL {name}, {len(wrong)} of {len(recorded)} figures differ from {table}: "
                  + ", ".join(wrong[:5]))
            failed += 1
        else:
            print(f"record: pass {name}, {len(recorded)} figures in {table}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
