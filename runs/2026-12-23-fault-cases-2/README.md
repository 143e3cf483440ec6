# Top-level cases of four more design faults

Five new top-level cases drive four faults through the pins: a `MARK_CONTROL` write that keeps the label, an early left reference lane at another word-clock phase, a reference lane that sweeps while its PLL pulls after a lost clock (once for lane 0 and once for the timing lane), and a `CLOCK_CONTROL` write of 3 while valid words flow. Every case fails on the RTL of ee0fcf6 and is listed in `tests/known_failures.txt`. None of them has been run on a mended RTL, because there is none yet. All runs below used the testbench of this branch with `rtl/` as at ee0fcf6.

## Results

`make -j6 -k tb-smoke` ended with "25 passed, 0 failed" and seven known failures in 5 min 16 s. The times are the Verilator wall times of that run, six cases at a time on a shared machine.

| Case | Drives | Result on ee0fcf6 | Wall time |
|---|---|---|---|
| `tb_mark_write_pair` | `MARK_CONTROL` 2 and 3 µs later 1, three times, `MARK_CYCLE` learned as 1, about two tracks a crossing | fail, 19 errors: 15 valid words with wrong clusters (`555963.1 ns ERROR crossing 1006: got v1 o0 n2 bc82 c0=a6019 c1=46419 c2=00000 crc=39b`), a strobe 2 cycles after the last at each write of 1 (`555672.2 ns ERROR read strobe 2 pipeline cycles after the last one (grid crossing 22267)`), `MARGIN_LATCH_OTHER 00000006` | 47.6 s |
| `tb_reference_early_phase` | lane 0 7 bits before the timing lane, every lane 3 bits later than in `tb_reference_early`, divider seed 13 | fail, 1 error: `792798.7 ns ERROR MARGIN_LATCH_OTHER 00000002`. 296 of 296 words equal, halves at 431,280.3 and 443,755.3 ps from the grid as in the equal-skew runs | 52.3 s |
| `tb_phase_step_sweep` | 40 µs stop, lanes 464 ps after the grid, `CLOCK_CONTROL` 1 while lane 0 sweeps | fail, 22,297 errors: `1130289.4 ns ERROR invalid word 000c000000000000003cf is not all zero, found whole with the left half 1 bit earlier and the right half in place` | 79.0 s |
| `tb_phase_step_sweep_timing` | the same, switch while the timing lane sweeps | fail, 19,523 errors: `1199451.1 ns ERROR slot 26794 word 80040000000000000079e fails its CRC-10, found whole with the left half in place and the right half 1 bit earlier` | 76.2 s |
| `tb_force_crystal` | `CLOCK_CONTROL` 3 with the crystal 800 ps after the bunch clock | fail, 20 errors: `535479.0 ns ERROR valid word of crossing 185 leaves while the reference is off the bunch clock`, edges up to 82.6 ps off the grid | 18.9 s |
| `tb_phase_step` | unchanged | pass | 37.3 s |

`make tb-negative` passed in 3 min 14 s. Its new run of `tb_smoke` caught the planted label (`ERROR read label 8 after 8, not the next one (grid crossing 30927)`) and the planted half latency (`ERROR right half 425933.8 to 425933.8 ps from the grid, expected 424151.7 ps`).

## The mark write

`tb_mark_control` already wrote 2 and later 1, but with 0.05 tracks a crossing the crossing read with the short strobe had no cluster, so every word matched the model. With about two tracks a crossing the same writes show the fault in the words. The write of 1 also cost a word more than the strobe itself: 4 or 5 words after each write of 1 had wrong clusters, and the first two writes of 2 cost one word each, with no short strobe reported there (`552994.0 ns ERROR crossing 887`). The new read-label check saw all 3,527 reads take the next label, so no crossing was read twice or skipped. The fault is in the strobe spacing and the margins, not in the labels.

## The early reference lane at another phase

