import sys

import klayout.db as db


def block(path, moved):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ttp")
    cell = layout.create_cell("inverter")
    metal1 = layout.layer(8, 0)
    metal2 = layout.layer(10, 0)
    via1 = layout.layer(19, 0)
    label = layout.layer(8, 25)
    cell.shapes(metal1).insert(db.Box(0, 0, 480, 3780))
    cell.shapes(label).insert(db.Text("A", db.Trans(240, 1000)))
    for column in range(4):
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(column * 2000, 0)))
    top.shapes(metal2).insert(db.Box(0, 1000, 8000, 1200))
    top.shapes(via1).insert(db.Box(100, 1000, 290, 1190))
    if moved:
        # one wire moved up by 0.5 um and one via added, as a metal-only change does
        top.shapes(metal2).insert(db.Box(0, 2500, 8000, 2700))
        top.shapes(via1).insert(db.Box(6100, 2500, 6290, 2690))
        top.shapes(label).insert(db.Text("net7", db.Trans(6200, 2600)))
    else:
        top.shapes(metal2).insert(db.Box(0, 2000, 8000, 2200))
        top.shapes(label).insert(db.Text("net7", db.Trans(6200, 2100)))
    layout.write(path)


block(sys.argv[1], False)
block(sys.argv[2], True)
