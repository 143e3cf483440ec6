#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs, its command or its
settings changed, or with --check only confirm that its output is current."""
import hashlib, os, subprocess, sys

def digest(inputs, command, settings):
    h = hashlib.sha256(command.encode())
    for name in settings:
        h.update(f'{name}={os.environ.get(name, "")}'.encode())
    for path in sorted(inputs):
        h.update(path.encode())
        with open(path, 'rb') as f:
            h.update(hashlib.sha256(f.read()).digest())
    return h.hexdigest()

def main():
    args = sys.argv[1:]
    check = False
    settings = []
    while args and args[0].startswith('--') and args[0] != '--':
        option = args.pop(0)
        if option == '--check':
            check = True
        elif option == '--env' and args:
            settings = [name for name in args.pop(0).split(',') if name]
        else:
            sys.exit(f'stage.py: unknown option {option}')
    if '--' not in args:
        sys.exit('usage: stage.py [--check] [--env NAME,...] STAMP OUTPUT [INPUT...] -- COMMAND...')
    split = args.index('--')
    stamp, output, *inputs = args[:split]
    command = args[split + 1:]
    for path in inputs:
        if not os.path.isfile(path):
            sys.exit(f'stage.py: missing input {path}')
    key = digest(inputs, ' '.join(command), settings)
    current = os.path.exists(output) and os.path.exists(stamp) and open(stamp).read().strip() == key

    if check:
        if not current:
            sys.exit(f'stage.py: {output} does not come from the present inputs and settings')
        print(f'stage.py: {output} comes from the present inputs and settings')
        return
    if current:
        print(f'stage.py: {output} is up to date with its inputs')
        return

    for path in (stamp, output):
        if os.path.exists(path):
            os.remove(path)
    result = subprocess.run(command)
    if result.returncode != 0:
        sys.exit(result.returncode)
    if not os.path.exists(output):
        sys.exit(f'stage.py: command did not write {output}')
    os.makedirs(os.path.dirname(stamp) or '.', exist_ok=True)
    with open(stamp, 'w') as f:
        f.write(key + '\n')

if __name__ == '__main__':
    main()
