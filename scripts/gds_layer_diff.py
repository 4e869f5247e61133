#!/usr/bin/env python3
"""Layer by layer difference of two GDS files of one block, as a reStructuredText table."""

import argparse
import collections
import hashlib
import os
import re
import sys

import klayout.db as db


def layer_names(path):
    names = {}
    if not path or not os.path.exists(path):
        return names
    text = open(path).read()
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<]*)</source>", text):
        match = re.match(r"\s*(\d+)/(\d+)", source)
        if match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name)
    return names


def read_top(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        sys.exit(f"gds diff: FAIL, {path} cannot be read: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            sys.exit(f"gds diff: FAIL, {path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"gds diff: FAIL, {path} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    return layout, top


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:16]


def layer_index(layout, key):
    info = db.LayerInfo(*key)
    index = layout.find_layer(info)
    return layout.insert_layer(info) if index is None else index


def texts(layout, top, index):
    found = collections.Counter()
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found[(text.string, text.x * layout.dbu, text.y * layout.dbu)] += 1
        iterator.next()
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("table", help="reStructuredText file to write")
    parser.add_argument("--top", help="top cell, when a file has more than one")
    parser.add_argument("--layers", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                        "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"),
                        help="KLayout layer properties that name each layer and datatype")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=250.0, help="tile size in um")
    parser.add_argument("--first-label", default="first")
    parser.add_argument("--second-label", default="second")
    args = parser.parse_args()

    first, first_top = read_top(args.first, args.top)
    second, second_top = read_top(args.second, args.top or first_top.name)
    names = layer_names(args.layers)

    keys = sorted({(info.layer, info.datatype) for layout in (first, second)
                   for info in layout.layer_infos()})
    if not keys:
        sys.exit("gds diff: FAIL, neither file has a layer")
    indices = [(layer_index(first, key), layer_index(second, key)) for key in keys]

    # XOR of every layer in one pass over the tiles
    processor = db.TilingProcessor()
    processor.dbu = first.dbu
    processor.threads = args.threads
    processor.tile_size(args.tile, args.tile)
    differences = []
    for number, (first_index, second_index) in enumerate(indices):
        processor.input(f"a{number}", first, first_top.cell_index(), first_index)
        processor.input(f"b{number}", second, second_top.cell_index(), second_index)
        difference = db.Region()
        differences.append(difference)
        processor.output(f"x{number}", difference)
        processor.queue(f"_output(x{number}, a{number} ^ b{number});")
    processor.execute("gds layer difference")

    rows = []
    changed = 0
    for key, (first_index, second_index), difference in zip(keys, indices, differences):
        merged = difference.merged()
        polygons = merged.count()
        area = merged.area() * first.dbu * first.dbu
        first_texts = texts(first, first_top, first_index)
        second_texts = texts(second, second_top, second_index)
        texts_changed = sum(((first_texts - second_texts) + (second_texts - first_texts)).values())
        status = "changed" if polygons or texts_changed else "unchanged"
        changed += status == "changed"
        rows.append([names.get(key, "-"), f"{key[0]}/{key[1]}", str(polygons), f"{area:.3f}",
                     str(texts_changed), status])

    header = ["layer", "GDS layer", "XOR polygons", "XOR area (um2)", "texts changed", "result"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    with open(args.table, "w") as table:
        table.write(f".. generated by scripts/gds_layer_diff.py, do not edit\n\n")
        table.write(f"Top cell ``{first_top.name}``, flattened, compared layer by layer: "
                    f"{args.first_label} ``{args.first}`` (sha256 {file_digest(args.first)}) against "
                    f"{args.second_label} ``{args.second}`` (sha256 {file_digest(args.second)}). "
                    f"{changed} of {len(rows)} layers differ.\n\n")
        table.write("\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule]) + "\n")
    print(f"gds diff: {changed} of {len(rows)} layers differ, table in {args.table}")


if __name__ == "__main__":
    main()
