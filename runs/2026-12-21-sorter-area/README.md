# Sorter and centroid division: area

The sorter with its eight centroid dividers took 8,381 LUT4 and 2,147 CCU2C out of context, 12,675 in LUT4 with a CCU2C counted as two, against the requirements' 4,500 for the bitonic sorter and 5,400 for the centroid division. The image is at 91 % of its logic cells (`runs/2026-12-20-full-pnr-6`), so the unit had to shrink without losing the bitonic network, its latency of 10 cycles or its 160 MHz out of context. It now takes 6,534 LUT4 and 1,704 CCU2C (9,942 in LUT4) and reaches 170.82 to 180.47 MHz on seeds 1 to 3.

Every figure below comes from `scripts/ooc.sh cluster_sorter_ooc DIR 160 SEED` on the sources of the named commit, which is what `make sorter-ooc` runs (`--placer static`, LFE5U-85F, CABGA554, grade 8). The cells are those of the synthesis of `tb/ooc/cluster_sorter_ooc.sv`, so they include the wrapper's input and output registers (about 1,400 flip-flops), as in the earlier records. Logic cells are nextpnr's TRELLIS_COMB count, which adds a cell at the start of some carry chains.

| Commit | Change | LUT4 | CCU2C | In LUT4 | Logic cells | FF | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|---|---|
| a7fe143 | start | 8,381 | 2,147 | 12,675 | 13,689 | 8,829 | 168.32 | 162.02 | 166.39 |
| 9297b61 | restoring radix-2 divider | 7,990 | 1,643 | 11,276 | 12,098 | 8,149 | not run | 115.09 | 141.62 |
| c3a1624 | non-restoring steps on CCU2C cells | 6,898 | 1,643 | 10,184 | 11,006 | 8,149 | 159.85 | 148.74 | 147.10 |
| 6b796a3 | widths off the network | 6,905 | 1,643 | 10,191 | 11,013 | 8,149 | 163.56 | 158.18 | 171.56 |
| b86a6ed | empty slots by zero charge, mask from the total | 6,638 | 1,624 | 9,886 | 10,672 | 8,093 | 163.75 | 157.21 | 155.50 |
| (not kept) | second compare for the last level | 6,696 | 1,704 | 10,104 | 10,922 | 8,413 | 152.44 | 156.91 | 148.21 |
| 93d97ef | last level decided a cycle early | 6,534 | 1,704 | 9,942 | 10,760 | 8,037 | 173.22 | 180.47 | 170.82 |

Fmax is in MHz, and every run ended with nextpnr's "Program finished normally". `make sorter-test` passed on every kept commit.

## Dividers

The radix-4 divider formed Q, 2Q and 3Q differences at every step, three 19-bit subtractors and two multiplexer levels for two quotient bits. A restoring radix-2 divider with two steps a cycle needs one subtractor and one multiplexer per bit, which took 1,400 in LUT4 off the unit but missed timing badly, because every stage then ran subtractor, multiplexer, subtractor, multiplexer in one cycle:

```
Info:   clk-to-q  0.40  0.40 Source u_sorter.g_divider[5].u_divider.divisor[0]_TRELLIS_FF_Q_11.Q
ERROR: Max frequency for clock 'clk': 115.09 MHz (FAIL at 160.00 MHz)
```

A non-restoring step never needs the multiplexer, only an add or a subtract chosen by the sign of the last remainder. Inferred arithmetic still puts that choice into a LUT per bit in front of the carry chain, so we instantiate the chain of nine CCU2C cells and give the select to the C input of each cell's own LUT. Each step is then only its nine cells. That took another 1,092 LUT4 off, and the divider stages left the critical path. The cell version is what only the netlist contains, so `make sorter-divider` (part of `sorter-test`) synthesizes the divider alone and runs it with the Yosys ECP5 cell models against the centroid formula. On the commit above it gave:

```
sorter_divider_tb: 20000 passed, 0 failed (rtl)
sorter_divider_tb: 3000 passed, 0 failed (netlist)
sorter_divider_tb: 99 passed, 1 failed (planted)
```

The target also refuses a netlist without the cells. Given the netlist of the restoring divider of 9297b61 in place of its own (`make BUILD=/tmp/... sorter-divider`), it stopped with "sorter-divider: netlist without the CCU2C steps".

