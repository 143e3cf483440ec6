#!/usr/bin/env python3
"""Cells per module from Yosys stat reports of designs synthesized with their hierarchy kept.

lane_area.py STAT... : prints LUT4, CCU2C, flip-flops, DPR16X4 and LUT4 with
each CCU2C counted as two, per module (all instances together) and in all.
A report without a module section or with an unreadable count fails.
"""
import collections
import re
import sys

CELLS = ("LUT4", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4")


def read_stat(path):
    modules = collections.OrderedDict()
    current = None
    for line in open(path):
        header = re.match(r"^=== (.+) ===$", line.strip())
        if header:
            name = header.group(1)
            if name == "design hierarchy":
                current = None
                continue
            current = name.split("$")[0]
            entry = modules.setdefault(current, collections.Counter())
            entry["instances"] += 1
            continue
        count = re.match(r"^\s+(\S+)\s+(\S+)$", line)
        if current and count and count.group(2) in CELLS:
            if not count.group(1).isdigit():
                sys.exit(f"{path}: unreadable count: {line.strip()}")
            modules[current][count.group(2)] += int(count.group(1))
    if not modules:
        sys.exit(f"{path}: no module section")
    return modules


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: lane_area.py STAT...")
    total = collections.Counter()
    row = "{:<28} {:>9} {:>6} {:>6} {:>6} {:>7} {:>9}"
    print(row.format("module", "instances", "LUT4", "CCU2C", "FF", "DPR16X4", "LUT4 eq."))
    for path in sys.argv[1:]:
        print(path)
        for name, cells in read_stat(path).items():
            equivalent = cells["LUT4"] + 2 * cells["CCU2C"]
            total.update({cell: cells[cell] for cell in CELLS})
            print(row.format("  " + name, cells["instances"], cells["LUT4"], cells["CCU2C"],
                             cells["TRELLIS_FF"], cells["TRELLIS_DPR16X4"], equivalent))
    print(row.format("total", "", total["LUT4"], total["CCU2C"], total["TRELLIS_FF"],
                     total["TRELLIS_DPR16X4"], total["LUT4"] + 2 * total["CCU2C"]))


if __name__ == "__main__":
    main()
