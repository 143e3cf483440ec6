# Lane recovery: side resets, relock, lost bunch clock

The lane work of this round was judged with `make -j2 tb-smoke`, `make lane-test lanebank-test lane-crossing-test`, the two lost-clock cases run one at a time (`make build/tb/cases/tb_lost_clock/sim.log`, and the same for `tb_lost_clock_relock` with `TB_BUILD=build/tb_relock`), `make lanebank-ooc lane-ooc` and `make tb-icarus`. The lost-clock cases are not part of CI.

## Side resets

A `DOMAIN_RESET` of one side asserted its word-clock reset at once. The ODDR71B outputs of that side went low in the middle of a word, and the other side, which closed its outputs only when the first side's phase ready reached it through two flip-flops, still sent its half of the words already in the output buffer. `tb_reset_left` saw this at every reset:

```
232260.5 ns ERROR slot 163 word 8050000000000000001b9 fails its CRC-10
232285.4 ns ERROR invalid word 000000000000000000193 is not all zero
```

A side that is reset while running now drops its phase ready first, so the pipeline marks every crossing it reads from then on invalid, keeps sending for 32 crossings while the valid words in flight leave both sides, and only then resets its lanes and outputs. The gate on the partner's ready is gone, since the valid bit decided in the pipeline reaches both halves of a word alike. The CLKDIVF is no longer reset while its PLL is unlocked, so a PLL that loses its reference and keeps its outputs going leaves the side a word clock to drain with. The reset cases were lengthened to 1,200 crossings, because their eleven reset rounds used up the 720 crossings of data before valid words came back.

## Relock

At a relock the supervisor resets the detector PLLs two oscillator cycles after the `CLOCK_CONTROL` write. The edge clocks stop at once, the ODDR71B holds its last bit, and the word in flight is cut:

```
232934.1 ns ERROR slot 190 word 800000000000000000300 fails its CRC-10
```

Nothing in the word-clock domains can see a relock coming, so the fix belongs in the supervisor: it must hold the valid bit off (``on_bunch_clock`` low) for 1 µs before it resets the PLLs. With that change made in a local copy of `rtl/clock_supervisor.sv`, which was not yet committed, `tb_relock` passed (213 words compared, no CRC error, latency 17.031 crossings after both relocks). Without it the test fails with 44 errors, because the side no longer forces its lanes low at the reset, and it stays in `tests/known_failures.txt`.

## Lost bunch clock

`tb_lost_clock` had never been run. Its first run with the crystal 4.4 ns away from the bunch grid showed valid words leaving while the PLLs pulled in after the switch back, their bit cells sliding against the grid:

```
391866.3 ns ERROR invalid word 011c000000000000001d0 is not all zero
391893.8 ns ERROR trigger side 0 edge 633 ps away from its bit phase
```

The crossing control now keeps the valid bit off for 1,280 crossings after the move to the bunch clock, enough for a phase step of half a crossing at the model's 10 ps per reference edge. Every lane was then made to sweep once the sides were ready again (retrain all on both sides).

```
 291058.1 ns bunch clock back at crossing 11661
 392754.7 ns reference back on the bunch clock, 101.7 us after the return
 431299.0 ns every lane of both sides told to sweep, 140.2 us after the return
recovery: first valid word of grid crossing 40369, 716.7 us after the return (RECOVERY_TIME 716 us), 576.4 us after the sweeps were started
```

The last two checks of the run, `BCR_PERIOD` and `ORBIT_COUNTER`, read zero at that commit, because `register_pipeline` gets its `read_strobe`, `command` and `mark_error` only once the top level connects them. With those three connections in a local copy of `rtl/strip_trigger_top.sv` the same run passed, reading `BCR_PERIOD 00000030, ORBIT_COUNTER 823`.

`tb_lost_clock_relock` takes the assumed 15 ms lock time (`+pll_lock_us=15000`, with `+pll_first_lock_us=5` for the bring-up) and ran 16.5 ms of simulated time in about 45 minutes:

```
 392666.7 ns reference back on the bunch clock, 101.6 us after the return
15276319.3 ns every lane of both sides told to sweep, 14985.3 us after the return
recovery: first valid word of grid crossing 630688, 15445.2 us after the return (RECOVERY_TIME 15445 us), 459.9 us after the sweeps were started
15737090.2 ns ERROR recovery took 15445.2 us, above the limit of 1000 us
15739146.8 ns ERROR latency moved by 1 crossings at slot 620287
```

The limit is missed as expected, by the assumed lock time alone. The run also found a fault: while the lanes sweep, with valid words already flowing because the lanes had locked once before the sweeps began, the latency seen at the pins moves by one and then two crossings and back, several times, and the run ends with the mark error latch, `BCR_ERRORS` 2 and every bit of `MARGIN_LATCH` set. We suspected the mark edges seen while the right side realigns after a sweep of the timing lane, and `crossing_mark` now takes edges only while the right side is phase ready. The case was run again with that change (another 45 minutes), and with the testbench leaving the crossings of the sweeps out of the comparison:

```
15276319.3 ns every lane of both sides told to sweep, 14985.3 us after the return
15739146.8 ns ERROR latency moved by 1 crossings at slot 620287
15739521.1 ns ERROR latency moved by -2 crossings at slot 620302
15841277.8 ns every lane locked again after its sweep, 15550.2 us after the return
```

The latency moves are unchanged, so the cause is still open. Some content mismatches of that run come from the testbench, which cleared the comparison only 64 crossings ahead while one iteration of its lane poll takes about 45 µs. It now clears 100 µs ahead, which was not run again. The pull-in run, where the words stay invalid until every sweep is over, shows none of this.

## Before and after

| Item | Before | After |
|---|---|---|
| `tb_reset_left`, `tb_reset_right` | fail, a cut word and two mixed words per reset | pass, 286 and 274 words compared |
| `tb_relock` | fails, one cut word per relock | fails until the supervisor holds the valid bit off, passes with it (local trial) |
| `tb_lost_clock_relock` | not run | 15,445 µs to the first valid word, 15,550 µs to every lane locked, latency moves during the sweeps |
| sweep of one lane | 222 µs, every tap | 34 µs, every eighth tap |
| every lane swept after a lost clock | about 3.9 ms (estimate) | 746 µs budget, 716.7 µs measured |
| timing lane | its own `lane_receiver` with a second search engine | lane 16 of the right side's lane bank |
| lane bank, 16 lanes, 107 MHz OOC, seed 1 | 118.53 MHz, 4,195 LUT4, 505 CCU2C | 120.93 MHz, 4,223 LUT4, 501 CCU2C |
| latency, `tb_smoke` and `tb_latency_skew` | 17.03 and 17.53 crossings | 17.03 and 17.53 crossings |

The right side's lane bank of 17 lanes with the timing lane reached 115.59 MHz at 107 MHz out of context, with 4,479 LUT4 and 580 CCU2C. `make lane-ooc` as a whole still fails on the frame reader at 160 MHz (151.45 MHz, the margin-monitor path of the units record), which this work did not touch, so the side synthesis was run by hand with the same Yosys command: left 5,596 LUT4 and 515 CCU2C, right 5,697 LUT4 and 605 CCU2C.

## Not checked

Only seed 1 was run out of context. The whole design was synthesized and packed (`make synth pack`, 56,309 logic cells against 56,680 in run 5) but not placed and routed again. The PLL pull-in rate and lock time are the model's assumptions, not data-sheet figures.
