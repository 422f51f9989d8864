"""Print the register clones and MAC stage slacks of a build as reStructuredText tables.

Run as: python3 scripts/clone_stage_tables.py [--build DIR] [--label TEXT] [--tile-clone FILE ...]
"""

import argparse
import os
import re
import sys

GENERATOR = "scripts/clone_stage_tables.py"

REPORTS = {
    "tile_clone": "tile/reports/clone.rpt",
    "tile_clones": "tile/reports/clones.rpt",
    "top_clones": "top/reports/clones.rpt",
    "top_clone_loads": "top/reports/clone_loads.rpt",
    "clone_loads": "checks/clone_loads.rpt",
    "clone_equivalence": "checks/clone_equivalence.rpt",
    "mac_stages": "checks/mac_stages.rpt",
}

REGISTER = re.compile(r"^(?P<base>.+?)(?:\\\[(?P<bit>\d+)\\\])?\$_\w+_$")
TILE_COPY = re.compile(r"^(?P<base>.+?)(?:\\\[(?P<bit>\d+)\\\])?_clone\d+$")


class Unreadable(Exception):
    pass


class ReportFile:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as stream:
                self.lines = stream.read().splitlines()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error.strerror}")
        if not any(line.strip() for line in self.lines):
            raise Unreadable(f"{path} is empty")

    def numbered(self):
        for number, line in enumerate(self.lines, 1):
            if line.strip():
                yield number, line

    def fail(self, number, why):
        text = self.lines[number - 1] if 0 < number <= len(self.lines) else ""
        raise Unreadable(f"{self.path}:{number}: {why}: {text.strip()!r}")

    def expect_last(self, pattern):
        numbered = list(self.numbered())
        number, line = numbered[-1]
        match = re.fullmatch(pattern, line.strip())
        if not match:
            self.fail(number, "the report ends early")
        return match


def split_name(name):
    match = REGISTER.match(name)
    if not match:
        raise Unreadable(f"register name {name} has no $_ cell suffix")
    return match["base"], match["bit"]


def bits_text(bits):
    if bits == [None]:
        return "single"
    numbers = sorted(int(bit) for bit in bits)
    if len(numbers) > 2 and numbers == list(range(numbers[0], numbers[-1] + 1)):
        return f"{numbers[0]} to {numbers[-1]}"
    return ", ".join(str(number) for number in numbers)


def span(values):
    low, high = min(values), max(values)
    return f"{low}" if low == high else f"{low} to {high}"


# report readers

def read_tile_clone(path):
    report = ReportFile(path)
    entries = {}
    line_pattern = re.compile(r"^\s+(\S+)\s+(\d+) loads, (\d+) copies of ([\d/]+)$")
    for number, line in report.numbered():
        if number == 1:
            if not line.startswith("clones from placed timing, load limit"):
                report.fail(number, "no header")
            continue
        if line.startswith("setup WNS "):
            continue
        match = line_pattern.match(line)
        if not match:
            report.fail(number, "not a clone line")
        name, loads, copies, split = match.groups()
        shares = [int(share) for share in split.split("/")]
        if len(shares) != int(copies) or sum(shares) != int(loads):
            report.fail(number, "the copies' loads do not add up")
        entries[name] = (int(loads), shares)
    report.expect_last(r"setup WNS .*")
    if not entries:
        raise Unreadable(f"{path} lists no cloned register")
    return entries


def read_groups(path):
    report = ReportFile(path)
    groups = {}
    for number, line in report.numbered():
        names = line.split()
        if len(names) < 2:
            report.fail(number, "no copy on the line")
        if not REGISTER.match(names[0]):
            report.fail(number, "the first name is no register")
        groups[names[0]] = names[1:]
    return groups


def read_top_clone_loads(path):
    report = ReportFile(path)
    copies = {}
    for number, line in report.numbered():
        fields = line.split()
        if number == 1:
            if fields != ["register", "column", "loads", "tiles"]:
                report.fail(number, "no header")
            continue
        if len(fields) != 4 or not all(field.isdigit() for field in fields[1:]):
            report.fail(number, "not a copy line")
        copies[fields[0]] = tuple(int(field) for field in fields[1:])
    if not copies:
        raise Unreadable(f"{path} lists no copy")
    return copies


