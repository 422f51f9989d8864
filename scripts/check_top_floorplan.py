"""Hold the top's floorplan and placement to the tile grid, pins, strips and scan.

Run as: openroad -python -exit scripts/check_top_floorplan.py FLOORPLAN_ODB PLACED_ODB
"""

import re
import sys

import odb

GRID_UM = 8.64
CHANNEL_UM = (3.0, 10.0)
ASPECT_RATIO = (1.0, 1.2)
TOP_SIGNAL_LAYER = 7
SUPPLY_LAYERS = ("M8", "M9")
FACING = {"out": "in", "in": "out", "pass_out": "pass_in", "pass_in": "pass_out"}
STRIP_OF_MODULE = {"u_sample_edge": "west", "u_result_edge": "east", "u_sequencer": "south",
                   "u_loader": "south", "u_reg_port": "south"}
WEST_PINS = re.compile(r"^sample_")
EAST_PINS = re.compile(r"^result_")
SOUTH_PINS = re.compile(r"^(clk|rst_n|cfg_clk|cfg_rst_n|reg_\w+|scan_\w+)(\[\d+\])?$")
CHANNEL_CELLS = re.compile(r"^(BUF|INV|TIE|TAPCELL)")
RESET_SYNCHRONIZERS = ("u_reset_sync/", "u_cfg_reset_sync/")

misses = []


def miss(message):
    misses.append(message)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def on_grid(value, dbu):
    step = round(GRID_UM * dbu)
    return value % step == 0


def iterm_center(inst, name):
    box = inst.findITerm(name).getBBox()
    return box.xCenter(), box.yCenter()


def tiles(block):
    found = {}
    for row in range(4):
        for column in range(4):
            inst = block.findInst(f"u_tile_{row}_{column}")
            if inst is None or inst.getMaster().getName() != "cgra_tile":
                miss(f"tile ({row},{column}) is missing")
                continue
            found[row, column] = inst
    return found


def check_grid(block, dbu, grid):
    if len(grid) < 16:
        return
    side = grid[0, 0].getMaster().getWidth()
    x0, y0 = grid[0, 0].getLocation()
    pitch = grid[0, 1].getLocation()[0] - x0
    channel = (pitch - side) / dbu
    if not on_grid(pitch, dbu) or not on_grid(x0, dbu) or not on_grid(y0, dbu):
        miss(f"tile origin ({x0 / dbu}, {y0 / dbu}) or pitch {pitch / dbu} um is off the {GRID_UM} um grid")
    if not CHANNEL_UM[0] <= channel <= CHANNEL_UM[1]:
        miss(f"channel is {channel:.2f} um, outside {CHANNEL_UM[0]} to {CHANNEL_UM[1]} um")
    for (row, column), inst in grid.items():
        if inst.getOrient() != "R0":
            miss(f"tile ({row},{column}) is {inst.getOrient()}, not R0")
        if tuple(inst.getLocation()) != (x0 + column * pitch, y0 + row * pitch):
            miss(f"tile ({row},{column}) is at {inst.getLocation()}, off the grid")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            miss(f"tile ({row},{column}) is not fixed ({inst.getPlacementStatus()})")
    print(f"grid: tile {side / dbu:.2f} um, pitch {pitch / dbu:.2f} um, channel {channel:.2f} um")


def check_facing(grid):
    if len(grid) < 16:
        return
    for (row, column), inst in grid.items():
        for bit in range(32):
            for near, far in FACING.items():
                if column < 3:
                    east = iterm_center(inst, f"east_{near}[{bit}]")[1]
                    west = iterm_center(grid[row, column + 1], f"west_{far}[{bit}]")[1]
                    if east != west:
                        miss(f"east_{near}[{bit}] of ({row},{column}) and west_{far}[{bit}] "
                             f"of ({row},{column + 1}) differ in y")
                if row < 3:
                    north = iterm_center(inst, f"north_{near}[{bit}]")[0]
                    south = iterm_center(grid[row + 1, column], f"south_{far}[{bit}]")[0]
                    if north != south:
                        miss(f"north_{near}[{bit}] of ({row},{column}) and south_{far}[{bit}] "
                             f"of ({row + 1},{column}) differ in x")


def check_die(block, dbu):
    die = block.getDieArea()
    ratio = max(die.dx(), die.dy()) / min(die.dx(), die.dy())
    if not ASPECT_RATIO[0] <= ratio <= ASPECT_RATIO[1]:
        miss(f"die aspect ratio is {ratio:.3f}")
    print(f"die: {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, aspect ratio {ratio:.3f}")


