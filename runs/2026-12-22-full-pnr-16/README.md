# Full place and route 16: the lane side's reference-unlock and slip mends

Run 16 is `make -k full` on a clean clone of 3c48770, with an empty build folder. Against run 15 the RTL changes only in the lane side: a ready side drops phase ready and drains when its reference lane unlocks, every slip clears the side's locked-once flags, and the side's read-margin flag is counted only while one of the last four words written was valid. The flow settings are those of runs 14 and 15 (timing-driven HeAP placement, timing-driven router1).

## Result

All four seeds placed and routed, and `timing-all` accepted every seed's stamp and failed each on timing. `scripts/timing_check.py`, MHz (targets 120.24, 125.00, 80.16, 80.16):

| Seed | Router1 time (s) | pipe_clk | eth_clk | left_clk | right_clk | crossing toggle (ns, bound 3.0) | pipe to word clocks (ns, bound 6.0) | Hold |
|---|---|---|---|---|---|---|---|---|
| 1 | 1,864 | 103.05 | 106.10 | 88.10 | 93.62 | 0.98 | 3.91 | 0 |
| 2 | 1,277 | 86.62 | 105.25 | 89.73 | 94.33 | 1.22 | 3.58 | 0 |
| 3 | 1,241 | 107.07 | 111.14 | 89.79 | 95.89 | 1.78 | 3.30 | 0 |
| 4 | 2,305 | 111.41 | 104.92 | 86.01 | 98.04 | 1.74 | 3.41 | 0 |

Both word clocks are met on every seed, every cross-clock bound is met and no seed has a hold violation. The pipeline (86.62 to 111.41 MHz) and Ethernet (104.92 to 111.14) miss, both below run 15 (105.27 to 113.48 and 109.75 to 123.38). The image packs into 60,885 logic cells (72 %) and 45,453 flip-flops, and seed 1 uses 622,633 tiles of wire (HPWL, nets up to 200 sinks) against 623,169 in run 15.

```
seed 2  pipe_clk  11.54 ns, routing 9.69  reader.margins[32].monitor.local_held (72,63) -> reader.margins[30].monitor.fault (92,83)
seed 1  pipe_clk   9.70 ns, routing 7.85  reader.margins[32].monitor.local_held (77,61) -> reader.margins[7].monitor.fault (33,6)
seed 4  pipe_clk   8.98 ns, routing 7.50  readout.step (91,68) -> readout.waiting_owned (120,4)
seed 1  eth_clk    9.43 ns, routing 4.26  mac.receive.request_buffer (75,22) -> protocol.bad_op (84,7)
```

On three seeds the pipeline's worst path is again the frame reader's margin monitors, as in runs 5, 12 and 13. Their held local label is one flip-flop shared by all 33 monitors after synthesis, and its loads spread from the timing lane's store to the strip lanes' at the other edge of the die. In runs 14 and 15 they led on no seed. Why this netlist's placement moved them was not looked into. Ethernet's worst path is the receive buffer's decode on every seed, as before. `placement.png` is seed 1.

## What failed or was not done

- Timing is not met on the pipeline or Ethernet clocks, so no bitstream was written.
- The shared held label of the margin monitors was not duplicated. Timing work beyond the mends was left out of this run.
- `make netlist-smoke` on this run's netlist passed: `tb_smoke` compared 296 of 296 words, latency 17.031 to 17.035 crossings, 144 s of simulation. It was run with the testbench of 3c48770, and again with that of de40af9, which builds the flattened netlist with `NETLIST_SMOKE`, with the same result.
