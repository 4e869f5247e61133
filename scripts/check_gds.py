import sys

import klayout.db as db

path, top = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(path)
cell = layout.cell(top)
if cell is None or cell.bbox().empty():
    sys.exit(f"views: FAULT {path} has no cell {top} with shapes")
box = cell.dbbox()
print(f"views: {path} cell {top}, {box.width():.2f} x {box.height():.2f} um, {layout.cells()} cells")
