#!/usr/bin/env python3
"""pnr_settings.py IN OUT NAME=VALUE...: copy a placed nextpnr netlist (--write
JSON) with some of the settings that nextpnr stored in it replaced.

nextpnr restores its settings from the netlist it reads and lets them override
the command line, so a placed netlist routes with the router and the timing
mode of its placement run unless they are replaced here. A value of 0 or 1 is
stored as nextpnr stores a flag. Exits non-zero when the netlist has no top
module or no settings, or a name is not already among them.
"""
import json
import sys


def main():
    if len(sys.argv) < 4 or not all("=" in a for a in sys.argv[3:]):
        sys.exit(__doc__)
    design = json.load(open(sys.argv[1]))
    tops = [m for m in design.get("modules", {}).values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1 or not tops[0].get("settings"):
        sys.exit(f"pnr_settings.py: {sys.argv[1]} has no top module with settings")
    settings = tops[0]["settings"]
    for pair in sys.argv[3:]:
        name, value = pair.split("=", 1)
        if name not in settings:
            sys.exit(f"pnr_settings.py: {sys.argv[1]} has no setting {name}")
        settings[name] = format(int(value), "032b") if value in ("0", "1") else value
        print(f"pnr_settings.py: {name} = {settings[name]}")
    with open(sys.argv[2], "w") as out:
        json.dump(design, out)


if __name__ == "__main__":
    main()
