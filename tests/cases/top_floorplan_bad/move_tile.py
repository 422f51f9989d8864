"""Move tile (1,2) east by one placement site.

Run as: openroad -python -exit tests/cases/top_floorplan_bad/move_tile.py PLACED_ODB BAD_ODB
"""

import sys

import odb

SITE = 54

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
tile = block.findInst("u_tile_1_2")
x, y = tile.getLocation()
tile.setPlacementStatus("PLACED")
tile.setLocation(x + SITE, y)
tile.setPlacementStatus("FIRM")
odb.write_db(db, sys.argv[2])
