# Top-level cases of two more design faults

Two new top-level cases drive two faults through the pins: an L1A that is lost when a `REF_OFFSET` write on the left moves the pipeline's read earlier, and a `MARK_CYCLE` learned while the reference is still the crystal. Both fail on the RTL of 373cc34, where they were first listed in `tests/known_failures.txt`, and both pass on the RTL of 8d61500 ("On the mended RTL" below). The runs up to that section used the testbench with `rtl/` as at 373cc34.

## Testbench additions

| Option | What it does |
|---|---|
| `check_events=1` | `EVENT_COUNTER` after the data must equal the L1As of the data from the last ECR on. The lost-clock cases made the same check, which is now shared. A case without an ECR fails. |
| `bcr_from_start=1` | BCRs on the orbit grid from crossing 0, so that BCRs are read during the bring-up |
| `check_mark_learn=1` | now also wants `d` = 0 in `MARK_STATUS` and `TRIGGER_STATUS` bit 6 clear after the second BCR and at the end, and `MARK_CONTROL` equal to `mark_cycle_expected` at the end |

The log now names the reference (crystal or bunch clock) at the BCR that learns `MARK_CYCLE`. The line reads the RTL's signals, so a netlist build leaves it out.

## Results

`make BUILD=build -j8 -k tb-smoke` ended with "32 passed, 0 failed" and the two new cases as known failures, in 4 min 43 s with eight cases at a time. `make BUILD=build tb-negative` passed in 3 min 55 s. The wall times are those of Verilator, first in a run of the two cases alone (`make -j2` of their two logs) and then in the smoke run.

| Case | Drives | Result on 373cc34 | Simulated | Wall time |
|---|---|---|---|---|
| `tb_ref_offset_accepts` | ECR at data crossing 12,219, an L1A in each of the next 8,000 crossings, left `SIDE_CONTROL` 0x0806 written at data crossing 12,472 (311.2 µs after the data start) | fail, 2 errors: `928709.4 ns ERROR read label 0 after 10, not the next one (grid crossing 37218)`, `EVENT_COUNTER 7999, 8000 accepts since the last ECR (data crossing 12219)`. 18,867 of 20,216 words compared, no mismatch, 1,349 invalid | 1.11 ms | 50.0 s, 53.3 s |
| `tb_mark_learn_crystal` | BCRs from crossing 0, crystal at 0 ppm and 150 ps late, every lane 5,653 ps after the grid | fail, 6 errors: `92498.7 ns MARK_CYCLE learned as 0 at a BCR, reference on the crystal`, then `619100.3 ns ERROR MARK_CYCLE learned as 0, this case needs 1`, `621116.3 ns ERROR MARK_STATUS 00000011 after the second BCR, the last edge at d = 1`, `621116.3 ns ERROR mark margin flag set after the second BCR (TRIGGER_STATUS 0000007f)` and the same three at the end. 1,844 of 1,844 words equal to the model | 693 µs | 27.4 s, 27.7 s |
| `tb_mark_learn` | unchanged, with the new checks | pass, `MARK_STATUS` 0x01 after the second BCR and at the end | 693 µs | 48.2 s |

## The lost accept

The words alone cannot show this fault, because the crossing that is passed over leaves as a zero word and every later word stays zero until the next BCR, as after a mark error. The accepts can, so the case sends an L1A in every crossing (`l1a_rate` 1.0 from `l1a_start`, up to the end of the data) after an ECR, and `EVENT_COUNTER` must then count every one of them. The write is answered 313.2 µs after the data start and the receiver takes the left half 6 bits earlier from slot 12,510. About 16 µs after the write, when the left side is ready again, one read is passed over. The words come back at the next BCR, 35.1 µs after the write.

The read-label check excuses the first read after a reload of `p`, but here the label jumped on a later read and the check caught it. The case does not depend on that, since `EVENT_COUNTER` fails it by itself.

The same case cut to 2,000 crossings, with an ECR at data crossing 999, 1,000 L1As and no write, passed with `EVENT_COUNTER 1000, 1000 accepts since the last ECR (data crossing 999)`. `tb_smoke` with `+check_events=1` failed with `ERROR the case has no ECR in its data, so event numbers are not checked`.

