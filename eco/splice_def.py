#!/usr/bin/env python3
"""Splice the changed nets' wiring from the routing session's DEF into the patched DEF.

usage: splice_def.py PATCHED.def ROUTED.def CHANGED_NETS.txt OUT.def

Only the NETS entries of the changed nets are taken from ROUTED. Their connections must be those of
PATCHED, and each with two pins or more must carry wiring, or the script stops without writing OUT.
"""
import re
import sys


def nets_section(lines, path):
    try:
        start = next(i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line))
        end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    except StopIteration:
        sys.exit(f"splice: no NETS section in {path}")
    return start, end


def entries(lines, start, end, path):
    found = {}
    current = None
    for i in range(start + 1, end):
        line = lines[i]
        if current is None:
            match = re.match(r"\s*- (\S+)", line)
            if not match:
                sys.exit(f"splice: line {i + 1} of {path} starts no net: {line.strip()}")
            current = [match.group(1), i]
        if line.rstrip().endswith(";"):
            found[current[0]] = (current[1], i + 1)
            current = None
    if current is not None:
        sys.exit(f"splice: the last net of {path} has no end")
    return found


def connections(text):
    head = text.split("+ ROUTED")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    patched_path, routed_path, names_path, out_path = sys.argv[1:]
    patched = open(patched_path).read().splitlines(keepends=True)
    routed = open(routed_path).read().splitlines(keepends=True)
    names = [name.strip() for name in open(names_path) if name.strip()]
    if not names:
        sys.exit(f"splice: {names_path} names no net")

    patched_start, patched_end = nets_section(patched, patched_path)
    routed_start, routed_end = nets_section(routed, routed_path)
    patched_nets = entries(patched, patched_start, patched_end, patched_path)
    routed_nets = entries(routed, routed_start, routed_end, routed_path)

    replacement = {}
    for name in names:
        if name not in patched_nets or name not in routed_nets:
            sys.exit(f"splice: net {name} is missing from {patched_path if name not in patched_nets else routed_path}")
        first, last = patched_nets[name]
        old = "".join(patched[first:last])
        first, last = routed_nets[name]
        new = "".join(routed[first:last])
        if connections(old) != connections(new):
            sys.exit(f"splice: net {name} has other connections in {routed_path}")
        if "+ ROUTED" in old:
            sys.exit(f"splice: net {name} still has wiring in {patched_path}")
        if "+ ROUTED" not in new and len(connections(new)) > 1:
            sys.exit(f"splice: net {name} has no wiring in {routed_path}")
        replacement[patched_nets[name][0]] = (patched_nets[name][1], new)

    out = []
    i = 0
    while i < len(patched):
        if i in replacement:
            end, text = replacement[i]
            out.append(text)
            i = end
        else:
            out.append(patched[i])
            i += 1
    with open(out_path, "w") as handle:
        handle.writelines(out)
    print(f"splice: {len(replacement)} nets take their wiring from {routed_path}, "
          f"{len(patched_nets) - len(replacement)} keep that of {patched_path}")


if __name__ == "__main__":
    main()
