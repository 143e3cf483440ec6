# Full place and route 8: the whole function at 81 % with fixed block RAM and multiplier sites

Run 8 is `make full` on commit ba0553a, which merges this round's area and timing work on the sorter, cluster finder, lanes, conditioning and readout. The RTL of the later commits up to the one that adds this record is the same, so the netlist stands for them too. Synthesis is `scripts/synth.sh` (`synth_ecp5 -nowidelut`), and every seed runs `scripts/pnr.sh` with the static placer, the new floorplan (`scripts/floorplan.py`, `doc/floorplan.rst`) and router2 on two threads. Before it, run 7 tried the placer and router settings on the netlist of a7fe143. No seed of either run finished routing, so there is no routed timing, no `scripts/timing_check.py` verdict and no bitstream.

## Resources

| Resource | a7fe143 (run 7) | ba0553a (run 8) |
|---|---|---|
| LUT4 in synthesis | 46,622 | 41,054 |
| CCU2C in synthesis | 9,889 | 9,571 |
| TRELLIS_COMB after packing | 74,617 / 83,640 (89 %) | 68,465 / 83,640 (81 %) |
| TRELLIS_FF | 51,320 (61 %) | 46,313 (55 %) |
| DP16KD | 135 | 135 |
| MULT18X18D | 80 | 88 |

By unit, in LUT4 with each CCU2C counted as two, from the hierarchical cell names of the whole-design netlist:

| Unit | a7fe143 | ba0553a | Estimate |
|---|---|---|---|
| cluster finder | 11,336 | 10,654 | 6,000 |
| sorter with centroid division | 12,791 | 10,073 | 9,900 |
| conditioning | 9,987 | 9,853 | 14,700 |
| lanes, frame stores, reader, error latches | 14,599 | 12,452 | 9,600 |
| readout | 7,258 | 6,690 | 4,000 |
| Ethernet MAC, protocol engine, hub | 4,498 | 4,487 | 3,800 |
| monitoring, timing, supervision | 4,626 | 4,642 | 3,000 |
| pipeline register file | 1,221 | 1,259 | |
| total | 66,400 | 60,196 | 52,200 |

The packer adds about 6,500 logic cells to the LUT4 and carry cells of synthesis: at a7fe143, 6,484 of the 74,617 were halves of CCU2C cells that nextpnr inserts where a carry chain starts from logic (feed-in) or ends in logic (feed-out), about half of them after an odd-width chain whose top half was free. A carry map that used that free half for the carry-out of odd-width chains, proved equal to Yosys' `$alu` on 271 cases, took only 390 logic cells off the whole image, so it was not kept.

## Placement

| Seed | SA placement (s) | HPWL after legalisation | pipe_clk | eth_clk | left_clk | right_clk | rgmii_rxc |
|---|---|---|---|---|---|---|---|
| 1 | 1,025 | 736,562 | 61.10 | 69.23 | 64.38 | 66.57 | 128.02 |
| 2 | 1,032 | 733,067 | 60.52 | 73.65 | 66.57 | 72.56 | 188.82 |
| 3 | 1,096 | 734,060 | 58.65 | 72.99 | 65.25 | 71.62 | 149.37 |
| 4 | 861 | 737,972 | 57.00 | 71.69 | 65.67 | 74.92 | 152.18 |

The clock columns are the placer's estimates in MHz, against 120.24, 125.00, 80.16, 80.16 and 125.00. Run 5 showed routed figures about a seventh above the estimates, which would still leave the pipeline near 70 MHz.

`placement.png` is seed 1, from a placement-only run of the same netlist and options (`--no-route`), since the routing runs never write their placement. Lanes are purple at the left edge and lime at the right, conditioning red, cluster finder blue, sorter pink, readout magenta, monitoring cyan, Ethernet yellow at the top right, the pipeline register file and crossing control green.

## Routing

