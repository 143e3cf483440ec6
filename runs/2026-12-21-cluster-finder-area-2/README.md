# Cluster finder area, second pass

The cluster finder was still the largest overrun of the image, 10,654 LUT4 (a CCU2C counted as two) in the whole-design synthesis against an estimate of 6,000, in a device that router2 cannot route. This pass cuts it from 10,808 to 9,302 in the unit's own synthesis (−1,506, 13.9 %), at the same 160 MHz out of context, the same eight cycles and the same outputs.

The unit was synthesized with `make cluster-ooc` (flat, inside `tb/ooc/cluster_finder_ooc.sv`) and placed and routed on seeds 1 to 3 with `nextpnr-ecp5 --out-of-context --placer static`. The parts were counted with `make cluster-area`. Both targets now map carry chains with `scripts/carry_map.v` and `scripts/carry_trim.py`, as `scripts/synth.sh` does for the whole design, so the unit's figures compare with the whole design's. The start was 7084ef4, whose cluster files are those of 1daa5ce.

## Results

| Commit | LUT4 | CCU2C | LUT4 + 2 CCU2C | FF | Fmax seed 1 / 2 / 3 (MHz) |
|---|---|---|---|---|---|
| 7084ef4 (start, stock carry mapping) | 5,975 | 2,325 | 10,625 | 7,770 | 174.64 / 166.00 / 170.68 |
| 7084ef4 (start, carry_map.v) | 5,978 | 2,415 | 10,808 | 7,770 | 174.61 / 169.66 / 160.90 |
| ad10146 (first-strip scan) | 5,719 | 2,367 | 10,453 | 7,380 | 154.32 / 157.33 / 159.72 |
| 8882f30 (two-chain joins, width from the strip after the end) | 4,196 | 2,727 | 9,650 | 7,368 | 154.58 / 167.28 / 164.96 |
| 8c2e8a9 (shared last adders, scan level 4 in cycle 3) | 4,347 | 2,527 | 9,401 | 7,217 | 166.47 / 168.44 / 169.03 |
| a6325a1 (upper charge from level 3) | 4,349 | 2,463 | 9,275 | 7,202 | 161.71 / 159.44 / 163.99 |
| 0324b6c without the block totals (not committed) | 4,362 | 2,463 | 9,288 | 7,202 | 170.36 / 146.63 / 157.23 |
| 0324b6c (cleared charge copies, block totals in cycle 0) | 4,376 | 2,463 | 9,302 | 7,217 | 171.73 / 165.32 / 163.69 |

The cells are those of the flat synthesis with the wrapper's 1,530 flip-flops taken off. Every row has 16 MULT18X18D. The rows from ad10146 on were synthesized with carry_map.v. Fmax is the routed figure of nextpnr's last timing report.

## Where the logic goes

| Part | 7084ef4 | FF | 0324b6c | FF |
|---|---|---|---|---|
| running sums (`cluster_running_sum`) | 5,470 | 4,182 | 4,753 | 4,099 |
| end compaction network | 2,917 | 841 | 3,046 | 873 |
| start compaction network | 800 | 314 | | |
| first-strip scan (`cluster_first_strip`) | | | 276 | 246 |
| gap count (`cluster_prefix`) | 322 | 183 | 341 | 199 |
| pair flags, shifts, differences, width, moment subtraction, output registers | 1,402 | 2,310 | 1,036 | 1,885 |
| total with the hierarchy kept | 10,911 | 7,830 | 9,452 | 7,302 |

The logic columns are LUT4 plus twice CCU2C from `make cluster-area`. With the stock carry mapping the start's total was 10,685, so carry_map.v adds about 230 to the unit's count, one half-cell at the foot of each chain, in exchange for the feed cells nextpnr no longer adds.

## Changes

