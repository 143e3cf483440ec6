# Full place and route 12: the lane sides' output read in two steps

Run 12 is `make synth area-report pnr-seeds` on f3f70aa, whose only RTL change against run 11 (b18d787) is the lane side's output buffer read: the entry and its fresh flag are read into a register in the cycle before a crossing starts (`rtl/lane_side.sv`). The flow is run 11's committed one (`scripts/pnr.sh` of e3a4817): static placement, not timing-driven, then timing-driven router1 on the placed netlist, seeds 1 to 4. The machine also ran the CI of f3f70aa and two routing experiments on run 11's netlist (r3 and r4 below) during this run.

**Result.** The two-step read lifted the left word clock from 57.34 to 58.85 MHz (run 11) to 70.16 to 72.24 MHz, still short of 80.16, and the pipeline from 85.23 to 94.84 MHz to 94.97 to 99.69 MHz, against 120.24. The right word clock, met in run 11, now misses by 1.1 to 4.7 MHz on every seed (75.44 to 79.08): its worst path, the aligner's hand-off flag into the side's register read data, now crosses about 90 rows, where it spanned 33 to 36 tiles in run 11. All four seeds routed; none meets timing and none has a hold violation. Two routing experiments with timing-driven placement on run 11's netlist met both word clocks; the HeAP one reached 102.36 MHz on the pipeline.

## Resources

`make area-report` on f3f70aa: 58,542 LUT4 (carry cells counted as two) and 45,466 flip-flops, against run 11's 58,618 and 45,380. The 86 new flip-flops are the two sides' registered entries (42 bits and a fresh flag each); the LUT counts of the other units moved by up to 64 from synthesis to synthesis. After packing the image takes 60,735 of 83,640 logic cells (72.6 %) against run 11's 60,817.

| Unit | LUT4 | FF | Estimate (LUT4) |
|---|---|---|---|
| conditioning | 10,426 | 6,151 | 14,700 |
| sorter with centroid division | 10,295 | 6,661 | 9,900 |
| lanes, frame stores, reader, error latches | 10,286 | 5,297 | 9,600 |
| cluster finder | 9,299 | 7,246 | 6,000 |
| readout | 6,836 | 9,612 | 4,000 |
| Ethernet MAC, protocol engine, hub | 4,505 | 4,445 | 3,800 |
| register files, crossing control, other | 3,574 | 3,730 | |
| monitoring, timing, supervision | 3,272 | 2,240 | 3,000 |
| cells without a unit in their name or source | 49 | 0 | |
| trigger output framing | 0 | 84 | 1,200 |
| total | 58,542 | 45,466 | 52,200 |

## Seeds

`scripts/timing_check.py` on each seed's `pnr.log`, routed maximum frequencies in MHz (targets 120.24, 125.00, 80.16, 80.16, 125.00):

| Seed | HPWL after legalisation | Router1 time (s) | pipe_clk | eth_clk | left_clk | right_clk | rgmii_rxc | eth_clk to pipe_clk | Hold | Check |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 603,965 | 2,337 | 95.16 | 119.77 | 71.15 | 78.47 | 188.57 | 12.18 ns | 0 | FAIL |
| 2 | 605,313 | 2,782 | 98.70 | 123.38 | 72.24 | 75.44 | 188.75 | 12.96 ns | 0 | FAIL |
| 3 | 610,366 | 1,698 | 94.97 | 117.73 | 70.16 | 79.08 | 185.12 | 12.46 ns | 0 | FAIL |
| 4 | 605,017 | 1,472 | 99.69 | 121.73 | 72.15 | 78.01 | 182.85 | 12.51 ns | 0 | FAIL |

Every cross-clock bound is met on the routed seeds. `ecppack --compress` wrote seed 1's bitstream (1,619,405 bytes) in 5 s; it is not a release image. `make wire-report` on seed 4: 564,446 tiles of wire in nets of up to 200 sinks (readout 148,452, cluster finder 93,207, conditioning 84,271). `placement.png` is seed 1, in the colours of run 11's record.

