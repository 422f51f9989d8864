"""Static timing of the top with the sixteen tiles flattened in, both modes, setup at SS and hold at SS and FF.

Run as: python3 scripts/check_flat_timing.py [--tile-netlist V] [--top-netlist V] [--tile-spef SPEF] [--top-spef SPEF]
"""

import concurrent.futures
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_report import CannotRun, need, need_env, parser, run, tool, warnings_while_reading

RESULT = re.compile(r"^RESULT (setup|hold) WNS (\S+) TNS (\S+)$", re.M)
CROSSING = re.compile(r"^CROSSING (max|min) (\S+) (\S+) (\S+)$", re.M)
WORST = re.compile(r"^WORST (max|min) (\S+) (\S+) (\S+)$", re.M)
SESSIONS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]


def session(options, mode, corner):
    log = os.path.join(os.path.dirname(options.report) or ".", "flat_timing", f"{mode}_{corner}.log")
    text = tool(["sta", "-no_init", "-no_splash", "-threads", str(options.threads), "-exit",
                 os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_flat_timing.tcl")], log,
                {"CHECK_LIBS": " ".join(need_env("SLOW_LIBS" if corner == "SS" else "FAST_LIBS")),
                 "CHECK_TILE_NETLIST": options.tile_netlist, "CHECK_TOP_NETLIST": options.top_netlist,
                 "CHECK_TILE_SPEF": options.tile_spef, "CHECK_TOP_SPEF": options.top_spef,
                 "CHECK_SDC": options.sdc.format(mode=mode), "CHECK_SETUP": "1" if corner == "SS" else "0",
                 "CHECK_PATHS": str(options.paths)})
    warnings_while_reading(text, log)
    if not re.search(r"^DONE$", text, re.M):
        raise CannotRun(f"the {mode} session at {corner} did not finish, see {log}")
    results = {check: (wns, tns) for check, wns, tns in RESULT.findall(text)}
    expected = {"setup", "hold"} if corner == "SS" else {"hold"}
    if set(results) != expected:
        raise CannotRun(f"the {mode} session at {corner} reported {sorted(results)}, see {log}")
    for check, (wns, tns) in results.items():
        if not (re.fullmatch(r"-?\d+\.\d", wns) and re.fullmatch(r"-?\d+\.\d", tns)):
            raise CannotRun(f"{check} in {mode} at {corner} gave WNS {wns} and TNS {tns}, see {log}")
    worst = WORST.findall(text)
    if not worst:
        raise CannotRun(f"the {mode} session at {corner} listed no worst path, see {log}")
    return results, CROSSING.findall(text), worst, log


def main(options, report):
    need(options.tile_netlist, options.top_netlist, options.tile_spef, options.top_spef,
         *(options.sdc.format(mode=mode) for mode in ("func", "shift")))
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.sessions) as pool:
        futures = {key: pool.submit(session, options, *key) for key in SESSIONS}
        outcomes = {key: future.result() for key, future in futures.items()}

    report.add("mode   corner check  WNS (ps)   TNS (ps)")
    judged = []
    for (mode, corner), (results, _, _, _) in outcomes.items():
        for check, (wns, tns) in sorted(results.items(), reverse=True):
            report.add(f"{mode:<6} {corner:<6} {check:<6} {wns:>8}   {tns:>8}")
            judged.append((float(wns) >= 0, f"{check} WNS in {mode} at {corner} {wns} ps (at least 0)"))
    report.add()
    report.add("worst paths of the design")
    report.add("mode   corner check  slack (ps)  startpoint -> endpoint")
    for (mode, corner), (_, _, worst, _) in outcomes.items():
        for delay, slack, start, end in worst:
            report.add(f"{mode:<6} {corner:<6} {'setup' if delay == 'max' else 'hold':<6} {slack:>8}    {start} -> {end}")
    report.add()
    report.add("worst paths through a tile port")
    report.add("mode   corner check  slack (ps)  startpoint -> endpoint")
    for (mode, corner), (_, crossings, _, log) in outcomes.items():
        for delay, slack, start, end in crossings:
            report.add(f"{mode:<6} {corner:<6} {'setup' if delay == 'max' else 'hold':<6} {slack:>8}    {start} -> {end}")
    report.add("Propagated clocks and extracted parasitics, with 5% derate. The logs beside this report hold the")
    report.add("worst path of each kind in full.")
    report.add()
    for ok, text in judged:
        report.judge(ok, text)


if __name__ == "__main__":
    arguments = parser("flat_timing")
    arguments.add_argument("--tile-netlist", default="build/tile/final.v")
    arguments.add_argument("--top-netlist", default="build/top/final.v")
    arguments.add_argument("--tile-spef", default="build/tile/final.spef")
    arguments.add_argument("--top-spef", default="build/top/final.spef")
    arguments.add_argument("--sdc", default="constraints/top/{mode}.sdc")
    arguments.add_argument("--paths", type=int, default=5)
    arguments.add_argument("--sessions", type=int, default=2)
    arguments.add_argument("--threads", type=int, default=2)
    run("flat_timing", arguments, main)