def read_clone_loads(path):
    report = ReportFile(path)
    levels = {}
    level = None
    limit = None
    for number, line in report.numbered():
        text = line.strip()
        heading = re.fullmatch(r"(tile|top): (\S+), (\d+) cloned registers", text)
        register = re.fullmatch(r"(\S+)\s+(\d+)", text)
        if heading:
            level = {"database": heading[2], "count": int(heading[3]), "loads": {}, "rest": None}
            levels[heading[1]] = level
        elif re.fullmatch(r"register\s+loads", text):
            if level is None:
                report.fail(number, "table before its level")
        elif text.startswith("other "):
            match = re.fullmatch(r"other (\d+) context, stall and select registers: at most (\d+) loads \((\S+)\)", text)
            if not match or level is None:
                report.fail(number, "not a line of the other registers")
            level["rest"] = (int(match[1]), int(match[2]), match[3])
        elif text.startswith("limit "):
            match = re.fullmatch(r"limit (\d+) loads, .*", text)
            if not match:
                report.fail(number, "no load limit")
            limit = int(match[1])
        elif text.startswith(("MISS ", "clone_loads:")):
            continue
        elif register and level is not None:
            level["loads"][register[1]] = int(register[2])
        else:
            report.fail(number, "not a line of the load count")
    verdict = report.expect_last(r"clone_loads: (PASS|MISS)")[1]
    if limit is None:
        raise Unreadable(f"{path} gives no load limit")
    for name in ("tile", "top"):
        if name not in levels:
            raise Unreadable(f"{path} has no {name} level")
        if levels[name]["rest"] is None:
            raise Unreadable(f"{path} has no line of the other {name} registers")
    return levels, limit, verdict


def read_equivalence(path):
    report = ReportFile(path)
    levels = {}
    level = None
    for number, line in report.numbered():
        text = line.strip()
        heading = re.fullmatch(r"(tile|top): (\S+) against (\S+)", text)
        registers = re.fullmatch(r"registers: (\d+) before, (\d+) after, (\d+) matched by name, "
                                 r"(\d+) clones of (\d+) registers", text)
        miter = re.fullmatch(r"miter: .*", text)
        proof = re.fullmatch(r"proof: (.+)", text)
        if heading:
            level = {}
            levels[heading[1]] = level
        elif level is None:
            if text.startswith("clone_equivalence:"):
                continue
            report.fail(number, "line before the first level")
        elif registers:
            level["registers"] = tuple(int(value) for value in registers.groups())
        elif miter:
            continue
        elif proof:
            level["proof"] = proof[1]
        elif not text.startswith("clone_equivalence:"):
            report.fail(number, "not a line of the proof")
    verdict = report.expect_last(r"clone_equivalence: (PASS|MISS|ERROR)")[1]
    for name in ("tile", "top"):
        if "registers" not in levels.get(name, {}) or "proof" not in levels[name]:
            raise Unreadable(f"{path} has no complete {name} level")
    return levels, verdict


def read_mac_stages(path):
    report = ReportFile(path)
    stages = []
    spread = None
    footer = None
    for number, line in report.numbered():
        text = line.strip()
        stage = re.fullmatch(r"(operand|stage \d)\s+(\d+)\s+(-?\d+\.\d) ps\s+(\S+)(\s+\(not balanced\))?", text)
        spread_line = re.fullmatch(r"MAC stage slack spread (-?\d+\.\d) ps, from (-?\d+\.\d) to (-?\d+\.\d) ps "
                                   r"\(at most (\d+) ps\)\s+(PASS|MISS)", text)
        if re.fullmatch(r"stage\s+endpoints\s+worst slack\s+endpoint", text):
            continue
        elif stage:
            stages.append((stage[1], int(stage[2]), float(stage[3]), stage[4], bool(stage[5])))
        elif text.startswith("setup at SS"):
            footer = text
        elif spread_line:
            spread = (float(spread_line[1]), int(spread_line[4]), spread_line[5])
        elif not text.startswith("mac_stages:"):
            report.fail(number, "not a line of the stage report")
    verdict = report.expect_last(r"mac_stages: (PASS|MISS)")[1]
    names = [stage[0] for stage in stages]
    if names != ["operand", "stage 1", "stage 2", "stage 3"]:
        raise Unreadable(f"{path} reports the stages {names}, not the operand stage and stages 1 to 3")
    if spread is None or footer is None:
        raise Unreadable(f"{path} has no spread or no conditions line")
    balanced = [stage[2] for stage in stages[1:]]
    if abs((max(balanced) - min(balanced)) - spread[0]) > 0.05:
        raise Unreadable(f"{path} gives a spread of {spread[0]} ps, and its stages {max(balanced) - min(balanced):.1f}")
    return stages, spread, footer, verdict


