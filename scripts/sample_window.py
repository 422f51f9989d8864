#!/usr/bin/env python3
"""Compare the timing at the sample inputs between two views of one top.

Reads two tables written by scripts/sample_window.tcl (for example the
global-route estimate and the extracted route) and prints, for hold at FF,
setup at SS, the capture clock, the port reference and the data path, the
spread of each and of the second less the first. Both tables must hold the
same 129 sample capture registers (128 data bits and valid), or it fails.
"""
import csv
import statistics
import sys

EXPECTED = 129


def load(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    table = {}
    for row in rows:
        values = {key: float(value) for key, value in row.items() if key != "pin"}
        values["path_ff"] = values["end_ff"] - values["start_ff"]
        values["path_ss"] = values["end_ss"] - values["start_ss"]
        table[row["pin"]] = values
    return table


def spread(values):
    return "%7.1f %7.1f %7.1f %7.1f" % (min(values), statistics.mean(values),
                                        statistics.median(values), max(values))


def main(first_path, second_path):
    first, second = load(first_path), load(second_path)
    for name, table in ((first_path, first), (second_path, second)):
        if len(table) != EXPECTED:
            sys.exit("%s: %d sample capture registers, expected %d" % (name, len(table), EXPECTED))
    if set(first) != set(second):
        sys.exit("the two tables name different registers")
    pins = sorted(first)
    columns = [("hold_ff", "hold at FF"), ("setup_ss", "setup at SS"),
               ("clk_ff", "capture clock at FF"), ("clk_ss", "capture clock at SS"),
               ("start_ff", "port reference at FF, min"), ("start_ss", "port reference at SS, +540"),
               ("path_ff", "data path at FF"), ("path_ss", "data path at SS"),
               ("n_l", "LVT buffers on the path"), ("n_r", "RVT buffers on the path")]
    print("%-26s %-31s %-31s %s" % ("ps, 129 registers", "first: min mean median max",
                                   "second", "second less first"))
    for key, label in columns:
        a = [first[p][key] for p in pins]
        b = [second[p][key] for p in pins]
        print("%-26s %s  %s  %s" % (label, spread(a), spread(b),
                                    spread([y - x for x, y in zip(a, b)])))
    for name, table in (("first", first), ("second", second)):
        print("%s: hold under 0 ps at %d, under 4 ps at %d; setup under 0 ps at %d" % (
            name, sum(table[p]["hold_ff"] < 0 for p in pins),
            sum(table[p]["hold_ff"] < 4 for p in pins),
            sum(table[p]["setup_ss"] < 0 for p in pins)))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: sample_window.py FIRST.csv SECOND.csv")
    main(sys.argv[1], sys.argv[2])
