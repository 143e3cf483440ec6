# Ethernet unit out of context at 167 MHz

`make ethernet-ooc` synthesizes `ethernet_mac` inside a shell that registers every port (`synth_ecp5 -nowidelut`), then places and routes it with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 167 --placer static` on seeds 1 to 3. Both the Ethernet clock `clk` and the receive clock `rx_clk` must reach 167 MHz, a third above their 125 MHz. nextpnr places `DELAYF`, `IDDRX1F` and `ODDRX1F` only next to a pin, so the shell replaces them by fabric registers and the pin timing is left to the budget in `doc/ethernet.rst`.

The final run is on commit bbd85d6 and meets 167 MHz for both clocks on all three seeds.

## Result

| Seed | `clk` (MHz) | `rx_clk` (MHz) | Worst `clk` path | Delay |
|---|---|---|---|---|
| 1 | 177.81 | 214.22 | register index to `reg_rdata` | 5.62 ns |
| 2 | 174.19 | 223.06 | received pause quanta to `udp_length_good` | 5.74 ns |
| 3 | 169.20 | 223.06 | register index to `reg_rdata` | 5.91 ns |

```
Info: Max frequency for clock 'rx_clk': 214.22 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock    'clk': 177.81 MHz (PASS at 167.00 MHz)
Info: 	              DP16KD:       4/    208     1%
Info: 	          TRELLIS_FF:    2769/  83640     3%
Info: 	        TRELLIS_COMB:    3182/  83640     3%
Info: 	        TRELLIS_RAMW:      11/  10455     0%
```

Yosys gave 2,050 LUT4, 410 CCU2C, 11 TRELLIS_DPR16X4, 2,769 flip-flops and 4 DP16KD for unit and shell together. The shell adds its port registers and a few LUTs, so the unit takes about 3,150 of the 3,182 logic cells.

## How it got there

The first run missed by far on `clk`, and each run below removed the path that nextpnr named as critical on seed 1 (seeds 1 to 3 in the last two rows). `rx_clk` met 167 MHz in every run.

| Run | Change | `clk` routed (MHz) | `rx_clk` routed (MHz) | Critical `clk` path |
|---|---|---|---|---|
| 1 | first RTL | 99.49 | 219.54 | readout EBR output through the payload multiplexer into the FCS |
| 2 | payload bytes registered after the EBR, FCS from a registered byte | 134.72 | 229.15 | byte position compared against 40 offsets in the receive parser |
| 3 | one-hot position and region flags in the parser | 141.88 | 225.99 | register read multiplexer from the address decode |
| 4 | registers answered two cycles after the strobe | 144.61 | 219.59 | header byte multiplexer over 50 positions |
| 5 | header bytes in two registered levels (group of eight, then group) | 148.90 | 224.11 | 16-bit pause count compared to zero, then the transmit start |
| 6 | `paused` kept as a register, start from a registered waiting flag | 168.66 | 219.11 | MDIO start from the register decode |
| 7 | MDIO start registered, seeds 1 to 3 | 151.24, 158.88, 173.46 | 209.07, 231.64, 213.72 | receive verdict into about 100 enables (seed 1), header index arithmetic (seed 2) |
| 8 | verdict registered before it fans out, header bytes as a flat table | 177.81, 174.19, 169.20 | 214.22, 223.06, 223.06 | register read multiplexer, UDP length check |

Runs 1 to 3 used a first version of the shell written by hand, with the same port registers. Runs 2 and 3 were slower partly because the parser compared the full 11-bit position against every field offset, which put four to six LUT levels and long routes in front of each field register. Run 7 shows how much the seeds spread on this unit (22 MHz), so run 6's single pass at 168.66 MHz was not taken as closure.

## Not checked

The pin cells, and so the input and output timing at the RGMII pins, are not in this run. The receive FIFO crossing between `rx_clk` and `clk` is not judged here, because the crossing bounds live with the top-level constraints in `constraints/timing_targets.txt`. An entry is written at the same `rx_clk` edge as the Gray-coded write pointer that announces it, and the Ethernet side takes it into `byte_data` only at its third edge after that, so the entry path has two Ethernet cycles (16 ns). The Gray pointers in both directions are two-flip-flop levels like the others (8 ns). `clk_90` drives only the TXC output cell, which the shell replaces. Hold was not reported as a problem by nextpnr, and no seed beyond 3 was run.
