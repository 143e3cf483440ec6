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
readout              118 DP16KD                  rows 70 and 82, then row 46
                                                 from column 46
monitoring           12 DP16KD                   row 22, columns 35 to 64
Ethernet             5 DP16KD                    row 22, columns 69 to 80,
                                                 under the RGMII pins
boards 0 and 2       18 MULT18X18D each          row 34, left and right ends
boards 1 and 3       18 MULT18X18D each          row 58, left and right ends
cluster finder       16 MULT18X18D               row 34, columns 40 to 74
===================  ==========================  ===========================

Sites are taken left to right in the natural order of the cell names, so a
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
