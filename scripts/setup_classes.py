"""The worst setup paths of the top at SS, sorted into classes by start and end unit, with each path's time split
into clock, port budget, wire, buffering and logic.

Run as: python3 scripts/setup_classes.py --view top|flat [--mode func] [--paths 50] [--out FILE]
        python3 scripts/setup_classes.py --parse LOG [--paths 50]   (a log of scripts/setup_classes.tcl)

The sta session (scripts/setup_classes.tcl) reports the worst paths with expanded clocks and input pins. Along a
path, a pin on another instance than the line before it is reached over a wire, so its increment counts as wire;
an increment between two pins of one instance is that cell's delay. Buffers are the kit's BUF and HB cells (those
that hold repair put in are named hold*), the tile's own arcs are those of its timing view (top) or of the cells
inside u_tile_* (flat). The clock split reads the launch clock at the startpoint's clock pin (for an input port,
at the register that its input delay is referred to) and the capture clock at the endpoint's clock pin.
A log that does not end with DONE, gives no RESULT line or whose paths cannot be split fails the run.
"""

import argparse
import os
import re
import subprocess
import sys
from collections import OrderedDict

LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
PORT_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((in|out)\)\s*$")
LABEL = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v]\s+)?(.+?)\s*$")
EDGE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock (\S+) \((rise|fall) edge\)\s*$")
HEADER = re.compile(r"^(Startpoint: |Endpoint: |\s+\((rising|falling) edge|Path Group: |Path Type: |\s*Delay\s+Time\s+Description|-+$|\s*$|DONE$)")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")


class Unparsed(Exception):
    pass


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def unit_of(name):
    """The unit of a start or end point: the first level of its hierarchy, tiles as one, ports by bus."""
    if "/" not in name:
        return "port " + re.sub(r"\[\d+\]$", "", name)
    first = name.split("/", 1)[0]
    if first.startswith("u_tile_"):
        return "tile"
    if first.startswith("u_"):
        return first
    return "top"


def is_buffer(cell):
    return cell.startswith("BUF") or cell.startswith("HB")


