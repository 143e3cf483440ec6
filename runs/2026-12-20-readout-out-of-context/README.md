# Readout unit out of context

`readout_unit` was synthesized alone (`synth_ecp5 -nowidelut`) inside the wrapper of `mk/readout_unit.mk`, which registers every input and output in its own clock domain, and placed and routed with `scripts/ooc.sh` (`nextpnr-ecp5 --out-of-context --placer static`, LFE5U-85F, grade 8). Both clocks are timed at 160 MHz, a third above the 120.24 MHz pipeline clock, and the Ethernet clock is then held to 167 MHz from its routed figure. `make readout-ooc` runs seeds 1 to 3 one after the other, and `make readout-ooc READOUT_SEEDS=N` one seed, which is how seeds 2 and 3 of runs 16 to 18 were run side by side. Seed 1 of run 17 and runs 11 to 15 were run as `scripts/ooc.sh readout_unit_ooc DIR 160 1` with the same files. Runs 1 to 10 made the unit work at speed, and runs 11 to 18 made it smaller and faster.

## Result

The pipeline clock misses 160 MHz on every seed of run 17. The last commit (run 18, 390af13) passes on seed 1 at 166.58 MHz, misses on seed 3 by 0.03 ns (159.29 MHz) and reaches 146.56 MHz on seed 2. The unit is 20 % smaller in LUT4 and 17 % in placed logic cells. Run 10 is commit 7ca6f26, run 17 is commit 04419c7.

| | LUT4 | CCU2C | TRELLIS_FF | TRELLIS_DPR16X4 | DP16KD | TRELLIS_COMB placed | `clk` Fmax, seeds 1 / 2 / 3 (MHz) | `eth_clk` Fmax, seeds 1 / 2 / 3 (MHz) |
|---|---|---|---|---|---|---|---|---|
| run 10, before | 8,236 | 314 | 12,491 | 60 | 118 | 9,430 | 146.09 / 146.22 / 148.37 | 297.00 / 264.90 / 313.28 |
| run 17, after | 6,613 | 314 | 13,412 | 69 | 118 | 7,861 | 154.15 / 157.08 / 149.21 | 315.56 / 295.68 / 278.40 |

The cells are those of synthesis, and the flip-flops include the 1,749 of the wrapper. The 118 EBRs are unchanged: 24, 40 and 36 for the three pipeline groups, 11 for the slice store, 6 for the record store and 1 for the descriptors.

```
ERROR: Max frequency for clock     'clk': 154.15 MHz (FAIL at 160.00 MHz)
ERROR: Max frequency for clock     'clk': 157.08 MHz (FAIL at 160.00 MHz)
ERROR: Max frequency for clock     'clk': 149.21 MHz (FAIL at 160.00 MHz)
Info: 	              DP16KD:     118/    208    56%
Info: 	          TRELLIS_FF:   13412/  83640    16%
Info: 	        TRELLIS_COMB:    7861/  83640     9%
Info: 	        TRELLIS_RAMW:      69/  10455     0%
```

## Size

The three pipeline groups took 4,726 LUT4 before this work, the event builder 2,137 and the rest about 1,370. Most of the pipeline was in the write side. Each of the nine encoders picked one of three held words through a multiplexer (two LUT4 per bit) and then XORed the injection mask into all 72 bits of its codeword, which together cost about 200 LUT4 an encoder for work that the XOR trees themselves do in about 90.

We now keep each third of a crossing in its own register, which a synchronous reset holds at zero outside the third's cycle, so the encoder takes the OR of three registers in one LUT4 a bit. The injection uses the fourth input of that LUT to flip the chosen data bits ahead of the encoder, and the check bits are put right by one shared 8-bit constant, the code of the flipped data bits XOR the chosen check bits, because the code is linear. This took 1,072 LUT4 off (8,248 to 7,176 on 72ca011, the unit synthesized alone without the wrapper) and added 1,644 flip-flops, of which the device has plenty. In the builder the record reader now takes one record row at a time straight from the store's output register (a six-way record select in place of a sixteen-way one over three copied rows), and the eight waiting events moved into LUT RAM. Together with the registers added for timing this gave 6,548 LUT4 in run 16 and 6,613 in run 17.

The decoders are where they were. Each still takes the OR of its three memory outputs (72 LUT4), the syndrome and parity trees (about 100) and the correction (about 100), and every word of every crossing must be decoded because `SECDED_CORRECTED` and `SECDED_UNCORRECTABLE` count them all. Nine decoders is already the least for 25 words in three cycles. The pipeline alone therefore needs about 9 × (64 + 90 + 72 + 100 + 100) ≈ 3,800 LUT4, close to the whole estimate of 4,000, and the builder's selects (20-way shaped word, 32-way raw lane) add about 700 more. The estimate cannot be met with the (72,64) code in LUTs, and we did not try to move the decoding into the EBRs or the correction into the builder, which would need 175 more store bits a crossing.

