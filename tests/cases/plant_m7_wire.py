import sys

import klayout.db as db

source, target = sys.argv[1:]
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
centre = round((0.016 + 3 * 0.192) / layout.dbu)
half = round(0.016 / layout.dbu)
top.shapes(layout.layer(70, 0)).insert(db.Box(centre - half, round(5.0 / layout.dbu), centre + half, round(9.0 / layout.dbu)))
layout.write(target)
