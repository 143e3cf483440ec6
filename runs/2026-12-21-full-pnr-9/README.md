# Full place and route 9: carry chains without feed cells, readout memories grouped

Run 9 starts from the netlist of 7084ef4, which maps carry chains with `scripts/carry_map.v` and `scripts/carry_trim.py` (`doc/top.rst`, "Carry chains"). Its RTL is that of run 8 (ba0553a). The placements below were single-seed experiments that each changed one thing against run 8, so that the cause of router2's stall near 43,000 overused wires could be seen before four seeds were spent. Every run used `scripts/pnr.sh` on seed 1 with router2 on two threads. No run finished routing, so there is no routed timing, no `scripts/timing_check.py` verdict and no bitstream from this run either.

## Resources

| Resource | ba0553a (run 8) | 7084ef4 (run 9) |
|---|---|---|
| LUT4 in synthesis | 41,054 | 40,828 |
| CCU2C in synthesis | 9,571 | 10,341 |
| carry feed cells added by nextpnr (CCU2C) | 3,160 | 183 |
| TRELLIS_COMB after packing | 68,465 / 83,640 (81 %) | 63,825 / 83,640 (76 %) |
| TRELLIS_FF | 46,313 | 46,312 |

The map puts each chain's carry-in into the chain's lowest half, so chains grow by one half (771 more CCU2C in synthesis), while the packer no longer adds a whole CCU2C to feed every chain and another to every connected carry-out. Of the 183 feed cells left, 92 carry out of chains whose carry-out logic reads at an odd width and 91 feed chains of the few `$alu` cells that keep the stock mapping.

## Placements

| Run | Change against run 8 | HPWL after legalisation | SA wire length, last report | Placer estimate pipe / eth / left / right (MHz) |
|---|---|---|---|---|
| e1 | carry map only | 729,543 | 681,089 | 56.81 / 74.68 / 67.83 / 75.62 |
| e2 | HeAP placer | 755,252 (HeAP, legalised) | 704,343 | 73.38 / 78.44 / 85.66 / 78.95 |
| e3 | no floorplan | 772,374 | 709,685 (stopped in SA) | not reached |
| e4 | readout groups side by side, rows 46, 70, 82 | 656,915 | 609,904 | 67.77 / 114.90 / 57.07 / 77.69 |
| e5 | readout groups side by side, rows 22, 46, 70 | 655,206 | 607,628 | 64.26 / 89.12 / 61.89 / 71.53 |
| e6 | e5 with HeAP | 687,080 (HeAP, legalised) | 629,696 | 70.16 / 55.05 / 74.78 / 78.19 |
| e8 | e5 with the cluster finder's multipliers in row 58 | 669,277 | 621,817 | 86.30 / 91.22 / 71.76 / 67.65 |
| e9 | e8 with the shaped samples in row 82, cluster records and a raw group in row 70 | 698,756 | 650,692 | 76.25 / 97.76 / 65.67 / 76.73 |
| e11 | e8 with HeAP | 699,381 (HeAP, legalised) | 648,739 | 71.00 / 102.68 / 70.99 / 79.55 |

e2, e6 and e7 (not listed, HeAP with `--placer-heap-beta 0.8`, which gave exactly the figures of e6 and was stopped) used the HeAP placer; the others the static placer. In e5 and e6 the Ethernet memories sat at columns 103 to 113 instead of under the RGMII pins, which explains e6's Ethernet estimate; the committed floorplan (8712bcf) puts them back under the pins.

## Routing

Overused wires after each router2 iteration:

