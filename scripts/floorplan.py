# nextpnr-ecp5 pre-place script: keep each unit near its pins or its neighbours.
# The device grid is 127 columns by 96 rows; the DSP rows are 10, 34 and 58.

regions = [
    ("left_lanes",  1, 1, 14, 94,   ("left_side.",)),
    ("right_lanes", 112, 1, 125, 94, ("right_side.",)),
    ("boards_left", 10, 1, 45, 94,  ("pipeline.conditioning.g_board[0].", "pipeline.conditioning.g_board[1].")),
    ("boards_right", 81, 1, 116, 94, ("pipeline.conditioning.g_board[2].", "pipeline.conditioning.g_board[3].")),
    ("clusters", 35, 1, 91, 94,      ("pipeline.finder.", "pipeline.sorter.", "pipeline.framer.")),
    ("ethernet", 60, 1, 121, 20,     ("mac.", "protocol.", "hub.", "eth_registers.")),
]

placeable = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "MULT18X18D"}

for name, x0, y0, x1, y1, _ in regions:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

counts = {name: 0 for name, *_ in regions}
for cell_name, cell in ctx.cells:
    if str(cell.type) not in placeable:
        continue
    for name, x0, y0, x1, y1, prefixes in regions:
        if cell_name.startswith(prefixes):
            ctx.constrainCellToRegion(cell_name, name)
            counts[name] += 1
            break

for name, count in counts.items():
    print(f"floorplan: {count} cells in {name}")
