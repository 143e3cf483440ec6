# Monitoring and oscillator-domain units out of context

We timed the histogram unit (`monitor_histograms`, pipeline domain) at 160 MHz, a third above 120.24 MHz, and the oscillator-domain units (`clock_frequency`, `register_oscillator`, `frontend_control` with `frontend_i2c`) at 33.34 MHz, a third above 25 MHz. Each measured clock of `clock_frequency` gets a third above its own frequency through `oscillator_clocks.py`. The wrappers in this folder register every input and output. The command is `make monitor-ooc` (`synth_ecp5 -nowidelut`, `nextpnr-ecp5 --out-of-context --placer static`, LFE5U-85F grade 8, seeds 1 to 3).

## First run

The first run (RTL of commit cd315a4) missed 160 MHz on every seed.

```
seed 1: ERROR: Max frequency for clock 'clk': 152.39 MHz (FAIL at 160.00 MHz)
seed 2: ERROR: Max frequency for clock 'clk': 153.33 MHz (FAIL at 160.00 MHz)
seed 3: ERROR: Max frequency for clock 'clk': 158.33 MHz (FAIL at 160.00 MHz)
```

Seed 1 failed in the hit-rate window logic: `window_sweep + 1 >= window_sweeps`, a 24-bit add and compare on a carry chain, drove the clock enable of the window counter in the same cycle (6.56 ns). Seeds 2 and 3 failed behind the amplitude memories. Yosys had built each 1,024 x 32 memory from two stacked 512 x 36 EBRs, so a LUT multiplexer sat behind the EBR outputs, and the clear sat in a second LUT in front of the holding register. The EBR clock-to-output alone is 4.26 ns:

```
clk-to-q  4.26  4.26 Source monitor.amplitude.g_board[0].memory.counts.0.0.DOB3
logic     0.18  5.51 Source monitor.amplitude.g_board[0].memory.bin_data_LUT4_Z_27.F
setup     0.00  6.52 Source monitor.amplitude.g_board[0].memory.held_count_TRELLIS_FF_Q_3.M
```

## Fix

Every memory output now goes straight into a flip-flop, and the clear and the "first sweep" choice moved behind the adder, in front of the EBR data input. The amplitude memories are written as two 16-bit halves of 1,024 words, which map to one 1Kx18 EBR each with no multiplexer, at the same EBR count. The end-of-window compare is registered, because the sweep count only changes once per 66 cycles. The second run (RTL of commit 0c5a140, unchanged at 646d5b5) meets 160 MHz on all three seeds. The worst path is now the bare EBR output into its register:

```
clk-to-q  4.26  4.26 Source monitor.amplitude.g_board[2].memory.g_halves.counts_low.0.0.DOB1
setup     0.00  6.12 Source monitor.amplitude.g_board[2].memory.held_count_TRELLIS_FF_Q_1.M
```

| Unit | Target (MHz) | Run | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| monitor_histograms | 160 | first (cd315a4) | 152.39 | 153.33 | 158.33 |
| monitor_histograms | 160 | second (0c5a140) | 166.86 | 167.76 | 163.27 |
| oscillator units, `clk` | 33.34 | first and second (same RTL) | 182.75 | 175.19 | 204.00 |
| `clock_frequency` prescalers, slowest of the eight | 53.44 to 166.67 | same | 541.13 | 580.05 | 591.37 |

## A third run, reverted

We then tried to save LUTs by zeroing the held sums and the read data with synchronous resets on the registers behind the memories instead of multiplexers after them. Synthesis fell from 2,755 to 2,626 LUT4, but Yosys folded those registers into the memory read ports and rebuilt the resets as LUTs behind the EBR outputs, which put the multiplexer back on the slow path (152.88, 151.10 and 154.30 MHz on seeds 1 to 3). The change was not committed, and the figures below are those of the second run.

## Resources

Synthesis of each unit alone (`synth_ecp5 -nowidelut`, a CCU2C holds two LUT4), on the RTL of the second run. The timing and supervision units that already existed are listed for the budget.

| Unit | LUT4 | CCU2C | FF | DP16KD |
|---|---|---|---|---|
| monitor_rates (64 strips) | 1,047 | 60 | 634 | 1 |
| monitor_lanes (33 lanes) | 413 | 25 | 391 | 1 |
| monitor_amplitude (64 x 64 bins) | 765 | 87 | 735 | 8 |
| monitor_clusters | 398 | 46 | 371 | 2 |
| monitor_histograms in all, with registers | 2,755 | 221 | 2,214 | 12 |
| clock_frequency | 85 | 94 | 419 | 0 |
| register_oscillator | 255 | 16 | 77 | 0 |
| frontend_control with frontend_i2c | 207 | 16 | 160 | 0 |
| clock_supervisor (existing) | 138 | 77 | 243 | 0 |
| crossing_control (existing) | 54 | 38 | 62 | 0 |

Timing, supervision and monitoring together take 3,494 LUT4 and 462 CCU2C, about 4,420 LUT4 in all, against an estimate of 3,000, and 12 EBR against 14. The LUT estimate is missed by about 47 %. The rate counters are the largest part: every strip needs a non-zero test of its 10-bit hit charge, a 4-bit counter and a place in a 64-way multiplexer, about 16 LUT4 per strip, and no scheme that sees every hit gets below one counter per strip. The raw amplitude selection (384 bits down to 24 per crossing) costs another 360 LUT4.

## Not checked

Hold time was not checked out of context. The units have not been placed in the full design, because `strip_trigger_top` does not instantiate them yet. Their integration was checked on a patched copy of the top level outside the repository: Verilator `-Wall` and `read_slang` accept it, `tb_smoke` passes with 362 register accesses, and the four-state Icarus check passes (24,302 samples from 90 to 120 µs). `scripts/synth.sh` and the pack command of `mk/flow.mk` on that copy give 62,347 of 83,640 logic cells (74 %), 35,591 flip-flops and 12 DP16KD, against 56,673 cells (67 %) in the README before these units.
