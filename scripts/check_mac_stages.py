"""Worst setup slack of the operand stage and the three MAC stages of the routed tile, at SS with propagated clocks.

Run as: python3 scripts/check_mac_stages.py [--db ODB] [--spef SPEF]
"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_report import CannotRun, need, need_env, parser, run, tool, warnings_while_reading

SPREAD = 50.0
# The operand stage holds only the crossbar ahead of the multiply-accumulate,
# so it is reported beside the three MAC stages and left out of their spread.
BALANCED = ("stage 1", "stage 2", "stage 3")
STAGE = re.compile(r"^STAGE \{(.+?)\} (\d+) (\S+) (\S+)$", re.M)


def main(options, report):
    need(options.db, options.spef, *options.sdc, options.groups)
    log = os.path.join(os.path.dirname(options.report) or ".", "mac_stages", "openroad.log")
    text = tool(["openroad", "-no_splash", "-no_init", "-threads", options.threads, "-exit",
                 os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_mac_stages.tcl")], log,
                {"CHECK_DB": options.db, "CHECK_SPEF": options.spef, "CHECK_SDC": " ".join(options.sdc),
                 "CHECK_LIBS": " ".join(need_env("SLOW_LIBS")), "CHECK_GROUPS": options.groups})
    warnings_while_reading(text, log)

    stages = STAGE.findall(text)
    if len(stages) != 4:
        raise CannotRun(f"{len(stages)} MAC stages were reported, not 4, see {log}")
    slacks = {}
    report.add("stage      endpoints  worst slack  endpoint")
    for stage, count, slack, endpoint in stages:
        if not re.fullmatch(r"-?\d+\.\d", slack):
            raise CannotRun(f"{stage} has no slack ({slack}, {count} endpoints)")
        slacks[stage] = float(slack)
        note = "" if stage in BALANCED else "  (not balanced)"
        report.add(f"{stage:<10} {count:<10} {slack + ' ps':<12} {endpoint}{note}")
    missing = [stage for stage in BALANCED if stage not in slacks]
    if missing:
        raise CannotRun(f"no slack for {', '.join(missing)}, see {log}")
    report.add("setup at SS (0.63 V, 100 C), propagated clocks, extracted parasitics, func mode")
    report.add()
    slacks = {stage: slacks[stage] for stage in BALANCED}
    spread = max(slacks.values()) - min(slacks.values())
    report.judge(spread <= SPREAD, f"MAC stage slack spread {spread:.1f} ps, from {min(slacks.values()):.1f} to "
                 f"{max(slacks.values()):.1f} ps (at most {SPREAD:.0f} ps)")


if __name__ == "__main__":
    arguments = parser("mac_stages")
    arguments.add_argument("--db", default="build/tile/final.odb")
    arguments.add_argument("--spef", default="build/tile/final.spef")
    arguments.add_argument("--sdc", nargs="+", default=["constraints/tile/func.sdc", "constraints/tile/clock_driver.sdc"])
    arguments.add_argument("--groups", default="flow/scripts/place.tcl")
    arguments.add_argument("--threads", default="4")
    run("mac_stages", arguments, main)
