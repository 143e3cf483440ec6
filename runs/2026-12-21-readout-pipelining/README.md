# Readout pipelining: memory groups, registered EBR controls, two-step word select

Run 8 of the whole image (`runs/2026-12-21-full-pnr-8`) left 1,878 readout arcs longer than 50 tiles, and the readout closure pass (`runs/2026-12-21-readout-closure`) had left the unit at 149.99 to 155.47 MHz out of context. This pass changes the readout so that no path reads memories far apart in one cycle, gives every EBR control and address a register of its own near its memories, and closes the pipeline clock at 160 MHz out of context. The starting commit is 7084ef4, whose readout files are those of 313d076.

All figures are from `make readout-ooc` (three seeds, `nextpnr-ecp5 --placer static --freq 160`, no floorplan), whose synthesis now follows `scripts/synth.sh`: `synth_ecp5 -nowidelut` up to `map_gates`, the carry map of `scripts/carry_map.v`, the rest of `synth_ecp5`, and `scripts/carry_trim.py`. The "before" row is the readout files of 313d076 under that synthesis, so it differs from run 4 of the closure record (6,142 LUT4 and 314 CCU2C without the carry map) only by the flow. 1,749 of the flip-flops are the wrapper's.

## Memory groups

Encoder and decoder `e` of a pipeline serve words `e`, `e + PER` and `e + 2 PER`, so every decoder ORs the output registers of three memories (12 EBRs) and every encoder writes into the same three. These three words are now called a memory group. The read and write addresses used to come from one register per pipeline, and the enables and clears from one LUT per third, each driving 24 to 40 EBRs. They are now registered once per memory group (addresses) and once per word (write enable, output register load and clear), with `(* keep *)` on the processes, because Yosys merges equal flip-flops otherwise. The pipelines take their read strobe in step[2], a cycle earlier, to load these registers, so the read cycles and the store writes are where they were.

The decoder's OR keeps a cycle of its own. Run 2 had moved the first level of the syndrome into it, and seed 2 then stopped on a group whose memories the placer had put 42 columns apart:

```
clk-to-q  0.72  0.72 Source unit.raw_pipeline.g_word[2].memory.g_block[1].block.DOB17
routing   3.17  3.89 Net unit.raw_pipeline.stored[179] (78,46) -> (36,45)
setup     0.00  6.28 Source unit.raw_pipeline.g_decoder[0].groups_q_TRELLIS_FF_Q_1.DI
```