def check_pins(block, grid):
    die = block.getDieArea()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            miss(f"pin {name} is not placed")
            continue
        box = boxes[0]
        if box.getTechLayer().getRoutingLevel() > TOP_SIGNAL_LAYER:
            miss(f"pin {name} is on {box.getTechLayer().getName()}")
        if box.xMin() == die.xMin():
            edge = "west"
        elif box.xMax() == die.xMax():
            edge = "east"
        elif box.yMin() == die.yMin():
            edge = "south"
        else:
            edge = "north"
        wanted = "west" if WEST_PINS.match(name) else "east" if EAST_PINS.match(name) else \
            "south" if SOUTH_PINS.match(name) else None
        if edge != wanted:
            miss(f"pin {name} is on the {edge} edge, not the {wanted}")
        lane = re.match(r"^(sample|result)_data\[(\d+)\]$", name)
        if lane and len(grid) == 16:
            row, bit = divmod(int(lane.group(2)), 32)
            tile, tile_pin = (grid[row, 0], f"west_in[{bit}]") if lane.group(1) == "sample" \
                else (grid[row, 3], f"east_out[{bit}]")
            if (box.yMin() + box.yMax()) // 2 != iterm_center(tile, tile_pin)[1]:
                miss(f"pin {name} does not face {tile.getName()}/{tile_pin}")


def check_layers(db, block):
    tech = db.getTech()
    top = block.getMaxRoutingLayer()
    if top < 1:
        miss("no signal routing layers are set in the database")
    elif top != TOP_SIGNAL_LAYER:
        miss(f"signal routing ends on {tech.findRoutingLayer(top).getName()}, not M{TOP_SIGNAL_LAYER}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer() is not None and box.getTechLayer().getName() in SUPPLY_LAYERS:
                    miss(f"signal net {net.getName()} has a wire on {box.getTechLayer().getName()}")


def strip_boxes(block):
    boxes = {}
    for region in block.getRegions():
        boundaries = region.getBoundaries()
        if boundaries:
            boxes[region.getName()] = boundaries[0]
    for strip in ("west", "east", "south"):
        if strip not in boxes:
            miss(f"strip {strip} has no placement region")
    return boxes


def check_strips(boxes, grid):
    if len(grid) < 16 or len(boxes) < 3:
        return
    west_edge = grid[0, 0].getBBox().xMin()
    east_edge = grid[0, 3].getBBox().xMax()
    south_edge = grid[0, 0].getBBox().yMin()
    if boxes["west"].xMax() > west_edge:
        miss("west strip reaches under column 0")
    if boxes["east"].xMin() < east_edge:
        miss("east strip reaches under column 3")
    if boxes["south"].yMax() > south_edge:
        miss("south strip reaches under row 0")


def inside(box, inst):
    cell = inst.getBBox()
    return box.xMin() <= cell.xMin() and cell.xMax() <= box.xMax() and \
        box.yMin() <= cell.yMin() and cell.yMax() <= box.yMax()


def check_placement(block, boxes, grid):
    tile_boxes = [inst.getBBox() for inst in grid.values()]
    strays = {}
    scan, plain = 0, []
    taps = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        name = inst.getName()
        if not inst.isPlaced():
            miss(f"{name} is not placed")
            continue
        if master.getType() == "CORE_WELLTAP":
            taps += 1
        if re.match(r"^(DFF|SDF)", master.getName()):
            if master.getName().startswith("SDFH"):
                scan += 1
            elif not name.startswith(RESET_SYNCHRONIZERS):
                plain.append(f"{name} ({master.getName()})")
        cell = inst.getBBox()
        for box in tile_boxes:
            if cell.xMin() < box.xMax() and box.xMin() < cell.xMax() and \
                    cell.yMin() < box.yMax() and box.yMin() < cell.yMax():
                miss(f"{name} overlaps a tile")
        if CHANNEL_CELLS.match(master.getName()):
            continue
        strip = STRIP_OF_MODULE.get(name.split("/")[0])
        if strip and strip in boxes and not inside(boxes[strip], inst):
            miss(f"{name} stands outside the {strip} strip")
        if not any(inside(box, inst) for box in boxes.values()):
            strays[master.getName()] = strays.get(master.getName(), 0) + 1
    for master, count in sorted(strays.items()):
        miss(f"{count} {master} in the channels, which hold only buffers")
    for line in plain[:10]:
        miss(f"flop without scan: {line}")
    if taps == 0:
        miss("no tap cells")
    print(f"scan: {scan} scan flops, {len(plain)} plain flops outside the reset synchronizers")


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    db, block = load(sys.argv[1])
    dbu = block.getDbUnitsPerMicron()
    grid = tiles(block)
    check_grid(block, dbu, grid)
    check_facing(grid)
    check_die(block, dbu)
    check_pins(block, grid)
    check_layers(db, block)
    check_strips(strip_boxes(block), grid)

    db, block = load(sys.argv[2])
    grid = tiles(block)
    check_grid(block, dbu, grid)
    check_facing(grid)
    boxes = strip_boxes(block)
    check_layers(db, block)
    check_placement(block, boxes, grid)

    for message in misses:
        print(f"MISS {message}")
    if misses:
        print(f"check_top_floorplan: {len(misses)} misses")
        return 1
    print("check_top_floorplan: clean")
    return 0


if __name__ == "__main__":
    sys.exit(main())
