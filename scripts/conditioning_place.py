# nextpnr-ecp5 pre-place script for the conditioning out of context
#
# We run scripts/floorplan.py itself with the unit's instance path put in
# place of the whole design's, so every board's multipliers land on the same
# sites and in the same order as in the image. CONDITIONING_FLOORPLAN names
# another floorplan script, which the negative check uses.
import os

floorplan_path = os.environ.get("CONDITIONING_FLOORPLAN", "scripts/floorplan.py")
design_path = "pipeline.conditioning."
unit_path = "unit."

source = open(floorplan_path).read()
if source.count(design_path) != 1:
    raise RuntimeError(f"conditioning_place: {floorplan_path} names {design_path} "
                       f"{source.count(design_path)} times, expected once")
exec(compile(source.replace(design_path, unit_path), floorplan_path, "exec"))

# Every multiplier of the unit must be fixed
loose = []
total = 0
for name, cell in ctx.cells:
    if str(cell.type) == "MULT18X18D":
        total += 1
        if name not in placed:
            loose.append(name)
if total == 0 or loose:
    raise RuntimeError(f"conditioning_place: {len(loose)} of {total} multipliers not fixed, "
                       f"first {loose[:2]}")
print(f"conditioning_place: {total} multipliers fixed as in the whole design")