def split_path(lines, view):
    """One path's report lines into its figures."""
    start = end = None
    for line in lines:
        if line.startswith("Startpoint: "):
            start = line.split()[1]
        elif line.startswith("Endpoint: "):
            end = line.split()[1]
    if start is None or end is None:
        raise Unparsed("a path without startpoint or endpoint")
    start_is_port = "/" not in start
    figures = OrderedDict(start=start, end=end, slack=None, external=0.0, launch=None, capture=None,
                          wire=0.0, hold_buffers=0.0, buffers=0.0, logic=0.0, tile=0.0, clock_to_q=0.0,
                          setup=None, uncertainty=0.0, crpr=0.0, cells=0, hold_cells=0)
    section = None
    edge = None
    previous_instance = None
    in_data = False
    first_data = False
    start_instance = None
    for line in lines:
        match = EDGE.match(line)
        if match:
            edge = float(match.group(2))
            section = "launch" if section is None else "capture"
            previous_instance = None
            in_data = False
            continue
        if "data arrival time" in line:
            section = "arrived"
            continue
        match = SLACK.match(line)
        if match:
            figures["slack"] = float(match.group(1))
            continue
        if section is None and (LINE.match(line) or PORT_LINE.match(line)):
            # a max_delay path: no clock edge heads it
            section, edge = "launch", 0.0
        if section == "arrived" and re.match(r"^\s*-?\d+\.\d+\s+-?\d+\.\d+\s+max_delay\s*$", line):
            section = "capture"
            figures["capture"] = float(line.split()[1])
            continue
        if HEADER.match(line) or "data required time" in line:
            continue
        if section not in ("launch", "capture"):
            raise Unparsed(f"an unread line on the path {start} -> {end}: {line.strip()}")
        pin = cell = None
        match = LINE.match(line) or PORT_LINE.match(line)
        if match:
            incr, time, pin, cell = float(match.group(1)), float(match.group(2)), match.group(4), match.group(5)
        else:
            match = LABEL.match(line)
            if not match:
                raise Unparsed(f"an unread line on the path {start} -> {end}: {line.strip()}")
            incr, time, label = float(match.group(1)), float(match.group(2)), match.group(4)
            if section == "launch" and label == "input external delay":
                if not start_is_port or figures["launch"] is None:
                    raise Unparsed(f"an input delay on a path from {start} before its reference clock")
                figures["external"] = incr
                in_data = True
                first_data = True
                previous_instance = None
            elif section == "capture" and label == "clock uncertainty":
                figures["uncertainty"] = incr
            elif section == "capture" and label == "clock reconvergence pessimism":
                figures["crpr"] = incr
            elif section == "capture" and label in ("library setup time", "library recovery time"):
                figures["setup"] = incr
            elif label == "output external delay":
                figures["setup"] = incr
            elif label != "clock source latency":
                raise Unparsed(f"an unread line on the path {start} -> {end}: {line.strip()}")
            continue
        instance = instance_of(pin)
        if section == "launch" and not in_data:
            # the launch clock, up to the startpoint's clock pin or the input delay's reference register
            figures["launch"] = time - edge
            if not start_is_port and start in (instance, pin):
                start_instance = instance
                in_data = True
                first_data = True
                previous_instance = instance
            continue
        if section == "capture":
            # the last pin of the capture clock: the endpoint's clock pin, or for an output the register that
            # its output delay is referred to
            figures["capture"] = time - edge
            continue
        # the data path
        if first_data and start_is_port:
            # the port itself: the driver's delay into the port net
            figures["wire"] += incr
            first_data = False
            previous_instance = None
            continue
        first_data = False
        if instance != previous_instance or cell in ("in", "out"):
            figures["wire"] += incr
        elif cell == "cgra_tile" or (view == "flat" and instance.startswith("u_tile_")):
            figures["tile"] += incr
        elif instance == start_instance:
            figures["clock_to_q"] += incr
        elif is_buffer(cell):
            figures["cells"] += 1
            if instance.rsplit("/", 1)[-1].startswith("hold"):
                figures["hold_buffers"] += incr
                figures["hold_cells"] += 1
            else:
                figures["buffers"] += incr
        else:
            figures["cells"] += 1
            figures["logic"] += incr
        previous_instance = instance
    for key in ("slack", "launch", "capture", "setup"):
        if figures[key] is None:
            raise Unparsed(f"the path {start} -> {end} gave no {key}")
    return figures


def parse(text, view, count):
    if not re.search(r"^DONE$", text, re.M):
        raise Unparsed("the sta session did not finish (no DONE)")
    result = re.search(r"^RESULT setup WNS (\S+)$", text, re.M)
    if not result:
        raise Unparsed("the sta session gave no RESULT line")
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)[1:]
    if not blocks:
        raise Unparsed("the sta session reported no path")
    paths = [split_path(block.splitlines(), view) for block in blocks]
    paths.sort(key=lambda figures: figures["slack"])
    return float(result.group(1)), paths[:count]


def mean(values):
    return sum(values) / len(values) if values else 0.0


