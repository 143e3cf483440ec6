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

STATUS_PLACEHOLDER
