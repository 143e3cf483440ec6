# Cluster finder area

The cluster finder took 11,336 LUT4 (a CCU2C counted as two) in the whole-design synthesis against an estimate of 6,000, the largest single overrun in a device that is too full to route. This run finds where its logic goes and cuts what the schedule allows, at the same 160 MHz out of context, the same eight cycles and the same outputs.

The unit was synthesized alone with `make cluster-ooc` (flat, inside the register wrapper `tb/ooc/cluster_finder_ooc.sv`) and placed and routed on seeds 1 to 3 with `nextpnr-ecp5 --out-of-context --placer static`. The parts were counted with `make cluster-area`, which keeps the hierarchy (`read_slang --keep-hierarchy`, `synth_ecp5 -noflatten`). The start was a7fe143, where the cluster files are those of 1d7da04, the running sums without `keep` on their partial sums.

## Results

| Commit | LUT4 | CCU2C | LUT4 + 2 CCU2C | FF | Fmax seed 1 / 2 / 3 (MHz) |
|---|---|---|---|---|---|
| a7fe143 (start) | 7,286 | 2,048 | 11,382 | 8,114 | 170.27 / 166.50 / 170.44 |
| 5664d27 (third pass, upper charge) | 6,968 | 2,112 | 11,192 | 7,751 | 173.22 / not run / not run |
| aa5df2d (own terms a level early) | 5,975 | 2,325 | 10,625 | 7,770 | 174.64 / 166.00 / 170.68 |

The cells are those of `make cluster-ooc`'s synthesis, with the wrapper's 1,530 flip-flops taken off. The start's figures are exactly those of 6d09352, so the `keep` removal is confirmed on this branch. All three rows have 16 MULT18X18D.

## Where the logic goes

| Part | a7fe143 | FF | 5664d27 | FF | aa5df2d | FF |
|---|---|---|---|---|---|---|
| running sums (`cluster_running_sum`) | 5,883 | 4,163 | 5,824 | 4,164 | 5,304 | 4,182 |
| end compaction network | 3,046 | 873 | 2,917 | 841 | 2,917 | 841 |
| start compaction network | 800 | 314 | 800 | 314 | 800 | 314 |
| gap count (`cluster_prefix`) | 288 | 183 | 288 | 183 | 288 | 183 |
| pair flags, shifts, differences, width, first strip, moment subtraction, output registers | 1,408 | 2,641 | 1,376 | 2,310 | 1,376 | 2,310 |
| total with the hierarchy kept | 11,425 | 8,174 | 11,205 | 7,812 | 10,685 | 7,830 |

The logic columns are LUT4 plus twice CCU2C.

The running sums were taken apart further at the start by synthesizing `cluster_running_sum` alone with its output register fed from one side only. The charge side alone took 540 LUT4 and 630 CCU2C (1,800), the moment side with the charges it needs 2,374 LUT4 and 1,238 CCU2C (4,850), and the whole 3,075 LUT4 and 1,506 CCU2C (6,087). The moment is therefore most of the unit. Each of its joins has three terms (`M_left + M_right + 2^(k+1) C_right`), which Yosys builds as a full adder per bit (two LUT4, one for the sum and one for the carry) ahead of one carry chain. A 19-bit join of level 3 takes about 30 LUT4 and 10 CCU2C (50), where two carry chains take 18 CCU2C (36). The selection between charge and moment in front of the running-sum register costs one LUT4 a bit, 16 x 32 = 512.

The end network's data steps are 2:1 multiplexers of one LUT4 a bit: 31, 30, 28, 24 and 16 slots in steps 0 to 4 (129 slots), so 22 bits took 2,838 of its 3,046 LUT4 and the controls the rest. The start network carries one data bit but keeps its 5-bit shifts through every step, which is most of its 800 LUT4. The per-slot subtractors are 15 differences and 16 moment subtractions of 21 bits (11 CCU2C each, 682 LUT4 in all), and the width, the first strip and the valid bits take most of the other 123 CCU2C.

## Changes

**End odd bit in a third pass (5664d27).** The end network took the running charge in cycle 4 and the running moment in cycle 5, and carried each end pair's odd bit as a 22nd bit for the charge. Because the inputs hold for the three cycles of a crossing, the network's selects hold from cycle 4 to 6 (steps 0 to 2) and 5 to 7 (steps 3 and 4), so a third value can enter in cycle 6 and reach the slots in cycle 7. The odd bit now goes there in bit 0, with the pair number in bits 20:16, and the width `l - f + 1` is formed in cycle 7 straight from the slot. The first strip is read from `first_6` in cycle 7 as well. That saves 129 LUT4 and 32 FF in the network and the 32 LUT4 that gated the 22nd bit, and adds 32 LUT4 for the third input of bit 0 of the running-sum register. The registers `end_pair_6`, `end_odd_6`, `width_7`, `first_7` and `end_odd_4` (336 FF) are gone. The hierarchy count shows the network at 2,917 LUT4 (−129) and the finder's own logic at 448 LUT4 (−32) and 2,310 FF (−331).

**Upper running charge in two chains (5664d27).** Pairs 24 to 31 add their level-2 charge, entry 23's charge and the lower half's total in cycle 3. The first two are now summed at 15 bits, which is enough because pairs 16 to 31 hold at most 32 strips (32,736). Yosys merges a partial sum into a carry-save level only when it cannot overflow its own width, so this one stays a carry chain. The estimate was 16 full-adder LUT4 for each of 8 entries (128), and the running sums went from 5,883 to 5,824 (−59).

