"""Cells of the tile or the top colored by unit ('shapes' under openroad -python, 'draw' under klayout)."""
import json
import re
import struct
import sys
import zlib
from collections import Counter, deque

# unit, legend text, color
UNITS = {
    "tile": [
        ("switchbox", "switchbox (ports, routes)", "#4e79a7"),
        ("operand", "crossbar, operand registers", "#76b7e8"),
        ("stage1", "multiplier stage 1", "#e15759"),
        ("stage2", "multiplier stage 2", "#f28e2b"),
        ("accumulator", "accumulator and rounding", "#edc948"),
        ("alu", "ALU (word1, word2)", "#59a14f"),
        ("regfile", "register file", "#b07aa1"),
        ("store", "context store, control", "#9c755f"),
        ("gates", "clock gates", "#ff33cc"),
        ("clock", "clock tree buffers", "#000000"),
        ("scan", "scan chain buffers", "#17becf"),
        ("ties", "tie cells", "#c4c4c4"),
        ("other", "cells without load", "#8a8a8a"),
        ("physical", "tap cells", "#e6e6e6"),
    ],
    "top": [
        ("sample", "sample edge", "#4e79a7"),
        ("result", "result edge", "#e15759"),
        ("sequencer", "sequencer", "#59a14f"),
        ("loader", "loader", "#f28e2b"),
        ("regport", "register port", "#b07aa1"),
        ("reset", "reset synchronizers", "#ff33cc"),
        ("links", "tile output repeaters", "#edc948"),
        ("gates", "clock gates", "#ff9ee6"),
        ("clock", "clock tree buffers", "#000000"),
        ("scan", "scan repeaters", "#17becf"),
        ("ties", "tie cells", "#c4c4c4"),
        ("other", "cells without load", "#8a8a8a"),
        ("physical", "tap cells", "#e6e6e6"),
    ],
}

# instance names, first match wins
NAMES = {
    "tile": [
        ("clock", r"(clkbuf|delaybuf|clkload)_"),
        ("scan", r"scan_(in|out)_buffer_"),
        ("switchbox", r"switchbox\."),
        ("store", r"(store\.|tile_rst_n|pe\.(operand|stage1|stage2)_op)"),
        ("operand", r"pe\.(register_|operand_)"),
        ("stage1", r"pe\.(multiplier_[iq]\.stage1|product1_gate)"),
        ("stage2", r"pe\.(multiplier_[iq]\.(sum|carry)|product2_gate)"),
        ("accumulator", r"pe\.(accumulation\.|result)"),
        ("alu", r"pe\.word[12]"),
        ("regfile", r"pe\.regfile\."),
    ],
    "top": [
        ("clock", r"(clk_|clkbuf_|delaybuf_|clkload)"),
        ("scan", r"(scan_repeater_|input_scan_in|output_scan_out)"),
        ("sample", r"u_sample_edge/"),
        ("result", r"u_result_edge/"),
        ("sequencer", r"u_sequencer/"),
        ("loader", r"u_loader/"),
        ("regport", r"u_reg_port/"),
        ("reset", r"(u_reset_sync/|u_cfg_reset_sync/|tile_rst_n|compute_reset)"),
    ],
}

# top input ports
PORTS = [
    ("scan", r"scan_"),
    ("sample", r"sample_"),
    ("result", r"result_"),
    ("regport", r"reg_"),
    ("reset", r"(cfg_)?rst_n"),
]

# pin labels
PIN_GROUPS = {
    "tile": [
        ("north", r"north_"),
        ("east", r"east_"),
        ("south", r"south_"),
        ("west", r"west_"),
        ("control", r"."),
    ],
    "top": [
        ("sample_data", r"sample_data"),
        ("result_data", r"result_data"),
        ("reg_*", r"reg_"),
        ("clk", r"clk$"),
    ],
}


def first_match(rules, name):
    for key, pattern in rules:
        if re.match(pattern, name):
            return key
    return None