The decoder is now OR, position groups (17 bits), then the rest of the syndrome with the correction. The old syndrome cycle (six LUT levels, seed 3's worst path before) is split this way as well.

## Builder

The 20-way shaped word select gathered 640 bits from eight slice store EBRs in one cycle. It now picks in two registered steps: within each pair of neighbouring slice store blocks (3 and 4, 5 and 6, 7 and 8, 9 and 10), counting each bit to the block that holds it, and then among the four pairs by an OR, since the parts of the other pairs are zero. The word index runs two words ahead across the stalls of `out_ready`.

The third slice row is no longer copied into fabric registers. Its shaped samples and crossing fields are used straight from the store's output register, which holds the row until the next slice read (the next crossing's load or the next event's scan). Its raw samples stay registered, because seed 3 of run 1 stopped on the 32-way lane select reading an EBR 36 columns away (3.17 ns of routing).

The other fixes are in the builder's control and the unit's bookkeeping, and each was the worst path of some seed:

- The record reader's last-record and no-record flags are registered instead of compared in the push cycle.
- The hit FIFO is full when the pointers differ only in the top bit, instead of by a subtraction.
- The last-word flag of the shaped words uses the registered lane groups (`group_any`) instead of comparing the lanes from the EBR.
- Lane 0's samples are picked all through the shaped words, so the lane pick's enable no longer waits on the last shaped word and `out_ready`.
- The accept fit compares the reserved slices with two limits registered ahead (`SLICES - WINDOW_LENGTH`, and that plus the slices of the event in hand), because `event_slices` is now the builder's register from the event's descriptor onwards.
- Register writes take effect a cycle after the strobe, from a registered copy of the access. The bus starts no access before the last one is acknowledged, so no read can see the old value.
- The register slice behind the builder writes its two entries in turn, so the builder's word reaches a register without a multiplexer in front.

## Results

| Run | Commit | LUT4 | CCU2C | TRELLIS_FF | DP16KD | `clk` seeds 1 / 2 / 3 (MHz) | Stopped on |
|---|---|---|---|---|---|---|---|
| before | 7084ef4 | 6,151 | 330 | 11,023 | 118 | 155.59 / 147.30 / 153.87 | accept fit (seed 1), register write decode into `window_length` (seed 2), shaped decoder syndrome (seed 3) |
| 1 | a5b58f0 | 6,175 | 337 | 10,600 | 118 | 154.49 / 158.18 / 148.88 | slice store lanes into the last-word flag (seed 1), hit FIFO fill into the reader (seed 2), slice store raw samples into the lane select (seed 3) |
| 2 | 584d18f | 6,173 | 336 | 10,728 | 118 | 154.51 / 159.31 / 164.02 | lane pick enable (seed 1), raw group OR with the position groups (seed 2) |
| 3 | 794f66b | 6,212 | 336 | 11,366 | 118 | 158.38 / 159.67 / 166.53 | builder word into the register slice (seeds 1 and 2) |
| 4 | 2597ff3 | 6,167 | 336 | 11,368 | 118 | 167.28 / 168.44 / 163.77 | met; worst paths below |

The Ethernet clock passed 167 MHz on every seed of every run (213.2 to 299.9 MHz).

Run 4 meets 160 MHz on all three seeds, with 0.14 to 0.31 ns of slack. What is left at the top are short cones with long routes, none of them gathering from memories: the last-word flag of the raw samples into the register slice (seed 1), an encoder's check bits (seed 2) and the uncorrectable flag of a decoder through the crossing fields into a slice store input (seed 3):

```
clk-to-q  0.40  0.40 Source unit.builder.group_any_TRELLIS_FF_Q.Q
setup     0.00  5.98 Source unit.staged_TRELLIS_FF_Q_1.M
1.29 ns logic, 4.68 ns routing
Info: Max frequency for clock     'clk': 167.28 MHz (PASS at 160.00 MHz)

clk-to-q  0.40  0.40 Source unit.raw_pipeline.uncorrectable_TRELLIS_FF_Q.Q
routing   1.88  5.93 Net unit.slice_data[341] (75,35) -> (60,46)
setup     0.18  6.11 Source unit.builder.slice_store.g_block[9].block.DIA17
Info: Max frequency for clock     'clk': 163.77 MHz (PASS at 160.00 MHz)
```

Before this pass seed 1 had stopped on the accept fit, a chain of two carry chains from `window_length`, and seed 2 on the register write decode, six LUT levels from `reg_addr` into the clamp of `window_length`:

```
clk-to-q  0.40  0.40 Source reg_addr_q_TRELLIS_FF_Q_14.Q
setup     0.29  6.79 Source unit.window_length_TRELLIS_FF_Q_1.LSR
1.76 ns logic, 5.03 ns routing
ERROR: Max frequency for clock     'clk': 147.30 MHz (FAIL at 160.00 MHz)
```

## Area

The unit is not smaller. Against the starting point it has 16 more LUT4, 6 more CCU2C and 345 more flip-flops (9,619 without the wrapper's). The per-group and per-word copies of the EBR addresses and controls take 280 flip-flops and the two-step shaped select about 130, and the decoders keep 17 position-group registers each where they had 8 check registers. The third slice row's shaped samples and crossing fields no longer have fabric registers. Runs 1 and 2 had also dropped a decoder stage, 423 and 295 flip-flops below the starting point, but the stage came back in run 3 for timing. The nine encoders and nine decoders are already the least for 25 words in three cycles, so they cannot be shared further. No LUT4 saving was found that did not cost timing. The estimate of 4,000 LUTs is still missed, by about 2,840 LUT4 equivalents (LUT4 plus two per CCU2C).

## Checks

`make readout-unit-test` (nine cases and the corrupted-record run) and `make readout-lint` pass on every RTL commit of this pass. On 2597ff3 also:

- the readout cases of the top-level smoke run, with `make -j2 build/tb/cases/CASE/sim.log`: tb_readout_overlap, tb_readout_full, tb_pause, tb_secded, tb_readout_select, tb_readout_reset_pipeline, tb_reset_ethernet and tb_rate_short all pass (34 minutes with the build of the testbench);
- `scripts/mutate.py run --only 11`, the readout row of the mutation table, is caught by `make readout-unit-test`;
- `make readout-ooc-selftest` and `make top-lint` pass.

`make readout-secded-check` failed at first, with 24 of 2,000 random words decoded differently from its reference. For the failing words the reference's parity (`^word` over the 72 bits) disagreed with the parity of the printed word, while the package functions agreed with it. The check passes when built with `-O0` or `-fno-expand`, and under Icarus, so Verilator 5.046's wide-expression expansion miscompiles the reference next to the new grouped-syndrome functions. The check is now built with `-fno-expand` (0f0586d) and passes (4,136 checks), and the planted reference error is still caught (2,695 failures).

## Not done

- The other cases of `make tb-smoke`, `make tb-long`, `make coverage`, the netlist smoke run and the full `make mutants` were not run.

- The unit has not been placed in the whole image. Its memory groups need the floorplan of `doc/readout.rst` (Memory groups) to keep each group together, which `scripts/floorplan.py` does not do yet. Out of context nextpnr placed the EBRs freely.
- The whole-design synthesis was not run, so the 6,690 LUT4 equivalents of run 8 have no new counterpart.