## The learning on the crystal

With the usual sequence the first BCR comes after the configuration, long after the move to the bunch clock, so `MARK_CYCLE` always came from the settled clock. Twelve such runs with every lane 6,419.5 or 8,201.6 ps after the grid and divider seeds 1 to 6 all learned 1 with `d` = 0. The case therefore sends BCRs from crossing 0. `MARK_CYCLE` is then learned at a BCR at about 92.5 µs with the reference on the crystal, as the log of the case and of three of the variants below shows (8,201.6, 7,435 and 5,628 ps). It only differs from the settled value where the mark falls into another pipeline cycle on the crystal. A crystal 150 ps late moves every clock of the device by the same amount, so that needs the reference lanes sampled in another bit. The sweeps of the reference lanes after the move take tap 60, 100 ps less delay than the tap 64 used on the crystal.

All runs below had BCRs from crossing 0 unless marked. The sample is its place in the bit at tap 64 on the bunch clock.

| `skew_base_ps` | Sample | Divider seeds | After bring-up | Result |
|---|---|---|---|---|
| 8,201.6 | 890 ps | 1 to 6 | `MARK_CONTROL` 1, `MARK_STATUS` 0x01 | pass |
| 7,385 | 1,707 ps | 1 to 6 | 1, 0x01 | pass |
| 7,410, 7,435, 7,448, 7,460 | 1,682 to 1,632 ps | 1 | 1, 0x01 | pass |
| 5,603, 5,628 | 1,707, 1,682 ps | 1 and 2, 1 | 0, 0x00 | learns 0, which is the settled phase there, so only the required 1 fails |
| 5,640, 5,653, 5,665, 5,678 | 1,670 to 1,632 ps | 1, and 2 and 3 at 5,653 | 0, 0x11, flag set | the fault |
| 5,653, BCRs after the configuration | 1,657 ps | 1 | 1, 0x01 | pass, the settled value |

The case keeps 5,653 ps, where the sample lies 25 ps from the bit boundary on either clock. The divider seed made no difference in any of these runs.

The first form of the new check read `TRIGGER_STATUS` in every case with `mark_cycle_expected`. That delayed `tb_mark_write_pair`'s first `MARK_CONTROL` write by 16 crossings (`621116.3 ns ERROR MARK_CONTROL write 0 due at data crossing 850, already at 866`), so the status is now read only with `check_mark_learn`.

## On the mended RTL

Both cases pass on the RTL of 8d61500, where the reader reads the labels in order and the marker learns only on the settled bunch clock, in `make -j8 -k tb-smoke`, which ended with "34 passed, 0 failed" after the two cases had left `tests/known_failures.txt`.

| Case | Result on 8d61500 |
|---|---|
| `tb_ref_offset_accepts` | pass: `EVENT_COUNTER 8000, 8000 accepts since the last ECR`, `read labels: 21813 reads, 0 faults, 1 passed labels, 0 read jumps`, the first valid word at the new boundary 193.8 us after the write, 12,509 words compared with no mismatch and 7,707 invalid |
| `tb_mark_learn_crystal` | pass: `MARK_CYCLE learned as 1 at a BCR, reference on the bunch clock` at 276.9 us, `MARK_CONTROL 00000001, MARK_STATUS 00000001` after the second BCR and at the end, 1,844 of 1,844 words equal to the model |

The first run of `tb_ref_offset_accepts` on 8d61500 failed only on the word counts (`12509 words compared, at least 17000 required`, `7707 invalid words where the model has a word, at most 3000 allowed`). Those limits had been taken from the run on 373cc34, where the words came back at the BCR after the lost crossing. The mended reader reads every crossing of the train late, each with its L1A, and passes over the first crossing after the train, so the words stay zero from the write to the end of the train (7,748 crossings). The case now allows 8,000 invalid words and needs 12,000 compared; the check that whole words return within 1 ms of the write is unchanged.

## What failed or was not done

- `tb-long`, `tb-icarus`, the netlist smoke run, the monitor cases and `bash .ci/run` were not run.
- `check_read_labels`, which `tb_ref_offset_accepts` sets, stops a netlist run with a fatal error instead of passing.