def collect(level, database_path, output):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()

    def box(shape):
        return [shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()]

    def signal_nets(inst, io_type):
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or iterm.getSigType() in ("POWER", "GROUND"):
                continue
            if iterm.getIoType() == io_type:
                yield iterm, net

    # units by instance name
    units = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        kind = master.getName()
        if master.isFiller() or kind.startswith(("FILLER", "DECAP")):
            units[inst.getName()] = "fill"
        elif kind.startswith("TAPCELL"):
            units[inst.getName()] = "physical"
        elif kind.startswith(("TIEHI", "TIELO")):
            units[inst.getName()] = "ties"
        else:
            units[inst.getName()] = first_match(NAMES[level], inst.getName())

    # Cells named by synthesis or repair (_123_, hold5581, wire6840) take the
    # unit of the nearest named cell. In the tile that is the register the
    # cone feeds, so logic goes with the stage it ends in. At the top it is
    # the driver, so repeaters show where their signal comes from.
    forward = level == "top"
    seeds = []
    for inst in block.getInsts():
        master = inst.getMaster()
        unit = units.get(inst.getName())
        if master.isBlock():
            if forward:
                seeds.extend((net, "links") for _, net in signal_nets(inst, "OUTPUT"))
        elif unit in (None, "fill", "physical", "ties", "clock"):
            continue
        elif forward:
            seeds.extend((net, unit) for _, net in signal_nets(inst, "OUTPUT"))
        else:
            for iterm, net in signal_nets(inst, "INPUT"):
                pin = iterm.getMTerm().getName()
                if pin in ("SI", "SE"):
                    seeds.append((net, "scan"))
                elif pin != "CLK":
                    seeds.append((net, unit))
    for bterm in block.getBTerms():
        net = bterm.getNet()
        unit = None
        if net is None:
            continue
        if forward and bterm.getIoType() == "INPUT":
            unit = first_match(PORTS, bterm.getName())
        elif not forward and bterm.getIoType() == "OUTPUT":
            unit = "scan" if bterm.getName().startswith("scan_") else "switchbox"
        if unit:
            seeds.append((net, unit))

    queue = deque(seeds)
    seen = set()
    while queue:
        net, unit = queue.popleft()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if iterm.getIoType() != ("INPUT" if forward else "OUTPUT"):
                continue
            inst = iterm.getInst()
            if inst.getMaster().isBlock() or units.get(inst.getName()) is not None:
                continue
            units[inst.getName()] = unit
            queue.extend((next_net, unit)
                         for _, next_net in signal_nets(inst, "OUTPUT" if forward else "INPUT"))

    # an icg leads its enable cone into its unit but is drawn as a clock gate
    cells = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        unit = units[inst.getName()] or "other"
        if unit == "fill":
            continue
        if master.getName().startswith("ICG"):
            unit = "gates"
        cells.setdefault(unit, []).append(box(inst.getBBox()))

    # clk from the port through buffers and gates
    clock_nets = {}
    tile_nets = []
    leaf_nets = set()
    queue = deque([(block.findBTerm("clk").getNet(), None)])
    while queue:
        net, parent = queue.popleft()
        if net.getId() in clock_nets:
            continue
        clock_nets[net.getId()] = (net, parent)
        for iterm in net.getITerms():
            inst = iterm.getInst()
            kind = inst.getMaster().getName()
            if iterm.getIoType() != "INPUT":
                continue
            if inst.getMaster().isBlock():
                tile_nets.append(net.getId())
            elif kind.startswith(("BUF", "INV", "HB", "ICG")):
                queue.extend((next_net, net.getId()) for _, next_net in signal_nets(inst, "OUTPUT"))
            else:
                leaf_nets.add(net.getId())

    to_tiles = set()
    for net_id in tile_nets:
        while net_id is not None and net_id not in to_tiles:
            to_tiles.add(net_id)
            net_id = clock_nets[net_id][1]

    # routed clock wires at the top, the leaf nets left out
    wires = {"tiles": [], "strips": []}
    wire_path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    for net_id, (net, _) in clock_nets.items():
        if level != "top" or net.getWire() is None:
            continue
        if net_id in to_tiles:
            group = "tiles"
        elif net_id in leaf_nets:
            continue
        else:
            group = "strips"
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        while paths.getNextPath(wire_path):
            while paths.getNextShape(shape):
                if not shape.shape.isVia():
                    wires[group].append(box(shape.shape) + [shape.layer.getName()])

    # ports
    die = box(block.getDieArea())
    pins = []
    groups = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        group = first_match(PIN_GROUPS[level], bterm.getName())
        for bpin in bterm.getBPins():
            for pin in bpin.getBoxes():
                pins.append(box(pin))
                if group:
                    groups.setdefault(group, []).append(pin)
    labels = []
    for group, boxes in groups.items():
        xs = sorted((pin.xMin() + pin.xMax()) // 2 for pin in boxes)
        ys = sorted((pin.yMin() + pin.yMax()) // 2 for pin in boxes)
        x = (xs[0] + xs[-1]) // 2
        y = (ys[0] + ys[-1]) // 2
        distances = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
        labels.append([group, min(distances, key=distances.get), x, y])

    blocks = [[inst.getName()] + box(inst.getBBox())
              for inst in block.getInsts() if inst.getMaster().isBlock()]
    regions = [[region.getName()] + box(boundary)
               for region in block.getRegions() for boundary in region.getBoundaries()]

    result = {
        "level": level,
        "source": database_path,
        "dbu": block.getDefUnits(),
        "die": die,
        "cells": cells,
        "pins": pins,
        "labels": labels,
        "blocks": blocks,
        "regions": regions,
        "clock": wires,
    }
    with open(output, "w") as stream:
        json.dump(result, stream)

    for unit, _, _ in UNITS[level]:
        print(f"{unit:12} {len(cells.get(unit, [])):7d} cells")
    for group, shapes in wires.items():
        layers = Counter(shape[4] for shape in shapes)
        print(f"clk {group:8} {len(shapes):7d} segments", " ".join(f"{name} {count}" for name, count in sorted(layers.items())))


def draw(source, picture):
    import klayout.db as kdb
    import klayout.lay as lay

    with open(source) as stream:
        data = json.load(stream)
    level = data["level"]

    layout = kdb.Layout()
    layout.dbu = 1.0 / data["dbu"]
    cell = layout.create_cell(level)
    left, bottom, right, top = data["die"]

    # sizes in pixels, step turns them into database units
    width = 1000
    if level == "tile":
        margin, die_pixels, columns = 50, 500, 1
    else:
        margin, die_pixels, columns = 120, 760, 2
    step = (right - left) / die_pixels

    # layers from the bottom up
    styles = []

    def layer(fill, frame=None, pattern=0, line=0):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((index, fill, frame or fill, pattern, line))
        return index

    def add_box(index, x0, y0, x1, y1):
        cell.shapes(index).insert(kdb.Box(int(x0), int(y0), int(x1), int(y1)))

    def add_text(string, x, y, align="left"):
        text = kdb.Text(string, kdb.Trans(int(x), int(y)))
        text.halign = {"left": kdb.HAlign.HAlignLeft, "centre": kdb.HAlign.HAlignCenter,
                       "right": kdb.HAlign.HAlignRight}[align]
        text.valign = kdb.VAlign.VAlignCenter
        cell.shapes(text_layer).insert(text)

    colors = {unit: color for unit, _, color in UNITS[level]}
    unit_layers = {unit: layer(color) for unit, color in colors.items() if unit != "clock"}
    block_layer = layer("#d5dde6", "#4a5560")
    region_layer = layer("#ffffff", "#222222", pattern=1, line=2)
    strip_clock = layer("#808080")
    tile_clock = layer("#000000")
    unit_layers["clock"] = layer(colors["clock"])
    pin_layer = layer("#333333")
    outline_layer = layer("#ffffff", "#000000", pattern=1)
    # Texts take the view's text color. Their layer is white so that the
    # origin mark drawn with each text does not show.
    text_layer = layer("#ffffff")

    # cells
    counts = Counter()
    for unit, boxes in data["cells"].items():
        counts[unit] = len(boxes)
        for x0, y0, x1, y1 in boxes:
            add_box(unit_layers[unit], x0, y0, x1, y1)

    # tiles and strips
    for name, x0, y0, x1, y1 in data["blocks"]:
        add_box(block_layer, x0, y0, x1, y1)
        add_text(name, (x0 + x1) / 2, (y0 + y1) / 2, "centre")
    for name, x0, y0, x1, y1 in data["regions"]:
        add_box(region_layer, x0, y0, x1, y1)
        if name == "south":
            add_text("south strip", x0 + 60 * step, bottom - 14 * step, "centre")
        else:
            add_text(f"{name} strip", (x0 + x1) / 2, top + 14 * step, "centre")

    # clock wires, drawn wider than they are
    for group, index, pixels in (("strips", strip_clock, 1.0), ("tiles", tile_clock, 3.0)):
        half = pixels * step / 2
        for x0, y0, x1, y1, _ in data["clock"][group]:
            if x1 - x0 >= y1 - y0:
                middle = (y0 + y1) / 2
                add_box(index, x0 - half, middle - half, x1 + half, middle + half)
            else:
                middle = (x0 + x1) / 2
                add_box(index, middle - half, y0 - half, middle + half, y1 + half)

    # ports and die
    for x0, y0, x1, y1 in data["pins"]:
        add_box(pin_layer, x0 - step, y0 - step, x1 + step, y1 + step)
    add_box(outline_layer, left, bottom, right, top)
    for name, side, x, y in data["labels"]:
        if side == "north":
            add_text(name, x, top + 14 * step, "centre")
        elif side == "south":
            add_text(name, x, bottom - 14 * step, "centre")
        elif side == "west":
            add_text(name, left - 10 * step, y, "right")
        else:
            add_text(name, right + 10 * step, y, "left")

    # legend
    entries = [(unit_layers[unit], text, f"{counts[unit]:,}")
               for unit, text, _ in UNITS[level] if counts[unit]]
    if data["blocks"]:
        entries.append((block_layer, "tile (cgra_tile)", f"{len(data['blocks'])}"))
        entries.append((region_layer, "strip outline", f"{len(data['regions'])}"))
    if data["clock"]["tiles"]:
        entries.append((tile_clock, "clk wires, root to tile pins", ""))
    if data["clock"]["strips"]:
        entries.append((strip_clock, "clk wires in the strips", ""))
    if columns == 1:
        origin_x, origin_y = right + 60 * step, top - 8 * step
    else:
        origin_x, origin_y = left, bottom - 50 * step
    rows = -(-len(entries) // columns)
    for column in range(columns):
        x = origin_x + column * 420 * step
        y = origin_y
        add_text("unit", x, y)
        add_text("cells", x + 380 * step, y, "right")
        for index, text, count in entries[column * rows:(column + 1) * rows]:
            y -= 24 * step
            if index in (tile_clock, strip_clock):
                thickness = (3 if index == tile_clock else 1.5) * step
                add_box(index, x, y - thickness / 2, x + 18 * step, y + thickness / 2)
            else:
                add_box(index, x, y - 8 * step, x + 18 * step, y + 8 * step)
                add_box(outline_layer, x, y - 8 * step, x + 18 * step, y + 8 * step)
            add_text(text, x + 26 * step, y)
            add_text(count, x + 380 * step, y, "right")
    lowest = min(bottom, origin_y - (rows + 1) * 24 * step)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("default-font-size", "1")
    view.show_layout(layout, False)
    view.clear_layers()
    for index, fill, frame, pattern, line in styles:
        info = layout.get_info(index)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = int(fill[1:], 16)
        node.frame_color = int(frame[1:], 16)
        node.dither_pattern = pattern
        node.line_style = line
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    target = kdb.DBox((left - margin * step) * layout.dbu, (lowest - 30 * step) * layout.dbu,
                      (left + (width - margin) * step) * layout.dbu, (top + 40 * step) * layout.dbu)
    height = int(round(target.height() / (step * layout.dbu)))
    view.save_image_with_options(picture, width, height, 0, 2, 0, target, False)

    # name the generator and the database in text chunks after the header
    with open(picture, "rb") as stream:
        image = stream.read()
    chunks = b""
    for key, value in (("Software", "scripts/unit_picture.py (make picture-units)"),
                       ("Source", data["source"])):
        body = b"tEXt" + key.encode() + b"\0" + value.encode()
        chunks += struct.pack(">I", len(body) - 4) + body + struct.pack(">I", zlib.crc32(body))
    with open(picture, "wb") as stream:
        stream.write(image[:33] + chunks + image[33:])


if __name__ == "__main__":
    if sys.argv[1] == "shapes":
        collect(*sys.argv[2:5])
    else:
        draw(*sys.argv[2:4])
