# Ethernet unit out of context at 167 MHz

`make ethernet-ooc` synthesizes `ethernet_mac` inside a shell that registers every port (`synth_ecp5 -nowidelut`), then places and routes it with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 167 --placer static` on seeds 1 to 3. Both the Ethernet clock `clk` and the receive clock `rx_clk` must reach 167 MHz, a third above their 125 MHz. nextpnr places `DELAYF`, `IDDRX1F` and `ODDRX1F` only next to a pin, so the shell replaces them by fabric registers and the pin timing is left to the budget in `doc/ethernet.rst`.

The final run is on commit 584e063 and meets 167 MHz for both clocks on all three seeds, with at least 6.8 MHz to spare.

## Result

| Seed | `clk` (MHz) | `rx_clk` (MHz) | Worst `clk` path | Delay |
|---|---|---|---|---|
| 1 | 175.78 | 206.87 | receive FIFO byte to the ARP target address compare | 5.69 ns |
| 2 | 173.79 | 229.52 | MDIO bit phase to the MDIO frame shift enable | 5.75 ns |
| 3 | 181.92 | 235.57 | readout slot EBR output to its capture register | 5.50 ns |

```
Info: Max frequency for clock 'rx_clk': 206.87 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock    'clk': 175.78 MHz (PASS at 167.00 MHz)
Info:   clk-to-q  4.26  4.26 Source mac.readout.words.0.0.DOB2
Info: 	              DP16KD:       4/    208     1%
Info: 	          TRELLIS_FF:    2825/  83640     3%
Info: 	        TRELLIS_COMB:    3710/  83640     4%
Info: 	        TRELLIS_RAMW:      61/  10455     0%
```

Seed 3 is held by the 4.26 ns clock-to-output of the DP16KD without its output register, which leaves 1.2 ns for the route to the capture register. Yosys gave 2,172 LUT4, 449 CCU2C, 61 TRELLIS_DPR16X4, 2,825 flip-flops and 4 DP16KD for unit and shell together. The 50 distributed RAMs added since run 11 hold the 16-entry request queue.

## How it got there

The first run missed by far on `clk`, and each run below removed the path that nextpnr named as critical. Runs 1 to 6 placed seed 1 only. `rx_clk` met 167 MHz in every run.

| Run | Commit or change | `clk` routed (MHz) | `rx_clk` routed (MHz) | Critical `clk` path |
|---|---|---|---|---|
| 1 | first RTL | 99.49 | 219.54 | readout EBR output through the payload multiplexer into the FCS |
| 2 | payload bytes registered after the EBR, FCS from a registered byte | 134.72 | 229.15 | byte position compared against 40 offsets in the receive parser |
| 3 | one-hot position and region flags in the parser | 141.88 | 225.99 | register read multiplexer from the address decode |
| 4 | registers answered two cycles after the strobe | 144.61 | 219.59 | header byte multiplexer over 50 positions |
| 5 | header bytes in two registered levels | 148.90 | 224.11 | 16-bit pause count compared to zero, then the transmit start |
| 6 | `paused` kept as a register, start from a registered flag | 168.66 | 219.11 | MDIO start from the register decode |
| 7 | 4fcc76c, MDIO start registered | 151.24, 158.88, 173.46 | 209.07, 231.64, 213.72 | receive verdict into about 100 enables (seed 1), header index arithmetic (seed 2) |
| 8 | bbd85d6, verdict registered, header bytes as a flat table | 177.81, 174.19, 169.20 | 214.22, 223.06, 223.06 | register read multiplexer, UDP length check |
| 9 | 6762d1c, Icarus-compatible RTL, same logic | 164.66, 172.56, 176.71 | 228.26, 213.27, 234.74 | FIFO byte into the destination address compare (seed 1) |
| 10 | d45ccf3, destination compared a cycle before it is gathered, reads in two levels | 181.09, 181.52, 158.43 | 275.56, 253.16, 242.07 | transmit start decision into the field loads (seed 3) |
| 11 | db10d30, source chosen a cycle ahead | 177.18, 180.05, 180.25 | 245.52, 244.38, 265.46 | transmit start into the field loads, EBR output to the capture register |
| 12 | 6ec3c79, 16-entry request queue, readout held while a request is queued | 154.32, 161.97, 171.00 | 218.20, 218.05, 227.01 | transmit start into the field loads (seed 1), queue start and request address adder into the EBR address (seed 2) |
| 13 | 584e063, fields follow the chosen source in every idle cycle, oldest request start registered | 175.78, 173.79, 181.92 | 206.87, 229.52, 235.57 | see above |

Runs 1 to 3 used a first version of the shell written by hand, with the same port registers. The parser of runs 1 and 2 compared the full 11-bit position against every field offset, which put four to six LUT levels and long routes in front of each field register. Runs 7 to 10 show how far the seeds spread on this unit (up to 23 MHz), which is why a single pass was never taken as closure. Run 12 added the request queue that the top-level cases `tb_protocol` and `tb_reset_ethernet` needed, and lost the margin of run 11 on two paths, which run 13 moved off the critical cone. Run 9 changed no logic, only how two enum assignments were written, and still lost 13 MHz on seed 1, so the paths fixed in runs 10 and 11 were real but close to the limit in every run before.

## Not checked

The pin cells, and so the input and output timing at the RGMII pins, are not in this run. The receive FIFO crossing between `rx_clk` and `clk` is not judged here, because the crossing bounds live with the top-level constraints in `constraints/timing_targets.txt`. An entry is written at the same `rx_clk` edge as the Gray-coded write pointer that announces it, and the Ethernet side takes it into `byte_data` only at its third edge after that, so the entry path has two Ethernet cycles (16 ns). The Gray pointers in both directions are two-flip-flop levels like the others (8 ns). `clk_90` drives only the TXC output cell, which the shell replaces. No seed beyond 3 was run.
