# Strip cluster trigger

Production image of a 64-strip cluster trigger for micro-pattern gas detectors, on an LFE5U-85F (grade 8, CABGA554) on a board with a frozen pinout. Four front-end boards send 64 strips on 32 LVDS lanes. The image conditions the strips, finds clusters over all 64 strips, sorts them and sends the best three on six LVDS lanes, at most 18 crossings after the strips reach the pins. Readout of a 1,024-crossing latency pipeline and a register protocol over gigabit Ethernet complete the image.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | lane word, timing commands, conditioning, clusters, centroid, sort, trigger word, error handling, latency |
| `doc/registers.rst` | register map |
| `doc/interface.rst` | what is seen at the ports and registers, and the outcome where requests meet |
| `doc/clocks.rst` | clocks, PLL settings, clock crossings, resets, lost-clock recovery |
| `doc/pinout.rst` | pin and bank plan, generated LPF and its check |
| `doc/readout.rst`, `doc/ethernet.rst` | latency pipeline, accept selection, stores and event records; RGMII MAC, ARP, ICMP, UDP, pause, register protocol, readout datagrams and the RGMII timing budget |
| `doc/monitoring.rst` | frequency counters, lock-loss counts, histograms, front-end I2C and LEDs |
| `doc/floorplan.rst` | fixed block RAM and multiplier sites of each unit |
| `doc/lanes.rst`, `doc/top.rst`, `doc/model.rst` | lane side, top level, reference model |
| `doc/testbench.rst`, `doc/unit_tests.rst` | top-level testbench and its cases, unit testbenches |
| `doc/design_review.rst` | review findings with the test or run that covers each, and their results |
| `runs/` | run records: place and route, units out of context, lane recovery, coverage, protocol models |

## Commands

| Command | What it does |
|---|---|
| `make -j6 test` | the test command run by CI: lint, unit testbenches, model tests, pin and clock checks, planted faults, the top-level testbench on short cases, synthesis of the whole design with its resources by unit, and a pack for the device |
| `make -k full` | the full-size runs outside CI: place and route on seeds 1 to 4 (timing-driven HeAP placement, then timing-driven router1), the routed-timing check of every seed against its stage stamp, the worst path of each clock, wire length by unit, placement picture, and the bitstream of a seed that meets timing |
| `make tb-long`, `make monitor-top-long` | full-length testbench cases (rate, lost clock, long runs), outside CI |
| `make coverage`, `make netlist-smoke` | line coverage of the RTL by every testbench, and tb_smoke on the synthesized netlist, outside CI |
| `make model` | Murphi models of the register protocol (installs `rumur`), outside CI |
| `make readout-ooc`, `ethernet-ooc`, `ethernet-protocol-ooc`, `protocol-ooc`, `monitor-ooc`, `cluster-ooc`, `conditioning-ooc`, `sorter-ooc`, `lanebank-ooc`, `lane-ooc` | units placed and routed out of context on seeds 1 to 3 |

`build/` is best made a link to a folder outside the checkout before running, for example `ln -s /var/cache/strip-trigger/build build`. CI installs its Debian packages itself and uses the Yosys (with `read_slang`), nextpnr-ecp5, Verilator and Icarus Verilog that come with the machine. `make coverage` also uses `verilator_coverage`, which comes with Verilator.

## Status

The testbench figures come from `make -k -j4 tb-smoke tb-negative` on 324e959, whose RTL (that of f6549e8) is also the RTL of this README's commit, from `bash .ci/run` (`make -j6 test`, empty HOME) on a clean clone of the commit named in the paragraph below, and from the runs named in each row. The place-and-route figures come from `runs/2026-12-26-full-pnr-19` (`make -k full` on a clean clone of f6549e8). Every run named here has its record in `runs/` or is a make target that repeats it.

Not run on the RTL of f6549e8: the full-length cases of `make tb-long`, `make coverage` and the top-level monitoring cases. Their figures below name the RTL they come from.

