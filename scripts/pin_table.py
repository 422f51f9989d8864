"""Print the signal pins of the routed top by interface, with edge, layer and position, as a reStructuredText table.

Run as: openroad -python -no_splash -exit scripts/pin_table.py [DATABASE [OUTPUT]]
(default build/top/final.odb, printed to standard output)
"""

import os
import sys

import odb

GENERATOR = "scripts/pin_table.py"


class Unreadable(Exception):
    pass


def lane(name, index):
    return (f"{name}[{32 * index + 31}:{32 * index}]", name, range(32 * index, 32 * index + 32))


INTERFACES = [
    ("clocks and resets", [("clk", "clk", None), ("rst_n", "rst_n", None), ("cfg_clk", "cfg_clk", None),
                           ("cfg_rst_n", "cfg_rst_n", None)]),
    ("sample stream", [lane("sample_data", index) for index in range(4)]
     + [("sample_valid", "sample_valid", None), ("sample_credit", "sample_credit", None)]),
    ("result stream", [lane("result_data", index) for index in range(4)]
     + [("result_valid", "result_valid", None), ("result_ready", "result_ready", None)]),
    ("register port", [("reg_req", "reg_req", None), ("reg_write", "reg_write", None),
                       ("reg_addr[15:0]", "reg_addr", range(16)), ("reg_wdata[31:0]", "reg_wdata", range(32)),
                       ("reg_ack", "reg_ack", None), ("reg_rdata[31:0]", "reg_rdata", range(32))]),
    ("test", [("scan_en", "scan_en", None), ("scan_in[7:0]", "scan_in", range(8)),
              ("scan_out[7:0]", "scan_out", range(8)), ("scan_in[8]", "scan_in", range(8, 9)),
              ("scan_out[8]", "scan_out", range(8, 9))]),
]


def pin_shape(bterm, die, units):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if len(boxes) != 1:
        raise Unreadable(f"pin {bterm.getName()} has {len(boxes)} shapes, not one")
    if any(bpin.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED") for bpin in bterm.getBPins()):
        raise Unreadable(f"pin {bterm.getName()} is not placed")
    box = boxes[0]
    if box.xMin() == die.xMin():
        edge, position = "west", (box.yMin() + box.yMax()) / 2
    elif box.xMax() == die.xMax():
        edge, position = "east", (box.yMin() + box.yMax()) / 2
    elif box.yMin() == die.yMin():
        edge, position = "south", (box.xMin() + box.xMax()) / 2
    elif box.yMax() == die.yMax():
        edge, position = "north", (box.xMin() + box.xMax()) / 2
    else:
        raise Unreadable(f"pin {bterm.getName()} does not touch the die edge")
    return edge, box.getTechLayer().getName(), position / units


def position_text(edge, bits, positions):
    axis = "y" if edge in ("west", "east") else "x"
    if bits is None or len(bits) == 1:
        return f"{axis} {positions[0]:.3f}"
    first, last = bits[0], bits[-1]
    text = f"{axis} {positions[0]:.3f} (bit {first}) to {positions[-1]:.3f} (bit {last})"
    steps = {round(after - before, 3) for before, after in zip(positions, positions[1:])}
    if len(steps) == 1:
        text += f", pitch {abs(steps.pop()):.3f}"
    else:
        text += ", pitch varies"
    return text


def main(arguments):
    path = arguments[0] if arguments else "build/top/final.odb"
    if not os.path.isfile(path):
        raise Unreadable(f"{path} missing")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise Unreadable(f"cannot read a block from {path}")
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins[bterm.getName()] = bterm

    listed = set()
    rows = []
    for interface, groups in INTERFACES:
        for label, name, bits in groups:
            names = [name] if bits is None else [f"{name}[{bit}]" for bit in bits]
            shapes = []
            for pin in names:
                if pin not in pins:
                    raise Unreadable(f"{path} has no pin {pin}")
                listed.add(pin)
                shapes.append(pin_shape(pins[pin], die, units))
            edges = {shape[0] for shape in shapes}
            layers = {shape[1] for shape in shapes}
            directions = {pins[pin].getIoType() for pin in names}
            if len(edges) != 1 or len(layers) != 1 or len(directions) != 1:
                raise Unreadable(f"the pins of {label} lie on {sorted(edges)}, {sorted(layers)}, "
                                 f"with directions {sorted(directions)}")
            edge = edges.pop()
            positions = [shape[2] for shape in shapes]
            rows.append([interface, f"``{label}``", directions.pop().lower(), edge, layers.pop(),
                         position_text(edge, None if bits is None else list(bits), positions)])
            interface = ""

    left = sorted(set(pins) - listed)
    if left:
        raise Unreadable(f"{len(left)} pins of {path} belong to no interface, among them {', '.join(left[:4])}")

    lines = [f".. generated by {GENERATOR} from {path}", "",
             ".. list-table::", "   :header-rows: 1", ""]
    for row in [["interface", "pins", "direction", "edge", "layer", "position (um)"]] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'* -' if index == 0 else '  -'} {cell}".rstrip())
    # openroad prints its own messages on standard output, so a table for a
    # document is best written to a file
    if len(arguments) > 1:
        with open(arguments[1], "w") as stream:
            stream.write("\n".join(lines) + "\n")
    else:
        print("\n".join(lines))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except Unreadable as error:
        print(f"pin_table: {error}", file=sys.stderr)
        sys.exit(2)
