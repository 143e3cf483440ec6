# Full place and route 10: the merged round on four seeds

Run 10 is `make pnr-seeds` on the netlist of 151ab34, synthesized with `make synth` (`scripts/synth.sh`, `synth_ecp5 -nowidelut` with the carry map). Against run 9's 7084ef4 it has the smaller cluster finder (`runs/2026-12-21-cluster-finder-area-2`), the smaller lanes (`runs/2026-12-21-lane-area`), the pipelined readout (`runs/2026-12-21-readout-pipelining`) and the clamped peak limit of the conditioning (`runs/2026-12-21-conditioning-closure-2`). The commits after it up to the one that adds this record change a comment, testbenches and documents only. Every seed ran `scripts/pnr.sh` with the static placer, router2 on two threads and the floorplan of 4a80f68 (readout memory groups side by side in rows 22, 46 and 70, cluster finder multipliers in row 58). No seed finished routing, so there is no routed timing, no `scripts/timing_check.py` verdict and no bitstream.

## Resources

| Resource | ba0553a (run 8) | 7084ef4 (run 9) | 151ab34 (run 10) |
|---|---|---|---|
| LUT4 in synthesis | 41,054 | 40,828 | 38,828 |
| CCU2C in synthesis | 9,571 | 10,341 | 9,895 |
| carry feed cells added by nextpnr (CCU2C) | 3,160 | 183 | 53 |
| TRELLIS_COMB after packing | 68,465 (81 %) | 63,825 (76 %) | 60,817 (72.7 %) |
| TRELLIS_FF | 46,313 | 46,312 | 45,380 |
| DP16KD, MULT18X18D | 135, 88 | 135, 88 | 135, 88 |

