import sys

import klayout.db as db

# A stand-in for the block's GDS with three faults of the macro cells:
# fakeram7_256x32 has a shape, fakeregfile_64x64 is never placed and
# fakeregfile_32x46 is missing.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("guanabana_dpd")
ram = layout.create_cell("fakeram7_256x32")
layout.create_cell("fakeregfile_64x64")

metal = layout.layer(19, 0)
ram.shapes(metal).insert(db.Box(0, 0, 1000, 1000))
top.shapes(metal).insert(db.Box(0, 0, 10800, 10800))
top.insert(db.CellInstArray(ram.cell_index(), db.Trans(db.Point(2000, 2000))))

layout.write(sys.argv[1])
