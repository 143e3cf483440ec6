# nextpnr-ecp5 pre-place script: fix the block RAMs and multipliers of each
# unit on chosen sites and let the placer pull the logic around them.
# Block RAM rows are 22, 46, 70 and 82, multiplier rows 10, 34 and 58, with
# 52 sites each.
import re

# Sites by row, left to right
ebr_rows = {}
mult_rows = {}
for bel in ctx.getBels():
    kind = str(ctx.getBelType(bel))
    if kind == "DP16KD":
        rows = ebr_rows
    elif kind == "MULT18X18D":
        rows = mult_rows
    else:
        continue
    loc = ctx.getBelLocation(bel)
    rows.setdefault(loc.y, []).append((loc.x, bel))
for rows in (ebr_rows, mult_rows):
    for y in rows:
        rows[y].sort(key=lambda site: site[0])

# nextpnr's cell iterator cannot be used inside a comprehension
hard_cells = []
for name, cell in ctx.cells:
    if str(cell.type) in ("DP16KD", "MULT18X18D"):
        hard_cells.append((name, str(cell.type)))


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def cells_of(kind, prefixes):
    names = []
    for name, cell_kind in hard_cells:
        if cell_kind == kind and name.startswith(prefixes):
            names.append(name)
    return sorted(names, key=natural)


def sites(rows, y, first, count):
    return [bel for _, bel in rows[y][first:first + count]]


placed = set()


def place(names, bels, label):
    if len(names) > len(bels):
        raise RuntimeError(f"floorplan: {label} has {len(names)} cells for {len(bels)} sites")
    for name, bel in zip(names, bels):
        ctx.bindBel(bel, ctx.cells[name], STRENGTH_USER)
        placed.add(name)
    print(f"floorplan: {len(names)} cells of {label} fixed")


# Readout stores fill rows 70 and 82 and the middle of row 46
readout_sites = sites(ebr_rows, 70, 0, 52) + sites(ebr_rows, 82, 0, 52) + sites(ebr_rows, 46, 19, 16)
place(cells_of("DP16KD", ("readout.",)), readout_sites, "readout")

# Monitoring in row 22, Ethernet below the RGMII pins (columns 69 to 80)
place(cells_of("DP16KD", ("monitor.",)), sites(ebr_rows, 22, 14, 14), "monitoring")
place(cells_of("DP16KD", ("mac.", "protocol.")), sites(ebr_rows, 22, 28, 6), "Ethernet")

# Strip multipliers at the ends of rows 34 and 58 beside their lanes, the
# cluster multipliers between them
for board, (y, first) in enumerate([(34, 0), (58, 0), (34, 34), (58, 34)]):
    prefix = f"pipeline.conditioning.g_board[{board}]."
    place(cells_of("MULT18X18D", (prefix,)), sites(mult_rows, y, first, 18), f"board {board}")
place(cells_of("MULT18X18D", ("pipeline.finder.",)), sites(mult_rows, 34, 18, 16), "cluster finder")

left = [name for name, _ in hard_cells if name not in placed]
print(f"floorplan: {len(left)} block RAM and multiplier cells left to the placer")
