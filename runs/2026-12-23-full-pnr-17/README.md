# Full place and route 17: read anchor, reference settling, forced crystal, timing copies

Run 17 is `make -k full` on a clean clone of c262b16, with an empty build folder, 45 min 50 s of wall time. Against run 16 (3c48770) the RTL changes in four places:

- The frame reader samples the stores one cycle after the earlier of the two sides' mark edges, whatever `MARK_CYCLE` says, and never less than three cycles after the last sample. The left side sends a mark of its own for this (`doc/lanes.rst`, Read anchor).
- The supervisor holds the valid bit off for 1 µs before a forced move to the crystal, and raises `reference_settling` for 32 µs at every move of the reference. Meanwhile no phase-reference lane sweeps and no side aligns, and after a move to the bunch clock both reference lanes sweep again. Every lane of a side searches again after a divider slip.
- The margin monitors keep one held label each (33 copies instead of one shared register), the readout's accept selection and event ring run on a kept copy of `step[7]`, and the protocol engine registers each request byte once more after the receive buffer's block RAM.
- The register hub loads each bridge request from a register instead of gating it with the bridge select (proven equal cycle by cycle, `runs/2026-12-23-timing-pipeline-ethernet`).

The flow settings are those of runs 14 to 16 (timing-driven HeAP placement, timing-driven router1).

## Result

All four seeds placed and routed, and `timing-all` accepted every seed's stamp ("comes from the present inputs and settings") and failed each on timing. `scripts/timing_check.py`, MHz (targets 120.24, 125.00, 80.16, 80.16):

| Seed | Router1 time (s) | pipe_clk | eth_clk | left_clk | right_clk | crossing toggle (ns, bound 3.0) | pipe to word clocks (ns, bound 6.0) | Hold |
|---|---|---|---|---|---|---|---|---|
| 1 | 1,286 | 108.54 | 126.44 | 88.96 | 93.81 | 1.17 | 3.66 | 0 |
| 2 | 1,283 | 105.26 | 126.17 | 91.67 | 94.20 | 1.43 | 3.44 | 0 |
| 3 | 1,760 | 111.92 | 135.08 | 92.23 | 96.38 | 1.03 | 3.44 | 0 |
| 4 | 1,484 | 107.70 | 115.39 | 88.93 | 96.91 | 1.17 | 3.34 | 0 |

Ethernet meets its 125 MHz on seeds 1 to 3, and both word clocks are met on every seed. The pipeline is not met on any seed and Ethernet not on seed 4. Every cross-clock bound is met and no seed has a hold violation. The image packs into 61,241 logic cells (73 %) and 45,663 flip-flops, and seed 1 uses 627,736 tiles of wire (HPWL, nets up to 200 sinks) against 622,633 in run 16.

Against run 16, seed by seed (MHz). Run 12, with the static placer, gave the pipeline 94.97 to 99.69 and Ethernet 117.73 to 123.38 over its four seeds.

| Seed | pipe_clk run 16 | pipe_clk run 17 | eth_clk run 16 | eth_clk run 17 |
|---|---|---|---|---|
| 1 | 103.05 | 108.54 | 106.10 | 126.44 |
| 2 | 86.62 | 105.26 | 105.25 | 126.17 |
| 3 | 107.07 | 111.92 | 111.14 | 135.08 |
| 4 | 111.41 | 107.70 | 104.92 | 115.39 |

The pipeline is above run 12's best seed on every seed, and above run 16 on seeds 1 to 3. Ethernet is above run 16 on every seed and above run 12's best on seeds 1 to 3, but seed 4's 115.39 MHz is below run 12's worst (117.73).

Worst path of each clock that misses, from `make critical-paths`:

```
seed 1  pipe_clk  9.21 ns, routing 7.38  conditioning g_board[2] gain multiplier (118,34) -> hit_charge (76,52)
seed 2  pipe_clk  9.50 ns, routing 8.39  hub.g_bridge[1].bridge.hold_rmw (79,20) -> pipe_registers.gain CE (100,64)
seed 3  pipe_clk  8.94 ns, routing 7.28  finder.first_scan.g_start[4].high (56,5) -> finder.gap_prefix.block_total (13,41)
seed 4  pipe_clk  9.28 ns, routing 8.17  hub.g_bridge[1].bridge.hold_rmw (83,36) -> pipe_registers.gain CE (107,48)
seed 4  eth_clk   8.67 ns, routing 7.55  eth_registers.rst (123,33) -> hub.g_bridge[2].bridge.reply_data (36,20)
```

The frame reader's margin monitors, which led on three seeds of run 16, lead on none. The pipeline now waits on long routes: the register bridge's read-modify-write hold into the gain registers' enables, the conditioning's gain products and the cluster finder's gap prefix, each with 7 to 8 ns of routing. Ethernet's worst path on seed 4 is the Ethernet register reset into a bridge's reply data across the die. `placement.png` is seed 1.

`make netlist-smoke` in the same clone passed on this run's netlist: `tb_smoke` compared 296 of 296 words, latency 17.031 to 17.033 crossings.

## What failed or was not done

- Timing is not met on the pipeline (any seed) or on Ethernet (seed 4), so no bitstream was written.
- The seed-3 placement failure that the timing work met on c046ade ("Unable to find legal placement" for an RGMII receive flip-flop) did not occur here. Its cause was not found.
- The bridge paths that now lead were not worked on: the reply data load depends on the request handshake, which the register protocol's Murphi model covers.
