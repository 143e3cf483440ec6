# Line coverage after the area and timing round

`make coverage` was run again on the RTL of 151ab34 (the later commits up to the one that adds this record change one comment in `rtl/clock_supervisor.sv`, testbenches and documents), with the benches and the summary script of `runs/2026-12-20-coverage`: the top-level testbench built with `verilator --coverage-line` on the 18 smoke cases, and the unit testbenches in coverage builds. The new supervisor and margin-monitor benches are not in its list, so the figure does not count them.

```
line coverage 3923/4083 = 96.1 % over 54 files (minimum 90 %), table in build/coverage/summary.txt
coverage: 0 known failures
```

On db3b09d it was 3,836 of 3,993 lines (96.1 %). The lowest files:

| File | Lines | Hit | % |
|---|---|---|---|
| `cluster_sorter.sv` | 96 | 74 | 77.1 |
| `lane_receiver.sv` | 306 | 261 | 85.3 |
| `lane_side_control.sv` | 69 | 59 | 85.5 |
| `lane_side.sv` | 139 | 120 | 86.3 |
| `lane_tracker.sv` | 153 | 141 | 92.2 |
| `register_ethernet.sv` | 26 | 24 | 92.3 |
| `clock_supervisor.sv` | 124 | 115 | 92.7 |

`lane_receiver.sv` is only a bench reference and is not part of the image. The run took 91 minutes of CPU on three jobs while four routing runs shared the machine. The top-level-only column of the earlier record was not computed this time.
