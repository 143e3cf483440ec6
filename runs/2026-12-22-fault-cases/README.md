# Top-level cases of the mended faults, and two faults they found

Nine new top-level cases drive the faults of the output-buffer read, the `REF_OFFSET` write, the mark phase, the crossing phase and the pipeline reset through the pins. Each was run on three RTLs with the same testbench, models and case files: the RTL of 868a4bf, before those faults were mended, the RTL of 370e973 with the mends, and the RTL of 3c48770, which also mends the two faults below. Runs on 868a4bf used a copy of the tree with only `rtl/` taken from that commit. Every run was `make build/tb/cases/<case>/sim.log` or `make -j8 -k tb-smoke` on one core per case.

## Results

| Case | 868a4bf | 370e973 | 3c48770 |
|---|---|---|---|
| `tb_ref_offset` | fail: words cut at the right write (`slot 305 word 8050000000000000001fb fails its CRC-10`), then the right lanes low for good beside valid left halves, 40,230 errors | pass | pass, whole words 25.8 µs after the right write and 23.4 µs after the left one, 6,135 words equal to the model |
| `tb_phase_step` | fail: left halves a bit late from 45 µs after the switch (`invalid word 4000000000000000003cf is not all zero`), 1,107 errors | fail: the same from 31.7 µs after the switch, about 1,650 errors, `MARGIN_LATCH_OTHER` 6 | pass, first valid word 86.3 µs after the switch, margin latches 0 |
| `tb_reference_early` | fail: left lanes low from the first valid word on, no word boundary found | fail: `MARGIN_LATCH_OTHER` 2, 296 of 296 words equal | fail (listed): `MARGIN_LATCH_OTHER` 2, 296 of 296 words equal at 17.028 crossings |
| `tb_mark_learn` | fail: read strobes 2 and 1 cycles after the last at the first BCR, `BCR_PERIOD` 0x1039D, `BCR_PERIOD_ERRORS` 1 | pass | pass, `BCR_PERIOD` 0x39C, 1,844 of 1,844 words |
| `tb_mark_control` | fail: as on 370e973, and 1,000 zero words between the writes, `BCR_PERIOD_ERRORS` 1 | fail: `MARGIN_LATCH_OTHER` 6 from the write of 2, one read strobe 2 cycles after the last at the write of 1 | fail (listed): the same two errors, 3,692 of 3,692 words valid and equal, `BCR_ERRORS` 0 |
| `tb_reset_pipeline_phase` | fail: rounds 3 and 4 end with `TRIGGER_STATUS` 0xBF and valid words from the crossing after the first BCR | pass | pass |
| `tb_crossing_skew_late` | pass (cannot show a same-edge catch in a zero-delay simulation) | pass | pass |
| `tb_crossing_skew_early` | fail: read strobes 2 and 1 cycles after the last at the first BCR | pass | pass |
| `tb_crossing_skew_step` | fail: `BCR_ERRORS` 0 to 1, 50 zero words up to the next BCR | pass | pass |
| `tb_lost_clock` | pass | fail: 4 valid words with clusters missing, 2 to 5 µs after the first valid word | pass, first valid word 161.0 µs after the return, no mismatch |

`make -j8 -k tb-smoke` on 7c6a559 (the RTL of 3c48770) ends with 25 passed, 0 failed, and `tb_reference_early` and `tb_mark_control` as its listed failures. The new cases take 28 to 65 s each.

## The faults found

`tb_lost_clock` was run again on the mended RTL and failed where it had passed on 868a4bf. Builds of the RTL of ac8546f and 1082d83 failed the same way, so the drain before a realignment (ac8546f) exposed it. Display statements in a copy of `lane_side.sv` showed the right side slipping during the pull-in after the switch, becoming ready with only its timing lane locked, and its 16 strip lanes aligning again one every 16 crossings while the synchronized counter made the words valid:

```
714571.2 ns DBG tb_top.dut.right_side state 5 ready 1 sending 1 refoff 0 target 0 slips 5 draining 0
715269.7 ns DBG conditions 1: flags 111 pulled_in 1 ready 11 locked_once 1 sync 1 mark 0
717390.2 ns ERROR crossing 7610: got v1 o0 n1 bc26 c0=a0010 c1=00000 c2=00000 crc=2da
720808.7 ns DBG tb_top.dut.right_side locked 11111111111111111
```

The locked-once flags of a side were cleared only by a relock or reset. A slip moves the boundary of every lane, so 3c48770 clears them at every slip as well.

`tb_phase_step` showed a left side that stayed phase ready while its reference lane swept after the step, so its moved word clock went unseen. In 3c48770 a ready side drops ready and drains when its reference lane unlocks, and checks again once the lane is back. The same commit counts the side's read-margin flag only while one of the last four words written was valid, which removes the flags from reads of zero words during alignment (`MARGIN_LATCH_OTHER` 6 at bring-up of `tb_lost_clock` before).

## What failed or was not done

- `tb_reference_early` stays a listed failure: the read margin at a left reference lane 7 bits early is below the side's 6.24 ns check, and `OUTPUT_DELAY` 2 would cost 18.03 crossings.
- `tb_mark_control` stays a listed failure: a `MARK_CYCLE` one above the observed phase takes 8.3 ns off the output read margin, and a write that lowers it gives one read strobe two cycles after the last (`doc/design_review.rst`, L28).
- The zero halves of a stale output-buffer read (review row L18) did not appear at the phase of `tb_phase_step` on 868a4bf. Of 43 other crystal phases and rates, lane delays and divider seeds tried there, one showed left halves zero for 60 µs, and not again once the crystal phase was set to avoid the slide of the last valid words.
- The other long cases (`tb_long`, `tb_rate`, `tb_overrate`, `tb_long_latency`, `mixed`, `long`) were not run on 3c48770.