**First strip from a scan (ad10146).** The start pairs had a compaction network of their own. It carried one data bit but kept its 5-bit shifts through every step to give the start pair's number, 800 LUT4 and 314 flip-flops, and each slot added the pair number up. A Sklansky scan now gives every pair the strip of the last cluster start at or below it, which for an end pair is its own cluster's first strip. After level `k` an entry holds a start flag and the start's offset within its block of `2^(k+1)` pairs, so a join is a select of `k + 1` bits and an OR, and the new top bit is the right side's flag. The first strip rides with the running charge in bits 21:16, which held the unused pair number before, and the end network grows to 22 bits (129 LUT4 for the extra bit). The scan takes 276 LUT4 and 246 flip-flops.

**Joins of three terms as two chains (8882f30).** Yosys merges a partial sum into a carry-save level of two LUT4 a bit whenever the final sum is no wider than the partial one, whatever the declared widths. In a small test module with the shapes of a level-3 join, a 19-bit partial sum of an 18-bit and a 19-bit register, which can overflow, was still merged into the 19-bit join (34 LUT4 and 10 CCU2C with carry_map.v). A join that cannot take its own terms a level early now adds `(M_right >> (k+1)) + C_right` in a chain of its own and passes bits `k:0` of `M_right` straight to the join. The join then reads an operand of two sources, which Yosys leaves alone, and the same test module took 18 CCU2C. The odd pairs of level 0 are split the same way. The running sums went from 5,596 to 5,132 in the hierarchy count.

**Width from the strip after the end (8882f30).** The third pass carried the end pair number and the odd bit, and the width `l - f + 1` was a sum of three terms with a carry-save LUT ahead of its chain, on the slowest path of the unit. The third pass now carries `l + 1`, a constant or the odd bit in each bit, and the width is one subtraction. The finder's own logic went from 1,228 to 1,036.

**One adder for charge and moment (8c2e8a9, a6325a1, 0324b6c).** The inputs of the last joins hold from cycle 3 to 5, so entries 8 to 14 and 16 to 31 form the running charge in cycle 3 and the running moment in cycle 4 in one adder each. The entry's own term is selected by cycle in place of the select that followed the two adders, and the left term is selected once for each register copy of entry 7 or of the lower half. The charge copies clear at the end of cycle 4, so the left term needs no third input for cycle 5. Pairs 24 to 31 take their upper-half charge from level 3, which the moment's top join reads anyway, in place of a second adder on a copy of entry 23. Over the three commits the running sums went from 5,132 to 4,753.

## Timing

The start routes on all three seeds in the carry_map.v flow as well, but seed 3 had only 0.9 % to spare on the width path of cycle 7, which 8882f30 removed. Every commit was then routed on the three seeds, and each miss was fixed before the next step:

* ad10146 missed on all three seeds. Seeds 1 and 2 failed on the width, whose carry-save LUT sat between a 2.1 ns route from the network and the chain (154.32 and 157.33 MHz), and seed 3 on the upper running charge from the copy of entry 23 (159.72 MHz). 8882f30 removed the first, and a6325a1 the copy.
* 8882f30 missed on seed 1 (154.58 MHz) in the first-strip scan, whose three levels in cycle 1 made five LUT levels with 5.17 ns of routing. In 8c2e8a9 the scan registers after levels 1 and 3, and level 4 feeds the running-sum register in cycle 3.
* a6325a1 missed on seed 2 (159.44 MHz) from the odd phase register through a shared decode LUT and a 2.2 ns route into the left-term select of an adder. 0324b6c clears the charge copies instead, so the left terms select on the moment phase alone.
* The same state without the block totals missed on seeds 2 and 3 (146.63 and 157.23 MHz) in the gap count, whose code is unchanged from the start, after the placement moved it:

```
clk-to-q  0.40  0.40 Source unit.gap_prefix.level_1_TRELLIS_FF_Q_8.Q
logic  0.18  1.89 Source unit.gap_prefix.block_total_LUT4_Z_8.F
routing  2.79  4.68 Net unit.gap_prefix.block_total[8] (96,73) -> (93,38)
setup  0.00  6.82 Source unit.gap_prefix.offset_TRELLIS_FF_Q_3.DI
ERROR: Max frequency for clock 'clk': 146.63 MHz (FAIL at 160.00 MHz)
```

  The block totals are now summed and registered in cycle 0, so cycle 1 holds only the two offset chains.