## Timing, second pass

Each run of this pass is seed 1 unless the table says otherwise.

| Run | Commit | `clk` (MHz) | LUT4 | Stopped on | Fix |
|---|---|---|---|---|---|
| 11 | 61edba7 | 146.80 | 7,112 | slice base plus row into the slice store read address (2.56 and 2.22 ns of routing to the far EBRs) | read addresses of the slice and record stores registered (4ccf21b) |
| 12 | 4ccf21b | 133.87 | 7,143 | register address decode into the injection group, now decoded in the write cycle | injection decoded a cycle after the write from the stored fields, the arm held back meanwhile (353ab9c) |
| 13 | 353ab9c | 150.99 | 7,150 | 32-bit test of the lanes left into the lane flag | stepping ends at the highest included lane (c554694) |
| 14 | c554694 | 135.28 | 6,622 | shaped word index plus one into the 20-way select | index kept one word ahead in its own register (090f19d) |
| 15 | 090f19d | 144.20 | 6,571 | highest included lane written as a 32-deep priority chain | found in two registered steps over groups of eight lanes (fcb4f1a) |
| 16 | fcb4f1a | 145.01 / 145.86 / 137.70 | 6,548 | EBR output to its fabric register (seeds 1 and 3), event length add into the output select (seed 2) | length registered (04419c7) |
| 17 | 04419c7 | 154.15 / 157.08 / 149.21 | 6,613 | EBR output to its fabric register (seeds 1 and 2), phase and word compare of the injection into its guard's enable (seed 3) | guard set a cycle after the flip (390af13) |
| 18 | 390af13 | 166.58 / 146.56 / 159.29 | 6,583 | EBR output of the raw pipeline to its fabric register, 2.02 ns of routing after the 4.26 ns clock-to-output (seed 3), lane count of the scan from the slice row (seed 2) | not yet |

The two paths that stopped run 10 were cut in 61edba7, before run 11. The hit FIFO head now sits in a register, the builder's last-crossing flag and record count are registered, and the next lane's samples are picked by a register index.

The path that is left on seeds 1 and 3 starts at an EBR and has no logic at all. The EBR's clock-to-output time is 4.26 ns of the 6.25 ns, and the placer put the first fabric register next to the decoder it feeds, 36 to 40 columns away:

```
clk-to-q  4.26  4.26 Source unit.late_pipeline.g_word[3].memory.0.1.DOB8
routing   3.00  7.26 Net unit.late_pipeline.stored[242] (35,46) -> (75,45)
ERROR: Max frequency for clock     'clk': 137.70 MHz (FAIL at 160.00 MHz)
```

The fix would be the EBR's own output register, or a second fabric register after each EBR with the step work a cycle later, so that the first one can sit beside the EBR. Neither was done in this pass.

Three behaviours were also put right on the way, each shown by a case of `make readout-unit-test` that failed before: an injection armed right after another fired with the previous injection's word (`readout_secded` counted three corrected and two uncorrectable words for two and one), the readout enable is now taken with each L1A at `read_strobe` (`readout_overlap` lost the event of an L1A that was read before the disabling write), and the settings other than `READOUT_CONTROL` keep their values over a pipeline reset (`readout_reset_pipeline`).

## First pass

These runs used seeds 1 and 2 (run 1 seed 1 only). The first run stopped at 57.8 MHz. Every path that starts at an EBR output begins with the EBR's own clock-to-output time, 4.26 ns of the 6.25 ns:

```
clk-to-q  4.26  4.26 Source unit.builder.slice_store.0.8.DOB12
routing   1.41  5.67 Net unit.builder.scan_meta[62]
Info: Max frequency for clock     'clk': 57.77 MHz (FAIL at 160.00 MHz)
```

We registered every EBR output in the fabric straight away, in the pipeline and in the three stores, and moved the step work one cycle later. The following runs then stopped on one deep cone of logic at a time, and each was cut by a register. Every path was mostly routing (for example 1.84 ns of logic in 8.28 ns on the decoder of run 5).