# tables

def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'* -' if index == 0 else '  -'} {cell}".rstrip())
    return "\n".join(lines)


def verdict_word(verdict):
    return {"PASS": "passes", "MISS": "misses"}.get(verdict, "cannot run")


def literal(name):
    return f"``{name.replace(chr(92), '')}``"


def tile_rows(clone, groups, routed):
    if set(clone) != set(groups):
        extra = sorted(set(clone) ^ set(groups))
        raise Unreadable(f"the tile's clone report and clone list differ in {', '.join(extra[:3])}")
    table = {}
    for original, copies in groups.items():
        loads, shares = clone[original]
        if len(copies) + 1 != len(shares):
            raise Unreadable(f"{original}: {len(copies)} clones listed, {len(shares) - 1} reported")
        for copy in copies:
            match = TILE_COPY.match(copy)
            base, bit = split_name(original)
            if not match or (match["base"], match["bit"]) != (base, bit):
                raise Unreadable(f"clone {copy} does not carry the name of {original}")
        worst = []
        for name in [original] + copies:
            if name not in routed:
                raise Unreadable(f"{name} has no load count in the routed tile")
            worst.append(routed[name])
        base, bit = split_name(original)
        entry = table.setdefault((base, len(shares)), {"bits": [], "before": [], "shares": [], "routed": []})
        entry["bits"].append(bit)
        entry["before"].append(loads)
        entry["shares"].extend(shares)
        entry["routed"].append(max(worst))
    rows = []
    for (base, copies), entry in table.items():
        rows.append([literal(base), bits_text(entry["bits"]), str(len(entry["bits"])), str(copies),
                     span(entry["before"]), span(entry["shares"]), str(max(entry["routed"]))])
    return rows


def top_rows(groups, at_cloning, routed):
    table = {}
    for original, copies in groups.items():
        members = [original] + copies
        before = 0
        shares = []
        tiles = []
        worst = []
        for name in members:
            if name not in at_cloning:
                raise Unreadable(f"{name} has no load count at the top's clone stage")
            if name not in routed:
                raise Unreadable(f"{name} has no load count in the routed top")
            _, loads, tile_count = at_cloning[name]
            # the clone stage counts each copy's own SI, which the scan chain
            # later replaces, so it is taken off here as the tile's report does
            shares.append(loads - 1)
            tiles.append(tile_count)
            before += loads - 1
            worst.append(routed[name])
        columns = sorted(at_cloning[name][0] for name in members)
        if columns != list(range(len(members))):
            raise Unreadable(f"the copies of {original} stand in columns {columns}")
        base, bit = split_name(original)
        entry = table.setdefault((base, len(members)), {"bits": [], "before": [], "tiles": [], "shares": [],
                                                        "routed": []})
        entry["bits"].append(bit)
        entry["before"].append(before)
        entry["tiles"].extend(tiles)
        entry["shares"].extend(shares)
        entry["routed"].append(max(worst))
    rows = []
    for (base, copies), entry in table.items():
        rows.append([literal(base), bits_text(entry["bits"]), str(len(entry["bits"])), str(copies),
                     span(entry["before"]), f"{span(entry['shares'])} ({span(entry['tiles'])} tiles)",
                     str(max(entry["routed"]))])
    return rows


