# Line coverage and the netlist smoke test

## Line coverage

`make coverage` builds the top-level testbench with `verilator --coverage-line`, runs the 18 smoke cases of `TB_SMOKE_CASES` (two at a time in this run, `COVERAGE_JOBS=2`, three by default), and runs the unit testbenches again in coverage builds: readout unit (8 cases), Ethernet unit, monitoring histograms, front-end control (4 tests), cluster finder, sorter, framer, strip conditioning, lane receiver (8 tests), lane bank (6 tests with 4 lanes, lock with 16) and crossing control. `verilator_coverage` merges the 56 data files, and `scripts/coverage_summary.py` writes the per-file table to `build/coverage/summary.txt`. The RTL and testbenches are those of main at db3b09d, and the figures come from the run of 22:08 to 22:24 UTC with the summary script as committed here.

A line counts when Verilator placed a coverage point on it, and it is hit when any bench executed any point on it (the `DA` figures of `verilator_coverage -write-info`). The same source line in different instances or benches counts once. The check fails when the total is under 90 %, when a file with code has no data, and on a line of the data it cannot read. `verilator_coverage` also prints a point total (8319 of 10977, 75.0 %), which counts every instance and both arms of each branch separately. That figure is not the line figure and is not judged.

| File | Lines | Hit, top level only | % | Hit, all benches | % |
|---|---|---|---|---|---|
| `cluster_sorter.sv` | 86 | 64 | 74.4 | 64 | 74.4 |
| `lane_receiver.sv` | 306 | not instantiated | | 261 | 85.3 |
| `lane_side.sv` | 138 | 118 | 85.5 | 118 | 85.5 |
| `lane_side_control.sv` | 69 | 59 | 85.5 | 59 | 85.5 |
| `register_ethernet.sv` | 26 | 23 | 88.5 | 24 | 92.3 |
| `clock_supervisor.sv` | 124 | 115 | 92.7 | 115 | 92.7 |
| `cluster_prefix.sv` | 58 | 54 | 93.1 | 54 | 93.1 |
| `lane_tracker.sv` | 177 | 153 | 86.4 | 165 | 93.2 |
| `frontend_i2c.sv` | 106 | 32 | 30.2 | 100 | 94.3 |
| `register_bridge.sv` | 99 | 84 | 84.8 | 94 | 94.9 |
| `lane_aligner.sv` | 219 | 147 | 67.1 | 211 | 96.3 |
| `register_protocol.sv` | 229 | 216 | 94.3 | 223 | 97.4 |
| `error_handling.sv` | 47 | 46 | 97.9 | 46 | 97.9 |
| `register_pipeline.sv` | 118 | 116 | 98.3 | 116 | 98.3 |
| `condition_board.sv` | 81 | 80 | 98.8 | 80 | 98.8 |
| `readout_builder.sv` | 244 | 242 | 99.2 | 242 | 99.2 |
| `ethernet_transmit.sv` | 235 | 234 | 99.6 | 234 | 99.6 |
| `readout_unit.sv` | 254 | 249 | 98.0 | 253 | 99.6 |
| `ethernet_mac.sv` | 106 | 92 | 86.8 | 106 | 100.0 |
| `ethernet_mdio.sv` | 36 | 16 | 44.4 | 36 | 100.0 |
| `frontend_control.sv` | 42 | 28 | 66.7 | 42 | 100.0 |
| `monitor_histograms.sv` | 60 | 36 | 60.0 | 60 | 100.0 |
| `register_oscillator.sv` | 47 | 33 | 70.2 | 47 | 100.0 |
| `clock_frequency.sv`, `crossing_control.sv`, `monitor_bins.sv`, `monitor_rates.sv`, `register_hub.sv` | 279 | 260 | 93.2 | 279 | 100.0 |
| 26 other files | 807 | 807 | 100.0 | 807 | 100.0 |
| Total | 3,993 | 3,304 of 3,687 | 89.6 | 3,836 | 96.1 |

The total with every bench is 96.1 %, above the 90 % of a release. The top-level testbench alone reaches 89.6 % of the 3,687 lines of the files it instantiates, so the unit benches are needed to pass. The five packages carry no coverage points in Verilator and are listed without figures, and `clock_edge.sv`, `clock_plls.sv` and `condition_multiplier.sv` contain only primitive instances.