| Seed | Overused wires after router2 iterations 1 to 6 |
|---|---|
| 1 | 98,491, 67,999, 52,512, 44,955, 42,787, 42,927 |
| 2 | 98,593, 68,062, 52,017, 44,459, 42,649, 43,058 |
| 3 | 99,241, 68,371, 52,435, 44,650, 42,689, 43,056 |
| 4 | 99,241, 68,746, 52,515, 45,433, 42,987, 43,788 |

At 89 % (run 7, a7fe143, no floorplan) router2 went from 109,034 and 111,129 overused wires to 40,854 and 36,240 in seven iterations and then stopped improving (iterations 5 to 7 moved by under 10 %). At 81 % every seed stopped at the same level, near 43,000 overused wires after five iterations, with the sixth slightly worse. Each iteration took about 11 minutes, and the runs were stopped after the sixth, 70 minutes into routing. Eight points less fill, together with the fixed sites, did not lower the level at which router2 stalls, so the congestion does not come from the fill alone. The readout spread over two whole block RAM rows and the long buses between units placed apart (below) are the likely cause. A run of the same netlist without the floorplan would separate the two, and was not made.

To see where, the placement of `placement.png` was routed once more with `--router2-heatmap` for two iterations (97,839 and 66,094 overused wires, close to the four seeds). A block of columns 48 to 83 and rows 32 to 80, 14 % of the die, holds 29 % of the congestion, where the readout stores of rows 46 and 70 meet the sorter, the cluster finder and the conditioning. The overused wires are mostly tile-local wires (21,846), two-tile vertical wires (V02, 14,351) and six-tile horizontal wires (H06, 10,025).

## Floorplan

Rectangular regions of run 6 were tried once more on a7fe143 with only the readout and Ethernet constrained (19,514 and 9,388 cells): the static placer had not finished its strict legalisation after 20 minutes. The static placer spreads cells without looking at regions, and only its legaliser enforces them, by a random search for a free site around each spread position. Fixed block RAM and multiplier sites, which the placer treats as fixed points from the start, legalised normally and gave a shorter wirelength on a7fe143 (789,786 against 838,074 and 847,397 without a floorplan), so `scripts/floorplan.py` now fixes the sites of every unit.

## Cause

No routed path exists, so the failing paths are named from the placement. The arcs between placed cells that span more than 50 tiles, from `placement.png`'s placement:

```
driver unit              sink unit                   arcs >50 tiles longest
readout                  readout                    41492      1878     144
left_side                left_side                  23774       676     128
monitor                  pipe_registers              1050       410      94
pipeline.sorter          pipeline.sorter            33338       327      94
pipeline.finder          pipeline.finder            37582       321      95
pipeline.conditioning    pipeline.conditioning      33932       307     125
pipeline.finder          pipeline.sorter             1584       121      79
reader                   readout                      439        70      77
```

* The readout's 118 block RAMs fill two whole rows, so its builder reaches memories up to 144 tiles apart. Its 20-way select of shaped-sample words is also its worst path out of context.
* The static placer fills the die to an even density, so the conditioning (red) is spread over most of it and the sorter (pink) lies under the readout stores, far from the cluster finder (blue) that feeds it 16 records a crossing.
* The monitoring's register reads into the pipeline register file cross the die.

## Next

1. Pipeline the readout builder's word select per block RAM row, and place each latency pipeline's memories in one block of columns with their encoders and decoders.
2. Keep units compact: fix a few registers of the sorter, cluster finder and conditioning next to each other on chosen sites, as the block RAMs and multipliers are, or place with HeAP, which honours regions while it spreads, with a longer cell placement timeout than the one that failed in run 6.
3. Cut logic further where it is over its estimate (cluster finder, lanes, readout, monitoring), and take the carry feed cells out where chains start or end in logic.
4. Spread the centre of the die: move the readout stores of row 46 to row 22 beside the monitoring, and check the heat map after two router2 iterations before starting four seeds.

Not done: routed timing, hold and cross-clock checks, the placement pictures of seeds 2 to 4, the bitstream.
