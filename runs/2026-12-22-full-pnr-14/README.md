# Full place and route 14: output-buffer read, crossing phase and read phase mended

Run 14 is `make -k full` on 4488828, the first netlist with the output buffer read in the cycle that starts a crossing, the side's read-margin check, the drain before a realignment, the crossing-phase toggle caught on the falling edge and the frame reader's read-phase rule. It is also the first `make full` with HeAP timing-driven placement as the default of `scripts/pnr.sh`. The four seeds ran side by side with two threads each and shared the machine with testbench builds.

## Result

All four seeds placed and routed. `scripts/timing_check.py` on each `pnr.log`, MHz (targets 120.24, 125.00, 80.16, 80.16):

| Seed | Router1 time (s) | pipe_clk | eth_clk | left_clk | right_clk | crossing toggle (ns, bound 3.0) | pipe to word clocks (ns, bound 6.0) | Hold |
|---|---|---|---|---|---|---|---|---|
| 1 | 1,199 | 108.64 | 109.75 | 88.65 | 94.81 | 1.66 | 3.42 | 0 |
| 2 | 1,751 | 113.48 | 112.46 | 92.60 | 96.47 | 1.40 | 3.71 | 0 |
| 3 | 1,354 | 105.27 | 123.38 | 90.81 | 96.51 | 2.23 | 3.70 | 0 |
| 4 | 1,401 | 107.41 | 119.60 | 90.03 | 96.19 | 2.30 | 4.10 | 0 |

Both word clocks are met on every seed for the first time, with 8 to 16 MHz to spare. The pipeline (105.27 to 113.48 MHz) and Ethernet (109.75 to 123.38) still miss, so timing is not met. Every cross-clock bound is met, the crossing-phase toggle included, and no seed has a hold violation. The image packs into 60,902 logic cells (72.8 %) and 45,447 flip-flops.

```
seed 1  pipe_clk  9.21 ns, routing 7.73  readout.step (89,64) -> readout.waiting_owned (112,6)
seed 2  pipe_clk  8.81 ns, routing 6.97  conditioning board 0 gain multiplier (26,34) -> hit_charge (54,15)
seed 3  pipe_clk  9.50 ns, routing 8.02  readout.step (81,68) -> readout.waiting_owned (115,2)
seed 1  eth_clk   9.11 ns, routing 4.13  mac.receive.request_buffer (75,22) -> protocol.bad_op (85,9)
```

The frame reader's margin monitors, the pipeline's worst path in runs 5, 12 and 13, no longer lead on any seed. `placement.png` is seed 1.

## A trial before the run

A trial of the netlist of dccfcf4 (the same RTL without the last lane-side change) on one seed of the static placer without timing and two seeds of timing-driven HeAP gave:

| Placement | pipe_clk | eth_clk | left_clk | right_clk | crossing toggle (ns) |
|---|---|---|---|---|---|
| static, seed 1 | 85.40 | 120.77 | 63.66 | 79.54 | 1.43 |
| HeAP timing-driven, seed 1 | 104.67 | 111.28 | 71.92 | 96.19 | 3.10 |
| HeAP timing-driven, seed 2 | 107.48 | 118.71 | 78.17 | 95.16 | 1.22 |

On both HeAP seeds the left word clock's worst path was the read-margin check's falling-edge sample, taken through a 12-way multiplexer of the round bits in half a cycle (6.4 ns):

```
posedge left_clk -> negedge left_clk  left_side.read_label -> (4 LUT4) -> left_side.round_early
```

4488828 takes all twelve bits on the falling edge and selects afterwards, and made HeAP timing-driven placement the default. The crossing toggle's 3.10 ns on HeAP seed 1 of the trial failed its bound; on the four seeds of run 14 it took 1.40 to 2.30 ns.

## What failed or was not done

- `make -k full` ended with `timing-all` refusing all four seeds: nextpnr exits with an error when a clock misses its target, so `scripts/pnr.sh` failed, `scripts/stage.py` wrote no stamp, and the stamp check then refused each seed's log as not current. The figures above come from `scripts/timing_check.py` run by hand on the four logs of this run. f492571 makes `pnr.sh` take a routing run that ends normally as done; `make full` has not been run again with it.
- `bitstream` was not written, because it now depends on the seed's timing check.
- The netlist smoke test, coverage and the long testbench cases (`tb_lost_clock` among them) were not run on this RTL.
