# Full place and route 11: the first routed image

Run 11 starts from the netlist of b18d787 (`make synth`), whose RTL is that of run 10 (151ab34). The only change in synthesis is the carry map's spare halves, whose C and D inputs are now tied high (`doc/top.rst`, "Carry chains"). Against run 10 it changes how the image is placed and routed. Single-seed experiments came first, each changing one thing, all with the floorplan of 4a80f68 and two threads, and with the static placer unless stated. Then `make pnr-seeds` ran on seeds 1 to 4, first with `scripts/pnr.sh` of d5c550d (one nextpnr run, static placement and router1, neither timing-driven) and then with that of e3a4817 (the same placement, then timing-driven router1 on the placed netlist), which is the committed flow.

**Result.** The whole image routes. Seven router1 runs finished, in 24 to 41 minutes each; one (seed 1 of the committed flow) was stopped after 67 minutes of routing without finishing, and two were stopped early when the flow changed. The committed flow routed seeds 2 to 4. No seed meets timing: the pipeline reaches 85.23 to 94.84 MHz against 120.24, the left word clock 57.34 to 58.85 against 80.16, Ethernet 116.93 to 123.08 against 125; the right word clock is met on every seed (87.43 to 87.92), and so are the RGMII receive clock, the oscillator and the reference clocks. There is no hold violation. `scripts/timing_check.py` fails every seed, as it must.

## Resources

`make area-report` (`scripts/net_report.py area`) on the netlist of b18d787, in LUT4 with each CCU2C counted as two:

| Unit | LUT4 | FF | DPR16X4 | DP16KD | MULT18X18D | Estimate (LUT4) |
|---|---|---|---|---|---|---|
| conditioning | 10,439 | 6,151 | 0 | 0 | 72 | 14,700 |
| lanes, frame stores, reader, error latches | 10,293 | 5,204 | 214 | 0 | 0 | 9,600 |
| sorter with centroid division | 10,291 | 6,661 | 0 | 0 | 0 | 9,900 |
| cluster finder | 9,297 | 7,246 | 0 | 0 | 16 | 6,000 |
| readout | 6,854 | 9,612 | 69 | 118 | 0 | 4,000 |
| Ethernet MAC, protocol engine, hub | 4,569 | 4,451 | 61 | 5 | 0 | 3,800 |
| register files, crossing control, other | 3,546 | 3,731 | 3 | 0 | 0 |  |
| monitoring, timing, supervision | 3,309 | 2,240 | 0 | 12 | 0 | 3,000 |
| cells without a unit in their name or source | 20 | 0 | 0 | 0 | 0 |  |
| trigger output framing | 0 | 84 | 0 | 0 | 0 | 1,200 |
| total | 58,618 | 45,380 | 347 | 135 | 88 | 52,200 |

The units are those of `scripts/placement_png.py`, so the split differs from run 10's table, which counted timing and supervision (now under register files and crossing control) with the monitoring, and the frame reader with the lanes. The framer's logic sits in the lane sides, where its word clock is. The total is run 10's: 58,618 against the 52,200 of the specification's table. After packing the image takes 60,817 of 83,640 logic cells (72.7 %), 45,380 flip-flops, 135 DP16KD and 88 MULT18X18D, as in run 10.

The carry halves' change keeps the cell counts and takes carry inputs off the ground net. In the packed netlist of 8edae25 (the RTL of 151ab34, the old map) `$PACKER_GND_NET` had 2,324 sinks, 1,602 of them C and D inputs of 801 spare carry halves; at b18d787 it has 722, none of them a carry input (multiplier SOURCEA, SOURCEB and RST take 264, LUT A inputs 91). `make carry-check` passes on the new map and failed on the old one (six grounded inputs in `tests/cases/carry/chains.sv`).

## Placement

