import klayout.db as kdb

layout = kdb.Layout()
layout.read(gds)  # noqa: F821 (set by klayout -rd)
top = layout.top_cell()
metal = layout.layer(19, 0)
top.shapes(metal).insert(kdb.DBox(210.0, 95.0, 211.0, 95.2))
layout.write(out)  # noqa: F821
