#!/usr/bin/env python3
"""critical_paths.py [--same-clock] REPORT [REPORT...]: the worst path of each
clock pair in nextpnr's --report JSON, with its delay split into logic and
routing, its first and last cell and the distance between them in tiles.
--same-clock leaves out the paths between two clocks.

Exits non-zero when a report has no critical path section or no path, so a
report of an unrouted or unfinished run cannot pass for an empty list.
"""
import json
import sys


def endpoint(step, side):
    point = step.get(side, {})
    loc = point.get("loc", [0, 0])
    return point.get("cell", "?"), point.get("port", "?"), (int(loc[0]), int(loc[1]))


def summary(path, same_clock):
    report = json.load(open(path))
    if "critical_paths" not in report:
        sys.exit(f"critical_paths.py: {path} has no critical_paths section")
    paths = report["critical_paths"]
    if not paths:
        sys.exit(f"critical_paths.py: {path} lists no critical path")
    print(f"== {path}")
    for entry in paths:
        if same_clock and entry.get("from") != entry.get("to"):
            continue
        steps = entry.get("path", [])
        if not steps:
            sys.exit(f"critical_paths.py: {path}: a path from {entry.get('from')} to {entry.get('to')} has no steps")
        total = sum(float(s.get("delay", 0.0)) for s in steps)
        routing = sum(float(s.get("delay", 0.0)) for s in steps if s.get("type") == "routing")
        source, _, (sx, sy) = endpoint(steps[0], "from")
        sink, port, (tx, ty) = endpoint(steps[-1], "to")
        print(f"{entry.get('from')} -> {entry.get('to')}: {total:.2f} ns, routing {routing:.2f} ns, "
              f"{len(steps)} steps, {abs(tx - sx) + abs(ty - sy)} tiles")
        print(f"    from {source} at ({sx}, {sy})")
        print(f"    to   {sink}.{port} at ({tx}, {ty})")


def main():
    args = sys.argv[1:]
    same_clock = "--same-clock" in args
    args = [a for a in args if a != "--same-clock"]
    if not args:
        sys.exit(__doc__)
    for path in args:
        summary(path, same_clock)


if __name__ == "__main__":
    main()