Shifting every lane by whole bits moves both word clocks against the pipeline clock without moving the sampling point. Four variants on ee0fcf6 (divider seeds 9 and 13, 0 to 3 bits later) all set `MARGIN_LATCH_OTHER` to 2, with 296 of 296 words equal. The case takes seed 13 and 3 bits (5.35 ns). Two equal-skew runs with the same settings, every lane at lane 0's arrival and every lane at the timing lane's arrival, gave the half latencies 431,280.3 and 443,755.3 ps, and the case now checks both, so a mend that moves either half fails it.

## The sweep during the pull

`tb_phase_step` itself never swept a reference lane in any of our runs. The lane models have no jitter, so a sweep of a settled clock finds all 16 points clean, takes tap 60 and stays in the right eye. A pull during a sweep leaves one point unclean where a bit edge crosses the sampling point, and with the lanes sampled 891 ps into their bits, as in every earlier case, the window centre nearest tap 64 is still inside the eye from tap 28 to 99. We therefore moved the sampling point to about 1,500 ps into the bit (every lane 464 ps after the grid, eye from tap 53 to 124). A window from tap 0 up to an unclean point between 72 and 112 then has its centre below 53.

A reference lane also had to sweep late enough. With a stop of 40 µs both aligners are still busy with strip-lane sweeps long after the return, lane 0 sweeps at about 425 to 460 µs and the timing lane at about 490 to 525 µs after it. The switch back to the bunch clock was then placed with `phase_switch_us`. The first tries were up to 16 µs late, because the status watch held the register client, so the watch now pauses ahead of a timed switch.

The times below are those of the reply to the `CLOCK_CONTROL` 1 write, counted from the return, and the window is `LANE_WINDOW` of the lane that swept.

| Switch after the return | Lane sweeping at the switch | Window (taps) | Result |
|---|---|---|---|
| 115.0 µs (`tb_phase_step`) | none | | pass |
| 433.7, 434.2, 438.2 µs | lane 0 | 0 to 64, 0 to 64, 0 to 88 | left half 1 bit earlier |
| 442.2 µs | lane 0 | 0 to 112 | no move |
| 446.2 to 450.2 µs | none, lane 0 done | | no move |
| 502.2 to 508.2 µs | timing lane | 0 to 64 up to 0 to 104 | right half 1 bit earlier |
| 510.2 µs | timing lane | 0 to 112 | no move |

The crystal sits on the bunch grid in these cases, so the forced switch moves nothing that the 5 ps edge check would see. The glitch-free handover alone moved the edges by 4.5 ps. A crystal 300 ps behind, as in `tb_phase_step`, moves the last valid words up to 82 ps, which is the fault of `tb_force_crystal`, and a crystal with a frequency offset of 9 or 10 ppm made the PLL model move its outputs by 600 to 750 ps at the switch. We did not trace that in the model and kept every new case at the nominal rate.

## Other findings

- Several phase-step variants ended with valid words that miss a cluster a few microseconds after the words return. A stop of 7.1 µs with everything else as in `tb_phase_step` lost a cluster on strip 13 (`764371.3 ns ERROR crossing 8435: got v1 o0 n0 bc119 c0=00000 c1=00000 c2=00000 crc=235`, where the model has c0=35019), and a stop of 40 µs with the lanes of the sweep cases and a switch at 440 or 444 µs lost clusters on strips 31 to 59, with the right side ready after no slip (`SIDE_STATUS` 0x101). The interface document allows zeroed strips in valid words while a lane searches again, so this may be legal, and we did not trace it. The sweep cases compare words with the model only from the poll that finds every lane locked (`step_lanes_back`), so they do not depend on it.
- Stops of 15 to 100 µs brought valid words back 348 to 602 µs after the return, inside the 1 ms limit.

## What failed or was not done

- No case was run on a mended RTL, so that each passes there is argued from the documents, not shown.
- Only the final tree was built. The testbench commits between ee0fcf6 and it were not built one by one.
- `tb-long`, `tb-icarus`, the netlist smoke run and the monitor cases were not run. The new checks that look into the RTL (`check_read_labels`, `check_reference`) stop a netlist run with a fatal error instead of passing.
