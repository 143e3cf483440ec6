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
| `doc/floorplan.rst` | placement regions of the units |
| `doc/lanes.rst`, `doc/top.rst`, `doc/model.rst` | lane side, top level, reference model |
| `doc/testbench.rst`, `doc/unit_tests.rst` | top-level testbench and its cases, unit testbenches |
| `doc/design_review.rst` | review findings with the test or run that covers each, and their results |
| `runs/` | run records: place and route, units out of context, lane recovery, coverage, protocol models |

## Commands

| Command | What it does |
|---|---|
| `make -j6 test` | the test command run by CI: lint, unit testbenches, model tests, pin and clock checks, planted faults, the top-level testbench on short cases, synthesis of the whole design and a pack for the device |
| `make full` | the full-size runs outside CI: place and route on seeds 1 to 4 with the routed-timing check, placement picture and bitstream |
| `make tb-long`, `make monitor-top-long` | full-length testbench cases (rate, lost clock, long runs), outside CI |
| `make coverage`, `make netlist-smoke` | line coverage of the RTL by every testbench, and tb_smoke on the synthesized netlist, outside CI |
| `make model` | Murphi models of the register protocol (installs `rumur`), outside CI |
| `make readout-ooc`, `ethernet-ooc`, `protocol-ooc`, `monitor-ooc`, `cluster-ooc`, `conditioning-ooc`, `sorter-ooc`, `lanebank-ooc`, `lane-ooc` | units placed and routed out of context on seeds 1 to 3 |

`build/` is best made a link to a folder outside the checkout before running, for example `ln -s /var/cache/strip-trigger/build build`. CI installs its Debian packages itself and uses the Yosys (with `read_slang`), nextpnr-ecp5, Verilator and Icarus Verilog that come with the machine. `make coverage` also uses `verilator_coverage`, which comes with Verilator.

## Status

The testbench figures come from `make -k -j5 test` on commit c5c821d, where every stage passed except one planted-fault row that did not build (redrawn since), and from the runs named in each row; the place-and-route figures from `runs/2026-12-20-full-pnr-6` (commits 501dcfe and 2caebd3). CI (`bash .ci/run` with an empty HOME) passed on a clean clone of 801998e in 29 min 43 s, on a machine still running one placement. Every run named here has its record in `runs/` or is a make target that repeats it.

### Met

