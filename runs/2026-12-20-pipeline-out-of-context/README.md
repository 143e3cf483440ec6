# Strip pipeline units timed out of context

Every strip pipeline unit must reach 160 MHz out of context, a third above the 120.24 MHz pipeline clock, so that the full device can take the third back. Each unit was synthesized alone inside a wrapper that registers its inputs and outputs (`tb/ooc/*_ooc.sv`) and placed and routed with `nextpnr-ecp5 --out-of-context --placer static` for the LFE5U-85F, grade 8, on seeds 1, 2 and 3. The commands are `make -j3 cluster-ooc`, `make -j3 conditioning-ooc` and `make -j3 sorter-ooc`, which now run one make job per seed (`OOC_SEEDS`, default `1 2 3`) and fail on a miss or on a log without nextpnr's closing line. The store block had no three-seed target at that commit, so it was run as `lane-ooc` runs it, with `scripts/ooc.sh frame_reader_ooc ... 160 SEED` once per seed.

| Unit | Commit | Fmax before, seeds 1 / 2 / 3 (MHz) | Fmax after, seeds 1 / 2 / 3 (MHz) | LUT4 | CCU2C | FF | MULT18X18D | Estimate (LUT, MULT) |
|---|---|---|---|---|---|---|---|---|
| cluster finder | 0e2b8b4 | 133.4 / 137.0 / 141.7 | 169.32 / 171.17 / 168.86 | 7,329 | 2,331 | 8,114 | 16 | 6,000, 22 |
| strip conditioning | 1903c93 | 152.25 / 158.08 / 158.63 | 149.59 / 161.26 / 146.71 | 3,981 | 2,980 | 7,050 | 64 | 14,700, 64 |
| store block (33 frame stores, frame reader, error handling) | c948a11 | 151.45 / not run / not run | 178.13 / 153.99 / 183.45 | 923 | 125 | 2,684 | 0 | |
| cluster sorter with centroid division | 0e2b8b4 | 168.32 / 162.02 / 166.39 | 168.32 / 162.02 / 166.39 | 8,381 | 2,147 | 8,829 | 0 | 9,900, 12 |
| trigger framer and CRC-10 | 7e7933a | 274.05 / 282.49 / 292.23 | 240.50 / 275.41 / 270.12 | 198 | 0 | 85 | 0 | 1,200, 0 |

The "before" figures are those of `runs/2026-12-20-units-out-of-context` (commits 3a3db1f, 8bbf4ab and 0efec3d), and seed 1 of the cluster finder and the conditioning gave the same figures again on 21d41a8, the start of this work. The cells are those of the unit alone in synthesis, except for the store block and the sorter, whose figures include their wrappers. A CCU2C holds two LUT4. Before this work the cluster finder took 6,728 LUT4, 2,511 CCU2C and 16 multipliers, and the conditioning 3,835 LUT4, 2,956 CCU2C and 64 multipliers.

## Cluster finder

The cause was the moment, which went through seven adder levels (three signed digits of the pair number, the pair moment and five prefix levels) in four cycles, two levels per cycle, with 5.1 to 5.5 ns of routing on 7.3 to 7.5 ns. On 21d41a8, seed 1:

```
clk-to-q  0.40  0.40 Source unit.moment_prefix.g_level[0].level_out_TRELLIS_FF_Q_90.Q
routing   1.87  4.33 Net unit.moment_prefix.g_level[1].level_out[70] (82,69) -> (102,63)
routing   1.43  7.49 Net unit.moment_prefix.source[8] (102,60) -> (102,47)
2.02 ns logic, 5.48 ns routing
ERROR: Max frequency for clock 'clk': 133.44 MHz (FAIL at 160.00 MHz)
```

Pipelining the old structure could not close it, because the charge must be in the compaction network a cycle before the moment and both need all five prefix levels. We changed the arithmetic instead (`doc/specification.rst`, Running sums). Every prefix entry now keeps its moment about the first strip of its own run, so joining two runs adds the right run's charge shifted by the left run's length, a power of two. The pair moments need no constant multiplications and no cycle of their own, and the moment is ready after five levels, one per cycle. The finder takes one cycle more (eight) and the framer one cycle less, so the pipeline still takes 28 cycles.

