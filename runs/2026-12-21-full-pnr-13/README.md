# Full place and route 13: HeAP timing-driven placement on four seeds

Run 13 takes run 12's netlist (f3f70aa) and places it with the HeAP placer in timing-driven mode, then routes it with the committed routing step (timing-driven router1 on the placed netlist): `PLACER=heap PLACE_TMDRIV=1 scripts/pnr.sh` on seeds 1 to 4, into a build folder of their own. It tests on four seeds what r4 of run 12 showed on one seed of run 11's netlist. The four runs started together at 17:59 and shared the machine with a CI run for the first 40 minutes.

## Result

Seeds 1, 2 and 4 finished. Seed 3 still had 21,902 arcs left after 3,108 s of router1 and was stopped, so it has no figures here. `scripts/timing_check.py` on the three routed logs, routed maximum frequencies in MHz (targets 120.24, 125.00, 80.16, 80.16, 125.00):

| Seed | HeAP time (s) | Router1 time (s) | pipe_clk | eth_clk | left_clk | right_clk | rgmii_rxc | eth_clk to pipe_clk | Hold | Check |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 383 | 2,916 | 102.54 | 118.25 | 97.11 | 97.62 | 187.27 | 11.44 ns | 0 | FAIL |
| 2 | 354 | 2,577 | 91.22 | 114.92 | 97.61 | 101.42 | 196.27 | 10.30 ns | 0 | FAIL |
| 4 | 473 | 2,262 | 89.17 | 107.98 | 96.34 | 94.56 | 181.39 | 10.43 ns | 0 | FAIL |

Both word clocks are met on all three seeds, with 14 to 21 MHz to spare, where run 12's placement missed both (70.16 to 72.24 and 75.44 to 79.08 MHz). The pipeline (89.17 to 102.54 MHz) and Ethernet (107.98 to 118.25) are about where run 12 had them (94.97 to 99.69, 117.73 to 123.38). Every cross-clock bound is met and there is no hold violation. The image packs into the same 60,735 logic cells.

`make critical-paths` equivalent (`scripts/critical_paths.py --same-clock`):

```
seed 2  pipe_clk   10.96 ns, routing 9.17  reader.margins[32].monitor.local_held (79,66) -> reader.margins[0].monitor.fault (30,5), 110 tiles
seed 1  pipe_clk    9.75 ns, routing 8.64  pipeline.framer_label (84,72) -> right_side.output_entries LUT RAM write data (84,86)
seed 4  pipe_clk   11.21 ns, routing 9.42  reader.margins[32].monitor.local_held (57,63) -> reader.margins[25].monitor.fault (90,83), 53 tiles
seed 2  eth_clk     8.70 ns, routing 3.72  mac.receive.request_buffer (LUT RAM, 75,22) -> protocol.bad_op CE (81,8)
seed 4  eth_clk     9.26 ns, routing 4.28  mac.receive.request_buffer (LUT RAM, 75,22) -> protocol.bad_op CE (102,14)
seed 2  left_clk   10.24 ns, routing 7.94  strip_lane_p[13] input (0,77) -> left_side.bank.lane[13].tracker.state (17,27)
seed 2  right_clk   9.86 ns, routing 7.74  strip_lane_p[19] input (126,20) -> right_side.bank.lane[3].tracker.state (115,69)
```

`placement.png` is seed 2, in the colours of run 11's record.

## Failing paths and next fixes

1. **Pipeline, 89 to 103 MHz.** The timing lane's margin monitor (`reader.margins[32]`) hands its held label to every other lane's monitor, which sit beside their lanes on both edges, so the path crosses the die (110 tiles on seed 2). Register a copy of the label per side, and each monitor's compare, as run 5's record proposed; this path is also the worst on three seeds of run 12.
2. **Ethernet, 108 to 115 MHz.** The receive request buffer to the protocol engine's bad-operation flag, now 20 to 35 tiles apart: register the buffer's read before the operation decode.
3. **Flow.** With HeAP timing-driven placement the word clocks are met, and the pipeline and Ethernet stay in the range of run 12's placement. The default placement of `scripts/pnr.sh` stays as it is until all four seeds of this flow have routed (seed 3 has not); with fixes 1 and 2 in, HeAP in timing-driven mode is the candidate, since the word clocks are the only ones it fixes without a change to the RTL.

## Not done

Seed 3 (stopped while routing), the bitstream of this run, `make timing-all` over these seeds, and the full-size testbench on the routed netlist.
