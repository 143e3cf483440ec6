# Full place and route 6: the whole function, at 91 % of the logic cells

The first place and route with every unit in: the readout unit, the RGMII MAC with the protocol engine, the monitoring histograms, the frequency counters and the front-end I2C. It ran on two exports. Seed 2 of 501dcfe, and seeds 1, 3 and 4 of 2caebd3, which adds the cluster-finder changes for 160 MHz, the error-handling register stage and the monitoring fixes. Both were synthesized with `make synth` and placed with `scripts/pnr.sh` (static placer), seed 2 of 501dcfe and seeds 1 and 3 without the floorplan (`FLOORPLAN=none`) and seed 4 with the widened regions of `scripts/floorplan.py`. No seed finished routing, and the three routing runs were stopped after 43 minutes to 2 h 17 min to leave the machine to the test run, so there is no routed timing report, no `scripts/timing_check.py` verdict and no bitstream from this run.

| Resource | Used | Share |
|---|---|---|
| TRELLIS_COMB | 76,183 / 83,640 | 91 % |
| TRELLIS_FF | 50,399 / 83,640 | 60 % |
| DP16KD | 135 / 208 | 64 % |
| MULT18X18D | 80 / 156 | 51 % |

## What happened

| Seed (commit) | Floorplan | Placement | Routing |
|---|---|---|---|
| 2 (501dcfe) | regions of run 5 | static placer hung in strict legalisation for over 45 minutes, stopped; HeAP stopped with "Unable to find legal placement for cell ... after 10001 attempts" | not reached |
| 2 (501dcfe) | none | SA placement 1,071 s after legalisation | 300,132 arcs to route at the start, 61,032 left after 8,204 s, stopped |
| 1 (2caebd3) | none | SA placement 1,314 s | 173,851 arcs left after 2,571 s, stopped |
| 3 (2caebd3) | none | SA placement 1,341 s | 253,792 arcs left after 2,991 s, stopped |
| 4 (2caebd3) | widened regions | hung in strict legalisation for over 20 minutes, stopped | not reached |
| 2 (2caebd3) | none | SA placement 1,105 s, placement only (`--no-route`) for the picture | not run |

The placer's own estimates after placement, which run 5 showed to be about a seventh below the routed figures:

| Clock (target MHz) | Seed 2 of 501dcfe | Seed 1 | Seed 3 | Run 5 routed, best |
|---|---|---|---|---|
| pipe_clk (120.24) | 66.70 | 73.35 | 58.06 | 109.64 |
| left_clk (80.16) | 63.70 | 63.26 | 63.10 | 93.09 |
| right_clk (80.16) | 78.99 | 69.05 | 74.12 | 89.39 |
| eth_clk (125.00) | 74.58 | 74.64 | 74.89 | 104.43 |
| rgmii_rxc (125.00) | 169.03 | 158.15 | 161.45 | |

```
Info: 	        TRELLIS_COMB:   76183/  83640    91%
Info: Strict legalising 72858 cells...
Info: Max frequency for clock                  '$glbnet$pipe_clk': 73.35 MHz (FAIL at 120.25 MHz)
Info:     857000 |   255557     594610 |  419   581 |     61032|      16.50    8203.66|
```

`placement.png` is the placement of seed 2 of 2caebd3 (one colour per unit: lanes purple at the left edge and lime at the right, conditioning red, cluster finder blue, sorter pink, readout magenta, monitoring cyan, Ethernet yellow at the top right). Without regions the sorter is split between the upper and lower left corners and the readout between the top and the middle, so the buses between the units cross the die. Its estimates were 64.26 MHz for the pipeline, 90.67 for Ethernet, 62.37 and 80.53 for the word clocks.

## Cause

The design is too full. The requirements' budget is about 52,000 LUTs, and run 5 placed 56,680 logic cells (67 %) without the readout, Ethernet and monitoring units. With them the image takes 76,183 (91 %). At that fill the floorplan regions of run 5 cannot hold their units together with the unconstrained cells around them, so the static placer's strict legalisation does not finish and HeAP gives up. Without regions both placers finish, but every unit spreads over the die, the estimates fall to 58 to 75 MHz on the pipeline and Ethernet clocks, and the router meets congestion that it had not cleared after two hours.

The units over their estimates, in LUT4 with each CCU2C counted as two, from their out-of-context records: cluster finder 11,400 (estimate 6,000), sorter with centroid division 12,700 (9,900), lane sides 13,500 (9,600), readout 8,900 at 2caebd3 and 7,200 after the later readout changes (4,000), Ethernet MAC with protocol engine and hub 5,000 (3,800), monitoring 4,400 (3,000). The conditioning (9,900 against 14,700) and framer are under.

## Next

1. Cut logic before another full run. The readout changes merged after 2caebd3 take 1,600 LUT4 off the readout. Further candidates are the readout's SECDED decoders, the cluster finder's three-term running sums, the lane sides' per-lane registers, and the sorter (a 60-comparator network would save about 1,500 LUT4 but the requirements name a bitonic network).
2. Size the floorplan regions from the synthesized cell counts of each unit, with room for the unconstrained cells, and give the readout logic a region beside the EBR rows.
3. Then four seeds with `make full` and the routed-timing check.

Not done: routed timing, hold and cross-clock checks, the placement of seed 4, the bitstream.
