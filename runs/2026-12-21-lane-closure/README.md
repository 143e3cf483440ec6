# Lane closure: three seeds, the store block, and less lane logic

The lane bank of 16 strip lanes (`make lanebank-ooc`, wrapper `tb/ooc/lane_bank_ooc.sv`), the right side's bank of 17 lanes with its timing lane (`make lane-ooc`, wrapper `tb/ooc/lane_bank_timing_ooc.sv`) and the store block (33 frame stores, frame reader with its crossing mark and margin monitors, error handling, also `make lane-ooc`, wrapper `tb/ooc/frame_reader_ooc.sv`) were placed and routed on seeds 1, 2 and 3 with `scripts/ooc.sh` (static placer, LFE5U-85F grade 8). The lanes are timed at 107 MHz, a third above the 80.16 MHz word clock, and the store block at 160 MHz. The timing lane has been part of the right bank since d18203b, so `rtl/lane_receiver.sv` is only the unit tests' reference model and its wrapper `tb/ooc/lane_receiver_ooc.sv`, which no target used, is gone. `make -j3 lanebank-ooc lane-ooc` now runs seeds 1 to 3 (`LANEBANK_OOC_SEEDS`, `LANE_OOC_SEEDS`) as one make job per unit and seed, as `sorter-ooc` does, and fails on any clock that misses after routing and on a log without nextpnr's closing line. Both failures were seen once, on a copy of the seed 3 log with its routed Fmax changed to a miss and on one with its last line removed.

"Before" is a7fe143 and "after" is aa215fb. The cell counts are from synthesis (`synth_ecp5 -nowidelut`, a CCU2C holds two LUT4) and TRELLIS_COMB is from the placer's utilization report. The out-of-context figures include the wrapper's registers.

## Timing

| Unit | Target (MHz) | Before, seeds 1 / 2 / 3 (MHz) | After, seeds 1 / 2 / 3 (MHz) |
|---|---|---|---|
| lane bank, 16 strip lanes | 107 | 117.77 / 122.67 / 120.35 | 118.32 / 120.42 / 123.17 |
| right bank, 16 strip lanes and the timing lane | 107 | 115.59 / 120.55 / 113.88 | 116.69 / 121.37 / 118.27 |
| store block | 160 | 194.93 / 188.36 / 182.75 | not run again, its files are unchanged |

Every seed meets its target before and after. The store block already met 160 MHz at a7fe143. The margin-monitor path that ran 5 and the earlier out-of-context run showed (synchronized Gray label, decode, window compare, fault flag) was removed in c948a11, which registers the decoded label and the check inputs before the compare, so the fault flag comes a cycle later from the same labels. Its worst paths are now elsewhere:

```
reader_s3  clk: phase_q -> reader.read_address.DI (1.80 ns logic, 3.67 ns routing)   182.75 MHz
reader_s2  clk: errors.error_latch -> errors.reg_rdata.DI (1.65 ns logic, 3.65 ns routing)   188.36 MHz
```

No multicycle or false path is used in any of the three units.

The worst paths of the lane banks are routing inside one tracker (the offset select through the CRC and frame check into the lane state) and the aligner's window close (`run_length` through the width and centre arithmetic into `closed_centre`), with 4.8 to 6.7 ns of routing on 2.2 to 3.4 ns of logic.

One intermediate state missed nothing but came close. With the trackers timing their retry from a shared next crossing count (3ecd5c4), the adder that formed that count sat in front of 17 ten-bit compares spread over the bank, and seed 3 of the right bank fell to 108.38 MHz:

```
timing_s3  clk: bank.crossing_count -> bank.lane[5].tracker.state.DI (2.71 ns logic, 6.52 ns routing)   108.38 MHz
```

The next count is now a register of its own, and the same seed reached 118.27 MHz (seeds 1 and 2 went from 112.99 and 113.60 to 116.69 and 121.37 MHz).

## Lane logic

Three things made the lanes larger than they needed to be.

The register read of a side multiplexed 63 bits from 16 or 17 lanes, and about a third of them (`LANE_TAP`, the sweep count and the window of the last sweep) change only while the aligner serves a lane or when a register write addresses it. These now live in LUT RAM in the lane bank and are read out for one lane at a time. `LANE_TAP` and the sweep count have a copy for the aligner's lane and one for the registers, and a flag per lane makes an unwritten lane read its reset value. The trackers lost their sweep counters and window registers, the side lost its `LANE_TAP` flip-flops, and the aligner lost its 17-way `LANE_TAP` multiplexer. A tracker's last good tap now follows `LANE_TAP` until the lane first locks, which is all the restore needs.

