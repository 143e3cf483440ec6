# Conditioning at 160 MHz with the multipliers on their floorplan sites

The strip conditioning was placed and routed alone with `make -j2 conditioning-ooc` (wrapper `tb/ooc/strip_conditioning_ooc.sv`, `nextpnr-ecp5 --out-of-context --placer static --freq 160`, LFE5U-85F grade 8, seeds 1, 2 and 3). The target is 160 MHz, a third above the 120.24 MHz pipeline clock. "Before" is 7084ef4 with the flow of `runs/2026-12-21-conditioning-closure`, which gave its figures again to the last digit. "Placed" is 501db32, with the new out-of-context flow and the RTL of 7084ef4, and "after" is d1321ce, whose netlist is the same as that of 0ad675b.

## Out-of-context flow

The out-of-context run used to leave the 72 multipliers to the placer, which put the two common-mode DSPs of a board 18 to 28 columns apart. In the whole design `scripts/floorplan.py` fixes them. The 18 multipliers of a board take 18 sites at one end of DSP row 34 or 58, left to right in the natural order of their names, so the two `g_common` cells sit side by side on the first two sites and the strip multipliers follow in strip order. The new pre-place script `scripts/conditioning_place.py` runs `scripts/floorplan.py` itself, with the unit's instance path (`unit.`) put in place of the whole design's (`pipeline.conditioning.`), so the sites and their order cannot drift apart. It stops with an error when the floorplan no longer names the conditioning exactly once or when any multiplier is left unfixed, and the run logs `conditioning_place: 72 multipliers fixed as in the whole design` otherwise. `make conditioning-ooc` fails a seed whose output lacks that line. `make conditioning-place-check` gives the script a floorplan whose board prefixes are shifted by one, so board 0 is left loose, and expects nextpnr to stop:

```
RuntimeError: conditioning_place: 18 of 72 multipliers not fixed, first ['unit.g_board[0].board.g_gain[9].multiplier.multiplier', 'unit.g_board[0].board.g_gain[8].multiplier.multiplier']
ERROR: Error occurred while executing Python script scripts/conditioning_place.py
conditioning-place-check: shifted floorplan rejected
```

Synthesis now goes through `scripts/synth.sh`, as for the whole image, so the carry chains are mapped with `scripts/carry_map.v` and trimmed with `scripts/carry_trim.py`. The unit's own cell counts come from the same script with `strip_conditioning` as top (`build/conditioning/unit/stat.txt`). nextpnr runs with `--threads 1`, so `make -j2` keeps to two cores.

## Peak test

With the multipliers on their sites the common-mode sum was no longer the worst path on any seed. The peak test of step 8 took its place. It compares the new gain output a[n+1] with the 13-bit signed limit 2 y[n] + 1 - 2 a[n] - a[n-1], and the signed compare left a second short carry chain and two LUT levels between the DSP output register and the hit-charge flip-flops:

```
clk-to-q  0.58  0.58 Source unit.g_board[0].board.g_gain[10].multiplier.multiplier.P8
routing   1.27  1.85 Net unit.g_board[0].board.amplitude[102] (31,34) -> (34,31)
routing   0.67  3.43 Net unit.g_board[0].board.g_peak[10].peak_LUT4_Z_D_LUT4_Z_D_LUT4_Z_1_D (35,31) -> (35,31)
routing   0.67  4.80 Net unit.g_board[0].board.g_peak[10].peak_LUT4_Z_D_LUT4_Z_D[0] (35,31) -> (35,32)
routing   1.21  6.19 Net unit.g_board[0].board.g_peak[10].peak_LUT4_Z_D[1] (35,32) -> (34,27)
setup     0.00  6.48 Source unit.g_board[0].board.hit_charge_TRELLIS_FF_Q_50.DI
2.55 ns logic, 3.93 ns routing
ERROR: Max frequency for clock 'clk': 154.23 MHz (FAIL at 160.00 MHz)
```

The amplitude is a 10-bit signed value (-512 to 511), so only that range of the limit matters. Step 6 now forms the limit as before but registers it clamped to that range and offset by 512, as a 10-bit unsigned bound, and folds a limit below -512 into the candidate flag. The clamp tests look at bits 12 to 9 of the limit only. Step 8 then compares `{~a[9], a[8:0]}` with the bound unsigned. The limit register shrinks from 13 to 10 bits, and the schedule and the nine cycles are unchanged. The worst path on seeds 1 and 2 is now the half-board sum into the common-mode DSP in step 1, and on seed 3 the new compare, which Yosys builds partly from LUTs beside its carry chain (five LUT levels, 1.48 ns of logic):