| Run | Placement | SA time (s) | HPWL after legalisation | pipe_clk | eth_clk | left_clk | right_clk | rgmii_rxc |
|---|---|---|---|---|---|---|---|---|
| t1 | timing-driven, seed 1 | 481 | 680,492 | 62.52 | 92.27 | 66.44 | 79.34 | 155.96 |
| s1 | not timing-driven, seed 1 | 262 | 611,278 | 58.70 | 95.45 | 41.17 | 62.61 | 182.42 |
| s2 | not timing-driven, seed 2 | 300 | 603,245 | 64.78 | 87.84 | 40.17 | 65.70 | 172.65 |
| s3 | not timing-driven, seed 3 | 250 | 607,314 | 59.56 | 94.33 | 40.15 | 63.13 | 205.17 |
| s4 | not timing-driven, seed 4 | 321 | 602,640 | 63.80 | 89.80 | 40.05 | 67.06 | 174.52 |
| b1 | s1 with the builder's stores in row 82, sites 34 to 51 | 226 | 590,879 | 67.77 | 90.42 | 40.54 | 64.91 | 150.15 |
| b2 | s1 with the builder's stores in row 82, sites 17 to 34 | 295 | 595,852 | 58.27 | 112.31 | 38.60 | 55.99 | 200.56 |

The clock columns are the placer's estimates in MHz. Without timing-driven mode the static placer spends a tenth less wire (602,640 to 611,278 against 680,492 on the same netlist, and 675,679 to 683,497 in run 10). Its estimates for the pipeline and Ethernet stay where they were, but the word clocks fall from 66 to 79 MHz to 40 to 67 MHz, because nothing pulls the lane sides' paths to the output pins short.

## Routing

Overused wires after each router2 iteration (default weights unless stated):

| Run | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 10 | 12 | 14 | 16 | 17 | 18 | 20 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| t1 | 90,555 | 56,082 | 36,405 | 26,777 | 21,417 | 17,686 | 15,860 | | | | | | | | |
| s1 | 87,545 | 49,198 | 29,044 | 18,434 | 13,585 | 10,577 | 8,345 | 6,879 | 5,163 | 4,209 | 3,428 | 3,403 | 3,379 | 3,499 | 3,955 |
| s2 | 87,253 | 49,163 | 28,892 | 18,493 | 13,331 | 10,330 | 8,307 | 6,971 | 4,876 | 3,856 | 3,491 | 3,294 | 3,210 | 3,421 | 3,661 |
| s3 | 87,209 | 49,016 | 29,027 | 18,982 | 13,565 | 10,560 | 8,412 | 6,968 | 5,053 | 4,159 | 3,572 | 3,403 | 3,452 | 3,570 | 3,770 |
| s4 | 87,118 | 48,825 | 28,909 | 18,418 | 13,211 | 10,022 | 7,902 | 6,637 | 4,805 | 3,644 | 3,301 | 2,984 | 2,893 | 2,885 | 3,244 |
| b1 | 86,405 | 48,420 | 29,015 | 19,428 | 14,781 | 12,011 | 10,402 | 9,419 | 8,703 | | | | | | |
| b2 | 86,899 | 48,780 | 29,092 | 19,576 | 14,870 | 12,516 | 11,493 | 10,984 | | | | | | | |

Without timing-driven placement router2 comes down to 2,885 to 3,403 overused wires after 16 to 18 iterations, against 13,000 to 13,900 in run 10, and then turns back up as before: s1 to s3 reached 7,616 to 10,021 by iteration 27 or 28 and s4 11,791 by iteration 32, when they were stopped. t1, timing-driven on the same netlist, follows run 10's curve. Moving the builder's stores from row 22 to row 82 (b1, b2) shortened the wire but routed worse from the fourth iteration, and was dropped. The HeAP placer with `--placer-heap-beta 0.7`, timing-driven (h1) and not (h2), routed worse still: 14,511 and 15,313 overused wires after nine iterations, when both were stopped.

router2 with `--router2-alt-weights` on s1's placement (a2, routed from the placed netlist of a placement-only run of s1, p1) does not turn back, but crawls: 2,677 overused wires after 50 iterations, 1,710 after 100, 658 after 200, 398 after 400, 156 after 500 and 106 to 180 between iterations 600 and 700, at about 15 s an iteration. It reached its fewest, 73, at iteration 818 and still had 90 at iteration 1,290, about 90 minutes into routing, when it was stopped.