## Network

After the dividers, all three seeds failed on the network's last cycle, from a level-8 register through the level-9 compare to an output register placed up to 33 tiles away:

```
Info:    routing  3.15  6.06 Net u_sorter.g_output[7].kept_LUT4_A_C[3] (62,90) -> (88,57)
ERROR: Max frequency for clock 'clk': 157.21 MHz (FAIL at 160.00 MHz)
```

Moving the widths off the network took a quarter off every live compare's fan-out for no LUT4, and the empty-slot and mask changes took 305 in LUT4 off, but the last cycle still missed on two seeds. A second copy of the last compare for the centroid and width exchanges only moved the long route to the copy and was dropped. What worked was taking the carry chain out of the last cycle. Level 9 compares entries that level 8 has just chosen, and within each group of four positions there are only four possible pairings, so four compares of level 7's outputs in cycle 8 and level 8's own decisions give the level-9 decision a cycle early, as a register. That costs 80 CCU2C for the extra compares but removed 104 LUT4 of slot-number multiplexers. The worst paths are now a level-8 compare and the first centroid exchanges, with 10 to 20 MHz to spare.

The network still has its 80 compare-exchanges in 10 levels. The arithmetic of the parts is in the Sort section of `doc/specification.rst`.

## Not done

Six dividers shared over three cycles would save about 350 in LUT4, but the third slot of each divider would be ready a cycle after the centroid exchanges start. The cluster unit adds 1 to the width and the sorter subtracts it again, so a `w - 1` port on the cluster unit would save both, about 16 small adders on each side. A record port that delivers its 16 records over the three cycles of a crossing could gather the widths by slot number on fewer multiplexers, but the readout and the monitoring take all 16 at `record_strobe`. None of these was tried.

## Whole design

`make synth pack` on 5406b59, against `scripts/synth.sh` and the same pack-only nextpnr run on an export of a7fe143:

| | a7fe143 | 5406b59 | Change |
|---|---|---|---|
| LUT4 | 46,622 | 44,762 | -1,860 |
| CCU2C | 9,889 | 9,446 | -443 |
| In LUT4 | 66,400 | 63,654 | -2,746 |
| TRELLIS_FF | 51,320 | 50,528 | -792 |
| TRELLIS_COMB (pack) | 74,617 (89 %) | 71,675 (85 %) | -2,942 |

read_slang reported no warning, and the pack found every cell. The image was not placed or routed.

## Top-level cases

The top-level testbench was built on 5406b59 and run on four cases with `make -j2 build/tb/cases/CASE/sim.log`. It took 25 minutes to build and 2 to 4 minutes a case on the loaded machine.

| Case | Result | Latency (crossings) |
|---|---|---|
| `tb_smoke` | PASS | 17.031 to 17.035 |
| `tb_latency_skew` | PASS | 17.530 |
| `tb_readout_full` | PASS | 17.031 |
| `wide` | FAIL, bring-up not ready after 1,500 us, 108 register accesses without reply | none |
| `wide` with `+pll_lock_us=5 +clkdiv_seed=1` | PASS, 296 of 296 words compared | 17.028 |

The latencies are those in the specification's latency table. `wide` is not among the `tb-smoke` cases, and its case file sets no PLL lock time, so the PLL models take their default of 15 ms, ten times the bring-up limit, and even the Ethernet side never answers. Run again by hand on the same binary with the two arguments that `tb_smoke` gets from its case file, ahead of its own, it passed. Its clusters include a run over all 64 strips and 32 clusters in one crossing.

## Not run

`make netlist-smoke` and `make coverage` were not run, and neither was the rest of `tb-smoke`. The three seeds of 93d97ef were first run with `scripts/ooc.sh` directly, on the sources of that commit. `make -j3 sorter-ooc` on 55fc59d, which changes only comments since, gave the same 173.22, 180.47 and 170.82 MHz and 6,534 LUT4, 1,704 CCU2C and 8,037 flip-flops, with the framer at 240.50, 275.41 and 270.12 MHz. `make sorter-test` passed on 55fc59d with "sorter-test: 12070 passed, 0 failed".
