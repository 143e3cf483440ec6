#!/usr/bin/env python3
"""Planted faults: draw rows into the mutation table, and run each row on a
copy of the tree, expecting the row's check to fail."""
import argparse, csv, os, random, re, shutil, subprocess, sys

FIELDS = ['id', 'file', 'line', 'text', 'operator', 'check', 'status']

# fixed list of operators: name, pattern, replacement, kinds of file
OPERATORS = [
    ('equal_to_unequal', r'==', '!=', 'rtl'),
    ('unequal_to_equal', r'!=', '==', 'rtl'),
    ('and_to_or', r'&&', '||', 'rtl'),
    ('or_to_and', r'\|\|', '&&', 'rtl'),
    ('plus_to_minus', r'(?<=\w) \+ (?=\w)', ' - ', 'rtl'),
    ('greater_equal_to_greater', r'>=', '>', 'rtl'),
    ('constant_plus_one', r"(?<![\w'.])(\d+)(?![\w'.])", None, 'rtl'),
    ('invert_condition', r'\bif \((.*)\)', None, 'rtl'),
    ('frequency_down', r'FREQUENCY (PORT|NET) "([^"]+)" ([0-9.]+) MHZ', None, 'lpf'),
    ('site_to_neighbour', r'SITE "([A-Z]+)(\d+)"', None, 'lpf'),
    ('lvds_to_single', r'IO_TYPE=LVDS\b', 'IO_TYPE=LVCMOS25', 'lpf'),
]

CHECKS = [
    (r'rtl/(cluster_sorter|sorter_|centroid_|trigger_framer|trigger_pkg)', 'sorter-test'),
    (r'rtl/cluster_', 'cluster-test'),
    (r'rtl/(strip_conditioning|condition_)', 'conditioning-test'),
    (r'rtl/(lane_|frame_|crossing_mark|margin_|error_handling)', 'lane-test'),
    (r'rtl/(ethernet_|register_(protocol|hub|bridge|ethernet))', 'ethernet-unit-test'),
    (r'rtl/readout_', 'readout-unit-test'),
    (r'rtl/(monitor_|clock_frequency|frontend_|register_oscillator)', 'monitor-unit-test'),
    (r'rtl/crossing_control', 'lane-crossing-test'),
    (r'rtl/clock_supervisor', 'supervisor-unit-test'),
    (r'scripts/carry_map\.v', 'carry-check'),
    (r'constraints/pins\.lpf', 'pins-check'),
    (r'constraints/clocks\.lpf', 'clocks-check'),
]

def check_for(path):
    for pattern, target in CHECKS:
        if re.search(pattern, path):
            return target
    return None

def kind_of(path):
    return 'lpf' if path.endswith('.lpf') else 'rtl'

def mutate_line(text, operator):
    name, pattern, replacement, _ = next(op for op in OPERATORS if op[0] == operator)
    match = re.search(pattern, text)
    if not match:
        return None
    if name == 'constant_plus_one':
        value = int(match.group(1))
        new = str(value + 1)
    elif name == 'invert_condition':
        new = f'if (!({match.group(1)}))'
    elif name == 'frequency_down':
        new = f'FREQUENCY {match.group(1)} "{match.group(2)}" {float(match.group(3)) * 0.8:.2f} MHZ'
    elif name == 'site_to_neighbour':
        new = f'SITE "{match.group(1)}{int(match.group(2)) + 1}"'
    else:
        new = replacement
    return text[:match.start()] + new + text[match.end():]

