# Lost bunch clock with the Ethernet host

`tb_lost_clock` passed before the lane work was merged and failed after the merge into the design with readout, Ethernet and monitoring, with the testbench now driving registers through the Ethernet host. Both runs below used `make build/tb/cases/tb_lost_clock/sim.log` (the second with `TB_BUILD=build/tb_fix`) on the same RTL as e85db80.

## Cause

Two valid words came out with a cluster missing, shortly before the testbench reported the sweeps as started:

```
 725898.2 ns ERROR crossing 7951: got v1 o0 n0 bc31 c0=00000 c1=00000 c2=00000 crc=0c3
 725898.2 ns       expected v1 o0 n1 bc31 c0=5dc11 c1=00000 c2=00000 crc=33a
 727045.9 ns ERROR crossing 7997: got v1 o0 n0 bc29 c0=00000 c1=00000 c2=00000 crc=097
 729589.8 ns every lane of both sides told to sweep, 175.1 us after the return
```

The sweeps are started by a read and a write of `LEFT_SIDE_CONTROL` and then of `RIGHT_SIDE_CONTROL`. The register stand-in answered these within a few cycles, while over Ethernet each access takes about 2 µs. The left side began to sweep at its own write and zeroed its strips, and the words stayed valid until the right side was told, because only the retrain of the timing lane takes the counter out of synchronization. The testbench took the sweep crossings out of the comparison only at its next poll, after all four accesses, so the words in between were compared.

Before the merge the same gap existed but was harmless. With the faster poll the sweeps started at 140.2 µs, before the valid bit had come back after the pull-in, so every word of the gap was invalid. With the Ethernet host the first valid word comes at 161.0 µs and the sweeps start at 175.1 µs.

The RTL follows the valid-bit rule. A strip lane that sweeps after it has locked once leaves the words valid with its strips zeroed, as errored data is zeroed on the trigger path. After the lost clock every lane had locked from its last good tap before the testbench ordered the sweeps. The clock supervisor's 1 µs hold ahead of a commanded PLL reset plays no part here, because a lost clock does not go through `relock_request`.

## Fix

The testbench now clears the comparison flags for the next 4,000 crossings, starting two frames back, before its first access to `LEFT_SIDE_CONTROL`. It also counts the polls during the sweeps that see the valid bit. The specification states the rule for sweeps after the first lock, the timing lane included.

```
 729589.8 ns every lane of both sides told to sweep, 175.1 us after the return
1367249.4 ns every lane locked again after its sweep, 812.7 us after the return
recovery: valid bit set in 10 of 30 polls during the sweeps
compared 5499 of 12749 comparable words, 0 mismatches, 18309 valid and 23126 invalid words received, 7250 invalid in the data
latency 424.9 to 424.9 ns, 17.031 to 17.031 crossings, from the earliest input lane
tb_top: PASS build/tb_fix/cases/tb_lost_clock
```

| Item | Before | After |
|---|---|---|
| `tb_lost_clock` | fails, 2 mismatches | passes |
| words compared | 5,788 | 5,499 |
| first valid word after the return | 161.0 µs | 161.0 µs |
| every lane locked after the sweeps | 812.7 µs | 812.7 µs |
| latency | 17.031 crossings | 17.031 crossings |
| `make -j2 tb-smoke` | not run | 18 passed |

## Not checked

`tb_lost_clock_relock` and the rest of `make tb-long` were not run. The lane poll that ends the recovery comes only about every 100 µs, so the 812.7 µs is an upper bound on the end of the sweeps. The order in which the right side served its lanes was not logged, so the time at which the valid bit came back during the sweeps is known only from the 10 of 30 polls.