**Own terms a level early (aa5df2d).** An entry that passes level `k-1` and joins at level `k` has `M_right` and `C_right` in registers a cycle before the join. Level `k-1` now registers `M + 2^(k+1) C` in place of the entry's moment, and the join adds only the left moment. These are pairs 2, 6, 10 and so on at level 1 (the sum formed in cycle 0 behind the pair sum), pairs 4 and 5 of every eight at level 2, pairs 8 to 11 of every sixteen at level 3, and pairs 16 to 23 at the top, eight joins per level. Each join saves the full adders over the bits where the shifted charge overlaps, `MB - k - 1` LUT4 net after the extra chain (12, 14, 16 and 16 per entry), about 8 x 58 = 464. The running sums went from 2,528 LUT4 and 1,648 CCU2C to 1,610 and 1,847 in the hierarchy count (−918 LUT4, +199 CCU2C, −520 in all).

In all, the flat synthesis went from 11,382 to 10,625 (−757, 6.7 %) and from 8,114 to 7,770 flip-flops.

## Tried and dropped

* Joins one bit wider than their partial sums, so that Yosys would keep two carry chains. Yosys still merged them, because the partial sum of two narrower registers cannot overflow the declared width. The cell count was unchanged (2,695 LUT4 and 1,598 CCU2C for the running sums alone), and the change was dropped.
* The top moment as `(M_low + M) + 32 C`, the first pair at 20 bits. It saved about 200 LUT4, but the lower half's far moment copy then ran through both carry chains. Seed 1 missed (seed 3 was stopped):

```
routing   2.28  2.68 Net unit.sums.lower_moment[57] (77,57) -> (58,41)
routing   0.81  6.00 Net unit.sums.g_output[31].moment_next_CCU2C_S1_1_S0_CCU2C_S1_S0[3] (60,40) -> (60,48)
2.24 ns logic, 4.05 ns routing
ERROR: Max frequency for clock 'clk': 158.86 MHz (FAIL at 160.00 MHz)
```

## Timing

The new width path of cycle 7 (the select of step 3, steps 3 and 4, the 7-bit chain) is now the worst path on seeds 1 and 2. On seed 3 it is the multiplier's output into the moment subtraction (3.05 ns inside the DSP, 5.86 ns in all), which was not changed. The three seeds have 4 to 9 % to spare:

```
clk-to-q  0.40  0.40 Source unit.end_network.g_control[3].g_slot[2].g_mux.select_TRELLIS_FF_Q.Q
routing   1.90  4.38 Net unit.width_7_CCU2C_S1_2_B1_LUT4_Z_D[1] (84,66) -> (84,35)
setup     0.00  6.02 Source unit.cluster_width_TRELLIS_FF_Q_2.DI
Info: Max frequency for clock 'clk': 166.00 MHz (PASS at 160.00 MHz)
```

## Checks

`make cluster-test` passes on every commit: 3,019 crossings bit-exact to the model, the planted mismatch caught, and the new input-hold check caught on a run where the charges change one cycle after the strobe. That check (in `cluster_finder`, simulation only) reports and counts a strobe or an input change inside a crossing, because several registers are read up to two cycles after their source, and the unit testbench fails on any.

The top-level testbench was built once from aa5df2d, where the check still stopped the simulation (5127bf2 only turns the stop into a count). On that binary `tb_smoke` and `tb_latency_skew` pass with the same latency as before, and the wide-cluster case (`tests/cases/wide.json`, a run over all 64 strips, runs across bank edges and 32 clusters) passes when given the short PLL lock of the smoke cases, `make build/tb/cases/wide/sim.log TB_ARGS=+pll_lock_us=5`, since its description has none and the default lock outlasts its bring-up limit:

```
latency 424.9 to 425.0 ns, 17.031 to 17.035 crossings, from the earliest input lane      (tb_smoke)
latency 437.4 to 437.4 ns, 17.530 to 17.530 crossings, from the earliest input lane      (tb_latency_skew)
compared 296 of 296 comparable words, 0 mismatches, 1498 valid and 0 invalid words received, 0 invalid in the data   (wide)
```

`make -j2 -o build/tb/verilator/Vtb_top tb-smoke` on the same binary (the `-o` keeps make from rebuilding it for 5127bf2) passes all 18 smoke cases, with no input hold error in any of them, resets, relock and pause included:

```
tb-smoke: 0 known failures
18 passed, 0 failed
```

## Not done

* The unit is still 10,625 against 6,000. The rest is the structure itself: 80 prefix joins of charge and moment, a 129-slot network of 21 bits, a second network for the start pairs and 31 per-slot subtractors. The joins that keep three terms (about 1,100 LUT4 of full adders) need a different barrier than the width, and the start network could give way to a scan of the last start strip carried in the end network's first pass, which needs a 22nd bit again and was estimated at about 150 LUT4 net, too little for its risk.
* No whole-design synthesis or place and route was run with this unit.
* The top-level testbench was not rebuilt for 5127bf2, whose synthesized logic is that of aa5df2d. `make tb-long`, `make tb-icarus` and `make tb-negative` were not run. In the long runs whose pipeline PLL model gives a crossing of two cycles (`tb_long_latency`, `tb_rate`, both known failures) the hold check will now report that crossing.
* The second seeds of 5664d27 were not run, because aa5df2d replaced it soon after.
