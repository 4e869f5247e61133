#!/usr/bin/env python3
"""DEF steps of the metal-only ECO around the routing session of its changed nets.

usage: splice_def.py hold PATCHED.def KEPT.txt OUT.def
       splice_def.py splice PATCHED.def ROUTED.def CHANGED.txt KEPT.txt OUT.def

hold: the nets named in KEPT.txt (first column), which only gain pins, have their wiring marked
fixed, so that the router keeps it and only adds branches.

splice: a changed net that was routed again takes its NETS entry from ROUTED, with no wire on Metal5
or above. A kept net keeps its entry from PATCHED, every old wire included, which ROUTED must hold
unchanged as fixed wiring, and gains the router's new wires, none on Metal5 or above. Connections
must match. The script stops without writing OUT on any difference.
"""
import re
import sys

UPPER_LAYERS = ("Metal5", "TopMetal1", "TopMetal2")
UPPER_VIAS = ("Via4", "TopVia1", "TopVia2")


def section(lines, name, path):
    try:
        start = next(i for i, line in enumerate(lines) if re.match(name + r" \d+ ;", line))
        end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + name))
    except StopIteration:
        sys.exit(f"splice: no {name} section in {path}")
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
    head = re.split(r"\+ (?:FIXED|ROUTED)\b", text)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def split_entry(text):
    """The head of a NETS entry (name, connections, properties), its fixed and its routed statements."""
    parts = re.split(r"\+ (FIXED|ROUTED)\b", text)
    head = parts[0].rstrip()
    wiring = {"FIXED": [], "ROUTED": []}
    for kind, body in zip(parts[1::2], parts[2::2]):
        body = " ".join(body.split()).rstrip(";").strip()
        wiring[kind] += [statement.strip() for statement in re.split(r"\bNEW\b", body)]
    return head, wiring["FIXED"], wiring["ROUTED"]


def element(statement, path, net):
    """One routing statement as a comparable element: a segment, a via or a patch."""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    layer = tokens[0]
    rest = [token for token in tokens[1:] if token != "TAPER"]
    numbers = []
    words = []
    for token in rest:
        if token in "()":
            continue
        if re.fullmatch(r"-?\d+|\*", token):
            numbers.append(token)
        else:
            words.append(token)
    if words == ["RECT"] and len(numbers) == 6:
        x, y, x1, y1, x2, y2 = map(int, numbers)
        return ("rect", layer, x + x1, y + y1, x + x2, y + y2)
    if len(words) == 1 and len(numbers) == 2:
        return ("via", words[0], int(numbers[0]), int(numbers[1]))
    if not words and len(numbers) == 4:
        x1, y1 = int(numbers[0]), int(numbers[1])
        x2 = x1 if numbers[2] == "*" else int(numbers[2])
        y2 = y1 if numbers[3] == "*" else int(numbers[3])
        return ("segment", layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    sys.exit(f"splice: statement of net {net} in {path} not read: {statement}")


def upper(item):
    if item[0] == "via":
        return item[1].startswith(UPPER_VIAS)
    return item[1] in UPPER_LAYERS


def read(path):
    lines = open(path).read().splitlines(keepends=True)
    start, end = section(lines, "NETS", path)
    return lines, entries(lines, start, end, path)


def names_in(path):
    return [name.strip() for name in open(path) if name.strip()]


def hold(patched_path, kept_path, out_path):
    lines, nets = read(patched_path)
    kept = sorted({line.split()[0] for line in names_in(kept_path)})
    for name in kept:
        if name not in nets:
            sys.exit(f"splice: kept net {name} is missing from {patched_path}")
        first, last = nets[name]
        for i in range(first, last):
            lines[i] = lines[i].replace("+ ROUTED", "+ FIXED")
    with open(out_path, "w") as handle:
        handle.writelines(lines)
    print(f"splice: {len(kept)} kept nets held as fixed wiring")


def splice(patched_path, routed_path, changed_path, kept_path, out_path):
    patched, patched_nets = read(patched_path)
    routed, routed_nets = read(routed_path)
    names = names_in(changed_path)
    kept = {line.split()[0] for line in names_in(kept_path)}
    if not names:
        sys.exit(f"splice: {changed_path} names no net")
    if not kept <= set(names):
        sys.exit(f"splice: {kept_path} names nets that {changed_path} does not")

    replacement = {}
    added = 0
    for name in names:
        if name not in patched_nets or name not in routed_nets:
            sys.exit(f"splice: net {name} is missing from {patched_path if name not in patched_nets else routed_path}")
        first, last = patched_nets[name]
        old = "".join(patched[first:last])
        new = "".join(routed[routed_nets[name][0]:routed_nets[name][1]])
        if connections(old) != connections(new):
            sys.exit(f"splice: net {name} has other connections in {routed_path}")
        head, old_fixed, old_routed = split_entry(old)
        _, new_fixed, new_routed = split_entry(new)
        if old_fixed:
            sys.exit(f"splice: net {name} has fixed wiring in {patched_path}")
        if any(upper(element(s, routed_path, name)) for s in new_routed):
            sys.exit(f"splice: net {name} has new wires on Metal5 or above in {routed_path}")
        if name in kept:
            if sorted(new_fixed) != sorted(old_routed):
                sys.exit(f"splice: the old wiring of net {name} changed in {routed_path}")
            if not new_routed:
                sys.exit(f"splice: net {name} gained no wire in {routed_path}")
            added += len(new_routed)
            text = head + "\n      + ROUTED " + "\n      NEW ".join(old_routed + new_routed) + " ;\n"
        else:
            if old_routed:
                sys.exit(f"splice: net {name} still has wiring in {patched_path}")
            if new_fixed:
                sys.exit(f"splice: net {name} has fixed wiring in {routed_path}")
            if not new_routed and len(connections(new)) > 1:
                sys.exit(f"splice: net {name} has no wiring in {routed_path}")
            text = new
        replacement[first] = (last, text)

    out = []
    i = 0
    while i < len(patched):
        if i in replacement:
            last, text = replacement[i]
            out.append(text)
            i = last
        else:
            out.append(patched[i])
            i += 1
    with open(out_path, "w") as handle:
        handle.writelines(out)
    print(f"splice: {len(replacement) - len(kept)} nets take their wiring from {routed_path}, "
          f"{len(kept)} keep theirs and gain {added} wires, "
          f"{len(patched_nets) - len(replacement)} keep that of {patched_path}")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "hold":
        hold(*sys.argv[2:])
    elif len(sys.argv) == 7 and sys.argv[1] == "splice":
        splice(*sys.argv[2:])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
