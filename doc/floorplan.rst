Floorplan
=========

The device is 127 columns by 96 rows of tiles. The block RAMs sit in rows 22,
46, 70 and 82 and the multipliers in rows 10, 34 and 58, with 52 sites in
every row. The strip lanes enter on the left and right edges and the RGMII
pins on the top edge between columns 71 and 85. Without constraints nextpnr
spreads the units over the whole die, and in the first full runs every
failing path carried 7 to 11 ns of routing.

The floorplan in ``scripts/floorplan.py`` is a nextpnr pre-place script. It
fixes every block RAM and multiplier of the image on a chosen site, and the
static placer then pulls the logic that feeds and reads them into place
around them. I/O, clock and PLL cells stay where the pin plan puts them.

===================  ==========================  ===========================
Unit                 Cells                       Sites
===================  ==========================  ===========================
readout, shaped      40 + 12 DP16KD              row 46, every site
samples and one raw
group
readout, cluster     36 DP16KD                   row 70, columns 22 to 102
records
readout, other raw   12 DP16KD                   row 22, columns 31 to 55
group
readout builder      18 DP16KD                   row 22, columns 80 to 118
monitoring           12 DP16KD                   row 22, columns 4 to 28
Ethernet             5 DP16KD                    row 22, columns 69 to 78,
                                                 under the RGMII pins
boards 0 and 2       18 MULT18X18D each          row 34, left and right ends
boards 1 and 3       18 MULT18X18D each          row 58, left and right ends
cluster finder       16 MULT18X18D               row 58, columns 40 to 74
===================  ==========================  ===========================

Each latency pipeline of the readout has a memory of four blocks per word, and
the words ``w``, ``w + PER`` and ``w + 2 PER`` share one SECDED encoder and one
decoder (``PER`` is a third of the words, rounded up). The script places the
twelve blocks of each such group side by side, so an encoder writes and a
decoder reads within about 30 columns. Row 82 is left without readout memories,
so the sorter and framer can sit at the bottom of the die next to the trigger
output pins (rows 86 to 92 on both sides).

Other sites are taken left to right in the natural order of the cell names, so a
board's two common-mode multipliers (``g_common``) land on the adjacent pair
at the row end and the strip multipliers follow in strip order. The script
stops with an error when a unit has more cells than its sites.

Rectangular regions were used up to run 6. The static placer does not know
about regions while it spreads the cells, and only its strict legalisation
enforces them, by searching for a free site inside the region at random
around the spread position. At 91 % of the logic cells that search did not
finish within 45 minutes (``runs/2026-12-20-full-pnr-6``), so the regions were
replaced by fixed sites, which the placer treats as fixed points from its
first step. ``FLOORPLAN=none scripts/pnr.sh`` places without the script.
``scripts/conditioning_place.py`` runs the same script on the conditioning out
of context, with the unit's instance path in place of the image's, so its
multipliers sit on the same sites there.

Up to run 8 the readout memories filled rows 70 and 82 and part of row 46 in
the natural order of their names. That put the three words of an encoder and
decoder group 8 to 16 blocks apart, and the shaped-sample pipeline partly in
row 82 and partly in row 46. In the placement of run 8 the readout's nets held
29 % of the wire length, 196,812 of 682,192 tiles (half the perimeter of each
net's bounding box, nets of up to 200 sinks). With the groups side by side and
the rows above, the netlist of 7084ef4 measured 130,347 of 603,700 in run 9.
On that netlist router2 still had 44,347 overused wires after four iterations
with the old sites, and came down to about 17,400 with the new ones before it
stopped improving (``runs/2026-12-21-full-pnr-9``).

Run 11 moved the event builder's 18 stores from row 22 (sites 33 to 50) to
row 82, once to sites 34 to 51 and once to sites 17 to 34, because router2's
overuse gathered under the right lane side where the builder sits. Both
placements used less wire (590,879 and 595,852 tiles against 611,278 on
seed 1) but routed worse from the fourth router2 iteration (8,703 and 10,984
overused wires after iterations 10 and 8, against 5,163 and 6,879), so the
stores stay in row 22 (``runs/2026-12-21-full-pnr-11``).