| Run | Commit | `clk` seed 1 / 2 (MHz) | Stopped on | Fix |
|---|---|---|---|---|
| 1 | 8052005 | 57.77 / not run | EBR output of the slice store into the scan adders | EBR outputs registered (3508bf2) |
| 2 | 3508bf2 | 84.04 / 81.05 | last-word decode through the drop logic into the record FIFO, 32-lane priority encoder of the raw packing | two-entry register slice before the FIFO (9059b8f), lanes stepped one per cycle (a27b5cb) |
| 3 | 9059b8f | 91.99 / 90.36 | injection word compare through the encoder into the EBR data input | compare registered ahead of the write, codewords registered (d074b8c) |
| 4 | d074b8c | 101.52 / 118.29 | slice count compare through the keep decision into the waiting events | fit registered a cycle ahead (688d23d) |
| 5 | 688d23d | 126.20 / 120.74 | single-cycle SECDED decoder, eight LUT levels | syndrome and correction in separate cycles (828bf9b) |
| 6 | 828bf9b | 121.62 / 123.47 | injection compare looping through its own flip, slice index times three plus row into the store address | loop removed, row addresses kept as registers (9827704) |
| 7 | 9827704 | 141.12 / 140.17 | 32-bit lane count of the scan, SECDED word count into the 32-bit saturating sums | halves counted first, counts registered (7ce8773) |
| 8 | 7ce8773 | 142.19 / 140.04 | lane count through the block length into the event length | block length registered (26433eb) |
| 9 | 26433eb | 143.14 / 146.24 | OR of the memory outputs into the syndrome tree, 32-way lane flag select | OR registered, lane flag and samples picked a cycle ahead (7ca6f26) |
| 10 | 7ca6f26 | 146.09 / 146.22 (148.37 on seed 3) | builder control from the hit FIFO pointers and head into the crossing counter (seeds 1 and 3), next lane's sample select (seed 2) | not yet |

Run 4 also brought out a real fault. The step fields were copied one cycle after the next step had overwritten them, so every step worked on the following crossing. The development testbench still passed, because the shift was consistent, until a case with `READOUT_LATENCY + WINDOW_BEFORE = 0` read a status word before it was written. This was fixed in d074b8c, and the cases with a latency of 0, 1 and 1,000 have passed since.

The synthesized size went from 9,437 LUT4 (run 1) to 8,236, mostly because the decoders take an OR of the memory outputs instead of a multiplexer and the waiting events became a ring. The flip-flops went from 7,094 to 12,491 with the added pipeline registers.

## Tests

`make readout-unit-test` passes all eight cases on every commit of this pass, and its negative run still catches the corrupted record. On the starting commit (19ec52e) it failed `readout_secded`, `readout_overlap` and `readout_reset_pipeline`, for the three causes above. `make readout-lint` passes.

The top-level cases of the readout ran on 04419c7 with `make -j2 build/tb/cases/CASE/sim.log`:

| Case | 04419c7 | 19ec52e |
|---|---|---|
| tb_readout_overlap, tb_readout_full, tb_readout_select, tb_pause, tb_secded | PASS | PASS (overlap and secded only run) |
| tb_protocol | FAIL, "7 of the last 9 probes answered after an Ethernet-domain reset" (5 errors) | FAIL, the same message (5 errors) |
| tb_reset_ethernet | FAIL, "4 of the last 9 probes answered after an Ethernet-domain reset" (2 errors) | FAIL, the same message (2 errors) |
| tb_readout_reset_pipeline | FAIL, "ACCEPTS_DROPPED 0, the overflow records count 38" | FAIL, "ACCEPTS_DROPPED 0, the overflow records count 36" |
| tb_rate_short | FAIL, "1 register accesses had no reply", with all 47 events equal to the model's and none dropped | not run |

The starting commit was built from a copy of its tree and run on the three cases that fail. The last commit, 390af13, changes only when the injection guard is set. It passed the unit cases and was timed on three seeds, but the top-level cases were not run on it.

## Clock crossings

The only paths between the two clocks are the record FIFO's Gray pointers and "up" flags (two-stage synchronizers), its reset synchronizers and the LUT RAM read of an entry that was written at least two Ethernet cycles before its pointer arrives. nextpnr reports them as `Max delay posedge clk -> posedge eth_clk` and the reverse, between 1.25 and 2.60 ns in every run of both passes (1.47 to 1.85 ns in run 17), well under the 8 ns Ethernet period.

## Not met, not run

- 160 MHz on the pipeline clock is missed on every seed of run 17 (149.21 to 157.08 MHz) and on seed 3 of run 18 (159.29 MHz), and on seeds 2 and 3 of run 18 (146.56 and 159.29 MHz), and met on seed 1 of run 18 (166.58 MHz). The path left on most seeds is the route from an EBR output to its first fabric register, with the next step named above. The image's pipeline clock of 120.24 MHz is met alone with 24 % to spare.
- The top-level cases tb_protocol, tb_reset_ethernet, tb_readout_reset_pipeline and tb_rate_short fail (see Tests). The first three fail in the same way on the starting commit.
- The estimate of 4,000 LUTs is missed by 2,613 LUT4, and the section on size above shows that the decoders alone come close to it.
- The unit needs 118 EBRs against the 114 of the requirements' table for this row, unchanged by this work.
- The per-group LUT figures of the first pass were not measured again, so the split after this work is the estimate above.
- The first seed 2 attempt of run 10 stopped during routing without a message and was run again. The Ethernet clock check had passed it on the placement estimate, so the check now requires a finished run.
- The unit has not been placed inside the full image.
