"""Move east_out[5] up by one M4 track.

Run as: openroad -python -exit tests/cases/floorplan_bad/move_pin.py PLACED_ODB BAD_ODB
"""

import sys

import odb

TRACK = 48

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
pin = block.findBTerm("east_out[5]").getBPins()[0]
box = pin.getBoxes()[0]
layer = box.getTechLayer()
corners = (box.xMin(), box.yMin() + TRACK, box.xMax(), box.yMax() + TRACK)
odb.dbBPin.destroy(pin)
moved = odb.dbBPin.create(block.findBTerm("east_out[5]"))
odb.dbBox.create(moved, layer, *corners)
moved.setPlacementStatus("FIRM")
odb.write_db(db, sys.argv[2])
