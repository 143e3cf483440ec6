# Readout unit closure: overflow accounting, output registers, area

This pass fixed a lost dropped accept in the overflow records, moved every readout memory onto the DP16KD output register, and took about 440 LUT4 and 2,400 flip-flops off the unit. The pipeline clock still misses 160 MHz out of context. The starting commit is a7fe143, whose readout files are those of run 18 of `runs/2026-12-20-readout-out-of-context`.

## Overflow accounting

tb_overrate had shown ACCEPTS_DROPPED one above the sum of its overflow records. The builder copied `overflow_count` into its record words in BUILD_IDLE and raised `overflow_taken` a cycle later, and the unit then cleared the count unless an accept was dropped in that later cycle. An accept dropped in the copy cycle itself was added to the count after the copy and cleared with it, so it was counted in the register and in no record.

`overflow_taken` is now combinational (`state == BUILD_IDLE && overflow_pending`) and marks the copy cycle. The unit keeps its own `overflow_pending` flag, and an accept dropped in the copy cycle starts the next record (5166e2b). The ports of `readout_unit` did not change.

The unit case `readout_overflow_handoff` fills the slice store exactly (170 slices) during a stall and keeps an L1A in every crossing for 60 crossings after it, so the builder takes an overflow record every few cycles while accepts are dropped. Its consecutive overflow records are compared by their sum, and the case must see at least three accepts dropped in a copy cycle. On the commit before the fix it failed:

```
FAIL record 1 does not match at Ethernet cycle 1361
record 1: 4 words received, 4 expected
  word 2: 00000093, expected 0000009a (mask ffffffff)
readout_unit_tb: 7 accepts dropped in an overflow hand-off cycle
180 passed, 1 failed
```

The 7 accepts dropped in a copy cycle are exactly the 154 - 147 missing from the records. With the fix it passes (181 passed, 0 failed, 7 hand-off drops). tb_overrate was then run alone on 5166e2b with `make BUILD=out -j2 out/tb/cases/tb_overrate/sim.log` in a copy of that commit, and passes, so its line left `tests/known_failures.txt`:

```
readout: 265 records (190 events, 75 overflow records), 190 compared, 0 mismatches, 381 accepts
readout: EVENTS_SENT 265, ACCEPTS_DROPPED 191, STORE_OCCUPANCY 00000000
tb_top: PASS out/tb/cases/tb_overrate
```

## Output registers

Yosys maps the memories to DP16KD with `REGMODE NOREG` and never uses the output register. The blocks are now instantiated in `readout_ram` (in `rtl/readout_pipeline.sv`) with `REGMODE OUTREG`, 1Kx18 for the pipeline and 512x36 for the stores, which replaces the fabric register behind every EBR. nextpnr times the registered output at 0.74 ns after the clock against 4.26 ns for the latch. In the pipeline, `OCE` loads the register in the cycle after the read and `RST` clears it in the cycle after that, so the decoders still take the OR of three outputs and the read latency is unchanged.

The first run (run 1 below) left `REGMODE_A` at NOREG. In the 512x36 mode DOA carries the low half of the read word, and nextpnr timed it at 4.10 ns from the latch, straight into the builder's lane count, which had lost its fabric register. Both ports now take the output register settings and controls.

Synthesis and lint read the design without the ECP5 cell models, so `rtl/readout_pipeline.sv` carries the port list of DP16KD for them (outside Icarus). Simulations put `sim/primitives/DP16KD.v` first, and Verilator keeps the first definition it reads, with a MODDUP warning. `make top-lint` passes with it.

## Area

The SECDED check bits are now formed from grouped XORs: the data bits of equal position bits 6:3 and of equal bits 2:0 are XORed once, and each check bit is the XOR of at most four groups. The parity moved into the upper half-decode of the correction, which saves one LUT4 on each of the 16 lower outputs of every decoder, and the injection mask is decoded from two halves of each bit number. `make readout-secded-check` compares the functions with the plain definition of the code on every unit vector and 2,000 codewords with zero, one or two flipped bits or random words (4,136 checks), and fails with one check bit of its reference flipped.