```
line coverage 3836/3993 = 96.1 % over 54 files (minimum 90 %), table in build/coverage/summary.txt
coverage: 0 known failures
18 passed, 0 failed
```

### Lines not covered in the worst files

`cluster_sorter.sv` (lines 44 to 76) and `cluster_prefix.sv` (97 to 102) are constant functions that size the network and the adders. They run only while the design is elaborated, so no simulation can reach them.

`lane_receiver.sv` is not instantiated in the image since the timing lane moved to the shared aligner. Only the lane receiver and lane bank benches use it, as the reference for `lane_aligner`. The misses are its `TIMING` branches (command decoding, CRC and disagreement counts, drift tracking, lines 364 to 425 and 445), a sweep that finds no window (`RETRY_WAIT`), the default state, and a lane disabled or told to retrain in mid-sweep (537 to 565). We would move it out of `rtl/` next to its benches, or delete it, rather than write cases for it.

`lane_side.sv` misses the reads of the lane tap setting, error count and eye window registers, the side registers at the side base plus 0 to 3, the disagreement and CRC counts and the tracking threshold (0x0029 to 0x002B), and every write to them (lines 382 to 442). These are not exercised and need a register case in the top-level testbench that reads and writes each of them on both sides.

`lane_side_control.sv` misses the start-cycle toggle when the reference lane is on the wrong word of the crossing, the retrain at the slip limit, and a moved reference offset after `READY` (lines 82 to 99 and 125 to 127). These need a case with the timing lane skewed by one word and one that moves the bunch grid after lock. The `default` state (131) is unreachable.

Of the smaller misses, `clock_supervisor.sv` (151 to 162) is the switch to the crystal when the bunch clock stops, and `register_bridge.sv` (154 to 158) the give-up when a target clock stops without a reset. Both belong to the lost-clock cases of `make tb-long`, which were not run here.

### The check fails on a low figure

`make coverage-selftest` runs the summary on made-up data in `tests/cases/coverage/` and runs before every `make coverage`. The good set passes, and a set at 80 %, a set with a file missing and a set with an unreadable line each fail:

```
line coverage 8/10 = 80.0 % over 2 files (minimum 90 %), table in build/coverage/selftest/low.txt
FAIL line coverage 80.0 % is below 90 %
FAIL tests/cases/coverage/second.sv is missing from the coverage data
tests/cases/coverage/garbled.info:12: cannot read "DA:5;4"
```

On real data, the top-level cases alone fail the check (89.6 %, and `lane_receiver.sv` is missing), and so does `tb_smoke` alone (77.8 %).

### What failed and what was not run

`make coverage` exits with an error although the figure passes, because four unit runs fail on this commit, as they do in the plain unit targets on main: the Ethernet unit bench (9 errors in the pause, priority and reads-in-reset cases) and the readout unit cases `readout_overlap` (record 10 missing), `readout_reset_pipeline` and `readout_secded`. Their coverage data is merged all the same, and the target names them after the summary.

Not run: the long cases (`make tb-long`, with the lost-clock cases), the top-level monitoring cases (`tb_monitor_histograms`, `tb_monitor_i2c`, `tb_monitor_relock`), the negative runs and planted faults of each target, and Icarus. Toggle and expression coverage were not measured.

## Netlist smoke test

`make netlist-smoke` writes a Verilog netlist from `build/synth/strip_trigger_top.json` with `yosys write_verilog`, builds `tb_top` against it with Verilator, and runs `tb_smoke` with a one-hour limit. The cells come from the Yosys simulation library (`share/ecp5/cells_sim.v` for LUT4, TRELLIS_FF, CCU2C and TRELLIS_DPR16X4, `share/simcells.v` for the nine `$_TBUF_` of the I2C and MDIO pins), read where they are installed. The clocking, I/O and multiplier primitives use the models in `sim/primitives/`.

