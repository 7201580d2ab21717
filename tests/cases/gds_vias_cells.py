"""Writes a GDS whose top cell places one cell named as the argument, holding
the 120 x 96 nm M4 pad and the cuts of the partition's VIA45_1_2_58_58, as the
partition's stream writes it before its vias are renamed.

    python gds_vias_cells.py OUT.gds CELL
"""
import sys

import klayout.db as db

out, name = sys.argv[1:]
layout = db.Layout()
layout.dbu = 0.00025
via = layout.create_cell(name)
scale = 4  # database units of 0.25 nm per nm
for layer, boxes in {40: [(-60, -48, 60, 48)], 50: [(-60, -23, 60, 23)], 45: [(17, -12, 41, 12), (-41, -12, -17, 12)]}.items():
    for box in boxes:
        via.shapes(layout.layer(layer, 0)).insert(db.Box(*(value * scale for value in box)))
top = layout.create_cell("gds_vias_partition")
top.insert(db.CellInstArray(via.cell_index(), db.Trans(db.Vector(4000, 4000))))
layout.write(out)
