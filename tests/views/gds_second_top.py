import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
stray = layout.create_cell("exposure_bank_old")
stray.shapes(layout.layer_indexes()[0]).insert(db.Box(0, 0, 4000, 4000))
layout.write(sys.argv[2])
