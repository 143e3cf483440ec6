# Full place and route 19: no placed read for three crossings after a passed label

Run 19 is `make -k full` on a clean clone of f6549e8, with an empty build folder, 48 min 13 s of wall time on a machine shared with testbench builds. Against run 18 (RTL of 8d61500) the RTL changes in one place. After a passed or repeated label the frame reader holds `read_placed` low for the next three reads (`history_wait`), because their shaping and peak test see a history without the passed crossing, and the margin monitors take their own flag (`read_anchored`) with the rule of before (`doc/lanes.rst`, "Frame store and pipeline read"). No constraint or flow file changed, and the flow settings are those of runs 14 to 18.

## Result

All four seeds placed and routed, and `timing-all` accepted every seed's stamp ("comes from the present inputs and settings") and failed each on timing. `scripts/timing_check.py`, MHz (targets 120.24, 125.00, 80.16, 80.16):

| Seed | Router1 time (s) | pipe_clk | eth_clk | left_clk | right_clk | crossing toggle (ns, bound 3.0) | pipe to word clocks (ns, bound 6.0) | Hold |
|---|---|---|---|---|---|---|---|---|
| 1 | 1,559 | 112.04 | 140.10 | 92.67 | 94.00 | 1.40 | 3.51 | 0 |
| 2 | 1,648 | 112.60 | 125.71 | 91.51 | 94.91 | 1.60 | 3.56 | 0 |
| 3 | 1,799 | 106.41 | 123.79 | 89.07 | 96.41 | 1.43 | 3.43 | 0 |
| 4 | 1,956 | 106.41 | 123.93 | 89.97 | 93.40 | 1.19 | 3.62 | 0 |

Both word clocks are met on every seed, Ethernet on seeds 1 and 2. The pipeline is not met on any seed and Ethernet not on seeds 3 and 4. Every cross-clock bound is met and no seed has a hold violation. The image packs into 61,386 logic cells (73 %) and 45,737 flip-flops (run 18: 61,433 and 45,734), and seed 1 uses 626,491 tiles of wire (HPWL, nets up to 200 sinks) against 636,463.

Against run 18, seed by seed (MHz):

| Seed | pipe_clk run 18 | pipe_clk run 19 | eth_clk run 18 | eth_clk run 19 |
|---|---|---|---|---|
| 1 | 108.31 | 112.04 | 131.29 | 140.10 |
| 2 | 106.95 | 112.60 | 114.03 | 125.71 |
| 3 | 102.30 | 106.41 | 127.28 | 123.79 |
| 4 | 104.64 | 106.41 | 123.87 | 123.93 |

The pipeline rose on every seed, from 102.30 to 108.31 MHz to 106.41 to 112.60 MHz. Ethernet is met on two seeds as before, but on other ones: seed 3 fell from 127.28 to 123.79 MHz and now misses, while seed 2 rose from 114.03 to 125.71 MHz and now meets. The change adds three flip-flops and a comparison to the reader. How much of these moves comes from it and how much from the placer's spread between runs was not traced. The worst paths:

```
seed 1  pipe_clk  8.92 ns, routing 5.93  readout.skip_queue (82,74) -> readout.taken_address (82,42), 33 steps
seed 2  pipe_clk  8.88 ns, routing 7.23  finder.first_scan.g_start[20].high (98,49) -> finder.gap_prefix.block_total (7,59)
seed 3  pipe_clk  9.40 ns, routing 6.35  readout.skip_queue (75,68) -> readout.taken_address (73,31), 35 steps
seed 3  eth_clk   8.08 ns, routing 6.34  readout.stream_fifo.read_gray (122,21) -> mac.readout.event_number RAM WRE (110,11)
seed 4  pipe_clk  9.40 ns, routing 7.74  finder.first_scan.g_start[21].low (107,54) -> finder.gap_prefix.block_total (10,69)
seed 4  eth_clk   8.07 ns, routing 6.95  eth_registers.rst (124,39) -> hub.g_bridge[2].bridge.reply_data (38,21)
```

The readout's skip queue, which came with run 18's RTL, is now the worst pipeline path on seeds 1 and 3: the skip bit at the queue's head runs through 33 to 35 logic steps into the accept selection's address. It was not worked on here.

The frame reader alone, out of context at 160 MHz on the same RTL (`ooc_reader` runs of `make lane-ooc`), routed at 161.55, 173.04 and 179.95 MHz on seeds 1 to 3 (run 18's RTL: 183.08, 166.00 and 167.93).

`make netlist-smoke` in the same clone passed on this run's netlist: `tb_smoke` compared 296 of 296 words, latency 17.031 to 17.033 crossings (43 min 41 s with the Verilator build). `placement.png` is seed 1.

## What failed or was not done

- Timing is not met on the pipeline (any seed) or on Ethernet (seeds 3 and 4), so no bitstream was written.
- Ethernet on seed 3 fell from 127.28 to 123.79 MHz against run 18. Its worst path lies in the readout's stream FIFO and the MAC, which this change did not touch.
