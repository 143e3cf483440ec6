#!/usr/bin/env python3
"""Draw a placed nextpnr-ecp5 netlist (--write JSON) as a small PNG, one colour per unit."""
import argparse, json, re, struct, sys, zlib

PALETTE = [(230, 25, 75), (60, 180, 75), (255, 200, 25), (0, 130, 200), (245, 130, 48),
           (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
           (0, 128, 128), (170, 110, 40), (128, 0, 0), (128, 128, 0), (0, 0, 128), (128, 128, 128)]
BEL = re.compile(r'X(\d+)/Y(\d+)/')

def unit_of(name, cell):
    """The unit of a cell: the pipeline stage or lane side from its hierarchical
    name, or the RTL file from its source attribute for cells the packer made."""
    parts = name.split('.')
    if len(parts) > 1:
        if parts[0] == 'pipeline':
            return parts[1] if parts[1] in ('conditioning', 'finder', 'sorter', 'framer') else 'control'
        if parts[0] in ('left_side', 'right_side', 'readout', 'monitor'):
            return parts[0]
        if parts[0] in ('mac', 'protocol', 'hub', 'eth_registers'):
            return 'ethernet'
        return 'control'
    src = cell.get('attributes', {}).get('src', '')
    match = re.search(r'(?:^|/)rtl/([A-Za-z0-9_]+)\.sv', src)
    if not match:
        return 'other'
    stem = match.group(1)
    for prefix, unit in (('condition', 'conditioning'), ('cluster_sorter', 'sorter'), ('centroid', 'sorter'),
                         ('cluster', 'finder'), ('trigger_framer', 'framer'), ('lane', 'lanes'),
                         ('frame', 'lanes'), ('strip_conditioning', 'conditioning'), ('readout', 'readout'),
                         ('ethernet', 'ethernet'), ('register_protocol', 'ethernet'), ('monitor', 'monitor')):
        if stem.startswith(prefix):
            return unit
    return 'control'


def write_png(path, width, height, pixels):
    raw = b''.join(b'\x00' + bytes(c for px in row for c in px) for row in pixels)
    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)
    with open(path, 'wb') as f:
        f.write(b'\x89PNG\r\n\x1a\n')
        f.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        f.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        f.write(chunk(b'IEND', b''))

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('png')
    parser.add_argument('--scale', type=int, default=4)
    args = parser.parse_args()
    design = json.load(open(args.netlist))
    cells = {}
    for module in design['modules'].values():
        cells.update(module.get('cells', {}))
    placed = []
    for name, cell in cells.items():
        match = BEL.match(cell.get('attributes', {}).get('NEXTPNR_BEL', ''))
        if match:
            placed.append((int(match.group(1)), int(match.group(2)), unit_of(name, cell)))
    if not placed:
        sys.exit('placement_png.py: no placed cells in the netlist')
    units = sorted({u for _, _, u in placed}, key=lambda u: (u == 'other', u))
    colour = {u: PALETTE[i % len(PALETTE)] for i, u in enumerate(units)}
    colour['other'] = (90, 90, 90)
    columns, rows = 127, 96
    counts = {}
    for x, y, unit in placed:
        counts.setdefault((x, y), {}).setdefault(unit, 0)
        counts[(x, y)][unit] += 1
    scale = args.scale
    pixels = [[(255, 255, 255)] * (columns * scale) for _ in range(rows * scale)]
    for (x, y), units_here in counts.items():
        unit = max(units_here, key=units_here.get)
        for dy in range(scale):
            for dx in range(scale):
                if x < columns and y < rows:
                    pixels[y * scale + dy][x * scale + dx] = colour[unit]
    write_png(args.png, columns * scale, rows * scale, pixels)
    for unit in units:
        tiles = sum(1 for here in counts.values() if max(here, key=here.get) == unit)
        if tiles:
            print(f'{unit}: rgb{colour[unit]}, {tiles} tiles')

if __name__ == '__main__':
    main()
