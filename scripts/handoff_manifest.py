"""Manifest of the hand-off views: sources, and the size and SHA-256 of each file.

Run as: python3 scripts/handoff_manifest.py --build BUILD --handoff DIR --database ODB ... --signoff REPORT ... FILE ...
"""

import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys

NOTES = (
    "top/cgra_top.gds is build/top/final.gds, with the tile's own layout in place of its abstract.",
    "top/cgra_top_{ss,tt,ff}.spef are sign-off's own extraction (build/signoff/cgra_top/parasitics). "
    "The kit has one rule set, so the three corners hold the same parasitics.",
    "top/cgra_top_{func,shift}.sdc are the SDC files that sign-off reads. They source sdc.tcl of the "
    "sign-off installation, which counts the port delays from the mean clock arrival. "
    "top/resolved/ holds the same constraints as sign-off resolved them at each corner (write_sdc).",
    "top/cgra_top_{ss,tt,ff}.lib are timing models from the func SDC with propagated clocks, the tiles timed "
    "by their own views and sign-off's parasitics. Setup and hold carry the SDC's derates, and clock to "
    "output and clock tree paths are nominal, for the reader's derates. Clock to output is the latest.",
    "top/cgra_top_{ss,tt,ff}_early.lib equal the models above, with the earliest clock to output. "
    "They are read with read_liberty -min beside the late view.",
    "top/cgra_top.lef has VDD and VSS as pins on their M9 straps, and no obstruction on M9.",
    "top/cgra_top_scan.json lists each chain's flops in shift order, traced in the final databases.",
    "tile/ holds the views that the top was built on. Its SPEF files are sign-off's extraction of the tile.",
)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout


def stamp(path):
    seconds = os.path.getmtime(path)
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--database", action="append", default=[])
    parser.add_argument("--signoff", action="append", default=[])
    parser.add_argument("files", nargs="+")
    options = parser.parse_args()

    for path in options.database + options.signoff + [os.path.join(options.handoff, name) for name in options.files]:
        if not os.path.isfile(path):
            sys.exit(f"handoff_manifest: missing {path}")

    commit = git("rev-parse", "HEAD").strip()
    changes = git("status", "--porcelain").splitlines()
    lines = [
        "cgra_top and cgra_tile hand-off views",
        "written by scripts/handoff_manifest.py",
        "",
        f"commit    {commit}",
        f"tree      {'dirty, ' + str(len(changes)) + ' paths changed or untracked' if changes else 'clean'}",
    ]
    lines += [f"          {change}" for change in changes]
    lines.append(f"build     {os.path.realpath(options.build)}")
    for path in options.database:
        lines.append(f"database  {stamp(path)}  {os.path.realpath(path)}")
    for path in options.signoff:
        with open(path) as handle:
            report = json.load(handle)
        lines.append(f"sign-off  {stamp(path)}  {report.get('name', '?')} {report.get('verdict', '?')}")
    lines += ["", "notes"]
    lines += [f"  {note}" for note in NOTES]
    lines += ["", f"{'bytes':>12}  {'sha256':<64}  file"]
    for name in sorted(options.files):
        path = os.path.join(options.handoff, name)
        lines.append(f"{os.path.getsize(path):>12}  {sha256(path)}  {name}")

    with open(os.path.join(options.handoff, "MANIFEST.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{len(options.files)} files in {os.path.join(options.handoff, 'MANIFEST.txt')}")


if __name__ == "__main__":
    main()