On 0324b6c the three seeds have 2.3 to 7.3 % to spare. The worst paths are the cycle selects of the entries' own terms into the shared adders on seeds 1 and 2 (from `odd_phase` and `moment_phase`, 5.82 and 6.05 ns) and, on seed 3, the level-3 charge of pair 31 through its select and adder in cycle 3:

```
clk-to-q  0.40  0.40 Source unit.sums.g_level[2].charge_out_TRELLIS_FF_Q_68.Q
routing  1.27  3.84 Net unit.sums.upper_charge_3[248] (110,48) -> (109,50)
logic  0.18  4.02 Source unit.sums.g_output[31].value_CCU2C_S1_3_B1_LUT4_Z.F
setup  0.00  6.11 Source unit.sums.running_sum_TRELLIS_FF_Q_508.DI
Info: Max frequency for clock 'clk': 163.69 MHz (PASS at 160.00 MHz)
```

## Checks

`make cluster-test` passes on every commit: 3,019 crossings bit-exact to the model, the planted mismatch caught and the input change one cycle after the strobe caught. `verilator --lint-only -Wall` is clean on the four cluster files. The new reads of registers a cycle or two after they were loaded (the shared adders read the level-2 registers and the copies of entry 7 in cycle 4, and the scan's last level reads its level-3 register in cycle 3) rely on the same input hold as the shifts and the third pass, and the input hold check in `cluster_finder` covers them. The slot's first-strip register now loads once per crossing and no longer relies on it.

```
cluster-test: 3019 passed, 0 failed
cluster-test: planted mismatch caught (1 failure)
cluster-test: input change inside a crossing caught
```

The top-level testbench was built from 0324b6c (d61e1f2 and the last commit change comments only) and `make -j2 tb-smoke` passed all 18 smoke cases, resets, relock and pause included, with the same latency as before and no input hold report from the finder in any case:

```
latency 424.9 to 425.0 ns, 17.031 to 17.035 crossings, from the earliest input lane      (tb_smoke)
latency 437.4 to 437.4 ns, 17.530 to 17.530 crossings, from the earliest input lane      (tb_latency_skew)
tb-smoke: 0 known failures
18 passed, 0 failed
```

The wide-cluster case (`tests/cases/wide.json`: a run over all 64 strips, runs across bank edges and 32 clusters, so every slot and the overflow) passes on the same binary with the short PLL lock of the smoke cases, `make -o build/tb/verilator/Vtb_top build/tb/cases/wide/sim.log TB_ARGS=+pll_lock_us=5`:

```
compared 296 of 296 comparable words, 0 mismatches, 1498 valid and 0 invalid words received, 0 invalid in the data
```

The only row of `tests/mutations/table.csv` on a cluster file is row 3 (`rtl/cluster_sorter.sv`, checked by `sorter-test`), which these commits do not touch. `scripts/mutate.py run --only 3` still catches it:

```
mutant 3 (rtl/cluster_sorter.sv:54 invert_condition): caught by sorter-test
1 passed, 0 failed
```

## Not done

* The unit is still 9,302 against 6,000. Most of what is left is the structure itself: the 22-bit network of 129 slots (3,046), the level-0 sums and the joins of the running sums, the selects that put three values through one network (about 670 LUT4), and 31 subtractors of 21 bits at the slots.
* Smaller cuts were seen and not made: entry 15's running charge equals the lower half's total, which is already in a register (about 17), and the two quarter sums of the lower-half charge repeat the level-2 charges of entries 7 and 15 a cycle early (about 30). A running-sum tree whose every adder forms the charge in one cycle and the moment in the next, from registers that hold each in turn, would drop the charge adders of levels 1 to 3 but needs selects at level 0 and a rewrite of the unit, and was not tried.
* The first strip's top bit takes a 22nd bit through the whole network (129 LUT4), because the running charge fills bits 15:0 and the multiplier needs the first strip in cycle 6.
* No whole-design synthesis or place and route was run with this unit.
* `make tb-long`, `make tb-icarus` and `make tb-negative` were not run.
