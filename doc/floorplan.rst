Floorplan
=========

The device is 127 columns by 96 rows of tiles, with the multipliers in rows
10, 34 and 58 and the strip lanes on the left and right edges. Without
constraints nextpnr spreads the units over the whole die, and in the first
full runs every failing path carried 7 to 11 ns of routing. The floorplan in
``scripts/floorplan.py`` is a nextpnr pre-place script that keeps each unit in
a rectangle next to its pins or its neighbours. It constrains logic cells,
flip-flops, distributed RAM and multipliers by the prefix of their
hierarchical name and leaves I/O, clock and PLL cells where the pin plan puts
them.

===============  ===========  =========  =================================================
Region           Columns      Rows       Units
===============  ===========  =========  =================================================
left lanes       1 to 18      1 to 94    ``left_side``: lane bank, frame stores, output
                                         buffer of the left side
right lanes      109 to 125   1 to 94    ``right_side``, with the timing lane in its bank
left boards      1 to 50      1 to 94    conditioning of boards 0 and 1
right boards     77 to 125    1 to 94    conditioning of boards 2 and 3
clusters         30 to 97     1 to 94    cluster finder, sorter and framer
ethernet         50 to 125    1 to 30    MAC, protocol engine, register hub and Ethernet
                                         registers, under the RGMII pins of bank 1
===============  ===========  =========  =================================================

The regions overlap where two units exchange wide buses, so the placer can
put the conditioning outputs and the cluster finder's inputs side by side.
Everything not listed (the readout, monitoring, frame reader, crossing
control and clock supervision) is placed freely. Run 4
(``runs/2026-12-20-full-pnr-4``) is the first with this floorplan.

With the readout, Ethernet and monitoring units in, the design fills 91 % of
the logic cells, and the narrower regions of runs 4 and 5 no longer hold their
units together with the free cells around them. The static placer then does
not finish its strict legalisation, and even the widened regions above did not
finish within 20 minutes in run 6 (``runs/2026-12-20-full-pnr-6``).
``FLOORPLAN=none scripts/pnr.sh`` places without regions. The regions have to
be sized again from the cell counts of each unit once the design is smaller.
