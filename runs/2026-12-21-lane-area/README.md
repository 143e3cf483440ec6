# Lane area: error counts in LUT RAM, sweep bookkeeping in sweep points, margin monitors without subtraction

In the whole-design synthesis of run 8 the lanes, frame stores, frame reader and error latches took 12,452 LUT4 with each CCU2C counted as two, against the 9,600 of the requirements. We looked for the largest consumers with the new `make lane-area`, which synthesizes both `lane_side` builds, `frame_reader` and `error_handling` with their hierarchy kept (`read_slang --keep-hierarchy`, `synth_ecp5 -noflatten`) and with the carry map of `scripts/synth.sh`, and adds up the cells of each module over its instances. "Before" is 7084ef4 and "after" is 9bdb611, whose lane banks and sides are those of 1e4dc1e. `make lane-ooc` now synthesizes the sides with the same carry map, so its figures match the whole design's.

The trackers were 59 % of the total, 7,688 of 13,068, and within a strip tracker (228 LUT4 with CCU2C counted twice) we removed one part at a time to see what it cost. The 16-bit `LANE_ERRORS` counter took 25, the retrain window 37, the last good tap 17, the word shifter 23 and the frame CRC 13. Removing the error counters from a whole side took 663 off it, because the side's register read also carried a 16-bit multiplexer over the lanes for them.

## Causes and fixes

**Error counts.** Every tracker had a saturating 16-bit counter of its errored frames. A tracker now only flags each errored frame, the bank adds the flags up in a 2-bit pending count per lane, and one adder visits a lane per cycle and adds its pending count to a LUT RAM entry, saturating at 65,535. A lane ends at most one frame in 8 cycles, so a lane of a 17-lane bank flags at most 3 frames between two visits. The registers read a second copy of the RAM, so `LANE_ERRORS` shows an errored frame up to 18 word-clock cycles (0.22 µs) after its frame end, and reads 0 during the first round after a reset. This cost 8 DPR16X4 on the left and 16 on the right, where 17 lanes need 32-deep RAMs.

**Retrain window.** The clear of the window's error count sat behind the frame-end enable, so Yosys built it from LUTs in front of the eight flip-flops. With the window's end in the reset term it maps to the LSR, as the frame-store outputs did in the previous round. Together with the error counts, a strip tracker went from 228 to 195.

**Aligner sweep.** The sweep points are multiples of 8 taps, but the runs, windows, widths and centres were kept in 7- and 8-bit taps, with an 8-bit run length that was only ever compared with zero. They are now point numbers (4 bits), the centre is counted in half steps, and the run is one flag. The selection is the same, which `lanebank-test` shows by matching `lane_receiver` in every sweep. The aligner went from 843 to 744 (left).

**Margin monitors.** Each of the 35 monitors subtracted its two labels modulo 12 and compared the distance with a minimum and a maximum. The unsafe labels are few and lie next to the local label, so the monitor now compares the decoded remote label with them. With the hierarchy kept the monitors barely change (661 to 629), because each one still forms the label before its held local label. In the flat synthesis of the whole design the 33 frame-store monitors hold the same local label, the copies are merged and that subtraction is done once, and the frame reader went from 606 to 481 (402 LUT4 and 102 CCU2C to 469 LUT4 and 6 CCU2C). The new `make lane-margin-test` checks both kinds of monitor against the safe distances of `doc/lanes.rst` for all 144 pairs of labels. The former monitor passes the same test.

**Side registers.** The lane registers were found with three 16-bit magnitude compares on the address, now with address bits, which matches the former decode on all 65,536 addresses. The left side's reference lane is taken as an OR of the lanes masked by the one-hot `lane_reference` instead of a multiplexer on `REF_LANE`. `lane_side` itself went from 888 to 649 (left) and from 822 to 556 (right), which includes the error-count multiplexer.

We also tried a window that ends at a shared frame count instead of a per-lane counter, a one-hot visit ring for the error counts and a one-hot status read in `lane_side`. None gained more than a few tens of LUT4 reliably, so they were dropped. `error_handling` forms the OR of the 33 held error flags a second time, although `crossing_error` is the same OR a cycle earlier. Registering it from there took 9 off the unit alone (82bcd64), but in the whole design that OR became a chain of 12 CCU2C and the error latches grew from 292 to 345, so 9bdb611 takes the change back.

## Cells

`make lane-area`, hierarchy kept, LUT4 / CCU2C, and LUT4 with CCU2C counted twice. Both sides are added up.