| Run | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 10 | 11 |
|---|---|---|---|---|---|---|---|---|---|---|---|
| run 8, seed 1 | 98,491 | 67,999 | 52,512 | 44,955 | 42,787 | 42,927 | | | | | |
| e1 | 97,681 | 67,277 | 51,643 | 44,347 | | | | | | | |
| e2 | 97,665 | 65,878 | 48,850 | 39,461 | 35,204 | 33,669 | | | | | |
| e4 | 93,692 | 59,498 | 40,224 | 30,183 | | | | | | | |
| e5 | 92,723 | 57,275 | 38,521 | 27,860 | 22,488 | 19,483 | 17,977 | 17,422 | 17,835 | 18,443 | 19,445 |
| e6 | 94,845 | 59,459 | 40,024 | 29,216 | 23,623 | 20,700 | 19,464 | 18,771 | 18,748 | 19,190 | 20,079 |
| e8 | 95,354 | 59,223 | 39,888 | 28,998 | 23,077 | 19,504 | 17,314 | 15,871 | 15,382 | 15,668 | 16,199 |
| e9 | 97,122 | 61,142 | 42,106 | 32,002 | 26,341 | | | | | | |
| e11 | 94,972 | 59,305 | 40,121 | 29,634 | 23,935 | 20,701 | 18,665 | 17,969 | | | |

The carry map alone (e1) left router2 where run 8 was. Grouping the readout memories (e4, e5) took it to less than half. With the readout in rows 22, 46 and 70, router2 reached 17,422 overused wires after eight iterations and then got worse again, as it did at 43,000 before. Moving the cluster finder's multipliers from the middle of row 34 to the middle of row 58 (e8) took the cluster finder out from under the readout memories of row 46: the pipeline estimate rose from 64.26 to 86.30 MHz and router2 reached 15,382 before it turned (16,199 after iteration 11, 18,891 after 13). The HeAP placer (e2, e6, e11) gave better estimates for the pipeline and the word clocks but no better routing, and moving the shaped samples down to row 82 (e9) was worse from the first iteration. e8's floorplan is the one committed.

Putting the four largest resets on global networks (e10: `rst_pipe` with 5,936 loads, the two lane bank resets and `rst_pipe_config`, each through a DCCA inserted into the netlist) does not work with nextpnr-ecp5 0.11.1. Its log routed only global networks 0 to 7 (the crystal, `eth_clk_90`, bunch, RGMII receive, oscillator, both word clocks and `eth_clk`) and left `pipe_clk`, the crossing clock, the PLL feedbacks and the four resets off the global networks. The global router in nextpnr's `ecp5/globals.cc` (a public version of the source, read for this) gives a net that reaches anything other than a clock pin only one of the first eight networks, and with four more such nets there were not enough. The run was stopped and nothing of it was kept.

## Cause

The wire length of each net (half the perimeter of its bounding box, nets of up to 200 sinks) was summed by the unit of its driver, from run 8's placement and from e5's:

```
unit                     run 8 (ba0553a)    e5 (7084ef4)
readout                  196,812  28.8 %    130,347  21.6 %
cluster finder           135,699  19.9 %    113,163  18.7 %
conditioning              85,840  12.6 %     85,196  14.1 %
sorter                    63,549   9.3 %     65,741  10.9 %
total                    682,192            603,700
finder -> sorter          24,610             12,524
```

Each latency pipeline writes word `w` from encoder `w % PER` and decodes it with the OR of words `w`, `w + PER` and `w + 2 PER`, but run 8's floorplan placed the memories in the natural order of their names, so the three words of a group were 8 to 16 blocks apart and the shaped-sample pipeline was split between rows 82 and 46. The floorplan now places each group's twelve blocks side by side (8712bcf).

A router2 heat map of e5's placement (`--router2-heatmap`, iteration 4, 52,299 overused wires in all) puts the remaining congestion in the upper middle of the die, columns 16 to 80 and rows 24 to 48, where the cluster finder, the conditioning and the readout memories of row 46 meet:

```
rows    col 0   16    32    48    64    80    96   112
24-35     478  1246  1578  2611  1506   833   452   601
36-47     746  2113  2395  2989  2089  1269  1272   806
48-59     725  1061  1307  1187  1033  1064   954   658
```

`placement.png` is e5's placement (static placer, seed 1, `--no-route`). Lanes are purple at the left edge and lime at the right, conditioning red, cluster finder blue, sorter pink, readout magenta, monitoring cyan, Ethernet yellow, the register files and crossing control green.

## Not done

Routed timing, hold and cross-clock checks, the bitstream and seeds 2 to 4 were not reached, because no placement routed.
