"""Late and early timing models of the top, with the arcs that handoff_views.tcl measured again.

Run as: python3 scripts/handoff_liberty.py MODEL_LIB ARCS LATE_LIB EARLY_LIB
"""

import re
import sys

GROUP = re.compile(r"^\s*(pin|timing|rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition"
                   r"|fall_transition|bus)\s*\(")
VALUES = re.compile(r'^(\s*values\(")([^"]*)("\);\s*)$')
ATTRIBUTE = re.compile(r'^\s*(related_pin|timing_type|timing_sense)\s*:\s*"?([^";]+)"?\s*;')


def read_arcs(path):
    checks = {}
    trees = {}
    early = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("setup", "hold") and len(fields) == 5:
                checks[(fields[0], fields[1], fields[2], fields[3])] = float(fields[4])
            elif fields[0] == "tree" and len(fields) == 5:
                trees[(fields[1], fields[2], fields[3])] = float(fields[4])
            elif fields[0] == "early" and len(fields) == 4:
                early[(fields[1], fields[2])] = float(fields[3])
            else:
                sys.exit(f"handoff_liberty: {path}:{number} cannot be read")
    return checks, trees, early


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: handoff_liberty.py MODEL_LIB ARCS LATE_LIB EARLY_LIB")
    model, arcs, late_output, early_output = sys.argv[1:]
    checks, trees, early = read_arcs(arcs)
    with open(model) as handle:
        lines = handle.readlines()

    pin = related = kind = table = None
    used = set()
    kept = []
    shifted = set()
    late = []
    early_lines = []
    for line in lines:
        early_line = None
        group = GROUP.match(line)
        attribute = ATTRIBUTE.match(line)
        values = VALUES.match(line)
        if group:
            if group.group(1) == "pin":
                pin = re.search(r'pin\("([^"]+)"\)', line).group(1)
            elif group.group(1) == "timing":
                related = kind = None
            else:
                table = group.group(1)
        elif attribute:
            if attribute.group(1) == "related_pin":
                related = attribute.group(2)
            elif attribute.group(1) == "timing_type":
                kind = attribute.group(2)
        elif values and pin and kind:
            rf = "rise" if table in ("rise_constraint", "cell_rise") else "fall"
            if kind in ("setup_rising", "hold_rising") and table in ("rise_constraint", "fall_constraint"):
                key = (kind.split("_")[0], pin, related, rf)
                if key in checks:
                    line = f"{values.group(1)}{checks[key]:.5f}{values.group(3)}"
                    used.add(key)
                else:
                    kept.append(key)
            elif kind == "rising_edge" and table in ("cell_rise", "cell_fall"):
                if (pin, rf) not in early:
                    sys.exit(f"handoff_liberty: no earliest {rf} clock to output of {pin}")
                numbers = [float(value) + early[(pin, rf)] for value in values.group(2).split(",")]
                early_line = f"{values.group(1)}{', '.join(f'{number:.5f}' for number in numbers)}{values.group(3)}"
                shifted.add((pin, rf))
            elif kind in ("min_clock_tree_path", "max_clock_tree_path") and table in ("cell_rise", "cell_fall"):
                key = (pin, kind.split("_")[0], rf)
                if key not in trees:
                    sys.exit(f"handoff_liberty: no {key[1]} {rf} clock tree latency of {pin}")
                line = f"{values.group(1)}{trees[key]:.5f}{values.group(3)}"
                used.add(key)
        late.append(line)
        early_lines.append(line if early_line is None else early_line)

    unused = [key for key in checks if key not in used]
    if unused:
        sys.exit(f"handoff_liberty: {len(unused)} measured arcs are not in the model, first {unused[0]}")
    library = re.match(r"^library \((\w+)\)", late[0])
    if not library:
        sys.exit(f"handoff_liberty: {model} does not start with its library name")
    early_lines[0] = f"library ({library.group(1)}_early) {{\n"
    with open(late_output, "w") as handle:
        handle.writelines(late)
    with open(early_output, "w") as handle:
        handle.writelines(early_lines)
    print(f"{len(used)} arcs replaced, {len(shifted)} clock to output arcs made earliest in the early view")
    for key in kept:
        print(f"kept as written: {key[0]} {key[3]} of {key[1]} to {key[2]}")


if __name__ == "__main__":
    main()
