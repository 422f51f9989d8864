"""Abstract of the top with its supply straps open to the chip.

Run as: python3 scripts/handoff_lef.py BLOATED_LEF DETAILED_LEF OUTPUT_LEF

write_abstract_lef puts the supply straps into the obstructions as well as
into the pins, so the bloated abstract covers M9 whole. A layer that holds
nothing but supply pin shapes in the detailed abstract loses its obstruction.
"""

import re
import sys

RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")


def rect(match):
    return tuple(round(float(value), 3) for value in match.groups())


def sections(lines):
    """Pins by name, with their USE and shapes by layer, and the obstructions by layer."""
    pins = {}
    obstructions = {}
    pin = None
    in_obstruction = False
    layer = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN" and len(words) == 2:
            pin = words[1]
            pins[pin] = {"use": None, "shapes": {}}
            layer = None
        elif words[0] == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            in_obstruction = True
            layer = None
        elif words[0] == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif LAYER.match(line):
            layer = LAYER.match(line).group(1)
        elif RECT.match(line) and layer:
            shapes = pins[pin]["shapes"] if pin else obstructions if in_obstruction else None
            if shapes is not None:
                shapes.setdefault(layer, set()).add(rect(RECT.match(line)))
    return pins, obstructions


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: handoff_lef.py BLOATED_LEF DETAILED_LEF OUTPUT_LEF")
    with open(sys.argv[1]) as handle:
        bloated = handle.readlines()
    with open(sys.argv[2]) as handle:
        detailed = handle.readlines()

    pins, obstructions = sections(detailed)
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    for name in ("VDD", "VSS"):
        if name not in supplies or not supplies[name]["shapes"]:
            sys.exit(f"handoff_lef: {name} is no supply pin with shapes in {sys.argv[2]}")

    strap_layers = set()
    for pin in supplies.values():
        strap_layers |= set(pin["shapes"])
    for layer in sorted(strap_layers):
        straps = set().union(*(pin["shapes"].get(layer, set()) for pin in supplies.values()))
        others = obstructions.get(layer, set()) - straps
        if others:
            sys.exit(f"handoff_lef: {layer} holds {len(others)} obstructions besides the supply straps, "
                     f"so its obstruction cannot be opened")

    output = []
    in_obstruction = False
    dropping = False
    dropped = set()
    for line in bloated:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obstruction = True
        elif words == ["END"] and in_obstruction:
            in_obstruction = False
            dropping = False
        elif in_obstruction and LAYER.match(line):
            dropping = LAYER.match(line).group(1) in strap_layers
            if dropping:
                dropped.add(LAYER.match(line).group(1))
        if not dropping:
            output.append(line)

    pins_out, obstructions_out = sections(output)
    for name, pin in supplies.items():
        if pins_out.get(name, {}).get("shapes") != pin["shapes"]:
            sys.exit(f"handoff_lef: {name} differs between the bloated and the detailed abstract")
    with open(sys.argv[3], "w") as handle:
        handle.writelines(output)
    for name in sorted(supplies):
        layers = ", ".join(f"{layer} ({len(shapes)})" for layer, shapes in sorted(supplies[name]["shapes"].items()))
        print(f"{name}: {supplies[name]['use'].lower()} pin on {layers}")
    print(f"obstruction removed on {', '.join(sorted(dropped)) or 'no layer'}")


if __name__ == "__main__":
    main()
