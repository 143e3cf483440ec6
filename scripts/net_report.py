#!/usr/bin/env python3
"""Resources and wiring of the whole design by unit.

net_report.py area NETLIST: LUT4 (each CCU2C counted as two), flip-flops,
distributed RAM, block RAM and multipliers of each unit in the synthesized
netlist, with the estimate of each unit and the total.

net_report.py wires PLACED: from a placed or routed nextpnr-ecp5 netlist
(--write JSON), the half-perimeter wire length of the nets by driver unit
(nets of up to 200 sinks), the arcs longer than 50 tiles by driver and sink
unit, and the nets with the most sinks.

Units are those of scripts/placement_png.py. Exits non-zero when the netlist
holds no cells of the kinds it counts, or no placed cell for `wires`.
"""
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from placement_png import unit_of  # noqa: E402

BEL = re.compile(r"X(\d+)/Y(\d+)/")

# Unit estimates in LUT4 from the specification's resource table (centroid
# division and sorter together)
ESTIMATE = {"finder": 6000, "sorter": 9900, "conditioning": 14700, "lanes": 9600, "readout": 4000,
            "ethernet": 3800, "monitor": 3000, "framer": 1200}
LABEL = {"finder": "cluster finder", "sorter": "sorter with centroid division", "conditioning": "conditioning",
         "lanes": "lanes, frame stores, reader, error latches", "readout": "readout",
         "ethernet": "Ethernet MAC, protocol engine, hub", "monitor": "monitoring, timing, supervision",
         "framer": "trigger output framing",
         "control": "register files, crossing control, other",
         "other": "cells without a unit in their name or source"}


def report_unit(name, cell):
    unit = unit_of(name, cell)
    if unit in ("left_side", "right_side"):
        return "lanes"
    return unit


def module_of(design):
    modules = design["modules"]
    top = [m for m in modules.values() if m.get("attributes", {}).get("top")]
    return top[0] if top else max(modules.values(), key=lambda m: len(m.get("cells", {})))


def area(path):
    cells = module_of(json.load(open(path)))["cells"]
    weight = {"LUT4": ("lut", 1), "CCU2C": ("lut", 2), "TRELLIS_FF": ("ff", 1), "TRELLIS_DPR16X4": ("dpr", 1),
              "DP16KD": ("ebr", 1), "MULT18X18D": ("mult", 1)}
    table = collections.defaultdict(collections.Counter)
    for name, cell in cells.items():
        if cell["type"] in weight:
            column, amount = weight[cell["type"]]
            table[report_unit(name, cell)][column] += amount
    if not table:
        sys.exit("net_report.py: no LUT4, CCU2C or flip-flop cells in " + path)
    print("| Unit | LUT4 | FF | DPR16X4 | DP16KD | MULT18X18D | Estimate (LUT4) |")
    print("|---|---|---|---|---|---|---|")
    total = collections.Counter()
    for unit in sorted(table, key=lambda u: -table[u]["lut"]):
        row = table[unit]
        total.update(row)
        estimate = f"{ESTIMATE[unit]:,}" if unit in ESTIMATE else ""
        print(f"| {LABEL.get(unit, unit)} | {row['lut']:,} | {row['ff']:,} | {row['dpr']} | {row['ebr']} | "
              f"{row['mult']} | {estimate} |")
    print(f"| total | {total['lut']:,} | {total['ff']:,} | {total['dpr']} | {total['ebr']} | {total['mult']} | "
          f"{sum(ESTIMATE.values()):,} |")


def wires(path):
    module = module_of(json.load(open(path)))
    where = {}
    unit = {}
    for name, cell in module["cells"].items():
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match:
            where[name] = (int(match.group(1)), int(match.group(2)))
            unit[name] = report_unit(name, cell)
    if not where:
        sys.exit("net_report.py: no placed cells in " + path)
    drivers = {}
    sinks = collections.defaultdict(list)
    for name, cell in module["cells"].items():
        if name not in where:
            continue
        for port, bits in cell["connections"].items():
            direction = cell.get("port_directions", {}).get(port, "input")
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if direction == "output":
                    drivers[bit] = name
                else:
                    sinks[bit].append(name)
    names = {}
    for net, info in module["netnames"].items():
        for bit in info["bits"]:
            if not isinstance(bit, str):
                names.setdefault(bit, net)
    hpwl = collections.Counter()
    arcs = collections.Counter()
    long_arcs = collections.Counter()
    longest = collections.Counter()
    fanout = []
    for bit, driver in drivers.items():
        loads = sinks.get(bit, [])
        if not loads:
            continue
        fanout.append((len(loads), names.get(bit, str(bit)), unit[driver],
                       len({where[s] for s in loads})))
        if len(loads) > 200:
            continue
        xs = [where[driver][0]] + [where[s][0] for s in loads]
        ys = [where[driver][1]] + [where[s][1] for s in loads]
        hpwl[unit[driver]] += max(xs) - min(xs) + max(ys) - min(ys)
        dx, dy = where[driver]
        for s in loads:
            sx, sy = where[s]
            length = abs(sx - dx) + abs(sy - dy)
            key = (unit[driver], unit[s])
            arcs[key] += 1
            if length > 50:
                long_arcs[key] += 1
            longest[key] = max(longest[key], length)
    print(f"wire length (HPWL, nets up to 200 sinks): {sum(hpwl.values()):,} tiles")
    for u, v in hpwl.most_common():
        print(f"  {u:<14} {v:>9,}")
    print("arcs longer than 50 tiles:")
    print(f"  {'driver':<14} {'sink':<14} {'arcs':>7} {'>50':>6} {'longest':>7}")
    for key, count in long_arcs.most_common(12):
        print(f"  {key[0]:<14} {key[1]:<14} {arcs[key]:>7} {count:>6} {longest[key]:>7}")
    print("nets with the most sinks:")
    for count, net, u, tiles in sorted(fanout, reverse=True)[:15]:
        print(f"  {count:>6} sinks over {tiles:>5} tiles  {u:<14} {net}")


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("area", "wires"):
        sys.exit(__doc__)
    (area if sys.argv[1] == "area" else wires)(sys.argv[2])


if __name__ == "__main__":
    main()
