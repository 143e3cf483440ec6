# Readout unit out of context

`readout_unit` was synthesized alone (`synth_ecp5 -nowidelut`) inside the wrapper of `mk/readout_unit.mk`, which registers every input and output in its own clock domain, and placed and routed with `scripts/ooc.sh` (`nextpnr-ecp5 --out-of-context --placer static`, LFE5U-85F, grade 8). Both clocks are timed at 160 MHz, a third above the 120.24 MHz pipeline clock, and the Ethernet clock is then held to 167 MHz from its routed figure. `make readout-ooc` repeats the last run on seeds 1 to 3. The earlier runs used the same target on the commits named below, on seeds 1 and 2 (run 1 on seed 1 only).

## Result

The pipeline clock misses 160 MHz on every seed, the Ethernet clock passes 167 MHz on every seed. Run 10 is commit 7ca6f26.

| Seed | `clk` Fmax (MHz) | `eth_clk` Fmax (MHz) | clk to eth_clk, eth_clk to clk (ns) |
|---|---|---|---|
| 1 | 146.09 | 297.00 | 1.32, 1.52 |
| 2 | 146.22 | 264.90 | 1.77, 1.64 |
| 3 | 148.37 | 313.28 | 2.06, 1.65 |

```
Info: Max frequency for clock 'eth_clk': 297.00 MHz (PASS at 160.00 MHz)
ERROR: Max frequency for clock     'clk': 146.09 MHz (FAIL at 160.00 MHz)
Info: 	              DP16KD:     118/    208    56%
Info: 	          TRELLIS_FF:   12491/  83640    14%
Info: 	        TRELLIS_COMB:    9430/  83640    11%
Info: 	        TRELLIS_RAMW:      60/  10455     0%
```

Cells of the unit in synthesis (the flip-flop count includes the 1,749 of the wrapper):

| LUT4 | CCU2C | TRELLIS_FF | TRELLIS_DPR16X4 | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| 8,236 | 314 | 12,491 | 60 | 118 | 0 |

The 118 EBRs are 24, 40 and 36 for the three pipeline groups, 11 for the slice store, 6 for the record store and 1 for the descriptors, counted by cell name in the netlist of run 8 (the stores did not change after it). The LUT count is twice the estimate of 4,000. Synthesized alone on the same commit, the three pipeline groups (raw, shaped, status and records) take 1,048, 2,085 and 1,593 LUT4, 4,726 in all, which is the nine SECDED encoders and nine decoders with their word selection and the error injection. The event builder with its stores takes 2,137 LUT4 and 76 CCU2C, and the rest (status queue, accept selection, registers, record FIFO) about 1,370 LUT4.

## Cause and fix

The first run stopped at 57.8 MHz. Every path that starts at an EBR output begins with the EBR's own clock-to-output time, 4.26 ns of the 6.25 ns:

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

## Clock crossings

The only paths between the two clocks are the record FIFO's Gray pointers and "up" flags (two-stage synchronizers), its reset synchronizers and the LUT RAM read of an entry that was written at least two Ethernet cycles before its pointer arrives. nextpnr reports them as `Max delay posedge clk -> posedge eth_clk` and the reverse, between 1.25 and 2.19 ns in every run, well under the 8 ns Ethernet period.

## Not met, not run

- 160 MHz on the pipeline clock is missed on every seed, by 7.3 to 8.7 %. The next paths are in the event builder: its control in the hit FIFO state, which registered "FIFO full" and "last entry" flags would cut, and the next lane's sample select, which can take the lane index one cycle earlier. The pipeline clock of the image is 120.24 MHz, which the unit alone meets with 21 to 23 % to spare.
- The LUT count is twice the estimate.
- The first seed 2 attempt of run 10 stopped during routing without a message and was run again. The Ethernet clock check had passed it on the placement estimate, so the check now requires a finished run.
- The unit has not been placed inside the full image.
