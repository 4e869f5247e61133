#!/usr/bin/env python3
"""Nets of an extracted SPEF whose resistor network does not join all their pins.

The pin count of every net of two or more pins, one "name count" line each from
the database, is compared with the pins that the SPEF connects, since the
extractor can leave a pin that its network misses out of the net's *CONN. A
listed net without a *D_NET is open too. Prints one net name a line and a
count on standard error, and exits 1 when a file cannot be read.
"""

import sys


def plain(name):
    """A name without the escapes, which the SPEF and the database place differently."""
    return name.replace("\\", "")


def find(parent, node):
    while parent.setdefault(node, node) != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def open_nets(path, counts):
    names = {}
    nets = 0
    found = []
    section = None
    net = None
    pins = []
    parent = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and key.startswith("*") and len(words) == 2 and key[1:].isdigit():
                names[key] = words[1]
                continue
            if key == "*D_NET":
                section = None
                net = plain(names.get(words[1], words[1]))
                pins = []
                parent = {}
                nets += 1
            elif key == "*CONN":
                section = "conn"
            elif key == "*CAP":
                section = "cap"
            elif key == "*RES":
                section = "res"
            elif key == "*END":
                roots = {find(parent, pin) for pin in pins}
                expected = counts.pop(net, 0)
                if len(roots) > 1 or len(pins) < expected:
                    found.append(net)
                section = None
                net = None
            elif section == "conn" and key in ("*I", "*P"):
                pins.append(words[1])
            elif section == "res" and len(words) >= 4:
                first = find(parent, words[1])
                second = find(parent, words[2])
                if first != second:
                    parent[first] = second
    if nets == 0:
        raise ValueError("no net in %s" % path)
    return found + sorted(counts)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: spef_open_nets.py FILE.spef PIN_COUNTS")
    try:
        counts = {}
        with open(sys.argv[2]) as handle:
            for line in handle:
                name, count = line.split()
                counts[plain(name)] = int(count)
        if not counts:
            raise ValueError("no net in %s" % sys.argv[2])
        found = open_nets(sys.argv[1], counts)
    except (OSError, ValueError) as error:
        sys.exit("open nets: %s" % error)
    for net in found:
        print(net)
    print("open nets: %d in %s" % (len(found), sys.argv[1]), file=sys.stderr)


if __name__ == "__main__":
    main()
