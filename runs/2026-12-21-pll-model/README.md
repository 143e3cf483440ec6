# PLL model: coincident output edges

The long top-level cases moved the trigger latency by a crossing from about 2.8 ms of simulated time on. The cause was in our own EHXPLLL model and not in the RTL. Each output worked out its next edge on its own, as the origin plus a whole number of its periods in floating point. Beyond 2^21 ns the last bit of those sums is about 0.5 fs, so the 40.08 MHz output of the pipeline PLL now and then landed 1 fs before or after the 120.24 MHz edge it should share. One that landed early made `clock_crossing_phase` see its toggle a pipeline cycle too soon, the pipeline got a crossing of two cycles and then one of four, and `p` ran a crossing ahead of the writers.

The model now places the edges of all outputs from one process. Every edge is a count of VCO cycles from the origin, rounded to the femtosecond in one expression, and all outputs are worked out at the same moment, so edges that share a VCO edge share one event time. Rounding alone was not enough. The trial that only changed the rounding kept one process per output, and while the PLL pulls in after a reference step the origin moves by 10 ps between the moments at which the two outputs read it. `pll_model_tb` showed that trial and the former model splitting edges by up to 14.3 ps after a step of -4.4 ns:

```
1000299.623327 ns ERROR crossing edge at 1000299.523327 ns, pipeline edge at 1000299.509125 ns, 3 pipeline edges
pll_model_tb: 79955 crossings checked, 25 errors, worst 14251 fs, lock at 5.140 us
```

With steady reference the former model split its first edge at the same time as the top-level runs moved their latency:

```
2802071.155961 ns ERROR crossing edge at 2802071.055961 ns, pipeline edge at 2802071.055962 ns, 3 pipeline edges
pll_model_tb: 1602994 crossings checked, 2621 errors, worst 1 fs, lock at 5.140 us
```

The new model gives no split edge in either run, under Verilator and under Icarus. `make pll-model-test pll-model-negative` takes about 50 s (two Verilator builds) and is part of CI.

## Runs

Every run below was made on commit f66080d with the Verilator build of `make tb-build`, one case at a time on one core (`make build/tb/cases/<case>/sim.log` with `TB_TIMEOUT=14400`, or 5400 for `tb_monitor_frequency`).

`tb_long_latency`, `tb_rate` and `tb_monitor_frequency` pass. In `tb_rate` every word of the data came valid and equal to the model, and the readout kept up as before, now with exactly one event for each of the 999 accepts:

```
readout: 999 records (999 events, 0 overflow records), 999 compared, 0 mismatches, 999 accepts
readout rate: 999 datagrams, 670042 wire bytes in 9998.7 us, 536.1 Mb/s on the wire
compared 400996 of 400996 comparable words, 0 mismatches, 406991 valid and 0 invalid words received, 0 invalid in the data
latency 424.9 to 424.9 ns, 17.031 to 17.031 crossings, from the earliest input lane
```

`tb_monitor_frequency` ran 32 ms of simulated time in 3,513 s, with every frequency register within 0.1 % of its nominal value:

```
32151325.8 ns pipeline clock 120238 kHz (nominal 120240) in gate 2
32151325.8 ns crossing clock 40080 kHz (nominal 40080) in gate 2
compared 196 of 196 comparable words, 0 mismatches, 1269900 valid and 0 invalid words received, 0 invalid in the data
latency 424.9 to 424.9 ns, 17.031 to 17.031 crossings, from the earliest input lane
```

`tb_lost_clock_relock` still fails, as it must with the assumed lock time of 15 ms, but no longer for the latency. The moves of one and two crossings during the sweeps, which gating the mark edges had not changed, are gone:

```
15552604.3 ns every lane of both sides told to sweep, 14992.2 us after the return
recovery: first valid word of grid crossing 623152, 14987.8 us after the return (RECOVERY_TIME 14987 us), every lane back 15631.1 us after the return, the sweeps started at 14992.2 us
compared 11101 of 612708 comparable words, 0 mismatches, 18591 valid and 622843 invalid words received, 601607 invalid in the data
latency 424.9 to 424.9 ns, 17.031 to 17.031 crossings, from the earliest input lane
tb_top: FAIL build/tb/cases/tb_lost_clock_relock (1881 errors)
```

Nearly all of the 1,881 errors come from the testbench, not the design. This was the first run of the case with the Ethernet host in place of the register stand-in. While the pipeline PLL relocks on the crystal, every poll of `TRIGGER_STATUS` gets a domain error, and the host's `take_results` fails any reply whose status is not ok but carries as many entries as accesses, although the failed access has its own entry:

```
 542507.3 ns ERROR ACCESS reply domain-error with 1 entries for 1 accesses
```

The first 50 of these are printed and all are this line, and about 1,880 polls fall in the 15 ms. The end status shows the mark error latch and `MARGIN_LATCH` clear and `BCR_ERRORS` at 1, which was not traced.

`make -j1 tb-smoke` passed all 18 cases (1,559 s on one core) and `make tb-icarus` passed ("tb_fourstate: PASS, 24302 samples from 90 us to 120 us"), the same result as before the change.

## Before and after

| Case | Former model | One process |
|---|---|---|
| `pll_model_tb`, 40 ms steady | 2,621 split edges, first at 2.802 ms | none |
| `pll_model_tb`, reference 4.4 ns earlier | 25 split edges, up to 14.3 ps | none, pulled in after 10.98 µs |
| `tb_long_latency` | fail, 17.031 to 19.031 crossings, 181,943 valid words, `MARGIN_LATCH` `ffffffff` | pass, 17.031 crossings, 182,225 valid words, 532 s |
| `tb_rate` | fail, +1, -2 and +1 crossings from 2.80 ms, 86,240 words invalid, 577 events differ, 1,000 events, 536.6 Mb/s | pass, 17.031 crossings, 0 invalid, 999 events equal to the model, 536.1 Mb/s, 3,437 s |
| `tb_monitor_frequency` | listed as failing on the same split edges, no figures kept | pass, 17.031 crossings, 1,269,900 valid words, 3,513 s |
| `tb_lost_clock_relock` | fail, latency moves of 1 and 2 crossings during the sweeps, 15,445 µs to the first valid word (register stand-in) | fail on the 1 ms limit and on the host's domain-error check, 17.031 crossings, 14,987.8 µs to the first valid word, 15,631.1 µs to every lane, 4,796 s |

## Not run

`make netlist-smoke` and `make coverage` were not run on the new model. No run here called for a change to the RTL, so `clock_crossing_phase` still catches its toggle on the rising edge of the pipeline clock.
