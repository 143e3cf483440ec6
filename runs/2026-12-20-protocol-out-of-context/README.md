# Register protocol engine, hub and bridges out of context

`make protocol-ooc` synthesizes `register_protocol` with `register_hub` and its
four bridges inside `tb/ooc/register_protocol_ooc.sv`, which registers every
input and output, and places and routes it with `scripts/ooc.sh` for the
LFE5U-85F, grade 8, at 167 MHz (a third above the 125 MHz Ethernet clock) on
seeds 1, 2 and 3. All four bridges share one target clock, which gets the same
167 MHz constraint. The figures below are from commit 5bfa6a9.

## Result

| Seed | Ethernet clock (MHz) | Target clock (MHz) | Ethernet to target (ns) | Target to Ethernet (ns) |
|---|---|---|---|---|
| 1 | 182.85 | 199.08 | 2.70 | 1.99 |
| 2 | 185.25 | 200.00 | 3.50 | 1.87 |
| 3 | 181.26 | 203.42 | 3.82 | 1.90 |

The target reaches `protocol-ooc: placed and routed at 167 MHz, seeds 1 2 3`.
The cross-clock delays are the largest routed delays between the two clocks
after routing, and they stay under the 8 ns bound that
`constraints/timing_targets.txt` sets for the oscillator crossing, the
tightest of the register crossings.

Cells in synthesis (`synth_ecp5 -nowidelut`, each unit alone):

| Unit | LUT4 | CCU2C | FF | DP16KD |
|---|---|---|---|---|
| `register_protocol` | 553 | 81 | 679 | 1 |
| `register_hub` with four bridges, before the read-modify-write (21d41a8) | 663 | 91 | 940 | 0 |
| `register_hub` with four bridges, read-modify-write with its own old and merged values (480ac74) | 1,128 | 57 | 1,637 | 0 |
| `register_hub` with four bridges, merged into the held answer (5bfa6a9) | 1,004 | 57 | 1,381 | 0 |
| whole wrapper | 1,429 | 138 | 2,721 | 1 |

The reply buffer maps to one DP16KD, which the target checks. The hub grew
by the mask that each bridge stages and holds, the merge on the target side
and the hub's own held request. A CCU2C holds two LUT4, so engine and hub
take about 1,830 LUT4 of the 3,800 that the requirements give the whole
Ethernet unit, MAC and readout included.

## Runs

The first run of the engine missed on every seed, at 106.62, 119.33 and
110.30 MHz. Its worst path started at the engine's address register, ran
through the hub's address-map compares in the same cycle as the request, and
ended in the bridges' ready and staging logic:

```
Info: Max frequency for clock        'clk': 119.33 MHz (FAIL at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source engine.hub_request_address_TRELLIS_FF_Q_10.Q
Info:                          Sink hub.g_bridge[2].bridge.stuck_LUT4_B_Z_LUT4_D_Z_LUT4_C_Z_LUT4_Z.C
```

We removed one path at a time, each time from the report of the previous run.
The hub now registers a request before it decodes it, evaluates the map for
each 256-word page with the page number fixed and selects the page in the next
cycle, and leaves the domain-error answer of a port that is not ready to the
bridge. The engine compares session and sequence numbers and checks the
request's shape in cycles of their own. The length check `12 + 12 × count`
had been mapped to a MULT18X18D, and is now two shifted adds. The hub
registers the ORed answers of the Ethernet-domain bus, and both time-outs
(hub and bridge) are flagged a cycle ahead. Each change costs a cycle per
access or per request and none changes an answer. The engine's development
testbench, which compares every reply byte with `model/regproto.py`, passed
after each step.

| Step | Commit | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| first engine | 73393c7 | 106.62 | 119.33 | 110.30 |
| decode registered, no multiplier | edf1a08 | 129.33 | | |
| numbers compared early, domain error from the bridge | 421c086 | 149.48 | | |
| last access decided early, bus answers registered | a00f271 | 162.92 | 171.61 | 163.67 |
| length and bridge time-out early | acd5579 | 162.26 | 162.52 | 162.00 |
| paged map decode | 0e6cd02 | 164.66 | 159.18 | 172.53 |
| hub time-out early | 97f8978 | 181.65 | 186.05 | 167.45 |
| page select as an if statement for Icarus | 480ac74 | 185.63 | 185.80 | 186.92 |
| merge into the held answer | (not committed) | 171.59 | 165.32 | 180.83 |
| engine register compare in a cycle of its own | 5bfa6a9 | 182.85 | 185.25 | 181.26 |

The step to 480ac74 changed no logic on purpose, and the spread between its
figures and those of 97f8978 (seed 3 moved by 19 MHz) shows how much the
placement alone varies for a unit this small. Merging into the held answer
then missed on seed 2 (165.32 MHz) through the engine's register address
compare, which now has a cycle of its own. The worst path of seed 3 runs from
the hub's local-bus state through its reply selection to `busy` (5.52 ns,
of which 3.93 ns is routing).

## Not checked

The engine has not been placed and routed inside the whole image, because the
top level does not instantiate it yet. The four bridges were timed with one
shared target clock at 167 MHz, not at their own frequencies. The testbench
used for the engine is a development testbench that is not in the repository,
so the committed checks of these units are `make protocol-lint` (lint, the
hub's paged decode against the map for every address, and two planted faults)
and the traces of `make regproto-test`, which exercise the Python model only.