With one level per cycle, the worst paths were long routes from registers that feed many entries, and each was then given its own copies or moved a cycle earlier. In order of the runs: the lower-half charge (four far entries summed into one register, 6.53 ns), the compaction network's second half with the difference (6.45 ns), the gap count's quarter copies (6.69 ns), the lower-half moment (6.29 to 6.47 ns), a network split after four steps (7.31 ns, undone), the gap count's block offsets (6.37 to 6.82 ns), the hit OR in front of the gap count (6.57 to 6.68 ns, now the conditioning's hit flags), and entry 23 of level 2 (6.29 to 6.36 ns). The compaction network now receives its shifts a cycle ahead of the data and registers every select, so each data step is one LUT level. To pay for the copies, the network no longer carries the marks or the move bits it has used, the end pair number rides with the charge in bits 20:16, and the valid bits come from the cluster count. The last miss, on 1903c93, seed 1, was the start pair added to the start network's shift in the same cycle as its last two control steps (6.62 ns), which 0e2b8b4 adds up a cycle earlier.

On 0e2b8b4 the three seeds meet 160 MHz with 5.5 to 7.0 % to spare. The worst paths left are the gap count's block offsets (seed 1) and the lower half's moment copies into the last level (seeds 2 and 3):

```
clk-to-q  0.40  0.40 Source unit.gap_prefix.level_1_TRELLIS_FF_Q_61.Q
routing   1.10  5.14 Net unit.gap_prefix.offset_TRELLIS_FF_Q_1_DI[4] (116,37) -> (116,31)
2.09 ns logic, 3.82 ns routing
Info: Max frequency for clock 'clk': 169.32 MHz (PASS at 160.00 MHz)
```

The finder alone takes 7,329 LUT4 and 2,331 CCU2C against 6,728 and 2,511 before, 241 LUT4 more when a CCU2C is counted as two (2 %), and 8,114 flip-flops against about 7,910. The moment's join has three terms, which Yosys builds as one LUT level of full adders ahead of a carry chain, and that costs more LUT4 than the carry chains of the old two-term joins. Dropping the marks and used move bits from the network took back about 600 LUT4 of it. The finder still uses 16 of its 22 multipliers.

## Conditioning

The cause was strip 0's common-mode product, where the two half sums were added in front of a combinational DSP input with its 2.63 ns setup. On 21d41a8, seed 1:

```
clk-to-q  0.40  0.40 Source unit.g_board[3].board.g_gain[0].g_shared.operand_low_TRELLIS_FF_Q_1.Q
routing   1.58  3.93 Net unit.g_board[3].board.g_gain[0].g_shared.operand_sum[10] (68,49) -> (63,58)
setup     2.63  6.57 Source unit.g_board[3].board.g_gain[0].g_shared.multiplier.multiplier.A17
ERROR: Max frequency for clock 'clk': 152.25 MHz (FAIL at 160.00 MHz)
```

Every DSP now holds its operands in its own input registers and its product goes to a fabric register, so the peak decision reads the gain product from a flip-flop instead of the DSP output, which was full run 5's second path (not yet confirmed in a full run). The common mode is split over the DSPs of strips 0 and 1, one per half board, and the two products are summed into the common-mode register in step 2. This met 160 MHz on seed 2 only. Seed 1 ran on the same netlist before an unused parameter of `condition_multiplier` was removed in 1903c93. On seeds 1 and 3 the worst path is the half sum in step 1: four pair sums, the select between the half sum and the strip's own gain operand, and a route of up to 1.9 ns to the DSP input.

```
routing   1.88  6.77 Net unit.g_board[3].board.g_gain[1].g_shared.operand_a[7] (72,57) -> (45,58)
setup     0.04  6.82 Source unit.g_board[3].board.g_gain[1].g_shared.multiplier.multiplier.A7
ERROR: Max frequency for clock 'clk': 146.71 MHz (FAIL at 160.00 MHz)
```

