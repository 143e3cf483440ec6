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


# Readout. Each latency pipeline has WORDS memories of four blocks, and the
# words w, w + PER and w + 2 PER share one encoder and one decoder (PER is a
# third of WORDS, rounded up), so those twelve blocks are placed side by side.
def pipeline_cells(pipeline):
    names = cells_of("DP16KD", (f"readout.{pipeline}.",))
    words = len(names) // 4
    per = (words + 2) // 3

    def key(name):
        word, block = [int(n) for n in re.findall(r"\[(\d+)\]", name)]
        return (word % per, word // per, block)

    return sorted(names, key=key)


# The readout stays out of row 82, so the sorter and the framer have the
# bottom of the die beside the trigger output pins. Shaped samples and one
# group of raw samples fill row 46, the cluster records sit in row 70, and
# row 22 holds the other raw group, the builder's stores, the monitoring and,
# below the RGMII pins (columns 69 to 80), the Ethernet memories.
raw = pipeline_cells("raw_pipeline")
place(pipeline_cells("shaped_pipeline") + raw[12:], sites(ebr_rows, 46, 0, 52), "readout shaped and raw samples")
place(pipeline_cells("late_pipeline"), sites(ebr_rows, 70, 8, 36), "readout records")
place(cells_of("DP16KD", ("monitor.",)), sites(ebr_rows, 22, 0, 12), "monitoring")
place(raw[:12], sites(ebr_rows, 22, 12, 12), "readout raw samples")
place(cells_of("DP16KD", ("mac.", "protocol.")), sites(ebr_rows, 22, 28, 5), "Ethernet")
place(cells_of("DP16KD", ("readout.builder.",)), sites(ebr_rows, 22, 33, 18), "readout builder")

# Strip multipliers at the ends of rows 34 and 58 beside their lanes. The
# cluster multipliers sit between them in row 58, which keeps the cluster
# finder below the readout memories of row 46 and close to the sorter.
for board, (y, first) in enumerate([(34, 0), (58, 0), (34, 34), (58, 34)]):
    prefix = f"pipeline.conditioning.g_board[{board}]."
    place(cells_of("MULT18X18D", (prefix,)), sites(mult_rows, y, first, 18), f"board {board}")
place(cells_of("MULT18X18D", ("pipeline.finder.",)), sites(mult_rows, 58, 18, 16), "cluster finder")

left = [name for name, _ in hard_cells if name not in placed]
print(f"floorplan: {len(left)} block RAM and multiplier cells left to the placer")
