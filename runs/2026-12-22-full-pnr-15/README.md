# Full place and route 15: the sign-off of run 14's netlist with stage stamps

Run 15 is `make -k full` on a clean clone of 370e973, with an empty build folder. The RTL and the flow settings are those of run 14 (the RTL of b30e47b), and the flow now has `scripts/pnr.sh` take a routing run that misses a clock as done, so every seed gets its stage stamp and `timing-all` judges the logs instead of refusing them.

## Result

Synthesis gave the same netlist as run 14, and all four seeds placed and routed to the same figures, clock for clock, with the same placement picture. `timing-all` checked each seed's stamp against the netlist, constraints and settings, accepted all four, and then failed each on timing:

| Seed | Router1 time (s) | pipe_clk | eth_clk | left_clk | right_clk | crossing toggle (ns, bound 3.0) | Hold |
|---|---|---|---|---|---|---|---|
| 1 | 1,232 | 108.64 | 109.75 | 88.65 | 94.81 | 1.66 | 0 |
| 2 | 1,766 | 113.48 | 112.46 | 92.60 | 96.47 | 1.40 | 0 |
| 3 | 1,536 | 105.27 | 123.38 | 90.81 | 96.51 | 2.23 | 0 |
| 4 | 1,573 | 107.41 | 119.60 | 90.03 | 96.19 | 2.30 | 0 |

```
== seed 4
crossing posedge crossing_clk -> negedge $glbnet$pipe_clk: 2.30 ns, bound 3.0 ns, ok
FAIL: clock $glbnet$eth_clk: 119.60 MHz below 125.00 MHz
FAIL: clock $glbnet$pipe_clk: 107.41 MHz below 120.24 MHz
timing check failed
seeds meeting timing: none
```

The image packs into 60,902 logic cells (72 %) and 45,447 flip-flops. Wire length on seed 1 is 623,169 tiles (HPWL, nets up to 200 sinks), the readout with 158,452 the largest share. `placement.png` is seed 1.

## What failed or was not done

- Timing is not met on the pipeline clock (105.27 to 113.48 MHz against 120.24) or the Ethernet clock (109.75 to 123.38 against 125.00), so no bitstream was written.
- The run repeats run 14 on an unchanged netlist. It shows the stamp path of `make full` working end to end, and nothing about timing that run 14 did not.
