#!/usr/bin/env python3
"""Writes the routing of named nets of a DEF again as one tree of paths.

The same wires and vias are kept. Each path starts on a point that an earlier
path reached, on the layer it reached it on, and every via is written inside a
path, so a reader that joins paths by their start points finds the whole net.
Usage: def_wire_tree.py IN.def OUT.def NET...
"""

import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
ITEM = re.compile(r"\(\s*[^)]*\)|[A-Za-z_][\w]*")


def via_layers(name):
    """The two routing layers that a via joins, from the kit's via names."""
    match = re.match(r"(Top)?Via(\d)", name)
    if not match:
        raise ValueError("unknown via %s" % name)
    number = int(match.group(2))
    if match.group(1):
        return ("Metal5", "TopMetal1") if number == 1 else ("TopMetal1", "TopMetal2")
    return ("Metal%d" % number, "Metal%d" % (number + 1))


def parse_paths(text):
    """Edges of the net: wires as (layer, a, b) and vias as (name, lower node, upper node)."""
    edges = []
    for path in re.split(r"\bNEW\b", text):
        words = ITEM.findall(path)
        if not words:
            continue
        if words[0] == "ROUTED":
            words = words[1:]
        layer = words[0]
        current = None
        for word in words[1:]:
            if word.startswith("("):
                match = POINT.match(word)
                x = current[0] if match.group(1) == "*" else int(match.group(1))
                y = current[1] if match.group(2) == "*" else int(match.group(2))
                point = (x, y)
                if current is not None and point != current:
                    edges.append(("wire", (layer,) + current, (layer,) + point))
                current = point
            else:
                lower, upper = via_layers(word)
                other = upper if layer == lower else lower
                if layer not in (lower, upper):
                    raise ValueError("via %s on %s" % (word, layer))
                edges.append((word, (layer,) + current, (other,) + current))
                layer = other
    return edges


def tree_paths(edges):
    """Paths of the tree from the first node, each starting on a node already written."""
    links = {}
    for index, (kind, a, b) in enumerate(edges):
        links.setdefault(a, []).append(index)
        links.setdefault(b, []).append(index)
    used = set()
    starts = [edges[0][1]]
    paths = []
    while starts:
        node = starts.pop(0)
        free = [index for index in links[node] if index not in used]
        if not free:
            continue
        path = [node[0], node[1:]]
        while True:
            free = [index for index in links[node] if index not in used]
            if not free:
                break
            index = free[0]
            used.add(index)
            kind, a, b = edges[index]
            following = b if a == node else a
            if kind == "wire":
                path.append(following[1:])
            else:
                path.append(kind)
            if len(free) > 1:
                starts.append(node)
            node = following
        paths.append(path)
    if len(used) != len(edges):
        raise ValueError("%d of %d wires and vias are not joined to the rest" % (len(edges) - len(used), len(edges)))
    return paths


def write_paths(paths):
    lines = []
    for number, path in enumerate(paths):
        words = [path[0]]
        previous = None
        for item in path[1:]:
            if isinstance(item, tuple):
                x = "*" if previous and previous[0] == item[0] else str(item[0])
                y = "*" if previous and previous[1] == item[1] else str(item[1])
                words.append("( %s %s )" % (x, y))
                previous = item
            else:
                words.append(item)
        lines.append(("+ ROUTED " if number == 0 else "NEW ") + " ".join(words))
    return "\n      ".join(lines)


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: def_wire_tree.py IN.def OUT.def NET...")
    text = open(sys.argv[1]).read()
    nets = text.index("\nNETS ")
    for name in sys.argv[3:]:
        start = text.find("\n    - %s " % name, nets)
        if start < 0:
            sys.exit("wire tree: no net %s" % name)
        end = text.index(";", start)
        block = text[start:end]
        routed = block.find("+ ROUTED")
        if routed < 0 or re.search(r"\b(RECT|VIRTUAL|MASK|SHAPE|STYLE)\b|\+ (FIXED|COVER|NOSHIELD)", block[routed:]):
            sys.exit("wire tree: net %s has no routing or routing this script does not read" % name)
        edges = parse_paths(block[routed + len("+ ROUTED"):])
        rewritten = block[:routed] + write_paths(tree_paths(edges)) + " "
        check = parse_paths(rewritten[routed + len("+ ROUTED"):])
        if sorted(map(sorted_edge, check)) != sorted(map(sorted_edge, edges)):
            sys.exit("wire tree: net %s changed its wires" % name)
        text = text[:start] + rewritten + text[end:]
        print("wire tree: %s, %d wires and vias in %d paths" % (name, len(edges), len(tree_paths(edges))))
    with open(sys.argv[2], "w") as handle:
        handle.write(text)


def sorted_edge(edge):
    kind, a, b = edge
    return (kind,) + tuple(sorted([a, b]))


if __name__ == "__main__":
    main()
