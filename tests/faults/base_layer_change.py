# ----------------------------------------------------------------------------
# base_layer_change.py   A poly shape added to a layout's GDS
# ----------------------------------------------------------------------------
#
# Usage: klayout -zz -r tests/faults/base_layer_change.py -rd gds=FILE

import sys

import klayout.db as db

gds_file = globals().get('gds')
if not gds_file:
    sys.exit('base_layer_change.py: give -rd gds=FILE')

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
poly = layout.layer(66, 20)
box = top.bbox()
centre = box.center()
top.shapes(poly).insert(db.Box(centre.x, centre.y, centre.x + 150, centre.y + 500))
layout.write(gds_file)
print(f'base_layer_change: a poly box at ({centre.x}, {centre.y}) in {gds_file}')