`bash .ci/run` with an empty HOME passed on a clean clone of 95621bb in 33 min 45 s, over the 20 minutes aimed at: `tb-smoke` 35 passed, 0 failed, `tb_pass_readout` the one listed failure; `frame-reader-unit-test` six tests on seeds 1 to 8 and the planted label caught; `tb-negative` caught all five faults; 15 planted faults caught and one listed as equivalent. The commits after 95621bb change documents, run records and this README only.

### Met

| Item | Evidence |
|---|---|
| Specification, register map, interface, clocks and resets, readout, Ethernet and monitoring documents | `doc/` |
| Pin and bank plan from the Trellis database, checked, with a generated LPF (40 LVDS pairs, 20 per side) | `make pins-check pins-pack`, bad tables fail |
| Register protocol model-checked before its RTL, 555,625 states, bad variants rejected | `make model`, `runs/model` |
| Reference model of the trigger words and readout records, with unit tests from the specification | `make model-unit-test` (118 tests), planted faults caught |
| The whole function at full size: 32 strip lanes and the timing lane, 64 strips, 16 clusters, 6 output lanes, the SECDED latency pipeline with accept selection, stores and event builder, the RGMII MAC with ARP, ICMP, UDP, pause and MDIO, the register protocol engine, clock supervision with frequency counters, monitoring histograms and front-end I2C | `make tb-smoke`: 35 of 36 cases pass through the pins, every compared trigger word and readout record equal to the model, and `tb_pass_readout` is the one listed failure (RTL of f6549e8, `runs/2026-12-26-pass-cases`); the three top-level monitoring cases passed at d8a82df |
| Phase step of the bunch clock, `REF_OFFSET` writes on both sides, a learned `MARK_CYCLE`, pipeline resets stepped through the crossing cycle and a crossing clock 200 ps early, late and stepped across the pipeline edge: every word whole or zero, equal to the model, at the usual latency | `tb_phase_step`, `tb_ref_offset`, `tb_mark_learn`, `tb_reset_pipeline_phase`, `tb_crossing_skew_early`, `_late`, `_step`, each failing on the RTL of 868a4bf except `_late` (`runs/2026-12-22-fault-cases`, `doc/design_review.rst` L18 to L27) |
| `REF_OFFSET` 0 to 6 on the left in the middle of 8,000 L1As in a row: `EVENT_COUNTER` 8,000, every crossing that carries a command read with it, one crossing without a command passed over and counted, every word whole or zero and equal to the model | `tb_ref_offset_accepts`, failing on the RTL of 373cc34 with 7,999 (`runs/2026-12-23-fault-cases-3`, `doc/design_review.rst` L33); `make frame-reader-unit-test` (six tests, seeds 1 to 60 passed on 8d61500, a planted label caught) |
| Valid words after a passed crossing equal to the model: the three crossings read after it are not placed and valid words resume at the fourth | `tb_pass_words`, failing on the RTL of 48c3f1a with two wrong valid words at `P + 2` and `P + 3`; the gap check of `make frame-reader-unit-test` (seeds 1 to 30 on f6549e8, 45 of 48 runs failing on 48c3f1a); `runs/2026-12-26-pass-cases`, `doc/design_review.rst` L35 |
| `MARK_CYCLE` learned with BCRs from power-on and the crystal 150 ps late: learned on the settled bunch clock, `MARK_CONTROL` 1, `d` = 0 and the mark margin flag clear after bring-up | `tb_mark_learn_crystal`, failing on the RTL of 373cc34 with `MARK_CYCLE` 0 learned on the crystal (`doc/design_review.rst` L34) |
| `MARK_CONTROL` writes that keep the label, alone and three times in pairs 3 µs apart with many tracks: every word valid and equal to the model, every crossing read once, read strobes three cycles apart, margin latches clear | `tb_mark_control`, `tb_mark_write_pair`, both failing on the RTL of ee0fcf6 (`runs/2026-12-23-fault-cases-2`, `doc/design_review.rst` L20, L28) |
| Left reference lane 7 bits before the timing lane at two phases of the word clocks, with `OUTPUT_DELAY` 1 on both sides: whole words equal to the model, each half at the latency of an equal-skew run, margin latches clear | `tb_reference_early`, `tb_reference_early_phase`, both failing on ee0fcf6 with `MARGIN_LATCH_OTHER` 2 (`doc/design_review.rst` L19) |
| A reference lane (lane 0 or the timing lane) sweeping when the reference moves back to the bunch clock after a lost clock: both halves at the latency of before the loss, every edge within 5 ps | `tb_phase_step_sweep`, `tb_phase_step_sweep_timing`, both failing on ee0fcf6 with one half a bit early (`doc/design_review.rst` L29) |
| `CLOCK_CONTROL` 3 while valid words flow, crystal 800 ps late: every edge within 5 ps of the bit grid, no valid word once the reference has left the bunch clock | `tb_force_crystal`, failing on ee0fcf6 with edges 82.6 ps off (`doc/design_review.rst` L30) |
| Latency 17.03 crossings (425.0 ns) against the 18-crossing limit, 17.53 at the worst lane skew, the same after each reset and relock, and 17.031 crossings throughout 5.1 ms, 10 ms and 32 ms runs | `tb_smoke`, `tb_latency_skew`, `tb_reset_*`, `tb_relock`; `tb_long_latency`, `tb_rate`, `tb_monitor_frequency` (`runs/2026-12-21-pll-model`) |
| Overlapping windows (R2), 16 clusters in every crossing of back-to-back windows (R3), pauses with renewal and cancel and the overflow record (R8, S6), SECDED single and double injection, veto, lane mask, input readout mode | `tb_readout_overlap`, `tb_readout_full`, `tb_pause`, `tb_secded`, `tb_readout_select`; `doc/design_review.rst` |
| Readout at the rate: 10 ms of 100 kHz accepts with four-crossing windows, 999 events equal to the model, no overflow, 536.1 Mb/s on the wire; above the rate every dropped accept is in exactly one overflow record | `tb_rate`, `tb_overrate` (`make tb-long`, `runs/2026-12-21-pll-model`, `runs/2026-12-21-readout-closure`); `tb_rate` passes again on the RTL of 151ab34 (999 events equal to the model, 536.1 Mb/s, 17.031 crossings) and `tb_overrate` too (192 events and 71 overflow records for 381 accepts, every record compared) |
| Register protocol at the pins: every counterexample trace, lost request and reply, duplicates, stale numbers, an Ethernet-domain reset in mid-access | `tb_protocol`, `tb_reset_ethernet`, `make ethernet-unit-test` (26 cases, seven planted faults caught) |
| Each domain reset alone in mid-traffic with an access right after it | `tb_reset_pipeline`, `tb_reset_left`, `tb_reset_right`, `tb_reset_ethernet`, `tb_readout_reset_pipeline`, `make lane-side-test` |
| Lost bunch clock: registers answered throughout, every word invalid while the clock is lost, and all 33 lanes realigned within the 1 ms recovery when the PLLs only pull in phase (first valid word 230.7 µs after the return, `RECOVERY_TIME` 230 µs, every lane locked within 886.1 µs with every lane forced to sweep, latency 17.031 crossings, 6,469 words compared with no mismatch) | `tb_lost_clock` (`make tb-long`) on the RTL of c262b16, and the same figures on 90c2db0 and on 8d61500; other runs of the case gave 197.8 to 266.5 µs (`doc/clocks.rst`); `runs/2026-12-20-lost-clock-ethernet-host`, `runs/2026-12-20-lane-recovery` |
| Line coverage of the RTL by the testbenches: 96.1 % of 4,083 lines on the RTL of 151ab34 (89.6 % from the top-level cases alone at db3b09d, not measured again) | `make coverage`, `runs/2026-12-21-coverage`, `runs/2026-12-20-coverage` |
| Units out of context at a third above their clock, three seeds each: conditioning 164.1 to 166.6 MHz with its multipliers on the floorplan sites, readout 163.8 to 168.4 MHz, cluster finder 163.7 to 171.7 MHz, sorter with dividers 170.8 to 180.5, framer 240.5 to 275.4, frame stores and reader 161.6 to 180.0 on the RTL of f6549e8 (166.0 to 183.1 at 8d61500), lane banks 113.1 to 119.0 (107 target), Ethernet MAC 173.8 to 181.9 (167 target), MAC with protocol engine 166.1 to 174.2 (167), protocol engine with hub and bridges 180.4 to 189.8, readout with the kept step copy 161.8 to 168.6, monitoring 163.3 to 167.8 | `runs/2026-12-21-conditioning-closure-2`, `runs/2026-12-21-readout-pipelining`, `runs/2026-12-21-cluster-finder-area-2`, `-sorter-area`, `-lane-closure`, `-lane-area`, `runs/2026-12-20-pipeline-out-of-context`, `-ethernet-`, `-protocol-`, `-monitor-out-of-context`, `runs/2026-12-23-timing-pipeline-ethernet` |
| Whole design synthesized and packed for LFE5U-85F, CABGA554, grade 8 in CI, and placed and routed with the floorplan's fixed block RAM and multiplier sites: all four seeds route with the committed flow on the RTL of f6549e8, no hold violation, every cross-clock bound met, both word clocks met on every seed and Ethernet on seeds 1 and 2, and `timing-all` checks every seed against its stage stamp (pipeline timing not met, see Open) | `make synth pack`, `make full` (`runs/2026-12-26-full-pnr-19`) |
| The smoke test passes on the synthesized netlist, with the carry map: `tb_smoke` compares 296 of 296 words, latency 17.031 to 17.035 crossings, at 151ab34, and again the same at b18d787 (spare carry halves tied high) and at 3c48770 (17.031 to 17.035 crossings, 144 s of simulation), at c262b16 on run 17's netlist, on run 18's netlist (RTL of 8d61500) and on run 19's netlist (RTL of f6549e8), each 296 of 296 words, 17.031 to 17.033 crossings | `make netlist-smoke` (again passing at de40af9 with the testbench of the new cases; the netlist before `carry_trim.py`, `doc/top.rst`; 40 min, most of it the Verilator build) |
| No unknown control output after reset in a four-state run | `make tb-icarus` (Icarus, 24,302 samples from 90 to 120 µs) |
| Planted faults in the RTL (trigger path, MAC, protocol engine, readout, monitoring, front-end I2C, frequency counters, crossing control, clock supervision), in both constraint files and in the carry map are caught | `make mutants` (17 rows, one listed as equivalent); rows 13 to 18 were drawn with seed 2112 and each was seen caught alone |
| Carry chains map without nextpnr's feed cells: 325 `$alu` cases proved equal to the generic mapping by SAT, feed cells only where logic reads a carry-out (53 left in the image, 3,160 at ba0553a), and no carry input on the ground net (1,602 at 151ab34) | `make carry-check`, `doc/top.rst` |
| Clock supervisor: lost clock within 2 µs, switching, qualification, relock count, `BUNCH_FREQUENCY` and `RECOVERY_TIME`, the 1 µs valid hold before a forced move to the crystal and the settling level after every move, which the top-level lost-clock cases also check against the measured recovery | `make supervisor-unit-test` (seeds 1 to 6, the settling and forced-move checks failing on ee0fcf6), `tb_lost_clock` (230.7 µs, `RECOVERY_TIME` 230) |