| Item | Evidence |
|---|---|
| Specification, register map, interface, clocks and resets, readout, Ethernet and monitoring documents | `doc/` |
| Pin and bank plan from the Trellis database, checked, with a generated LPF (40 LVDS pairs, 20 per side) | `make pins-check pins-pack`, bad tables fail |
| Register protocol model-checked before its RTL, 555,625 states, bad variants rejected | `make model`, `runs/model` |
| Reference model of the trigger words and readout records, with unit tests from the specification | `make model-unit-test` (118 tests), planted faults caught |
| The whole function at full size: 32 strip lanes and the timing lane, 64 strips, 16 clusters, 6 output lanes, the SECDED latency pipeline with accept selection, stores and event builder, the RGMII MAC with ARP, ICMP, UDP, pause and MDIO, the register protocol engine, clock supervision with frequency counters, monitoring histograms and front-end I2C | `make tb-smoke`: 18 cases pass through the pins, every compared trigger word and readout record equal to the model, and the three top-level monitoring cases pass (c5c821d) |
| Latency 17.03 crossings (425.0 ns) against the 18-crossing limit, 17.53 at the worst lane skew, the same after each reset and relock | `tb_smoke`, `tb_latency_skew`, `tb_reset_pipeline`, `tb_reset_left`, `tb_reset_right`, `tb_relock` |
| Overlapping windows (R2), 16 clusters in every crossing of back-to-back windows (R3), pauses with renewal and cancel and the overflow record (R8, S6), SECDED single and double injection, veto, lane mask, input readout mode | `tb_readout_overlap`, `tb_readout_full`, `tb_pause`, `tb_secded`, `tb_readout_select`; `doc/design_review.rst` |
| Register protocol at the pins: every counterexample trace, lost request and reply, duplicates, stale numbers, an Ethernet-domain reset in mid-access | `tb_protocol`, `tb_reset_ethernet`, `make ethernet-unit-test` (26 cases, seven planted faults caught) |
| Each domain reset alone in mid-traffic with an access right after it | `tb_reset_pipeline`, `tb_reset_left`, `tb_reset_right`, `tb_reset_ethernet`, `tb_readout_reset_pipeline` |
| Lost bunch clock: registers answered throughout, every word invalid while the clock is lost, and all 33 lanes realigned within the 1 ms recovery when the PLLs only pull in phase (first valid word 161.0 µs after the return, every lane locked within 812.7 µs with every lane forced to sweep, latency unchanged) | `tb_lost_clock` (`make tb-long`), `runs/2026-12-20-lost-clock-ethernet-host`, `runs/2026-12-20-lane-recovery` |
| Line coverage of the RTL by the testbenches: 96.1 % (89.6 % from the top-level cases alone) | `make coverage`, `runs/2026-12-20-coverage` (db3b09d) |
| Units out of context at a third above their clock: cluster finder 168.9 to 171.2 MHz, sorter 162.0 to 168.3, framer 240.5 to 275.4, Ethernet MAC 173.8 to 181.9 (167 target), protocol engine 181.3 to 185.3, monitoring 163.3 to 167.8 | `runs/2026-12-20-pipeline-out-of-context`, `-ethernet-`, `-protocol-`, `-monitor-out-of-context` |
| Whole design synthesized and packed for LFE5U-85F, CABGA554, grade 8 in CI | `make synth pack` |
| The smoke test passes on the synthesized netlist: `tb_smoke` (296 of 296 words, 17.03 crossings) and `tb_readout_overlap` (10 of 10 records) | `make netlist-smoke`, `runs/2026-12-20-coverage` (db3b09d) |
| No unknown control output after reset in a four-state run | `make tb-icarus` (Icarus, 24,302 samples from 90 to 120 µs) |
| Planted faults in the RTL (trigger path, MAC, protocol engine) and in both constraint files are caught | `make mutants` |

### Open