| Module | Instances | Before | After | Before, counted twice | After, counted twice |
|---|---|---|---|---|---|
| `lane_tracker` | 33 | 5,762 / 963 | 5,308 / 666 | 7,688 | 6,640 |
| `lane_aligner` | 2 | 1,498 / 95 | 1,425 / 41 | 1,688 | 1,507 |
| `lane_bank` | 2 | 436 / 32 | 659 / 53 | 500 | 765 |
| `lane_side` | 2 | 1,632 / 39 | 1,177 / 14 | 1,710 | 1,205 |
| `lane_side_control` | 2 | 135 / 0 | 135 / 0 | 135 | 135 |
| `frame_store` | 33 | 297 / 0 | 297 / 0 | 297 | 297 |
| `margin_monitor` | 35 | 451 / 105 | 419 / 105 | 661 | 629 |
| `crossing_mark` | 1 | 39 / 0 | 39 / 0 | 39 | 39 |
| `frame_reader` | 1 | 66 / 3 | 64 / 3 | 72 | 70 |
| `error_handling` | 1 | 244 / 17 | 244 / 17 | 278 | 278 |
| total | | 10,560 / 1,254 | 9,767 / 899 | 13,068 | 11,565 |

Flip-flops went from 7,195 to 6,526 and DPR16X4 from 190 to 214. The same units synthesized flat, as the whole design is:

| Unit | Before | After |
|---|---|---|
| left `lane_side` | 4,635 LUT4, 526 CCU2C, 87 DPR16X4 (5,687) | 4,221 LUT4, 358 CCU2C, 95 DPR16X4 (4,937) |
| right `lane_side` | 4,795 LUT4, 609 CCU2C, 103 DPR16X4 (6,013) | 4,423 LUT4, 422 CCU2C, 119 DPR16X4 (5,267) |
| `frame_reader` | 402 LUT4, 102 CCU2C (606) | 469 LUT4, 6 CCU2C (481) |
| `error_handling` | 244 LUT4, 17 CCU2C (278) | 244 LUT4, 17 CCU2C (278) |
| total, CCU2C counted twice | 12,584 | 10,963 |

The whole design was synthesized with `make synth` (`scripts/synth.sh`) on 9bdb611 and, for the before figures, on the files of 7084ef4. Its cells are counted by the first part of their names (`left_side`, `right_side`, `reader`, `errors`), and cells without one by their source file:

| Whole design | 7084ef4 | 9bdb611 |
|---|---|---|
| lanes, frame stores, reader, error latches | 10,204 LUT4, 1,266 CCU2C, 190 DPR16X4 (12,736) | 9,519 LUT4, 812 CCU2C, 214 DPR16X4 (11,143) |
| all units | 40,828 LUT4, 10,341 CCU2C, 323 DPR16X4, 46,312 FF | 40,135 LUT4, 9,880 CCU2C, 347 DPR16X4, 45,781 FF |
| TRELLIS_COMB after packing (`--pack-only`) | 63,825 of 83,640 (76 %) | 62,330 of 83,640 (74 %) |

The lanes take 1,593 fewer LUT4 with CCU2C counted twice in the whole design and are 1,543 above the 9,600 of the requirements, against 3,136 before. The packed image has 1,495 fewer logic cells. Run 8 counted 12,452 on ba0553a, before the carry map. We did not trace how much of the difference to 12,736 comes from the carry map and how much from the way the cells were assigned to units.

## Timing

`make -j2 lanebank-ooc lane-ooc`, static placer, LFE5U-85F grade 8, the banks on the RTL of 1e4dc1e (whose bank files 9bdb611 keeps) and the store block again on 9bdb611. The lane banks are timed at 107 MHz and the store block at 160 MHz. The banks' before figures are aa215fb's from `runs/2026-12-21-lane-closure`, whose lane files differ from 7084ef4 only in a comment. The store block was placed before with the files of 7084ef4, on the same three seeds.

| Unit | Target (MHz) | Before, seeds 1 / 2 / 3 (MHz) | After, seeds 1 / 2 / 3 (MHz) |
|---|---|---|---|
| lane bank, 16 strip lanes | 107 | 118.32 / 120.42 / 123.17 | 114.96 / 113.51 / 118.18 |
| right bank, 16 strip lanes and the timing lane | 107 | 116.69 / 121.37 / 118.27 | 116.10 / 113.13 / 118.99 |
| store block | 160 | 194.93 / 188.36 / 182.75 | 187.86 / 180.18 / 178.95 |

Every seed meets its target, the banks by 5 % or more. No multicycle or false path is used. The banks lost up to 8 MHz on five of the six seeds, although they are smaller. Their worst paths are of the same kinds as before, from the wrapper's deser registers into a tracker, inside one tracker or from a tracker into the aligner, with 6.0 to 6.8 ns of routing on about 2 ns of logic. Only seed 3 of the right bank ends in the new error-count adder:

```
bank16_s1  bank.lane[11].tracker.state -> bank.aligner.timer (2.02 ns logic, 6.68 ns routing)   114.96 MHz
bank16_s2  bank.lane[4].tracker.locked_index -> bank.lane[4].tracker.state (2.19 ns logic, 6.61 ns routing)   113.51 MHz
right_s2   deser_q -> bank.lane[8].tracker.state (2.02 ns logic, 6.82 ns routing)   113.13 MHz
right_s3   bank.count_lane -> bank.error_counts RAM write data (2.37 ns logic, 6.03 ns routing)   118.99 MHz
```