All four seeds routed. `make timing-all` fails: no seed meets timing. `make critical-paths`, the worst path of each clock on seeds 1, 3 and 4 (seed 2's are the same paths):

```
seed 1  left_clk   14.05 ns, routing 13.20  left_side.control.parity (28,14) -> trigger_lane_p[2] serializer TXDATA6 (0,92)
seed 3  left_clk   14.25 ns, routing 13.40  left_side.control.parity (27,13) -> trigger_lane_p[2] serializer TXDATA1 (0,92)
seed 4  left_clk   13.86 ns, routing 13.00  left_side.control.parity (29,15) -> trigger_lane_p[2] serializer TXDATA6 (0,92)
seed 1  right_clk  12.74 ns, routing 10.73  right_side.bank.aligner.handoff (123,85) -> right_side.reg_rdata (104,9)
seed 4  right_clk  12.82 ns, routing 10.80  right_side.bank.aligner.handoff (122,89) -> right_side.reg_rdata (106,8)
seed 1  pipe_clk   10.51 ns, routing 8.65   reader.margins[32].monitor.local_held (109,48) -> reader.margins[28].monitor.fault (107,39)
seed 4  pipe_clk   10.03 ns, routing 8.23   reader.margins[32].monitor.local_held (111,44) -> reader.margins[32].monitor.fault (102,41)
seed 4  eth_clk     8.22 ns, routing 3.23   mac.receive.request_buffer (LUT RAM, 75,22) -> protocol.bad_op CE (72,18)
```

The left side's output buffer is again at the right edge: in seed 4 all 92 of its LUT RAM cells and all 44 cells of its new entry and fresh-flag registers sit at columns 100 to 127, rows 40 to 79. Reading the entry a cycle early took the buffer read out of the serializers' cycle, so the left path now left is the side's crossing-start flag (`first_half`, from the side control at the top left), which picks between the registered entry and the second-half register in front of each serializer input, 106 tiles away at the bottom left.

## Routing experiments on run 11's netlist

Two placements of run 11's netlist (b18d787) were routed with the committed routing step (timing-driven router1 on the placed netlist, `scripts/pnr_settings.py`, `constraints/clocks_routing.lpf`), to see what timing-driven placement gives now that router1 routes:

| Run | Placement | Router1 time (s) | pipe_clk | eth_clk | left_clk | right_clk | Hold |
|---|---|---|---|---|---|---|---|
| r3 | static, timing-driven, seed 1 (t1's placement, 680,492 of wire) | 4,799 | 93.73 | 117.05 | 87.56 | 92.00 | 0 |
| r4 | HeAP, timing-driven, seed 1 (684,204 of wire after legalisation) | 3,325 | 102.36 | 122.25 | 89.35 | 101.17 | 0 |

With timing-driven placement both word clocks are met even without f3f70aa's change, and the pipeline reaches 93.73 MHz, but router1 took 80 minutes (against 25 to 41 for the placements that are not timing-driven), and router2 stalls on such placements (run 11). r3's worst pipeline path is the pipeline reset into the register file's write enables across the die (`control.rst` at (88, 8) to a `pipe_registers.gain` enable at (11, 51), 120 tiles, 10.67 ns); its worst left word-clock path is the side's output delay register to a serializer (99 tiles, 11.42 ns), and Ethernet's the receive request buffer to the protocol engine, as in run 11.

## Failing paths and next fixes

1. **Placement.** The placements that are not timing-driven leave the left side's output path across the die and the right side's register read over 90 rows; timing-driven placement met both word clocks in r3 and r4. The HeAP placer, timing-driven, followed by the committed routing step (r4) is the best result so far: 102.36 MHz on the pipeline, both word clocks met, Ethernet at 122.25 MHz, 55 minutes of router1. Next: run `scripts/pnr.sh` with `PLACER=heap PLACE_TMDRIV=1` on four seeds, and make it the default if they route.
2. **Left word clock.** With the current placement: register the serializer inputs' half select next to the serializers (a copy of `first_half` per side, loaded one cycle ahead from the side control's parity and start-cycle state), or register each side's buffer writes in the pipeline clock next to the side's output pins, so that the buffer is pulled there.
3. **Right word clock.** The aligner's hand-off flag into the register read data (`reg_rdata`) crosses 90 rows; register the side's register read one more cycle, which the register bus allows.
4. **Pipeline.** The frame reader's margin monitors (seeds 1, 3, 4) and, in run 11, the rate monitor's flush: register each margin monitor's compare, as run 5's record proposed, and pick the rate counter in two registered steps. r4's worst pipeline path is the cluster finder's gap prefix from the scan at column 113 to column 6 (130 tiles), which timing-driven placement did not keep short.
5. **Ethernet.** The receive request buffer to the protocol engine's bad-operation flag, 8.2 to 8.5 ns on every seed: register the buffer's read before the operation decode.

## Not done

* Release items: no seed meets timing, so there is no release bitstream and `make timing-all` fails.
* The paths behind each clock's worst one: nextpnr reports one path per clock.
* The full-size testbench on the routed netlist, and the placement pictures of seeds 2 to 4.
