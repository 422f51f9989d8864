"""Port timing of the top's models against sign-off's flat view, from the tables of handoff_compare.tcl.

Run as: python3 scripts/handoff_compare.py WORK_DIR OUTPUT
"""

import os
import sys

CORNERS = ("ss", "ff")
VIEWS = ("flat", "written", "late", "early")
MODELS = ("written", "late", "early")
ROWS = (
    ("sample_in", "setup"), ("sample_in", "hold"),
    ("result_ready", "setup"), ("result_ready", "hold"),
    ("reg_in", "setup"), ("reg_in", "hold"),
    ("result_out", "clock_to_output_max"), ("result_out", "clock_to_output_min"),
    ("sample_credit", "clock_to_output_max"), ("sample_credit", "clock_to_output_min"),
    ("reg_out", "clock_to_output_max"), ("reg_out", "clock_to_output_min"),
    ("clk", "insertion_max"), ("clk", "insertion_min"),
    ("cfg_clk", "insertion_max"), ("cfg_clk", "insertion_min"),
)
# the side on which a larger model figure is the safe one
LARGER_IS_SAFE = {"setup": True, "hold": True, "clock_to_output_max": True, "clock_to_output_min": False,
                  "insertion_max": True, "insertion_min": False}


def read_table(path):
    if not os.path.isfile(path):
        sys.exit(f"handoff_compare: missing {path}")
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"handoff_compare: {path}:{number} cannot be read")
            table[(fields[0], fields[1])] = fields[2]
    return table


def margin(model, flat, quantity):
    difference = model - flat
    return difference if LARGER_IS_SAFE[quantity] else -difference


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: handoff_compare.py WORK_DIR OUTPUT")
    work, output = sys.argv[1:]
    tables = {(view, corner): read_table(os.path.join(work, f"compare_{view}_{corner}.tsv"))
              for view in VIEWS for corner in CORNERS}

    lines = [
        "cgra_top timing models against sign-off's flat view at the ports, in ps",
        "written by scripts/handoff_compare.py from the sessions of scripts/handoff_compare.tcl",
        "",
        "Every figure counts from the clock edge at the source of the clock port's driver, as the",
        "signed-off SDC drives every input with BUFx4_ASAP7_75t_R. Setup and hold are the worst",
        "check margin of a group less the capture latency. Clock to output is the latest arrival",
        "(max) and the earliest (min) at the group's pins. Insertion runs to the registers inside",
        "the tiles. The written view is the model as write_timing_model leaves it. The late view",
        "is read alone, and then with the early view for the min analysis.",
        "Margin is how much safer the model is than the flat view; a negative margin is optimistic.",
        "",
    ]
    for corner in CORNERS:
        lines.append(f"flat view at {corner.upper()}: {tables[('flat', corner)].get(('note', 'unannotated'), '?')} "
                     "drivers without parasitics")
    lines.append("")
    header = f"{'corner':<7}{'group':<15}{'arc':<21}{'flat':>9}" + "".join(f"{view:>9}{'margin':>8}" for view in MODELS)
    lines += [header, "-" * len(header)]

    worst = {view: None for view in MODELS}
    for corner in CORNERS:
        for group, quantity in ROWS:
            figures = {}
            for view in VIEWS:
                value = tables[(view, corner)].get((group, quantity))
                if value is None:
                    sys.exit(f"handoff_compare: no {group} {quantity} in the {view} view at {corner}")
                figures[view] = float(value)
            margins = {view: margin(figures[view], figures["flat"], quantity) for view in MODELS}
            for view in margins:
                if not quantity.startswith("insertion") and (worst[view] is None or margins[view] < worst[view][0]):
                    worst[view] = (margins[view], corner, group, quantity)
            lines.append(f"{corner.upper():<7}{group:<15}{quantity:<21}{figures['flat']:9.1f}"
                         + "".join(f"{figures[view]:9.1f}{margins[view]:8.1f}" for view in MODELS))
    lines.append("")
    for view, label in (("written", "written view"), ("late", "late view alone"), ("early", "late and early views")):
        value, corner, group, quantity = worst[view]
        lines.append(f"least margin, {label}: {value:.1f} ps ({group} {quantity} at {corner.upper()})")

    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[-3:]))


if __name__ == "__main__":
    main()