After, the store block's worst paths run from the error latches into the register read, as on seed 2 before, and on seed 3 from the held local label of one margin monitor into the fault flag of another, since the flat synthesis keeps one copy of that label for all 33:

```
before_s1  phase_q -> reader.read_address (1.85 ns logic, 3.28 ns routing)   194.93 MHz
after_s1   errors.error_latch -> errors.reg_rdata (1.65 ns logic, 3.67 ns routing)   187.86 MHz
after_s3   reader.margins[15].monitor.local_held -> reader.margins[18].monitor.fault (1.85 ns logic, 3.73 ns routing)   178.95 MHz
```

With the error latches of 82bcd64 the same block had reached only 162.73 and 176.34 MHz on seeds 1 and 2, both on a path of `crossing_mark` that neither version changes, so the store block's figures move by tens of MHz with the placement alone.

The out-of-context wrappers after placement (plain `synth_ecp5` of `scripts/ooc.sh`, no carry map):

| Wrapper | Before | After |
|---|---|---|
| lane bank of 16 | 3,681 LUT4, 436 CCU2C, 12 DPR16X4, 3,593 FF, 5,005 TRELLIS_COMB | 3,520 LUT4, 294 CCU2C, 20 DPR16X4, 3,095 FF, 4,524 TRELLIS_COMB |
| right bank of 17 | 3,986 LUT4, 499 CCU2C, 24 DPR16X4, 3,890 FF, 5,552 TRELLIS_COMB | 3,840 LUT4, 352 CCU2C, 40 DPR16X4, 3,363 FF, 5,124 TRELLIS_COMB |
| store block | 930 LUT4, 118 CCU2C, 132 DPR16X4, 2,690 FF, 2,100 TRELLIS_COMB | 993 LUT4, 22 CCU2C, 132 DPR16X4, 2,688 FF, 1,843 TRELLIS_COMB |

TRELLIS_COMB includes the DPR16X4 and the carry feed cells, so the 481, 428 and 257 fewer logic cells are what placement sees.

## Tests

On 8e72f93 (the RTL of 1e4dc1e), `make lane-test lanebank-test lane-crossing-test lane-margin-test lane-side-test` pass, and `lane-side-test` again on 4c9169d:

```
lane-test: 9 passed, 0 failed
lanebank-test: 8 passed, 0 failed
lane-crossing-test: passed, planted expectation caught
lane-margin-test: 144 label pairs passed, planted window caught
lane-side-test: both sides passed, planted LANE_TAP caught
```

`lanebank-test` no longer compares `LANE_ERRORS` with `lane_receiver` in every cycle, since it now lags. At the end of each test it reads every lane's count through the status port, which must lie between the model's count of `LANES + 2` cycles before and its count at the read. A bank built with the pending counts left out of the sum failed that check and the exact counts of the errors test:

```
  FAIL: LANE_ERRORS 0, expected 4
  FAIL: errors: lane 3 LANE_ERRORS 0, lane_receiver 8 now and 8 6 cycles before
lane_bank_tb errors: FAIL (4)
```

`make -j2 tb-smoke` passes all 18 cases on 82bcd64 and again on 4c9169d (the RTL of 9bdb611), and the latency is unchanged:

```
tb_smoke         latency 424.9 to 425.0 ns, 17.031 to 17.035 crossings, from the earliest input lane
tb_latency_skew  latency 437.4 to 437.4 ns, 17.530 to 17.530 crossings, from the earliest input lane
tb-smoke: 0 known failures
18 passed, 0 failed
```

`make top-lint` failed once on 74b3c43, whose decode left `FIRST_LANE` unused in `lane_side` (Verilator `-Wall`, UNUSEDPARAM), and passes since 89b321b, which drops it. `make tb-icarus` passes on the RTL of 89b321b (`tb_fourstate: PASS, 24302 samples from 90 us to 120 us`).

## Not run or not checked

- The whole design was synthesized and packed but not placed or routed with these changes.
- The DPR16X4 are not in the LUT4 counts. At about six logic cells each in the placer's count (a placed test of two DPR16X4 took 13 TRELLIS_COMB and 2 TRELLIS_RAMW), the 24 added by the error counts give back about 140 of the 1,593 LUT4 saved in the whole design.
- The flat synthesis merges the held local labels of the frame-store monitors, which the previous round added one per monitor to keep the shared label off the compare path. This was already so before, and the store block still meets 160 MHz, but the copies do not survive into the netlist, and seed 3 shows the shared copy on its worst path.
- `LANE_ERRORS` read over the register bus of a whole side was not simulated with errors. `lane-side-test` now reads it on every lane and expects 0 (a bank that reads 1 fails it on every lane), and `lanebank-test` reads the counts through the bank's status port.
