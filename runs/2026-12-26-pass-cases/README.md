# The crossing passed over on the way back to an earlier anchor: words and events

When a load of the pipeline label moves the read anchor earlier, the frame reader reads late and gets back to the anchor by passing over the first crossing `P` without a command. `P` is never read. On 48c3f1a the first valid word came at `P + 2`, but the shaping (`y[n] = (a[n] + 2 a[n-1] + a[n-2]) / 2`) and the peak test (which takes `y[n-1]` and `y[n+1]`) of `P + 1` to `P + 3` ran with `P` missing, so the first valid words could carry clusters that were not in the data. The events around `P` carried the latency-pipeline entries of `P - 1024`, and crossing `P - 1001` left the pipeline at the missing step and was in no event.

The reader of f6549e8 holds `read_placed` low for the three reads after a passed or repeated label, so valid words resume at `P + 4`. The events are not mended. Reading `P` needs the strip pipeline to take two crossings in the four cycles that a move of two cycles earlier leaves, and every unit shares its logic over the three cycles of a crossing (`doc/lanes.rst`, "Frame store and pipeline read").

Two top-level cases reproduce it. After an ECR at data crossing `N` every crossing up to `N + 3,400` carries a test pulse, and the left `SIDE_CONTROL` is written 0x0806 at `N + 200`, so `P = N + 3,401`. `tb_pass_readout` (seed 91, `N` 12,519) reads out the events of L1As at `P - 3` to `P - 1` and `P + 995` to `P + 1,004` with `READOUT_LATENCY` 1000 and `READOUT_WINDOW` 0x0104, and writes `ERROR_CLEAR` at crossing 14,599 once the left side is aligned, because the realigning side counts errors that the model does not see. `tb_pass_words` (seed 92, `N` 12,531) checks the words and `EVENT_COUNTER` only.

## Result

`make -k -j4 tb-smoke tb-negative` on 324e959 (RTL of f6549e8), and the two cases on a build of the same testbench with the `frame_reader.sv` of 48c3f1a:

| Case | RTL | First valid word | Words | Events | Verdict |
|---|---|---|---|---|---|
| `tb_pass_readout` | 48c3f1a | `P + 2` (15,922) | 14,001 compared, `P + 2` and `P + 3` differ | 10 of 15 differ, `EVENT_COUNTER` 15 | fail |
| `tb_pass_readout` | f6549e8 | `P + 4` (15,924) | 13,999 compared, 0 mismatches | the same 10 of 15 differ, `EVENT_COUNTER` 15 | fail, listed |
| `tb_pass_words` | 48c3f1a | `P + 2` (15,934) | 13,858 compared, 2 mismatches | `EVENT_COUNTER` 15 | fail |
| `tb_pass_words` | f6549e8 | `P + 4` (15,936) | 13,856 compared, 0 mismatches | `EVENT_COUNTER` 15 | pass |

```
48c3f1a  997579.8 ns ERROR crossing 15934: got v1 o0 n2 bc98 c0=b0010 c1=30008 c2=00000 crc=053
48c3f1a  compared 13858 of 16940 comparable words, 2 mismatches, 15099 valid and 3082 invalid words received
f6549e8  first valid word at the new boundary that of crossing 15936, 78.4 us after the write
f6549e8  compared 13856 of 16940 comparable words, 0 mismatches, 15097 valid and 3084 invalid words received
f6549e8  label 8 passed over, crossing 15920 by its label
f6549e8  ERROR readout record 2 (type 01, event 2): ... block 3 (bunch 135): bunch counter 136, 0 clusters (expected 1), shaped samples of 15 strips, ...
f6549e8  ERROR readout record 8 (type 01, event 8): ... block 3 (bunch 212): bunch counter 112, 4 clusters (expected 1), shaped samples of 22 strips, ...
```

The differing events on both RTLs: those of the L1As at `P - 3` to `P - 1` lack crossing `P - 1001` (bunch 135) and carry the next crossings' blocks in its place; the four whose window holds `P` carry the entries of `P - 1024` (bunch 112 for 212); the blocks of `P + 1` and `P + 2` have other shaped samples (15 strips each) and records, and `P + 3` has 2 clusters for 0. The two control events and those of the L1As at `P + 995` to `P + 997` match the model. The smoke run ended with "35 passed, 0 failed" and `tb_pass_readout` as its one listed failure, and `tb-negative` caught its five faults.

`make frame-reader-unit-test` has a gap check: after a passed label, a `read_jump` or a restart, the next three reads are not placed, and the fourth at the anchor is. On 48c3f1a's reader it fails 45 of 48 runs (seeds 1 to 8), for example "read 2 after a passed label placed, label 0". On f6549e8's reader it passes on seeds 1 to 30. A copy of the reader that holds back four reads fails it with "read 4 after a passed label not placed".

## What failed or was not done

- `tb_pass_readout` stays a listed failure: the passed crossing is not read, so events that hold it, or that needed the crossing leaving the pipeline at its step, differ from the model.
- The long and monitoring cases, `tb-icarus` and the coverage run were not repeated on f6549e8.