Figures are from `synth_ecp5 -nowidelut` inside the wrapper of `mk/readout_unit.mk` (1,749 of the flip-flops are the wrapper's), as run by `make readout-ooc`.

| Run | Commit | LUT4 | CCU2C | TRELLIS_FF | DP16KD | `clk` seeds 1 / 2 / 3 (MHz) | Stopped on |
|---|---|---|---|---|---|---|---|
| 18, before | 390af13 | 6,583 | 314 | 13,412 (run 17) | 118 | 166.58 / 146.56 / 159.29 | EBR latch output to its fabric register |
| 1 | 0db503d | 6,552 | 311 | 10,998 | 118 | 105.73 / 109.33 / 116.09 | DOA of the slice store (NOREG on port A) into the lane count |
| 2 | 5a48f94 | 6,117 | 311 | 10,998 | 118 | 154.18 / 153.78 / 155.40 | slice store output register through the 16-lane count |
| 3 | dbc1948 | 6,169 | 311 | 11,023 | 118 | 152.84 / 147.58 / 147.73 | shaped word select (seed 1), read strobe through the injection hit into `inject_done` (seed 2), `out_ready` into the load step's reset (seed 3) |
| 4 | 313d076 | 6,142 | 314 | 11,023 | 118 | 155.47 / 150.63 / 149.99 | shaped word select (seed 1), `read_clear` of the late pipeline into 12 EBR resets, 5.61 ns of routing (seed 2), record reader's last-record compare into its slot (seed 3) |

The Ethernet clock passed 167 MHz on every seed of every run (236.8 to 305.8 MHz).

Synthesized alone, without the wrapper (`synth_ecp5 -nowidelut -top readout_unit`), the unit went from 6,635 LUT4, 309 CCU2C and 11,663 flip-flops on a7fe143 to 6,158 LUT4, 314 CCU2C and 9,274 flip-flops on 313d076, 477 LUT4 and 2,389 flip-flops fewer. The 118 EBRs are unchanged and are now fixed by construction (four per pipeline word, 11, 6 and 1 for the stores).

The estimate of 4,000 LUTs is still missed. The nine encoders and nine decoders are the least for 25 words in three cycles, and each still takes an OR of three sources per bit on both sides, which the 1Kx18 blocks force because every decoder reads three memories.

## Timing

Run 4 on seed 1 stopped on the 20-way shaped word select of the builder, six LUT levels with 4.96 ns of routing:

```
clk-to-q  0.40  0.40 Source unit.builder.shaped_pick_TRELLIS_FF_Q_4.Q
setup     0.00  6.43 Source unit.builder.shaped_next_TRELLIS_FF_Q_24.DI
1.48 ns logic, 4.96 ns routing
ERROR: Max frequency for clock     'clk': 155.47 MHz (FAIL at 160.00 MHz)
```

Seed 2 stopped on the clear of the late pipeline's output registers, one LUT4 (`rst` OR the delayed read strobe) driving the RSTB of 12 EBRs across the die:

```
clk-to-q  0.40  0.40 Source unit.late_pipeline.g_word[6].memory.read_hold_TRELLIS_FF_Q.Q
setup     0.45  6.64 Source unit.late_pipeline.g_word[4].memory.g_block[3].block.RSTB
1.02 ns logic, 5.61 ns routing
```

The EBR data paths are gone from the top of every report after run 1. What is left are short cones with long routes: the shaped select, the record reader, the builder's state machine behind `out_ready`, the injection control and now the EBR controls. The next steps would be a registered copy of `read_hold` and `read_clear` for every memory, kept apart from Yosys' merging of equal flip-flops, and a shaped select split over two cycles, which needs the word index two cycles ahead across the stall of `out_ready`. Neither was done.

## Not met, not run

- 160 MHz on the pipeline clock is missed on every seed of runs 1 to 4 (149.99 to 155.47 MHz in run 4). Run 18 before this pass had met it on seed 1 (166.58 MHz). The image's 120.24 MHz is met on every seed of runs 2 to 4.
- The estimate of 4,000 LUTs is missed by about 2,100 LUT4.
- The readout cases of the top-level smoke run were run on 313d076, the last RTL commit, with `make BUILD=out -j2 out/tb/cases/CASE/sim.log` in a copy of that commit. tb_readout_overlap, tb_readout_full, tb_pause, tb_secded, tb_readout_select, tb_readout_reset_pipeline, tb_reset_ethernet and tb_rate_short all pass.
- `make readout-unit-test` (nine cases with the new one, and its negative run), `make readout-lint`, `make readout-secded-check` and `make top-lint` pass on the last commit. The other cases of `make tb-smoke`, `make tb-long` apart from tb_overrate, `make coverage` and the netlist smoke run were not run.
- `make mutants` was not run. Its readout row (row 11, the overflow type word) finds its line by text and is expected to be caught by `make readout-unit-test` as before.
- The unit has not been placed inside the full image, and the whole-design synthesis was not run on this branch.