```
clk-to-q  0.40  0.40 Source unit.g_board[3].board.sum_pair_TRELLIS_FF_Q_15.Q
routing   1.93  5.96 Net unit.g_board[3].board.sum_half[16] (108,59) -> (83,58)
setup     0.04  6.00 Source unit.g_board[3].board.g_common[1].multiplier.multiplier.A6
1.54 ns logic, 4.47 ns routing
Info: Max frequency for clock 'clk': 166.61 MHz (PASS at 160.00 MHz)

clk-to-q  0.58  0.58 Source unit.g_board[1].board.g_gain[9].multiplier.multiplier.P10
routing   1.16  5.76 Net unit.g_board[1].board.g_peak[9].peak_LUT4_Z_D[2] (27,62) -> (26,66)
setup     0.00  6.06 Source unit.g_board[1].board.hit_charge_TRELLIS_FF_Q_38.DI
1.48 ns logic, 4.59 ns routing
Info: Max frequency for clock 'clk': 164.93 MHz (PASS at 160.00 MHz)
```

## Results

| | Commit | Flow | Fmax seed 1 (MHz) | Fmax seed 2 (MHz) | Fmax seed 3 (MHz) | Worst path |
|---|---|---|---|---|---|---|
| before | 7084ef4 | stock carry mapping, multipliers left to the placer | 156.08 | 149.30 | 160.08 | common-mode DSP to the 23-bit sum |
| placed | 501db32 | `scripts/synth.sh`, `scripts/conditioning_place.py` | 154.23 | 154.11 | 154.89 | gain DSP output to the peak test |
| after | d1321ce | as placed | 166.61 | 164.12 | 164.93 | half sum into the common-mode DSP (seeds 1, 2), peak test (seed 3) |

| Cells | before | placed | after |
|---|---|---|---|
| `strip_conditioning` alone in synthesis | 3,856 LUT4, 2,980 CCU2C, 6,410 FF | 3,873 LUT4, 3,332 CCU2C, 6,410 FF | 4,021 LUT4, 3,268 CCU2C, 6,218 FF |
| wrapper after packing (`TRELLIS_COMB`, FF) | 12,058, 9,206 | 10,638, 9,206 | 10,587, 9,014 |
| MULT18X18D | 72 | 72 | 72 |

The before column of the unit was made by `synth_ecp5` with the stock carry mapping, and the others by `scripts/synth.sh`. The carry mapping adds 352 CCU2C, because each chain takes its carry-in in its lowest half, but the packed design needs 1,420 fewer logic cells since nextpnr no longer adds feed cells. The new peak test takes 3 flip-flops less per strip, 64 CCU2C less and 148 LUT4 more. In LUT4 with a CCU2C counted as two, the unit takes 10,557, against the 14,700 of the requirements.

## Tests

A limit outside the amplitude range needs swings that the random segments of `make conditioning-test` never reach, so a directed case was added to `tb/unit/conditioning_vectors.py`. Strip 0 of every board swings between -471 and 470 with its pedestals set per crossing while the other strips move against it, and its intent check requires a candidate on each side whose hit decision would change without the clamp. `make conditioning-limit-check` removes each clamp in turn and expects the Icarus run to fail:

```
conditioning-limit-check: 3374 passed, 1 failed without limit_low
conditioning-limit-check: 3373 passed, 2 failed without limit_high
```

`make conditioning-test` passes with 3,375 checked crossings under Icarus and Verilator, and still rejects its corrupted expectation and wrong hit flag. The unchanged RTL of 7084ef4 passes the new vectors as well. `make -j2 tb-smoke` on d1321ce passes all 18 cases with no known failures, and the latencies of `tb_smoke` and `tb_latency_skew` are those of the latency table in `doc/specification.rst`:

```
latency 424.9 to 425.0 ns, 17.031 to 17.035 crossings, from the earliest input lane
latency 437.4 to 437.4 ns, 17.530 to 17.530 crossings, from the earliest input lane
tb-smoke: 0 known failures
18 passed, 0 failed
```

Row 6 of `tests/mutations/table.csv`, the only row on the conditioning files, is still caught by `conditioning-test` (`scripts/mutate.py run --table tests/mutations/table.csv --work build/mutants --only 6`), in its lint step.

## Not run and unchecked

* No full place and route was run with this unit, so every figure here is out of context. The wrapper's input and output registers are free to move, while in the image the unit's ports meet the neighbouring units wherever those are placed, so the margins of 2.6 to 4.1 % may shrink there.
* `make conditioning-limit-check` is not part of `make test`, to keep CI short (it adds two Icarus runs of about 35 s each), and `conditioning-place-check` runs only with `conditioning-ooc`, which CI does not run either.
* `tb-negative`, `tb-icarus` and the netlist smoke test were not run.
* On boards 2 and 3 the common-mode pair takes the inner end of the right-hand block (column 83 for board 3), and the half sum of seed 1 travels 25 columns to it from logic placed near the strip multipliers. Mirroring the order of those two boards in the floorplan was not tried.