By unit, in LUT4 with each CCU2C counted as two, from the cell names of the whole-design netlist (the carry map's extra half per chain is included):

| Unit | ba0553a | 151ab34 | Estimate |
|---|---|---|---|
| cluster finder | 10,654 | 9,297 | 6,000 |
| sorter with centroid division | 10,073 | 10,291 | 9,900 |
| conditioning | 9,853 | 10,439 | 14,700 |
| lanes, frame stores, reader, error latches | 12,452 | 11,108 | 9,600 |
| readout | 6,690 | 6,854 | 4,000 |
| Ethernet MAC, protocol engine, hub | 4,487 | 4,569 | 3,800 |
| monitoring, timing, supervision | 4,642 | 4,746 | 3,000 |
| pipeline register file | 1,259 | 1,228 | |
| total | 60,196 | 58,618 | 52,200 |

## Placement

| Seed | SA placement (s) | HPWL after legalisation | SA wire length | pipe_clk | eth_clk | left_clk | right_clk | rgmii_rxc |
|---|---|---|---|---|---|---|---|---|
| 1 | 622 | 683,497 | 636,569 | 65.84 | 96.02 | 63.51 | 75.65 | 176.43 |
| 2 | 643 | 681,104 | 632,488 | 61.56 | 97.12 | 74.02 | 74.95 | 165.56 |
| 3 | 559 | 679,781 | 630,691 | 64.01 | 84.85 | 68.70 | 78.57 | 208.33 |
| 4 | 455 | 675,679 | 628,797 | 65.30 | 81.95 | 71.78 | 76.17 | 222.42 |

The clock columns are the placer's estimates in MHz, against 120.24, 125.00, 80.16, 80.16 and 125.00. Ethernet's estimate rose from run 8's 69 to 74 MHz to 82 to 97 MHz with its memories back under the RGMII pins; the pipeline estimates stayed near run 8's (57 to 61 MHz), below the 86.30 MHz that run 9's e8 reached on the older netlist with the same floorplan.

`placement.png` is seed 1, from a placement-only run of the same netlist and options (`--no-route`), which gives the same estimates as the routing run. Lanes are purple at the left edge and lime at the right, conditioning red, cluster finder blue, sorter pink, readout magenta, monitoring cyan, Ethernet yellow, the register files and crossing control green.

## Routing

Overused wires after each router2 iteration:

| Seed | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 10 | 11 | 12 | 13 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 90,926 | 56,370 | 37,433 | 26,803 | 20,860 | 16,766 | 14,860 | 13,721 | 13,408 | 12,999 | 13,174 | 13,981 | 15,650 |
| 2 | 91,112 | 56,375 | 38,068 | 27,111 | 20,867 | 17,545 | 15,493 | 14,421 | 13,677 | 13,954 | 14,021 | 14,981 | 15,810 |
| 3 | 91,053 | 56,606 | 38,153 | 27,273 | 21,429 | 17,871 | 15,643 | 14,398 | 13,888 | 13,991 | 14,458 | 15,451 | 16,866 |
| 4 | 90,666 | 56,677 | 37,378 | 26,572 | 20,693 | 16,939 | 15,061 | 13,866 | 13,367 | 13,191 | 13,323 | 14,118 | 15,660 |

Every seed came down to 13,000 to 13,900 overused wires after nine or ten iterations, a third of run 8's level, and then rose again, as run 8 and run 9 did at their own levels. Seeds 2 to 4 were stopped after 13 or 14 iterations, about 20 minutes into routing. Seed 1 ran on for 16 iterations (17,070, 19,357, 21,691 after iterations 14 to 16) and was stopped as well, about 30 minutes into routing.

router1 was tried once more, on seed 1's placement from the placement-only run: it started with 264,521 arcs to route and still had 249,327 after 842 s and 41,000 of its iterations, so it was stopped as at 81 % in run 8.

A try at next fix 1 below, anchoring the sorter's 304 level-4 registers on the flip-flop sites of columns 54 to 72, rows 87 and 88 from the pre-place script (seed 1, otherwise as above), legalised with 659,386 tiles of wire length against seed 1's 683,497, but nextpnr-ecp5 0.11.1 then stopped in its first simulated-annealing iteration on an assertion (`slot == nullptr`, `ecp5/arch.h:585`). Flip-flops bound from a pre-place script are therefore not usable as anchors with this placer, and the floorplan keeps to block RAMs and multipliers.

## Cause

No routed path exists, so the failing paths are named from seed 1's placement. The arcs between placed cells that span more than 50 tiles:

```
driver unit              sink unit                   arcs >50 tiles longest
pipeline.sorter          pipeline.sorter            35708      1786     129
pipeline.finder          pipeline.sorter             1584       724     115
monitor                  pipe_registers              1021       524      93
left_side                left_side                  22038       413      94
readout                  readout                    41983       383      97
mac                      mac                        16323       375      69
pipeline.conditioning    pipeline.conditioning      34749       318     137
pipeline.finder          pipeline.finder            32414       299      84
```

* The readout, which led run 8 with 1,878 long arcs, now has 383: its memory groups sit together.
* The sorter is now the worst. The framer sends three trigger lanes to the left edge and three to the right (rows 86 to 92), and the placer split the sorter (pink) between the two bottom corners, so its compare-exchange levels cross the die (1,786 long arcs, up to 129 tiles) and the cluster finder, now in the bottom middle, reaches both halves (724 long arcs).
* The monitoring's register reads into the pipeline register file still cross the die (524).

The wire length of the nets by driver unit (half the perimeter of each net's bounding box, nets of up to 200 sinks) was 632,918 tiles in all: readout 149,063, cluster finder 118,872, conditioning 94,177, sorter 72,414.

## Next

1. Keep the sorter in one place: register the trigger word once per output side before it leaves the pipeline clock, so the framer's two halves, not the sorter, follow the output pins; or fix a few of the sorter's registers at the bottom middle as the memories are fixed.
2. Register the monitoring's read data near the register file, as the per-board readback of the conditioning does.
3. Cut the remaining overruns (cluster finder, lanes, readout, monitoring). With the same floorplan, run 10's 3,000 fewer logic cells than run 9's e8 lowered router2's lowest point from 15,382 to about 13,000 overused wires.

## Not done

Routed timing, hold and cross-clock checks, the bitstream, and the placement pictures of seeds 2 to 4.
