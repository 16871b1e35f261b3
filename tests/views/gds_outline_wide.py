import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]
box = top.bbox()
step = round(10 / layout.dbu)
top.shapes(layout.layer_indexes()[0]).insert(db.Box(box.right, box.bottom, box.right + step, box.bottom + step))
layout.write(sys.argv[2])
