#!/usr/bin/env python3
"""Per-file line coverage from verilator_coverage -write-info output."""
import argparse
import os
import re
import sys

# A file without any of these has nothing for line coverage to count.
# Verilator puts no coverage points in packages, so a package is listed but
# not required.
CODE = re.compile(r'^\s*(always\w*|assign|initial|function|task)\b', re.M)
PACKAGE = re.compile(r'^\s*package\b', re.M)
MODULE = re.compile(r'^\s*module\b', re.M)


def read_info(path):
    lines = {}
    source = None
    for number, text in enumerate(open(path), 1):
        text = text.strip()
        key, _, value = text.partition(':')
        if not text or key in ('TN', 'BRF', 'BRH', 'LF', 'LH'):
            continue
        if text == 'end_of_record':
            source = None
        elif key == 'SF':
            source = os.path.relpath(os.path.abspath(value))
            lines.setdefault(source, {})
        elif key == 'DA' and source and re.fullmatch(r'\d+,\d+', value):
            line, count = map(int, value.split(','))
            lines[source][line] = max(lines[source].get(line, 0), count)
        elif key == 'BRDA' and source and re.fullmatch(r'\d+,\d+,\d+,\d+', value):
            pass
        else:
            sys.exit(f'{path}:{number}: cannot read "{text}"')
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('info')
    parser.add_argument('sources', nargs='+')
    parser.add_argument('--minimum', type=float, required=True, help='total line coverage in percent')
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    lines = read_info(arguments.info)

    rows, missing, empty, packages = [], [], [], []
    for source in arguments.sources:
        name = os.path.relpath(os.path.abspath(source))
        if not os.path.exists(name):
            sys.exit(f'{name}: no such file')
        if name not in lines or not lines[name]:
            text = open(name).read()
            if PACKAGE.search(text) and not MODULE.search(text):
                packages.append(name)
            elif CODE.search(text):
                missing.append(name)
            else:
                empty.append(name)
            continue
        counts = lines[name]
        covered = sum(1 for count in counts.values() if count > 0)
        uncovered = sorted(line for line, count in counts.items() if count == 0)
        rows.append((name, len(counts), covered, uncovered))

    total = sum(row[1] for row in rows)
    covered = sum(row[2] for row in rows)
    percent = 100.0 * covered / total if total else 0.0

    with open(arguments.output, 'w') as out:
        out.write(f'{"file":36} {"lines":>6} {"hit":>6} {"%":>6}\n')
        for name, count, hit, _ in sorted(rows, key=lambda row: row[2] / row[1]):
            out.write(f'{name:36} {count:6} {hit:6} {100.0 * hit / count:6.1f}\n')
        out.write(f'{"total":36} {total:6} {covered:6} {percent:6.1f}\n')
        for name in empty:
            out.write(f'{name}: no code lines\n')
        for name in packages:
            out.write(f'{name}: package, no coverage points\n')
        for name in missing:
            out.write(f'{name}: MISSING from the coverage data\n')
        out.write('\nLines not covered\n')
        for name, _, _, uncovered in rows:
            if uncovered:
                out.write(f'{name}: {" ".join(map(str, uncovered))}\n')

    print(f'line coverage {covered}/{total} = {percent:.1f} % over {len(rows)} files '
          f'(minimum {arguments.minimum:g} %), table in {arguments.output}')
    status = 0
    for name in missing:
        print(f'FAIL {name} is missing from the coverage data')
        status = 1
    if total == 0 or percent < arguments.minimum:
        print(f'FAIL line coverage {percent:.1f} % is below {arguments.minimum:g} %')
        status = 1
    sys.exit(status)


if __name__ == '__main__':
    main()