def main(arguments):
    options = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    options.add_argument("--build", default="build", help="build folder (default build)")
    options.add_argument("--label", default="", help="build named in the table titles")
    for key, relative in REPORTS.items():
        options.add_argument("--" + key.replace("_", "-"), dest=key, help=f"default BUILD/{relative}")
    options = options.parse_args(arguments)
    paths = {key: getattr(options, key) or os.path.join(options.build, relative) for key, relative in REPORTS.items()}
    suffix = f", {options.label}" if options.label else ""

    tile_clone = read_tile_clone(paths["tile_clone"])
    tile_groups = read_groups(paths["tile_clones"])
    top_groups = read_groups(paths["top_clones"])
    top_at_cloning = read_top_clone_loads(paths["top_clone_loads"])
    routed, limit, loads_verdict = read_clone_loads(paths["clone_loads"])
    equivalence, equivalence_verdict = read_equivalence(paths["clone_equivalence"])
    stages, spread, conditions, stages_verdict = read_mac_stages(paths["mac_stages"])

    for level, groups in (("tile", tile_groups), ("top", top_groups)):
        if routed[level]["count"] != len(groups):
            raise Unreadable(f"the routed {level} counts {routed[level]['count']} cloned registers, "
                             f"its clone list {len(groups)}")

    output = [f".. generated by {GENERATOR} from"] + [f"   {paths[key]}" for key in REPORTS] + [""]

    header = ["register", "bits", "registers", "copies each, original included", "loads before cloning",
              "loads a copy at cloning", "worst load of a copy, routed"]
    rows = tile_rows(tile_clone, tile_groups, routed["tile"]["loads"])
    clones = sum(len(copies) for copies in tile_groups.values())
    output.append(list_table(f"Tile clones{suffix}", header, rows))
    count, most, name = routed["tile"]["rest"]
    output += ["", f"At the tile, {len(tile_groups)} registers are cloned, with {clones} clones. The other {count} "
               f"context, stall and select registers of the routed tile drive at most {most} loads "
               f"({literal(name)}).", ""]

    rows = top_rows(top_groups, top_at_cloning, routed["top"]["loads"])
    clones = sum(len(copies) for copies in top_groups.values())
    header[6] = "worst load of a copy, routed, at the register output"
    output.append(list_table(f"Top clones{suffix}", header, rows))
    count, most, name = routed["top"]["rest"]
    output += ["", f"At the top, {len(top_groups)} registers are cloned, with {clones} clones. The other {count} "
               f"context, stall and select registers of the routed top drive at most {most} loads "
               f"({literal(name)}). The limit is {limit} loads at both levels, and the load check "
               f"{verdict_word(loads_verdict)}.", ""]

    rows = []
    for level in ("tile", "top"):
        before, after, matched, copies, registers = equivalence[level]["registers"]
        rows.append([level, f"{before:,}", f"{after:,}", f"{matched:,}", str(registers), str(copies),
                     equivalence[level]["proof"]])
    output.append(list_table(f"Clone equivalence{suffix}", ["level", "registers before", "registers after",
                                                            "matched by name", "cloned registers", "clones",
                                                            "proof"], rows))
    output += ["", f"The equivalence check {verdict_word(equivalence_verdict)}.", ""]

    rows = []
    for stage, endpoints, slack, endpoint, unbalanced in stages:
        rows.append([stage + (" (not balanced)" if unbalanced else ""), f"{endpoints:,}", f"{slack:+.1f}",
                     literal(endpoint)])
    rows.append(["spread of stages 1 to 3", "", f"{spread[0]:.1f} (at most {spread[1]})", ""])
    output.append(list_table(f"Worst setup slack by stage, routed tile{suffix}",
                             ["stage", "endpoints", "slack (ps)", "worst endpoint"], rows))
    output += ["", f"Timing: {conditions}. The stage check {verdict_word(stages_verdict)}."]

    print("\n".join(output))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except Unreadable as error:
        print(f"clone_stage_tables: {error}", file=sys.stderr)
        sys.exit(2)
