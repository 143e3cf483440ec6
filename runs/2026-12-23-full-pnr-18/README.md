# Full place and route 18: labels read in order, MARK_CYCLE learned on the settled bunch clock

Run 18 is `make -k full` on a clean clone of ef87408, with an empty build folder, 72 min 8 s of wall time on a machine shared with testbench builds. Its RTL is that of 8d61500, and no RTL, constraint or flow file changed after it. Against run 17 (c262b16) the RTL changes in four places:

- The frame reader reads the labels in order and uses the anchor only to decide when. A label whose slot comes too soon after the last read is read late, and the reads return to the anchor by passing over the first late label whose timing-lane entry holds no command. The slot classes are decided a cycle ahead from a registered label, so the sample enable comes from flip-flops (`doc/lanes.rst`, "Frame store and pipeline read").
- The crossing control, the BCR period count and the readout's three running addresses count a passed crossing (`read_pass`, `read_skip`, a 16-entry skip queue in the readout).
- A restart of the reads (`read_jump`) replaces the passed read as the mark-error input of the crossing control.
- The marker learns `MARK_CYCLE` only from an edge seen with the bunch clock as the reference and no reference settling, both through two flip-flops.

The flow settings are those of runs 14 to 17.

## Result

All four seeds placed and routed, and `timing-all` accepted every seed's stamp ("comes from the present inputs and settings") and failed each on timing. `scripts/timing_check.py`, MHz (targets 120.24, 125.00, 80.16, 80.16):

| Seed | Router1 time (s) | pipe_clk | eth_clk | left_clk | right_clk | crossing toggle (ns, bound 3.0) | pipe to word clocks (ns, bound 6.0) | Hold |
|---|---|---|---|---|---|---|---|---|
| 1 | 3,593 | 108.31 | 131.29 | 89.36 | 92.68 | 1.38 | 4.05 | 0 |
| 2 | 1,897 | 106.95 | 114.03 | 88.68 | 94.19 | 1.44 | 3.69 | 0 |
| 3 | 1,295 | 102.30 | 127.28 | 89.62 | 93.49 | 1.70 | 3.73 | 0 |
| 4 | 1,189 | 104.64 | 123.87 | 92.20 | 92.33 | 1.45 | 3.66 | 0 |

Both word clocks are met on every seed, Ethernet on seeds 1 and 3. The pipeline is not met on any seed and Ethernet not on seeds 2 and 4. Every cross-clock bound is met and no seed has a hold violation. The image packs into 61,433 logic cells (73 %) and 45,734 flip-flops, 192 and 71 more than run 17, and seed 1 uses 636,463 tiles of wire (HPWL, nets up to 200 sinks) against 627,736.

Against run 17, seed by seed (MHz):

| Seed | pipe_clk run 17 | pipe_clk run 18 | eth_clk run 17 | eth_clk run 18 |
|---|---|---|---|---|
| 1 | 108.54 | 108.31 | 126.44 | 131.29 |
| 2 | 105.26 | 106.95 | 126.17 | 114.03 |
| 3 | 111.92 | 102.30 | 135.08 | 127.28 |
| 4 | 107.70 | 104.64 | 115.39 | 123.87 |

The pipeline fell from 105.26 to 111.92 MHz to 102.30 to 108.31 MHz, and Ethernet from 126.17 to 135.08 MHz on seeds 1 to 3 and 115.39 on seed 4 to 114.03 to 131.29 MHz, met on two seeds instead of three. The worst paths are the ones of run 17, none of them in the changed units:

```
seed 1  pipe_clk  9.23 ns, routing 8.12  hub.g_bridge[1].bridge.hold_rmw (78,11) -> pipe_registers.gain CE (16,59)
seed 2  pipe_clk  9.35 ns, routing 8.24  hub.g_bridge[1].bridge.hold_rmw (77,23) -> pipe_registers.gain CE (90,40)
seed 2  eth_clk   8.77 ns, routing 7.66  eth_registers.rst (95,39) -> hub.g_bridge[2].bridge.reply_data (83,13)
seed 3  pipe_clk  9.77 ns, routing 8.30  finder.first_scan.g_start[16].low (88,29) -> finder.gap_prefix.block_total (3,75)
seed 4  pipe_clk  9.56 ns, routing 7.90  finder.first_scan.g_start[21].high (113,50) -> finder.gap_prefix.block_total (10,68)
```

The frame reader alone, out of context at 160 MHz on the same RTL, routed at 183.08, 166.00 and 167.93 MHz on seeds 1 to 3 (`make lane-ooc` runs of `ooc_reader`; 183.7 to 208.9 at c262b16). Its first form, with the slot compare in the sample enable's path, reached 145.20 MHz, and the second, with the mod-12 subtraction in the compare's path, 136.09 to 164.45. Both were changed before this run.

A run of the same flow on 90c2db0, before the reader's restart for a label a crossing late, gave the pipeline 102.50 to 113.70 MHz and Ethernet 112.42 to 123.43 MHz on the two seeds that missed it. It was superseded by this run and is not recorded further.

`make netlist-smoke` in the same clone passed on this run's netlist: `tb_smoke` compared 296 of 296 words, latency 17.031 to 17.033 crossings, in 215 s of simulation. `placement.png` is seed 1.

## What failed or was not done

- Timing is not met on the pipeline (any seed) or on Ethernet (seeds 2 and 4), so no bitstream was written.
- The fall of both clocks against run 17 was not worked on. The worst paths lie in units this run did not change, and the figures move by several MHz from seed to seed and run to run of the same flow.
