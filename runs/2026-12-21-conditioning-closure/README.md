# Conditioning at 160 MHz out of context

The strip conditioning (`rtl/strip_conditioning.sv`, `rtl/condition_board.sv`, `rtl/condition_multiplier.sv`) was placed and routed alone with `make -j3 conditioning-ooc`, which synthesizes it inside the register wrapper `tb/ooc/strip_conditioning_ooc.sv` and runs `nextpnr-ecp5 --out-of-context --placer static --freq 160` for the LFE5U-85F, grade 8, on seeds 1, 2 and 3. The target is 160 MHz, a third above the 120.24 MHz pipeline clock. The run on a7fe143 gave the figures of `runs/2026-12-20-pipeline-out-of-context` again, and the result below is commit 7252867.

## Cause

On seeds 1 and 3 the worst path ran from a pair-sum register through the half-board sum (two LUT levels of carry-save adders and a carry chain) and then through the select that shares the DSP input of strip 0 or 1 between the half sum and the strip's gain operand. The select itself is one LUT, but it costs a route of about 1.1 ns on top, and five routes in a row left 4.95 to 5.08 ns of routing on a 6.25 ns period.

```
routing   1.88  6.77 Net unit.g_board[3].board.g_gain[1].g_shared.operand_a[7] (72,57) -> (45,58)
setup     0.04  6.82 Source unit.g_board[3].board.g_gain[1].g_shared.multiplier.multiplier.A7
1.74 ns logic, 5.08 ns routing
ERROR: Max frequency for clock 'clk': 146.71 MHz (FAIL at 160.00 MHz)
```

## Fix

Each board now has two multipliers of its own for the common mode, one per half board, so the half sum goes from its carry chain straight into the DSP input register. The gain multipliers hold their products in the DSP output register (loaded a cycle after the inputs through CE1), which replaces the 640 fabric flip-flops that held the products. The schedule and the latency (9 cycles) are unchanged, and `make conditioning-test` still matches all 3,360 checked crossings of the reference model under Icarus and Verilator.

The select paths are gone, and the worst path on every seed is now the common-mode sum in cycle 2. The DSP takes 3.05 ns from its input register to the product, and the two common-mode DSPs of a board are placed 18 to 28 columns apart, so one product travels 1.84 to 2.29 ns to the 23-bit adder.

```
clk-to-q  3.05  3.05 Source unit.g_board[1].board.g_common[0].multiplier.multiplier.P0
routing   2.29  5.34 Net unit.g_board[1].board.half_product[0] (105,58) -> (77,59)
setup     0.00  6.70 Source unit.g_board[1].board.common_TRELLIS_FF_Q_4.DI
4.29 ns logic, 2.41 ns routing
ERROR: Max frequency for clock 'clk': 149.30 MHz (FAIL at 160.00 MHz)
```

| | Commit | Fmax seed 1 (MHz) | Fmax seed 2 (MHz) | Fmax seed 3 (MHz) | LUT4 | CCU2C | FF | MULT18X18D |
|---|---|---|---|---|---|---|---|---|
| before | a7fe143 | 149.59 | 161.26 | 146.71 | 3,981 | 2,980 | 7,050 | 64 |
| after | 7252867 | 156.08 | 149.30 | 160.08 | 3,856 | 2,980 | 6,410 | 72 |

The cells are those of `strip_conditioning` alone in synthesis (`build/conditioning/unit_stat.txt`), and a CCU2C holds two LUT4. The unit takes 125 LUT4 and 640 flip-flops less, mostly the selects and the product registers, and 8 multipliers more. The whole design took 80 multipliers at 0e2b8b4 and would now take 88, within the 98 of the requirements and the 156 of the device, although the requirements give the conditioning 64.

## Other arrangements tried

Each was run with the same target and then dropped. A seed marked stopped was ended once the others had shown the cause.

| Arrangement | Result | Why it was dropped |
|---|---|---|
| Even and odd pairs summed instead of half boards, to pull the two common-mode DSPs together | seed 2 149.28 MHz, seed 3 159.36 MHz, seed 1 not finished | Seed 3 still had 1.98 ns between the DSPs (36,34) and (55,35), and seed 2 failed in the ratio table (5 LUT levels from the count into the DSP B input, 6.70 ns). |
| Products in the DSP pipeline register only, with the gain in cycle 4 and the peak test reading the DSP | 72.46, 76.21 and 81.21 MHz | nextpnr 0.11.1 times a MULT18X18D with only its pipeline register as combinational, so the path ran from the common-mode register through the gain DSP into the peak test (12.31 ns). The cell would have been fast enough by the Trellis figures (1.99 ns setup, 1.11 ns clock to output), but the tool cannot check it. |
| Ratio table as an indexed constant with the count gated by `CM_ENABLE` | 141.56 and 140.53 MHz, seed 2 stopped | Yosys moved the count register behind the table, so the popcount and the table fell into cycle 0 (7.06 to 7.12 ns into an LSR input), as the comment in `condition_board.sv` warns. |
| Both products registered in cycle 2, their sum and the subtraction in cycle 3 | 125.45 MHz on seed 2, seeds 1 and 3 not run | The common mode then fans out from one adder to 16 subtractors across the board inside the cycle (3.28 ns and 1.53 ns routes, 7.97 ns). |
| One common-mode DSP with the sum of all 16 strips in cycle 1 | 144.11 and 132.40 MHz, seed 3 stopped | Eight pair sums need three carry-save levels ahead of the carry chain (6.94 ns on seed 1). |

## Latency

The unit keeps its nine cycles and `conditioning-test` checks the out_strobe delay of every crossing, so the latency table of `doc/specification.rst` is unchanged. `make -j2 build/tb/cases/tb_smoke/sim.log build/tb/cases/tb_latency_skew/sim.log` on 7252867 passes both cases with the latencies of the table:

```
latency 424.9 to 425.0 ns, 17.031 to 17.035 crossings, from the earliest input lane
tb_top: PASS build/tb/cases/tb_smoke
latency 437.4 to 437.4 ns, 17.530 to 17.530 crossings, from the earliest input lane
tb_top: PASS build/tb/cases/tb_latency_skew
```

Row 6 of `tests/mutations/table.csv`, planted in `condition_board.sv`, is still caught (`scripts/mutate.py run --only 6`).

## Not met and not run

* 160 MHz is met on seed 3 only. The cause is the route between the two common-mode DSPs of a board in cycle 2. Placing both in one DSP slice (through the floorplan of the full design) or summing the products inside the slice would remove it, but nextpnr 0.11.1 does not time the pipeline-register mode, and the ALU54B was not tried.
* No further cheap cut of the logic was found. The unit counts 9,816 LUT4 with a CCU2C as two (from 9,941), against 14,700 in the requirements. Most of the CCU2C, about 45 per strip, are the pedestal subtraction, the common-mode subtraction, the two shaping adders and the three comparisons of the peak test, which the arithmetic of the specification needs, and the masking of errored gains already uses the flip-flops' synchronous reset.
* The other sixteen cases of `make tb-smoke` were not run (the Verilator build of the whole design took 27 minutes on the shared machine).
* No full place and route was run with this unit, and the netlist smoke test was not run.
