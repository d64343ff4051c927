import re
import sys
import klayout.db as kdb

gds_path = gds  # noqa: F821 (set by klayout -rd)
lef_path = lef  # noqa: F821

text = open(lef_path).read()
polygons = re.findall(r"POLYGON ([-0-9. ]+);", text)
if not polygons:
    print("GDS no outline polygon in the abstract")
    sys.exit(1)
values = [float(v) for v in polygons[0].split()]
points = list(zip(values[0::2], values[1::2]))
xs = sorted({x for x, _ in points})
ys = sorted({y for _, y in points})
if len(points) != 6 or len(xs) != 3 or len(ys) != 3:
    print(f"GDS the outline is not a notched rectangle: {points}")
    sys.exit(1)

# The notch lies between the inner corner and the bounding box's corner
# that the outline leaves out.
inner = [p for p in points if p[0] == xs[1] and p[1] == ys[1]]
missing = [(x, y) for x in (xs[0], xs[2]) for y in (ys[0], ys[2]) if (x, y) not in points]
if len(inner) != 1 or len(missing) != 1:
    print(f"GDS cannot find the notch in {points}")
    sys.exit(1)
(ix, iy), (mx, my) = inner[0], missing[0]

layout = kdb.Layout()
layout.read(gds_path)
top = layout.top_cell()
if top is None:
    print("GDS has no top cell")
    sys.exit(1)
dbu = layout.dbu
edge = 0.001
notch = kdb.Box(round((min(ix, mx) + edge) / dbu), round((min(iy, my) + edge) / dbu),
                round((max(ix, mx) - edge) / dbu), round((max(iy, my) - edge) / dbu))

# A shape whose bounding box reaches into the notch counts only where its
# area overlaps it.
count = 0
for layer in layout.layer_indexes():
    inside = kdb.Region(top.begin_shapes_rec_touching(layer, notch)) & kdb.Region(notch)
    for polygon in inside.each():
        if count < 5:
            info = layout.get_info(layer)
            print(f"GDS shape in the notch on {info.layer}/{info.datatype}: {polygon.to_dtype(dbu)}")
        count += 1

print(f"GDS top {top.name}, notch {notch.to_dtype(dbu)}, {count} shapes in it")
sys.exit(1 if count else 0)