### Open

| Item | State |
|---|---|
| Timing closure | Not met on the pipeline. Run 19 (RTL of f6549e8, `make -k full`) routed all four seeds: both word clocks are met (left 89.07 to 92.67 MHz, right 93.40 to 96.41 against 80.16), Ethernet is met on seeds 1 and 2 (140.10 and 125.71 MHz) and misses on seeds 3 and 4 (123.79 and 123.93), and the pipeline reaches 106.41 to 112.60 MHz against 120.24. Every cross-clock bound is met, the crossing-phase toggle at 1.19 to 1.60 ns against 3.0, and no seed has a hold violation. Against run 18 (RTL of 8d61500) the pipeline rose on every seed, from 102.30 to 108.31 MHz. Ethernet fell on seed 3, from 127.28 to 123.79 MHz, which now misses, rose on seed 2 from 114.03 to 125.71, which now meets, and moved on seeds 1 and 4 from 131.29 to 140.10 and from 123.87 to 123.93. The worst pipeline paths are the readout's skip queue into the accept selection's address (seeds 1 and 3, 33 to 35 logic steps) and the cluster finder's gap prefix (seeds 2 and 4); on Ethernet the readout stream FIFO's Gray pointer into the MAC's event-number RAM and the Ethernet register reset into a bridge's reply data. None was worked on here. No bitstream was written, since `bitstream` needs a passing timing check. `runs/2026-12-26-full-pnr-19`, `runs/2026-12-23-full-pnr-18` |
| Resources against the estimates | The image packs into 61,386 of 83,640 logic cells (73.4 %) and 45,737 flip-flops on the RTL of f6549e8 (run 19), 61,433 and 45,734 on the RTL of 8d61500 (run 18), 61,241 and 45,663 at c262b16 (run 17), 60,735 and 45,466 at f3f70aa (60,817 cells at 151ab34 and b18d787), down from 68,465 (81 %) at ba0553a, against about 52,000 LUTs in the requirements. `make area-report` on b18d787 (LUT4 with carry cells counted as two; units as in `scripts/placement_png.py`; f3f70aa's figures differ by up to 64 per unit, 58,542 in all, `runs/2026-12-21-full-pnr-12`), over their estimates: cluster finder 9,297 (6,000), sorter with centroid division 10,291 (9,900), lanes with their frame stores, reader and error latches 10,293 (9,600), readout 6,854 (4,000), Ethernet MAC, protocol engine and hub 4,569 (3,800), monitoring 3,309 (3,000 with timing and supervision, which sit among the register files and crossing control, 3,546 in all); 58,618 in all against 52,200. Under: conditioning 10,439 (14,700) with 72 multipliers (64), and the framer, whose logic is counted in the lane sides. The carry map adds half a carry cell to each chain, which these figures include, and saves the packer's feed cells. `runs/2026-12-21-full-pnr-11` |
| Lost bunch clock with a full PLL relock | With the assumed 15 ms lock time (the data sheet's figure could not be read), `tb_lost_clock_relock` gives the first valid word 14,987.8 µs after the return, against 1 ms, with the latency at 17.031 crossings throughout (`tests/known_failures.txt`, `runs/2026-12-21-pll-model`). The case has not been run since the reference settling was added. |
| Release items | Four routed seeds meeting timing and the release bitstream from a clean checkout have not been done, because no seed meets timing. `make full` carries every seed through its stage stamp to `timing-all` (runs 15 to 17). |

### Known issues

* The image is over its estimates: 58,618 LUT4 with carry cells counted as two against 52,200, and 60,817 of 83,640 logic cells (72.7 %) after packing at b18d787. The cluster finder (9,297 against 6,000), the lanes with their frame stores, reader and error latches (10,293 against 9,600), the readout (6,854 against 4,000), the Ethernet MAC with protocol engine and hub (4,569 against 3,800) and the monitoring (3,309 against 3,000 with timing and supervision) are over. What remains in the cluster finder is structural (the running-sum joins, a 22-bit compaction network, the per-slot subtractors); the readout's nine SECDED encoders and decoders are the fewest for 25 words in three cycles.
* router2 does not converge on the whole image, so the flow routes with router1. With the timing-driven static placer it stalled near 43,000 overused wires at 81 % (run 8) and 13,000 to 13,900 at 72.7 % (run 10); with placement that is not timing-driven it comes down to 2,885 to 3,403 and turns back up after 16 to 18 iterations, and with `--router2-alt-weights` it crawled to 73 after 818 iterations (run 11). router1 routes these placements in 24 to 47 minutes and timing-driven ones in 55 to 80, but on seed 1 of run 11's committed flow it had 47,232 arcs left after 67 minutes and was stopped, although the same placement had routed in 28 minutes in an earlier run of the same router and timing mode; the cause was not found. Putting the largest resets on global networks failed in nextpnr-ecp5 0.11.1 (run 9), and flip-flops fixed from the pre-place script stop its annealing on an assertion (run 10), so the floorplan fixes only block RAMs and multipliers.
* Placement is timing-driven HeAP since run 14, which met both word clocks on four seeds where the static placer without timing missed them (runs 12 to 14). nextpnr does not time the cross-clock paths while placing, so the crossing-phase toggle's 3.0 ns bound rests on the placer putting the two flip-flops close; a trial seed took 3.10 ns (run 14), and runs 15 and 16 took 0.98 to 2.30 ns. nextpnr reads the placed netlist back for routing, which drops the clock constraints derived before packing, so `constraints/clocks_routing.lpf` names the packed global clock nets; a clock that is not among them is routed at nextpnr's 12 MHz default, which `scripts/timing_check.py` fails.
* nextpnr prints its count of hold violations only when it is not zero, so `scripts/timing_check.py` takes a routed log without that line as free of hold violations. It still fails a log without the routing and timing reports themselves.
* When a load of the pipeline label moves the read anchor earlier (a `REF_OFFSET` or `REF_LANE` change on the left, `FRAME_DELAY` lowered by one, a mark error, a side ready again with its mark moved), the reads come back to the anchor by passing over one crossing without a command, and that crossing is never read. Its word leaves zero, its latency-pipeline entries keep the data of 1,024 crossings earlier, so an event whose window holds it carries another crossing's data under that crossing's bunch number, the next two crossings' shaped samples and the cluster records of the crossing before it and the three after it are made without it, and the crossing that leaves the latency pipeline at its step is in no event (`tb_pass_readout`, listed in `tests/known_failures.txt`). The pipeline runs exactly three cycles per crossing with every unit shared over those cycles, so reading that crossing needs a second copy of the cluster finder, the sorter and the readout's encoders (about 26,000 LUT4 by `make area-report` on b18d787, against the 22,000 logic cells left after run 19's packing), or a later output-buffer read by the sides, which adds latency. Neither was done (`doc/lanes.rst`, "Frame store and pipeline read"). The trigger words are kept right: the three crossings after the passed one are not placed, and valid words resume at the fourth (`tb_pass_words`). Until such a crossing comes, every crossing is read late with its commands and the words are zero, so an L1A in every crossing keeps the words zero until the L1As stop. A label move of more than one crossing, or of one while the reads are late, restarts the reads, which reads labels twice or skips them with their commands, and is taken like a mark error.
* Every move of the reference to the bunch clock, power-on included, now ends with a sweep of both phase-reference lanes, which delays the first valid word after a bring-up by about 61 µs (`tb_smoke`). After a lost clock the first valid word came 197.8 to 266.5 µs after the return in runs of `tb_lost_clock` (161.0 µs before the settling), and every lane, all forced to sweep, was back within 845.0 to 918.6 µs, close to the 1 ms limit. The spread was not traced (`doc/clocks.rst`).
* The protocol engine's extra request-byte register makes register accesses slower. The configuration of a top-level case took about 11 % longer, which left `tb_monitor_histograms` (one orbit of BCRs before its data) starting its hit window after its data began; the case now has two orbits, and the testbench fails a hit window that starts after the data.
* Some phase-step variants tried while writing `tb_phase_step_sweep` brought valid words back missing a cluster a few microseconds after the return on the RTL of ee0fcf6 (a 7.1 µs stop otherwise as in `tb_phase_step`). This was not traced and not tried again on the present RTL, which also has the realign of every lane after a slip (`runs/2026-12-23-fault-cases-2`).
* The timing work's own whole-flow run on c046ade could not place seed 3 ("Unable to find legal placement" for an RGMII receive flip-flop, also once in run 6); run 17 placed every seed. The cause was not found (`runs/2026-12-23-timing-pipeline-ethernet`).
* The long cases `mixed` and `long` (`make tb-long`) fail at bring-up on the RTL of c262b16: they set no `pll_lock_us`, so the PLL model takes its assumed 15 ms to lock, beyond the testbench's 1,500 µs bring-up limit, and no register is answered. With `pll_lock_us` 5 as in the other cases, `mixed` got past the bring-up but its first valid words came at 33.03 crossings and the receiver matched one crossing number twice. Neither was traced, and the cases are unchanged. On the same RTL `tb_long`, `tb_overrate` and `tb_long_latency` passed (19,996, 39,996 and 196 comparable words, no mismatch, 17.031 to 17.039 crossings; 192 events and 71 overflow records compared), and again with the same figures on the RTL of 8d61500. `tb_rate` did not finish on c262b16, and on 8d61500 its case rule's 1,200 s time-out stopped it as a failure (status 124, no result line), so it has no result on either RTL. It last passed on 151ab34.
* CI takes 33 min 45 s against the 20 minutes aimed at (clean clone of 95621bb). The stages were not timed one by one in that run. The Verilator build of the top-level testbench took 11 to 20 minutes in earlier builds, and no case was shortened or moved out of CI to save time.
* The top-level scoreboard does not count invalid words before the first valid word against `max_invalid`, so a case that starts late is caught only by its `min_compared`.
* `LANE_ERRORS` shows an errored frame up to 18 word-clock cycles late, because the counts sit in LUT RAM brought up to date by one adder per side (`doc/lanes.rst`).
* The out-of-context runs of the sorter, the Ethernet MAC, the protocol engine, the monitoring and the lane banks (`lanebank-ooc`) still synthesize with the stock carry mapping, so their cell counts differ slightly from the whole design's.
* The conditioning uses 72 multipliers against the 64 of its estimate (88 in the image against 98).
* Noisy-strip auto-masking driven by the hit-rate counters, the requirements' later change, is not built. Until it is, the hits of a noisy strip can only be disabled by hand through `STRIP_DISABLE_LOW` and `STRIP_DISABLE_HIGH`.
* nextpnr-ecp5 0.11.1 cannot route a DCSC output, so the reference select is a glitch-free multiplexer in logic (`rtl/clock_reference_mux.sv`).
* The PLL lock time could not be read from the data sheet. With the assumed 15 ms a full relock alone breaks the 1 ms recovery (`tb_lost_clock_relock`, listed in `tests/known_failures.txt`). That run also counted about 1,880 errors of the testbench's own reply check, which has been corrected since but not run again on this case.
* The readout frees a slice when its last event has been built, not sent, so under pauses the overflow records come at other times than the reference model's, and the testbench checks their accounting instead of their bytes.
* Event records over 1,464 bytes (windows above six crossings with many raw lanes and clusters, at most 1,680 bytes) need jumbo frames.
* `scripts/timing_check.py` bounds clock pairs, not single paths, so the Gray pointer of the readout record FIFO falls under the 16 ns bound of the Ethernet-to-pipeline pair, where a Gray code needs less than 8 ns (`doc/clocks.rst`).
* `rtl/lane_receiver.sv` is no longer part of the image. It stays in `rtl/` as the reference of the lane unit benches and takes lines in the coverage count.
* No top-level case drives a 40.00 MHz bunch clock. The supervisor unit test does, with 40.20 MHz as well, and checks that neither is qualified.
* RGMII pin timing rests on assumed PHY figures (`doc/ethernet.rst`); the out-of-context runs replace the pin cells with fabric registers.
* A bounded equivalence check of the lane tracker before and after this round's area changes did not finish within 20 minutes, so the changes rest on the unit and top-level tests alone.
