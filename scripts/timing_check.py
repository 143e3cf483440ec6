#!/usr/bin/env python3
"""Check a routed nextpnr-ecp5 log: every clock meets its target, no hold
violation, every cross-clock path is listed and within its bound."""
import argparse, re, sys

FREQ = re.compile(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
CROSS = re.compile(r"Max delay (posedge|negedge|<async>)\s*(\S*)\s+->\s+(posedge|negedge|<async>)\s*(\S*)\s*:\s*([0-9.]+) ns")
HOLD = re.compile(r"(\d+) Hold/min time violations")

def read_table(path):
    clocks, crossings = [], []
    for number, line in enumerate(open(path), 1):
        line = line.split('#', 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if fields[0] == 'clock' and len(fields) in (3, 4) and fields[3:] in ([], ['nofabric']):
            clocks.append((re.compile(fields[1]), float(fields[2]), len(fields) == 3))
        elif fields[0] == 'crossing' and len(fields) == 4:
            crossings.append((re.compile(fields[1]), re.compile(fields[2]), float(fields[3])))
        else:
            sys.exit(f'{path}:{number}: cannot parse "{line}"')
    return clocks, crossings

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('log')
    parser.add_argument('--table', required=True)
    args = parser.parse_args()
    clocks, crossings = read_table(args.table)
    text = open(args.log).read()
    failures = []

    if 'Program finished normally' not in text:
        failures.append('nextpnr did not finish normally')
    # only the last timing report, after routing, counts
    routed = text.rsplit('Routing complete', 1)
    if len(routed) != 2:
        failures.append('no "Routing complete" line: the log is not of a routed design')
        routed = ['', '']
    final = routed[1]

    seen = {}
    for name, achieved, verdict, target in FREQ.findall(final):
        seen[name] = (float(achieved), float(target))
    if not seen:
        failures.append('no clock frequency lines after routing')
    for name, (achieved, target) in sorted(seen.items()):
        wanted = [t for pattern, t, _ in clocks if pattern.search(name)]
        if not wanted:
            failures.append(f'clock {name} is not in the table')
            continue
        need = max(wanted)
        status = 'ok' if achieved >= need else 'FAIL'
        if achieved < need:
            failures.append(f'clock {name}: {achieved:.2f} MHz below {need:.2f} MHz')
        if target + 1e-6 < need:
            failures.append(f'clock {name}: constrained at {target} MHz, below the {need} MHz target')
        print(f'clock {name}: {achieved:.2f} MHz, target {need:.2f} MHz, {status}')
    for pattern, need, required in clocks:
        if required and not any(pattern.search(name) for name in seen):
            failures.append(f'clock pattern {pattern.pattern} matched no clock in the log')

    holds = HOLD.findall(final)
    hold_count = sum(int(n) for n in holds)
    print(f'hold violations: {hold_count}')
    if hold_count:
        failures.append(f'{hold_count} hold violations')

    for edge_a, clock_a, edge_b, clock_b, delay in CROSS.findall(final):
        if edge_a == '<async>' or edge_b == '<async>':
            continue
        if clock_a == clock_b:
            continue
        # a pattern may name the edge as EDGE:CLOCK, for example negedge:.*pipe_clk
        source, target = f'{edge_a}:{clock_a}', f'{edge_b}:{clock_b}'
        bound = [b for pa, pb, b in crossings if pa.search(source) and pb.search(target)]
        if not bound:
            failures.append(f'crossing {clock_a} -> {clock_b} ({delay} ns) is not in the table')
            continue
        status = 'ok' if float(delay) <= min(bound) else 'FAIL'
        if status != 'ok':
            failures.append(f'crossing {clock_a} -> {clock_b}: {delay} ns above {min(bound)} ns')
        print(f'crossing {edge_a} {clock_a} -> {edge_b} {clock_b}: {delay} ns, bound {min(bound)} ns, {status}')

    for line in failures:
        print('FAIL:', line)
    print('timing check', 'failed' if failures else 'passed')
    sys.exit(1 if failures else 0)

if __name__ == '__main__':
    main()
