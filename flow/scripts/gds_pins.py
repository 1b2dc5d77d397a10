import sys

import klayout.db as db

PIN, DRAWN = 251, 0

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# A wire can stop short of the far end of its pin, and a tool that reads drawn metal
# alone would then find the pin open there.
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != PIN:
        continue
    pins = db.Region(top.shapes(index))
    drawn = layout.layer(info.layer, DRAWN)
    missing = pins - db.Region(top.begin_shapes_rec(drawn))
    top.shapes(drawn).insert(missing)
    print(f"layer {info.layer}: {pins.count()} pins, {missing.count()} pieces drawn")

# Without time stamps a rebuild at the same thread count gives the same bytes.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