def code_lines(path):
    for number, line in enumerate(open(path), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith(('//', '#', '*')):
            continue
        yield number, line.rstrip('\n')

def read_table(path):
    if not os.path.exists(path):
        return []
    with open(path) as f:
        return list(csv.DictReader(f))

def write_table(path, rows):
    with open(path, 'w', newline='') as f:
        writer = csv.DictWriter(f, FIELDS)
        writer.writeheader()
        writer.writerows(rows)

def draw(args):
    rows = read_table(args.table)
    rng = random.Random(args.seed)
    taken = {(r['file'], r['line']) for r in rows}
    next_id = max([int(r['id']) for r in rows] or [0]) + 1
    for path in args.files:
        kind = kind_of(path)
        check = check_for(path)
        if check is None:
            sys.exit(f'mutate.py: no check is mapped to {path}')
        candidates = []
        for number, line in code_lines(path):
            if (path, str(number)) in taken:
                continue
            for op in OPERATORS:
                if op[3] == kind and mutate_line(line, op[0]) not in (None, line):
                    candidates.append((number, line, op[0]))
        if not candidates:
            sys.exit(f'mutate.py: nothing to mutate in {path}')
        number, line, operator = rng.choice(candidates)
        rows.append({'id': str(next_id), 'file': path, 'line': str(number), 'text': line.strip(),
                     'operator': operator, 'check': check, 'status': 'listed'})
        print(f'drew {next_id}: {path}:{number} {operator}')
        next_id += 1
    write_table(args.table, rows)

def copy_tree(destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    listing = subprocess.run(['git', 'ls-files'], capture_output=True, text=True)
    if listing.returncode == 0:
        files = listing.stdout.split()
    else:
        files = [os.path.relpath(os.path.join(folder, name))
                 for folder, dirs, names in os.walk('.') for name in names
                 if not os.path.relpath(folder).split(os.sep)[0] in ('build', '.git')]
    for path in files:
        target = os.path.join(destination, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(path, target)

def apply_row(root, row):
    path = os.path.join(root, row['file'])
    if not os.path.exists(path):
        return 'file gone'
    lines = open(path).read().split('\n')
    number = int(row['line'])
    # the line may have moved: look for its text nearest to the recorded number
    matches = [i for i, line in enumerate(lines) if line.strip() == row['text']]
    if not matches:
        return 'line gone'
    index = min(matches, key=lambda i: abs(i + 1 - number))
    mutated = mutate_line(lines[index], row['operator'])
    if mutated is None or mutated == lines[index]:
        return 'operator does not apply'
    lines[index] = mutated
    open(path, 'w').write('\n'.join(lines))
    return None

def run(args):
    rows = read_table(args.table)
    if not rows:
        sys.exit('mutate.py: the mutation table is empty')
    caught, missed, skipped = [], [], []
    for row in rows:
        if row['status'].startswith('equivalent'):
            skipped.append((row, row['status']))
            continue
        if args.only and row['id'] not in args.only:
            continue
        root = os.path.join(args.work, f"mutant{row['id']}")
        copy_tree(root)
        problem = apply_row(root, row)
        if problem:
            missed.append((row, problem))
            continue
        build = os.path.join(root, 'build')
        os.makedirs(build, exist_ok=True)
        log = os.path.join(args.work, f"mutant{row['id']}.log")
        if kind_of(row['file']) == 'rtl':
            cells = subprocess.run(['yosys-config', '--datdir'], capture_output=True, text=True,
                                   check=True).stdout.strip() + '/ecp5/cells_bb.v'
            elaborate = subprocess.run(['yosys', '-q', '-p', f'read_slang --empty-blackboxes -v {cells} '
                                        '-f rtl/files.f --top strip_trigger_top'],
                                       cwd=root, capture_output=True, text=True)
            if elaborate.returncode != 0:
                missed.append((row, 'does not build, so the row must leave the table'))
                continue
        with open(log, 'w') as out:
            try:
                result = subprocess.run(['make', '-C', root, row['check']], stdout=out, stderr=subprocess.STDOUT,
                                        timeout=args.timeout)
            except subprocess.TimeoutExpired:
                missed.append((row, f"{row['check']} did not finish within {args.timeout} s"))
                print(f"mutant {row['id']} ({row['file']}:{row['line']} {row['operator']}): "
                      f"MISSED, {row['check']} timed out")
                continue
        if result.returncode != 0:
            caught.append(row)
            print(f"mutant {row['id']} ({row['file']}:{row['line']} {row['operator']}): caught by {row['check']}")
        else:
            missed.append((row, f"{row['check']} passed"))
            print(f"mutant {row['id']} ({row['file']}:{row['line']} {row['operator']}): MISSED, {row['check']} passed")
    for row, why in missed:
        print(f"FAIL: mutant {row['id']} {row['file']}:{row['line']}: {why}")
    for row, why in skipped:
        print(f"listed as {why}: mutant {row['id']} {row['file']}:{row['line']}")
    constraint_rows = [r for r in caught if r['file'].startswith('constraints/')]
    if not args.only:
        if len(caught) < 3:
            missed.append((None, 'fewer than three mutants caught'))
        if not constraint_rows:
            missed.append((None, 'no constraint or flow mutant caught'))
    print(f'{len(caught)} passed, {len(missed)} failed')
    sys.exit(1 if missed else 0)

def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest='command', required=True)
    p = sub.add_parser('draw')
    p.add_argument('--table', required=True)
    p.add_argument('--seed', type=int, required=True)
    p.add_argument('files', nargs='+')
    p = sub.add_parser('run')
    p.add_argument('--table', required=True)
    p.add_argument('--work', required=True)
    p.add_argument('--timeout', type=int, default=1200)
    p.add_argument('--only', nargs='*')
    args = parser.parse_args()
    os.makedirs(getattr(args, 'work', '.') or '.', exist_ok=True)
    draw(args) if args.command == 'draw' else run(args)

if __name__ == '__main__':
    main()