def report(wns, paths, title):
    out = [title, f"worst setup slack {wns:.1f} ps; the {len(paths)} worst endpoints, in ps (means per class)", ""]
    classes = OrderedDict()
    for figures in paths:
        key = (unit_of(figures["start"]), unit_of(figures["end"]))
        classes.setdefault(key, []).append(figures)
    head = (f"{'start unit':<22} {'end unit':<18} {'n':>3} {'worst':>7} {'skew':>7} {'extern':>7} {'c2q':>6} "
            f"{'wire':>6} {'holdbuf':>7} {'buf':>6} {'logic':>6} {'tile':>6} {'setup':>6}")
    out += [head, "-" * len(head)]
    for (start, end), members in classes.items():
        out.append(f"{start:<22} {end:<18} {len(members):>3} {min(m['slack'] for m in members):>7.1f} "
                   f"{mean([m['capture'] - m['launch'] for m in members]):>7.1f} "
                   f"{mean([m['external'] for m in members]):>7.1f} {mean([m['clock_to_q'] for m in members]):>6.1f} "
                   f"{mean([m['wire'] for m in members]):>6.1f} {mean([m['hold_buffers'] for m in members]):>7.1f} "
                   f"{mean([m['buffers'] for m in members]):>6.1f} {mean([m['logic'] for m in members]):>6.1f} "
                   f"{mean([m['tile'] for m in members]):>6.1f} {mean([m['setup'] for m in members]):>6.1f}")
    out += ["", "skew: capture clock less launch clock (for an input, less the clock of the register that its input "
            "delay is referred to); extern: input delay; c2q: the start register's clock to output; holdbuf: the "
            "delay of buffers named hold*; setup: the capture register's setup time (or an output's delay).", "",
            "path by path:"]
    for figures in paths:
        out.append(f"{figures['slack']:>7.1f}  launch {figures['launch']:>6.1f} capture {figures['capture']:>6.1f}  "
                   f"wire {figures['wire']:>5.1f} hold buffers {figures['hold_cells']} ({figures['hold_buffers']:.1f}) "
                   f"cells {figures['cells']}  {figures['start']} -> {figures['end']}")
    return "\n".join(out) + "\n"


def main():
    arguments = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    arguments.add_argument("--view", choices=("top", "flat"), default="top")
    arguments.add_argument("--mode", default="func")
    arguments.add_argument("--paths", type=int, default=50)
    arguments.add_argument("--build", default="build")
    arguments.add_argument("--top-spef", help="the top's parasitics (default: the flow's, build/top/final.spef)")
    arguments.add_argument("--parse", help="read this log instead of running sta")
    arguments.add_argument("--out", help="the log and the report go here (default: build/checks/setup_classes_VIEW)")
    options = arguments.parse_args()
    if options.parse:
        with open(options.parse) as handle:
            text = handle.read()
        log = options.parse
    else:
        slow = os.environ.get("SLOW_LIBS", "").split()
        if not slow:
            sys.exit("setup_classes: SLOW_LIBS is not set (run through make)")
        build = options.build
        top_spef = options.top_spef or f"{build}/top/final.spef"
        needed = [f"{build}/top/final.v", top_spef, f"{build}/top/views/cgra_tile_ss.lib",
                  f"constraints/top/{options.mode}.sdc"]
        if options.view == "flat":
            needed += [f"{build}/tile/final.v", f"{build}/tile/final.spef"]
        missing = [path for path in needed if not os.path.exists(path)]
        if missing:
            sys.exit(f"setup_classes: missing {' '.join(missing)}")
        out = options.out or f"{build}/checks/setup_classes_{options.view}"
        os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
        log = out + ".log"
        env = dict(os.environ, CLASS_VIEW=options.view, CLASS_TOP_NETLIST=f"{build}/top/final.v",
                   CLASS_TOP_SPEF=top_spef, CLASS_TILE_NETLIST=f"{build}/tile/final.v",
                   CLASS_TILE_SPEF=f"{build}/tile/final.spef", CLASS_SDC=f"constraints/top/{options.mode}.sdc",
                   CLASS_PATHS=str(options.paths * 2),
                   CLASS_LIBS=" ".join(slow + ([] if options.view == "flat" else
                                               [f"{build}/top/views/cgra_tile_ss.lib"])))
        with open(log, "w") as handle:
            done = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                   os.path.join(os.path.dirname(os.path.abspath(__file__)), "setup_classes.tcl")],
                                  stdout=handle, stderr=subprocess.STDOUT, env=env)
        if done.returncode != 0:
            sys.exit(f"setup_classes: sta exited {done.returncode}, see {log}")
        with open(log) as handle:
            text = handle.read()
    try:
        wns, paths = parse(text, options.view, options.paths)
    except Unparsed as problem:
        sys.exit(f"setup_classes: {problem} ({log})")
    title = f"setup classes, view {options.view}, mode {options.mode}, SS, from {log}"
    if not options.parse:
        title += f" (top parasitics {top_spef})"
    text = report(wns, paths, title)
    if not options.parse:
        with open(out + ".txt", "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