router1 on the same placement (r1, routed from p1's netlist, not timing-driven) started with 262,821 arcs and finished in 1,522 s. This is the first routed whole image. Because a netlist read back with `--no-pack` loses the derived clock constraints, r1's log shows every clock constrained at 12 MHz, which `scripts/timing_check.py` flags; its maximum frequencies do not depend on the constraint, since r1 was not timing-driven. The flow of d5c550d (one nextpnr run, static placement and router1, neither timing-driven) then routed seeds 2 and 3 as well; seeds 1 and 4 were stopped when the flow changed again.

| Run | Router | Time (s) | pipe_clk | eth_clk | left_clk | right_clk | eth_clk to pipe_clk |
|---|---|---|---|---|---|---|---|
| r1, seed 1 | router1, not timing-driven | 1,522 | 73.50 | 117.90 | 54.56 | 77.01 | 18.44 ns |
| d5c550d, seed 2 | router1, not timing-driven | 1,648 | 82.20 | 105.37 | 52.27 | 79.57 | 19.39 ns |
| d5c550d, seed 3 | router1, not timing-driven | 1,501 | 79.80 | 117.10 | 54.26 | 75.50 | 16.61 ns |
| r2, seed 1 | router1, timing-driven | 1,705 | 84.95 | 125.31 | 59.54 | 87.83 | within 16 ns |

Clock figures are routed maximum frequencies in MHz from `scripts/timing_check.py`, against 120.24, 125.00, 80.16 and 80.16; the last column is the largest routed delay from the Ethernet clock to the pipeline clock, against its 16 ns bound. None of the four has a hold violation (nextpnr prints the count only when it is not zero). r2 read p1's placement back with the router and timing mode replaced (`scripts/pnr_settings.py`) and the packed clock nets constrained (`constraints/clocks_routing.lpf`). Timing-driven routing of the same placement gained 11.45 MHz on the pipeline and met the Ethernet clock, the right word clock and every cross-clock bound, for 183 s more. That is the flow committed in e3a4817 and run on four seeds below.

## Cause of router2's turn

router2's heat maps of s1 (`--router2-heatmap`) at its best iteration (17) and at iteration 28 put most overuse on the span-2 wires (H02 881, V02 664), then the span-6 wires (V06 484, H06 448) and the single spans. At iteration 17, 133,819 of 191,008 H02 wires and 133,289 of 192,000 V02 wires carry a net, about 70 %; by iteration 28 the overused H02 wires have grown from 882 to 2,587 and the V06 ones from 487 to 1,526. The overuse sits in two areas of the die and grows there: columns 84 to 114 at rows 8 to 64, under the right lane side, where the readout's event builder (3,074 cells), part of the conditioning (2,832), the right lane bank (2,291) and the raw latency pipeline (1,152) meet; and columns 36 to 60 at rows 32 to 56 (conditioning 2,960, shaped latency pipeline 1,164, rate monitors 503). By net at iteration 17 the builder's nets have 19 % of the overuse (its 20-way shaped-word picks, its lane select and its slice addresses), the cluster finder 14 % and the conditioning 12 %; at iteration 5 the cluster finder and the conditioning led with 14 % each.

`make wire-report` on p1 (`scripts/net_report.py wires`): 569,058 tiles of wire in nets of up to 200 sinks, of which the readout drives 150,773 (26 %), the cluster finder 94,685 and the conditioning 79,950. The readout's share is spread over its buses (stored and decoded words of the three latency pipelines, 128 to 720 nets each, 4,000 to 9,500 tiles each), not one net.

## Four seeds with the committed flow

`make pnr-seeds` with `scripts/pnr.sh` of e3a4817: the placement of s1 to s4 (the same placements, at the same wire length), then timing-driven router1 on each placed netlist. `scripts/timing_check.py` on each `pnr.log`:

| Seed | Router1 time (s) | pipe_clk | eth_clk | left_clk | right_clk | rgmii_rxc | eth_clk to pipe_clk | Hold | Check |
|---|---|---|---|---|---|---|---|---|---|
| 1 | not finished | | | | | | | | no routed log |
| 2 | 1,669 | 94.84 | 116.93 | 57.34 | 87.43 | 195.50 | 16.44 ns | 0 | FAIL |
| 3 | 2,457 | 87.60 | 123.08 | 58.85 | 87.92 | 191.90 | within 16 ns | 0 | FAIL |
| 4 | 1,472 | 85.23 | 122.99 | 57.53 | 87.82 | 173.43 | 15.67 ns | 0 | FAIL |

Seed 1 had 47,232 arcs left after 4,040 s, with batches of a thousand arcs taking up to 355 s, and was stopped. r2 had routed the same placement in 1,705 s with the same router and timing mode. The two runs differ in the order of their clock constraint lines and in stored settings that router1 does not read; why seed 1 slowed down was not found. Four routing runs shared the machine with the CI run and a netlist simulation, so the times are longer than r2's alone.

`ecppack --compress` made a 1,617,437-byte bitstream from seed 4's configuration in 5 s. It is not a release image, since the seed misses timing.

`make wire-report` on seed 4 gives 561,931 tiles of wire in nets of up to 200 sinks (readout 149,944, cluster finder 94,562, conditioning 79,949). `make critical-paths`, the worst path of each clock:

```
seed 2  pipe_clk   10.54 ns, routing 8.75   reader.margins[32].monitor.local_held (109,45) -> reader.margins[30].monitor.fault (102,42)
seed 3  pipe_clk   11.42 ns, routing 9.94   monitor.rates.slot (36,30) -> monitor.rates.take_count (35,52)
seed 4  pipe_clk   11.73 ns, routing 10.26  monitor.rates.slot (37,30) -> monitor.rates.take_count (35,52)
seed 2  left_clk   17.44 ns, routing 15.19  left_side.side_label (12,31) -> trigger_lane_p[2] serializer TXDATA4 (0,92)
seed 3  left_clk   16.99 ns, routing 14.86  left_side.output_delay (33,16) -> trigger_lane_p[2] serializer TXDATA2 (0,92)
seed 4  left_clk   17.38 ns, routing 15.25  left_side.output_delay (31,16) -> trigger_lane_p[2] serializer TXDATA4 (0,92)
seed 4  eth_clk     8.13 ns, routing 3.15   mac.receive.request_buffer (LUT RAM, 75,22) -> protocol.bad_op CE (73,14)
seed 4  right_clk  11.39 ns, routing 9.37   right_side.bank.aligner.handoff (122,43) -> right_side.reg_rdata (114,15)
```

## Failing paths and next fixes

1. **Left word clock, 57 to 59 MHz.** The path runs from the side label or the output delay register through the label subtraction and the output buffer's LUT RAM to the first-half bits of the serializers. In seed 4, 90 of the left side's 91 output buffer cells sit at columns 100 to 129, rows 50 to 69, beside the right side's, so the path crosses the die twice: from the side's control at the top left to the buffer at the right and back to the pins at the bottom left. Without timing-driven placement nothing keeps the buffer on its own side. Fix, in f3f70aa for run 12: the label has been steady since the last crossing start, so the entry and its fresh flag are read into a register in the cycle before the start, which splits the path in two cycles at no latency. If the buffer still lands on the wrong side, its writes (one 42-bit word per crossing from the pipeline) can be registered per side in the pipeline clock first.
2. **Pipeline, 85 to 95 MHz.** The rate monitor's flush (`pending[slot]`, a 64-way choice of 4-bit counters spread over 22 rows beside their strips) is the worst path on three of the four routed placements; a margin monitor of the frame reader, run 5's old path, on seed 2. Next: pick the counter in two registered steps of eight, with the hits of the extra cycle added, and register each margin monitor's compare as run 5's record proposed. nextpnr reports only the worst path of each clock, so the paths behind these are not known yet.
3. **Ethernet, 117 to 123 MHz.** The receive request buffer, a LUT RAM, to the protocol engine's bad-operation flag, 8 tiles but 11 steps. Next: register the buffer's read before the operation decode.
4. **Ethernet to pipeline, 16.44 ns on seed 2.** The bridge's held address into the pipeline register file's write enables, above its 16 ns bound on one seed. Next: decode the register's write enable in the bridge's own domain, next to the held address, or keep the register file beside the bridge.
5. **Routing.** router1 routes the image, but one placement in five took over an hour without finishing. router2 with its alternative weights came within 73 overused wires. Cutting the readout's wire (26 % of the total) and the overuse under the right lane side would help both.

## Not done

* Seed 1 of the committed flow did not finish routing, so `make timing-all` (which needs seed 1 and one more seed to pass) fails on this run for that reason as well as for timing.
* The release bitstream from a clean checkout: the bitstream above is from a seed that misses timing.
* r3, timing-driven router1 on t1's timing-driven placement, and r4, the same on a HeAP placement (estimates 74.68 MHz for the pipeline, 74.41 and 88.10 for the word clocks), were still routing when this record was written; they are reported in the next run's record.
* The full-size testbench on the routed netlist, and the placement pictures of seeds 2 to 4.

`placement.png` is seed 1's placement (p1, the same placement as s1, r1, r2 and the committed flow's seed 1). Lanes are purple at the left edge and lime at the right, conditioning red, cluster finder blue, sorter pink, readout magenta, monitoring cyan, Ethernet yellow, register files and crossing control green.
