#!/usr/bin/env python3
"""Open the carry ports that nextpnr would give feed cells without need.

carry_trim.py IN OUT [TOP]: nextpnr gives a connected carry-out its own feed
cell even when no cell reads it, and the same to a carry-in tied to a
constant. An unread carry-out is left open. A constant carry-in is left open
when it cannot reach an output: the lower half's LUT is zero for the constant
inputs it has, so the carry-out ignores the carry-in, and the lower sum,
which would repeat it, is unread.
"""
import collections
import json
import sys


def unread(cell, port, readers):
    bits = cell["connections"].get(port, [])
    return all(isinstance(b, str) or readers[b] == 0 for b in bits)


def lower_half_zero(cell):
    init = int(str(cell["parameters"]["INIT0"]), 2)
    fixed = {}
    for index, port in enumerate(("A0", "B0", "C0", "D0")):
        bits = cell["connections"].get(port, ["x"])
        if bits[0] in ("0", "1"):
            fixed[index] = int(bits[0])
    for entry in range(16):
        if all((entry >> index) & 1 == value for index, value in fixed.items()) and (init >> entry) & 1:
            return False
    return True


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: carry_trim.py IN OUT [TOP]")
    design = json.load(open(sys.argv[1]))
    top = sys.argv[3] if len(sys.argv) == 4 else "strip_trigger_top"
    module = design["modules"][top]

    readers = collections.Counter()
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] != "output":
                readers.update(b for b in bits if not isinstance(b, str))
    for port in module["ports"].values():
        if port["direction"] != "input":
            readers.update(b for b in port["bits"] if not isinstance(b, str))

    opened = kept = 0
    inputs_opened = 0
    for cell in module["cells"].values():
        if cell["type"] == "CCU2C" and cell["connections"].get("CIN") in (["0"], ["1"]):
            if lower_half_zero(cell) and unread(cell, "S0", readers):
                cell["connections"]["CIN"] = ["x"]
                inputs_opened += 1
        if cell["type"] != "CCU2C" or "COUT" not in cell["connections"]:
            continue
        bit = cell["connections"]["COUT"][0]
        if isinstance(bit, str):
            continue
        if readers[bit] == 0:
            cell["connections"]["COUT"] = ["x"]
            opened += 1
        else:
            kept += 1

    json.dump(design, open(sys.argv[2], "w"))
    print(f"carry_trim: {opened} unread carry-outs opened, {kept} kept, {inputs_opened} constant carry-ins opened")


if __name__ == "__main__":
    main()
