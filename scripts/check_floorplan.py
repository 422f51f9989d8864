"""Hold a placed tile to its floorplan and scan targets.

Run as: openroad -python -exit scripts/check_floorplan.py FLOORPLAN_ODB PLACED_ODB
"""

import glob
import re
import sys

import odb

UTILIZATION = 58.0
UTILIZATION_TOLERANCE = 1.0
SIDE_STEP_UM = 2.16
TOP_LAYER = "M6"
FLOW_FILES = ("flow/common.mk", "flow/tile/*.mk", "flow/scripts/tile_*.tcl",
              "flow/scripts/scan_replace.tcl", "flow/scripts/place.tcl")
DIRECTIONS = ("north", "east", "south", "west")
OPPOSITE = {"north": "south", "south": "north", "east": "west", "west": "east"}
FACING = {"out": "in", "in": "out", "pass_out": "pass_in", "pass_in": "pass_out"}
CONTROL = re.compile(r"^(clk|rst_n|seq_context\[\d+\]|seq_stall|load_valid|load_addr\[\d+\]"
                     r"|load_data\[\d+\]|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$")
MESH = re.compile(r"^(north|east|south|west)_(out|in|pass_out|pass_in)\[(\d+)\]$")
RESET_SYNCHRONIZER = re.compile(r"reset_sync")

misses = []


def miss(message):
    misses.append(message)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def cell_area(insts):
    return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts)


def is_tap(inst):
    return inst.getMaster().getType() == "CORE_WELLTAP"


def check_utilization(block, dbu):
    core = block.getCoreArea()
    cells = [inst for inst in block.getInsts() if not is_tap(inst)]
    utilization = 100.0 * cell_area(cells) / (core.dx() * core.dy())
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        miss(f"utilization at floorplan is {utilization:.2f}%, not {UTILIZATION:.0f}% within a point")
    return utilization


def check_outline(block, dbu):
    die = block.getDieArea()
    if die.dx() != die.dy():
        miss(f"die is {die.dx() / dbu} x {die.dy() / dbu} um, not square")
    step = round(SIDE_STEP_UM * dbu)
    if die.dx() % step:
        miss(f"die side {die.dx() / dbu} um is no multiple of {SIDE_STEP_UM} um (rows and M4 tracks)")


def check_layers(db, block):
    tech = db.getTech()
    top = tech.findLayer(TOP_LAYER).getRoutingLevel()
    low = block.getMinRoutingLayer()
    high = block.getMaxRoutingLayer()
    if low < 1 or high < 1:
        miss("no signal routing layers are set in the database")
    if high > top:
        miss(f"signal routing reaches {tech.findRoutingLayer(high).getName()}, above {TOP_LAYER}")
    if block.getMaxLayerForClock() > top:
        miss(f"clock routing reaches {tech.findRoutingLayer(block.getMaxLayerForClock()).getName()}")
    paths = [path for pattern in FLOW_FILES for path in sorted(glob.glob(pattern))]
    if not paths:
        miss("no flow files found, run from the project root")
    for path in paths:
        with open(path) as text:
            for number, line in enumerate(text, 1):
                if not re.search(r"ROUTING_LAYER|set_routing_layers", line):
                    continue
                if any(int(level) > top for level in re.findall(r"\bM(\d+)\b", line)):
                    miss(f"{path}:{number} sets a routing layer above {TOP_LAYER}")
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top:
                    miss(f"pin {bterm.getName()} is on {box.getTechLayer().getName()}")
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > top:
                    miss(f"supply net {net.getName()} has a wire on {layer.getName()}")
                    break


def pin_places(block):
    die = block.getDieArea()
    places = {}
    for bterm in block.getBTerms():
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if not boxes:
            miss(f"pin {bterm.getName()} is not placed")
            continue
        box = boxes[0]
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        if box.xMin() == die.xMin():
            edge = "west"
        elif box.xMax() == die.xMax():
            edge = "east"
        elif box.yMin() == die.yMin():
            edge = "south"
        elif box.yMax() == die.yMax():
            edge = "north"
        else:
            edge = None
        places[bterm.getName()] = (edge, x, y)
    return places


def check_pins(block):
    places = pin_places(block)
    south_mesh = []
    for name, (edge, x, y) in places.items():
        mesh = MESH.match(name)
        if mesh:
            direction, role, bit = mesh.groups()
            if edge != direction:
                miss(f"{name} is on the {edge} edge, not the {direction} edge")
            if direction == "south":
                south_mesh.append(x)
            facing = f"{OPPOSITE[direction]}_{FACING[role]}[{bit}]"
            if facing not in places:
                miss(f"{name} has no facing pin {facing}")
                continue
            offset = y if direction in ("east", "west") else x
            _, facing_x, facing_y = places[facing]
            facing_offset = facing_y if direction in ("east", "west") else facing_x
            if offset != facing_offset:
                miss(f"{name} at offset {offset} does not face {facing} at {facing_offset}")
        elif CONTROL.match(name):
            if edge != "south":
                miss(f"control pin {name} is on the {edge} edge, not the south edge")
        else:
            miss(f"pin {name} belongs to no known group")
    control_x = [x for name, (edge, x, y) in places.items() if CONTROL.match(name)]
    if south_mesh and control_x and max(control_x) >= min(south_mesh):
        miss("control pins are not all west of the south mesh pins")
    locations = {}
    for name, place in places.items():
        if place in locations:
            miss(f"pins {name} and {locations[place]} share a location")
        locations[place] = name
    return len(places)


def check_scan(block):
    flops = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isSequential():
            continue
        name = master.getName()
        if name.startswith("ICG"):
            continue
        flops += 1
        if name.startswith("SDF"):
            continue
        if RESET_SYNCHRONIZER.search(inst.getName()):
            continue
        miss(f"flop {inst.getName()} ({name}) is no scan flop")
    return flops


def check_taps(block):
    taps = [inst for inst in block.getInsts() if is_tap(inst)]
    if not taps:
        miss("no tap cells")
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    if unplaced:
        miss(f"{len(unplaced)} instances are not placed, first {unplaced[0]}")
    return len(taps)


def main(floorplan_path, placed_path):
    _, floorplan = load(floorplan_path)
    db, placed = load(placed_path)
    dbu = placed.getDbUnitsPerMicron()

    utilization = check_utilization(floorplan, dbu)
    check_outline(placed, dbu)
    check_layers(db, placed)
    pins = check_pins(placed)
    flops = check_scan(placed)
    taps = check_taps(placed)

    side = placed.getDieArea().dx() / dbu
    print(f"die {side:.2f} um square, floorplan utilization {utilization:.2f}%, "
          f"{pins} pins, {flops} flops, {taps} taps")
    for message in misses[:50]:
        print(f"MISS {message}")
    if len(misses) > 50:
        print(f"MISS and {len(misses) - 50} more")
    if misses:
        print(f"check_floorplan: {len(misses)} misses in {placed_path}")
        sys.exit(1)
    print("check_floorplan: clean")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    main(sys.argv[1], sys.argv[2])