The Yosys library declares DP16KD only as an empty box, so a netlist simulation would read every block RAM as zero. `sim/primitives/DP16KD.v` is a behavioural model of the primitive with the ports and parameters of the Yosys cell. The ECP5 memory usage guide was not available on this machine, so the behaviour follows the block RAM rules of the Yosys memory library and its port mapping (`share/lattice/brams_16kd.txt` and `brams_map_16kd.v`): NORMAL, WRITETHROUGH and READBEFOREWRITE give unchanged, new and old read data during a write, and a sync read reset acts regardless of the clock enable. Synthesis uses four configurations, which the model covers. Its 1, 2 and 4 bit modes are written but not checked.

| Blocks | DATA_WIDTH_A / B | WRITEMODE | RESETMODE | Read reset | Use |
|---|---|---|---|---|---|
| 100 | 18 / 18 | READBEFOREWRITE | SYNC | RSTB driven | true dual port |
| 10 | 18 / 18 | READBEFOREWRITE | ASYNC | tied low | true dual port |
| 3 | 9 / 9 | READBEFOREWRITE | ASYNC | tied low | true dual port |
| 22 | 36 / 36 | NORMAL | ASYNC | tied low | 512 x 36, A writes, B reads |

Every block has REGMODE NOREG, CSDECODE 0b000, OCE high and no clock inversion. The model was checked outside the project against a plain array for 2,000 random cycles in the 18-bit mode with a sync read reset and in the 36-bit mode with byte enables (no mismatch in Verilator). Verilator keeps the first of two module definitions, so `sim/primitives` goes ahead of `cells_sim.v` on the command line, and the target fails unless the only duplicate reported is the Yosys DP16KD.

The netlist has 48,271 LUT4, 50,399 TRELLIS_FF, 10,175 CCU2C, 278 TRELLIS_DPR16X4, 135 DP16KD and 80 MULT18X18D (a 68 MB Verilog file).

### Result

`tb_smoke` passes on the netlist, with the same figures as on the RTL:

```
compared 296 of 296 comparable words, 0 mismatches, 1814 valid and 0 invalid words received, 0 invalid in the data
latency 424.9 to 425.0 ns, 17.031 to 17.035 crossings, from the earliest input lane
6 orbit wraps compared, 339 register accesses
tb_top: PASS build/netlist_smoke/tb_smoke
- Verilator: $finish at 812us; walltime 452.838 s; speed 1.816 us/s
```

| Run of `tb_smoke` | Simulated | Wall time | Speed |
|---|---|---|---|
| RTL, coverage build | 812 µs | 76 s | 10.9 µs/s |
| Synthesized netlist | 812 µs | 453 s | 1.8 µs/s |

`tb_readout_overlap` was run on the netlist as well (`make netlist-smoke NETLIST_SMOKE_CASE=tb_readout_overlap`, 892 µs in 504 s) and passes, with its 10 readout records compared exactly against the model:

```
readout: 10 records (10 events, 0 overflow records), 10 compared, 0 mismatches, 10 accepts
compared 236 of 236 comparable words, 0 mismatches, 3885 valid and 0 invalid words received, 0 invalid in the data
tb_top: PASS build/netlist_smoke/tb_readout_overlap
```

The simulation itself is quick, and the build is the cost. Verilator took about 29 minutes and 4.9 GB to translate the netlist into 280 MB of C++. Verilator grouped it into three concatenated units for the three compile jobs. One 4.4 MB file alone took 79 s at `-O1`, which put that build near an hour, so it was stopped and the files were compiled one by one (15 minutes on three jobs, 39 minutes of CPU). `--output-groups 0` in the target does the same, but the target has not been run from the start with it: this run verilated with the earlier command line and compiled with the class list split by hand in the build folder. A complete `make netlist-smoke` therefore takes about 45 minutes on three cores plus `make synth`.

Of the 135 block RAMs, 118 hold the readout pipelines and event builder, 13 the monitoring histograms, and four the MAC receive and readout buffers and the protocol reply memory. `tb_smoke` reads every register back over Ethernet, so its requests and replies pass through the MAC receive buffer and the reply memory, and the DP16KD model is exercised there. The trigger path has no block RAM, and `tb_smoke` checks no readout record, which is why `tb_readout_overlap` was added: its records pass through the raw, shaped and late pipelines and the event builder, so the model is checked there too. The histogram blocks were not read back on the netlist, whether the three 9-bit blocks were used by these two cases was not checked, and no other case was run on it.
