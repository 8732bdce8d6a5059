import sys

import klayout.db as db

source, target = sys.argv[1:]
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
m2 = layout.layer(20, 0)
shape = db.Box(round(60.0 / layout.dbu), round(40.0 / layout.dbu), round(60.018 / layout.dbu), round(40.5 / layout.dbu))
if (db.Region(shape) - db.Region(top.begin_shapes_rec(m2))).is_empty():
    raise SystemExit("plant_m2_shape: the planted shape lies on existing M2")
top.shapes(m2).insert(shape)
layout.write(target)