Each tracker kept an adder for its retry time and another for the retrain threshold compare, although every lane of a side adds the same constants to shared values. The bank now keeps the next crossing count and the threshold less one for all of them. One behaviour changed at the edge. The old compare (`window_errors + 1 >= RETRAIN_THRESHOLD` in 8 bits) wrapped to 0 at 255 errored frames in a window, which only a lane with retraining off or a threshold raised in mid-window can reach, and the new one retrains there as the specification reads. The threshold less one is registered, so a new `RETRAIN_THRESHOLD` counts from the next cycle. The loss counter, the timing lane's soft-error counts and the aligner's timer were cut to the widths they can reach (2, 13 and 6 bits), which the code explains where it is not obvious.

The frame store outputs, the frame checks and the retrain window were loaded and cleared from one large block, and Yosys built the clears from LUTs in front of the flip-flops. Given their own blocks, with the clear ahead of the load, they map to the flip-flops' LSR. That alone took a strip tracker from 210 to 175 LUT4. `zeroed` and `store_label` were always equal to the frame flag and the label, and now are them.

| Cells | Before | After |
|---|---|---|
| strip-lane tracker alone | 217 LUT4, 33 CCU2C, 148 FF | 178 LUT4, 24 CCU2C, 124 FF |
| timing-lane tracker alone | 270 LUT4, 81 CCU2C, 211 FF | 245 LUT4, 60 CCU2C, 181 FF |
| aligner of 17 lanes alone | 849 LUT4, 45 CCU2C, 405 FF | 749 LUT4, 42 CCU2C, 401 FF |
| lane bank of 16, out of context | 4,246 LUT4, 501 CCU2C, 4,297 FF, 5,688 TRELLIS_COMB | 3,681 LUT4, 436 CCU2C, 12 DPR16X4, 3,593 FF, 5,005 TRELLIS_COMB |
| right bank of 17, out of context | 4,479 LUT4, 580 CCU2C, 4,645 FF, 6,131 TRELLIS_COMB | 3,986 LUT4, 499 CCU2C, 24 DPR16X4, 3,890 FF, 5,552 TRELLIS_COMB |
| left `lane_side`, synthesis | 5,562 LUT4, 515 CCU2C, 75 DPR16X4, 3,151 FF | 4,668 LUT4, 450 CCU2C, 87 DPR16X4, 2,738 FF |
| right `lane_side`, synthesis | 5,732 LUT4, 605 CCU2C, 79 DPR16X4, 3,381 FF | 4,783 LUT4, 524 CCU2C, 103 DPR16X4, 2,936 FF |

In LUT4 with each CCU2C counted as two, the two sides went from 13,534 to 11,399, still above the requirements' 9,600. The right side's RAMs hold 17 lanes, so Yosys builds them 32 deep, twice the DPR16X4 of the left side.

## Tests

`make lane-test lanebank-test lane-crossing-test` pass (9, 8 and 1), and the new `make lane-side-test` passes on both sides and catches its planted `LANE_TAP`:

```
  FAIL: after configuration: lane 0 LANE_TAP 00000040, expected 65
lane-test: 9 passed, 0 failed
lanebank-test: 8 passed, 0 failed
```

`lanebank-test` compares every lane word for word with the `lane_receiver` model, including `LANE_ERRORS`, so the restructured trackers are checked against the unchanged reference. Its sweep counts and windows are now read through the bank's status port, the way the registers read them.

`make -j2 tb-smoke` passes all 18 cases on aa215fb, among them `tb_reset_left`, `tb_reset_right`, `tb_relock`, `tb_crc_errors`, `tb_latency_skew` and `tb_timing_errors`, and the latency is unchanged:

```
tb_smoke         latency 424.9 to 425.0 ns, 17.031 to 17.035 crossings, from the earliest input lane
tb_latency_skew  latency 437.4 to 437.4 ns, 17.530 to 17.530 crossings, from the earliest input lane
tb-smoke: 0 known failures
18 passed, 0 failed
```

## Not run or not checked

- The whole design was neither synthesized nor placed with these changes, so the lane figures of the full-design synthesis (about 13,400 LUT4 with CCU2C counted twice) have no after value here.
- No TRELLIS_COMB figure exists for a whole `lane_side`, because its DELAYF, IDDR71B and ODDR71B need pads. The DPR16X4 added in the banks are counted in the banks' TRELLIS_COMB above.
- The store block was not placed again after a7fe143. Its files are unchanged except for a constant added to `lane_pkg`.
- No equivalence of the old and new trackers is proven. A bounded check of the tracker before and after the block split (Yosys `miter -equiv` and `sat -seq 40` from a reset, eb18f5a against 4e5a525) ran into its 20-minute limit without an answer. The word-for-word comparison of `lanebank-test` and the top-level cases are the evidence.
