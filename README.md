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
| `doc/readout.rst`, `doc/ethernet.rst` | readout and Ethernet, specified (units not built yet) |
| `doc/floorplan.rst` | placement regions of the units |
| `doc/lanes.rst`, `doc/top.rst`, `doc/model.rst`, `doc/testbench.rst` | lane side, top level, reference model, top-level testbench |
| `doc/design_review.rst` | review findings with the test or run that covers each |
| `runs/` | run records of the place-and-route runs and of the protocol models |

## Commands

| Command | What it does |
|---|---|
| `make -j6 test` | the test command run by CI: lint, unit testbenches, model tests, pin and clock checks, planted faults, the top-level testbench on short cases, synthesis of the whole design and a pack for the device |
| `make full` | the full-size runs outside CI: place and route on seeds 1 to 4 with the routed-timing check, placement picture and bitstream |
| `make model` | Murphi models of the register protocol (installs `rumur`), outside CI |
| `make tb-long` | full-length testbench cases, outside CI |

`build/` is best made a link to a folder outside the checkout before running, for example `ln -s /var/cache/strip-trigger/build build`. CI installs its Debian packages itself and uses the Yosys (with `read_slang`), nextpnr-ecp5, Verilator and Icarus Verilog that come with the machine.

## Status

The testbench figures below come from commit 0efec3d and the place-and-route figures from the runs named. CI (`bash .ci/run`) passed on a clean clone of 41fc726 in 5 min 38 s. Every run named here has its record in `runs/` or is a make target that repeats it.

### Met

| Item | Evidence |
|---|---|
| Specification, register map, interface, clocks and resets, readout and Ethernet documents | `doc/` |
| Pin and bank plan from the Trellis database, checked, with a generated LPF (40 LVDS pairs, 20 per side) | `make pins-check pins-pack`, bad tables fail |
| Register protocol model-checked before its RTL, 555,625 states, bad variants rejected | `make model`, `runs/model` |
| Reference model of the trigger words and readout records, with unit tests from the specification | `make model-unit-test` (118 tests), planted faults caught |
| Trigger path at full width: 32 strip lanes and the timing lane, 64 strips, 16 clusters, 6 output lanes | `make tb-smoke`: every compared word matches the model in the six passing cases |
| Latency 17.03 crossings (425.0 ns) against the 18-crossing limit, 17.53 at the worst lane skew, the same after each reset and relock | `tb_smoke`, `tb_latency_skew`, `tb_reset_pipeline`, `tb_relock` |
| Whole design synthesized and packed for LFE5U-85F, CABGA554, grade 8 in CI, and placed and routed in full | `make test`, `runs/2026-12-20-full-pnr-1` to `-5` |
| No unknown control output after reset in a four-state run | `make tb-icarus` (Icarus, 24,302 samples from 90 to 120 µs) |
| No hold violation on any seed routed, and every cross-clock path within its bound from run 4 on | `scripts/timing_check.py` in the run records |
| Planted faults in the RTL and in both constraint files are caught | `make mutants` |

### Open

| Item | State |
|---|---|
| Timing closure | Not met on any seed. Run 5 (commit 94651b9, with the floorplan) on seeds 1, 3 and 4: both word clocks meet 80.16 MHz (83.7 to 93.1 MHz), the pipeline reaches 107.7 to 109.6 MHz against 120.24 MHz and the Ethernet clock 100.8 to 104.0 MHz against 125 MHz. No hold violation, and every cross-clock path is within its bound. Every failing path is mostly route; the run records name the next ones. `runs/2026-12-20-full-pnr-1` to `-5` |
| Units alone at a third above their clock | The conditioning (152 to 159 MHz), the cluster finder (133 to 142 MHz) and the store block (151 MHz) miss 160 MHz out of context. `runs/2026-12-20-units-out-of-context` |
| Resources against the estimates | The cluster finder (about 11,750 LUT4 with carry cells, estimate 6,000), sorter (12,700 against 9,900) and lane sides (12,500 against 9,600) are over, the conditioning (9,700 against 14,700) and framer under. The whole design takes 56,673 of 83,640 logic cells (67 %) before readout, Ethernet and monitoring. |
| Readout unit, Ethernet MAC, UDP and register protocol RTL, monitoring histograms, front-end I2C | Not built. Specified in `doc/readout.rst` and `doc/ethernet.rst`. Until the Ethernet unit exists, registers are reached through a stand-in on the RGMII pins (raw frames, `doc/top.rst`), which the testbench uses. |
| Side resets and relocks | `tb_reset_left`, `tb_reset_right` and `tb_relock` fail on words sent while one side is in reset or the edge clocks stop (`tests/known_failures.txt`). |
| Lost bunch clock and the 1 ms recovery | `tb_lost_clock` is in `make tb-long` and was not run. The PLL lock time could not be read from the data sheet; 15 ms is assumed, which alone would break 1 ms if the PLLs relock at the switch back. |
| Release items | Four seeds meeting timing, line coverage, the netlist smoke test, full-length rate runs and the bitstream from a clean checkout have not been done. |

### Known issues

* nextpnr-ecp5 0.11.1 cannot route a DCSC output, so the reference select is a glitch-free multiplexer in logic (`rtl/clock_reference_mux.sv`).
* The strip lanes of a side share one aligner, so delay sweeps run one lane at a time. A retrain of all lanes takes about 3.6 ms, and several lanes needing a sweep after a clock loss would break the 1 ms recovery.
* A side that is reset alone, or a relock, leaves up to three words whose halves come from different sides or from stopped edge clocks. A fix needs the pipeline to zero the words of both sides before a side reset.
* A mark error keeps trigger words invalid for one orbit longer than the specification states, because the label reload also moves the bunch counter off its wrap.
* The readout and Ethernet rules (overlapping windows, full stores, pauses) are checked only in the reference model.
* The timing lane keeps its own full receiver (`rtl/lane_receiver.sv`), whose candidate search and sweep are repeated in the shared aligner (`rtl/lane_aligner.sv`). One search engine should serve both.