| Item | State |
|---|---|
| Timing closure | Not met, and not measured on the whole function: run 6 (commits 501dcfe and 2caebd3) placed the design at 91 % of the logic cells, but no seed finished routing within the session, the floorplan regions no longer fit (strict legalisation does not finish), and the placer's estimates without them are 58 to 73 MHz for the pipeline against 120.24 MHz and 75 MHz for Ethernet against 125 MHz. The last routed figures, before the readout, Ethernet and monitoring units, are run 5's (pipeline 107.7 to 109.6 MHz, word clocks met). `runs/2026-12-20-full-pnr-6` |
| Units alone at a third above their clock | The conditioning (146.7 to 161.3 MHz), the readout unit (149.2 to 166.6 MHz, met on one seed of three) and the store block on one seed (154.0 MHz) miss 160 MHz out of context. `runs/2026-12-20-pipeline-out-of-context`, `runs/2026-12-20-readout-out-of-context` |
| Resources against the estimates | The image takes 76,183 of 83,640 logic cells (91 %) at 2caebd3, against about 52,000 LUTs in the requirements. Over their estimates (LUT4 with carry cells counted as two): cluster finder 11,400 (6,000), sorter with centroid division 12,700 (9,900), lane sides 13,500 (9,600), readout 7,200 (4,000) with 118 EBR (114), Ethernet MAC, protocol engine and hub 5,000 (3,800), monitoring 4,400 (3,000). Under: conditioning 9,900 (14,700), framer 200 (1,200). `runs/2026-12-20-full-pnr-6` |
| Lost bunch clock with a full PLL relock | With the assumed 15 ms lock time (the data sheet's figure could not be read), `tb_lost_clock_relock` gives the first valid word 15,445 µs after the return, against 1 ms (`tests/known_failures.txt`). |
| Trigger latency in long runs | Beyond 2.8 ms of simulated time the pipeline PLL model now and then puts its 40.08 MHz edge 1 fs ahead of the coincident 120.24 MHz edge, so one crossing gets two pipeline cycles and the latency moves (`tb_long_latency`, `tb_monitor_frequency`, and very likely `tb_rate`, all in `tests/known_failures.txt`). The model fix (every edge counted in VCO cycles and rounded once) held the latency to 5.1 ms in a trial build and is described in `doc/lanes.rst`, but is not in the repository yet. The RTL path is a same-edge path that the hold check covers in hardware. |
| Readout overflow accounting above the rate | `tb_overrate` (`make tb-long`): `ACCEPTS_DROPPED` reads 188 while the overflow records count 187 (`tests/known_failures.txt`). |
| Release items | Four seeds meeting timing and the bitstream from a clean checkout have not been done. The 10 ms rate run `tb_rate` kept up with the readout (1,000 events, no overflow, 536.6 Mb/s, peak 80 slices and 20 events) but fails on the latency moves above. |

### Known issues

* The whole image does not fit the device comfortably: 76,183 of 83,640 logic cells (91 %) in run 6, against about 52,000 LUTs in the requirements. The cluster finder (11,400 LUT4 with carry cells counted as two, estimate 6,000), sorter with centroid division (12,700 against 9,900), lane sides (13,500 against 9,600), readout (7,200 against 4,000), Ethernet MAC with protocol engine and hub (5,000 against 3,800) and monitoring (4,400 against 3,000) are over. At this fill nextpnr's static placer spends 20 to 30 minutes in strict legalisation, hangs there with the floorplan regions, and the router needs well over an hour (run 6). A comparison network of 60 compare-exchanges in the same ten levels would save about 1,500 LUT4 in the sorter, but the requirements name a bitonic network, so it was not taken.
* The readout's nine SECDED encoders and nine decoders take about 3,800 LUT4 by themselves, because every one of the 25 words of a crossing must be decoded for the error counters within its three cycles. Its worst out-of-context path runs from an EBR output to the first fabric register (4.26 ns of EBR output delay in a 6.25 ns period), which the EBR output register would remove at the cost of one cycle of the readout step.
* The conditioning misses 160 MHz out of context on two seeds of three (146.7 and 149.6 MHz), on the half-board sum into the shared common-mode DSP.
* nextpnr-ecp5 0.11.1 cannot route a DCSC output, so the reference select is a glitch-free multiplexer in logic (`rtl/clock_reference_mux.sv`).
* The PLL lock time could not be read from the data sheet. With the assumed 15 ms a full relock alone breaks the 1 ms recovery (`tb_lost_clock_relock`, listed in `tests/known_failures.txt`).
* The PLL simulation model rounds the edges of each output on its own, which beyond 2.1 ms of simulated time can separate coincident edges by 1 fs and move the latency in long runs (Open, above). Catching the crossing-phase toggle on the falling edge of the pipeline clock would make the RTL independent of coincident edges in any simulator.
* Above the rate (`tb_overrate`), one dropped accept is counted in `ACCEPTS_DROPPED` and in no overflow record, probably when a drop falls in the cycle in which the count is handed to an overflow record (listed in `tests/known_failures.txt`).
* The readout frees a slice when its last event has been built, not sent, so under pauses the overflow records come at other times than the reference model's, and the testbench checks their accounting instead of their bytes.
* Event records over 1,464 bytes (windows above six crossings with many raw lanes and clusters, at most 1,680 bytes) need jumbo frames.
* `scripts/timing_check.py` bounds clock pairs, not single paths, so the Gray pointer of the readout record FIFO falls under the 16 ns bound of the Ethernet-to-pipeline pair, where a Gray code needs less than 8 ns (`doc/clocks.rst`).
* `rtl/lane_receiver.sv` is no longer part of the image. It stays in `rtl/` as the reference of the lane unit benches and takes lines in the coverage count.
* No case drives a 40.00 MHz bunch clock against the 0.1 % qualification window.
* RGMII pin timing rests on assumed PHY figures (`doc/ethernet.rst`); the out-of-context runs replace the pin cells with fabric registers.