Three other arrangements were tried and missed: the quad sums in step 0 (153.40 MHz on seed 1, the pedestal subtraction and the quad sum in one cycle), combinational DSPs for the two shared strips with fabric registers on both sides (146.61 MHz, two routes and 3.07 ns in the DSP), and strips 0 and 8 with the products summed in step 3 (155.62 MHz) or in step 2 (165.76 and 144.07 MHz on seeds 1 and 2, a 2.54 ns route between the two DSPs). Each gain operand of a shared strip must share the DSP input with a half sum, so the select cannot leave the path. The unit takes 3,981 LUT4 and 2,980 CCU2C against 3,835 and 2,956 before (194 LUT4 more when a CCU2C is counted as two, 2 %), mostly the selects and the common-mode adder, and 7,050 flip-flops against 7,426, because the operands now sit in the DSPs. What is left is to move the pair sums' last level into step 0 without lengthening step 0, for example by taking the error flags out of the pair sums.

## Store block

The cause was a margin monitor, where the synchronized Gray label was decoded and compared with the read label from the frame reader in one cycle (6.60 ns, 4.48 ns of routing). The monitor now registers the decoded label, the local label, the check enable and the minimum, and compares them in the next cycle. The compare sees the same labels as before and only the fault flag comes a cycle later, which feeds a latch, so the proof of the windows in `doc/lanes.rst` is unchanged. The worst path on seeds 1 and 2, the two that were read, is now in the error handling's register read, from the address through eight LUT levels of the range decode to the read data:

```
clk-to-q  0.40  0.40 Source addr_q_TRELLIS_FF_Q_5.Q
routing   0.74  6.21 Net write_reg_q_LUT4_B_Z (66,49) -> (65,45)
setup     0.29  6.49 Source errors.reg_rdata_TRELLIS_FF_Q_31.LSR
ERROR: Max frequency for clock       'clk': 153.99 MHz (FAIL at 160.00 MHz)
```

`rtl/error_handling.sv` was not changed in this run. It was changed afterwards in 865c5cc, which decodes the range from `reg_addr[15:3] == 13'h006` and registers the request for one cycle before the answer, to remove that path (not timed out of context since).

## Sorter and framer

The sorter is unchanged, and its three seeds give exactly the figures of 0efec3d, with the centroid division alongside. The framer now forms the trigger word and its CRC-10 in one cycle. Each CRC bit is a parity over about half of the 74 data bits, three LUT levels, and the worst of the three seeds still has 80 MHz to spare. The crossing queue in `trigger_pipeline.sv` now gives the framer its head from a register, filled a cycle after the sorter takes an entry.

## Latency

`make synth pack` on 0e2b8b4 builds the whole design with 80 multipliers and 57,093 logic cells (68 %), against 56,680 in full run 5. `make tb-smoke` on 1903c93 and again on 0e2b8b4 passes its six cases and fails the three listed known failures as listed. It measures 17.03 crossings in `tb_smoke` and 17.53 in `tb_latency_skew`, the same as before, because the units still take 28 cycles (9, 8, 10 and 1). `make tb-icarus`, `make tb-negative` (both on 1903c93) and `make top-lint` (on 0e2b8b4) pass as well.

```
265743.5 ns scoreboard: first valid word of grid crossing 10611, latency 425.0 ns (17.033 crossings) from the earliest input
228617.8 ns scoreboard: first valid word of grid crossing 9123, latency 437.4 ns (17.530 crossings) from the earliest input
```

## Not met and not run

* The conditioning misses 160 MHz on seeds 1 and 3 (149.59 and 146.71 MHz). Its best figure is 161.26 MHz on seed 2, and the cause and the next step are given above.
* The store block misses on seed 2 (153.99 MHz) in the error handling's register read, which this run did not change.
* The cluster finder and the conditioning each take about 2 % more logic than before (LUT4 plus twice CCU2C), against the aim of staying at or below it.
* The store block was run through `scripts/ooc.sh` by hand, because `lane-ooc` still runs one seed (`LANE_OOC_SEED`).
* The new out-of-context judgement was seen to fail on a log cut short and on a seed that misses: `make cluster-ooc CLUSTER_OOC=build/scratch/oocneg CLUSTER_SEEDS="1 2"` printed `unfinished, no routed Fmax` and `FAIL at 160.00 MHz` and stopped with an error.
* Row 2 of `tests/mutations/table.csv` plants its fault in a line of `rtl/condition_board.sv` (`end else if (step[3]) begin`) that 1903c93 removed, so `scripts/mutate.py run` reports it as gone. Row 1, in the framer, is still caught by `sorter-test`.
* No full place and route was run with these units, and the four-state and smoke checks on the synthesized netlist were not run.
