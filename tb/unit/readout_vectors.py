#!/usr/bin/env python3
"""Crossings, register actions and expected records for readout_unit_tb."""

import argparse
import dataclasses
import json
import os
import random
import sys
import tempfile

try:
    from stripmodel.generate import generate, load_case
    from stripmodel.lane import L1A
    from stripmodel.readout import ReadoutConfig, ReadoutModel
except ImportError as error:
    sys.exit(f"readout_vectors: reference model not importable ({error}), run with PYTHONPATH=model")

# registers
READOUT_CONTROL = 0x0300
READOUT_LATENCY = 0x0301
READOUT_WINDOW = 0x0302
LANE_MASK = 0x0303
READOUT_VETO = 0x0304
SECDED_CORRECTED = 0x0305
SECDED_UNCORRECTABLE = 0x0306
EVENTS_SENT = 0x0307
ACCEPTS_DROPPED = 0x0308
STORE_OCCUPANCY = 0x0309
SECDED_INJECT = 0x030A

# testbench settings a case may give under "testbench"
SETTINGS = {
    "shaped_delay": 9,        # cycles from read_strobe to shaped_strobe, as trigger_pipeline
    "record_delay": 17,       # cycles from shaped_strobe to record_strobe
    "ready_percent": 70,      # record_ready high in this share of Ethernet cycles
    "seed": 1,
    "stall": [],              # [first, last + 1] crossings with record_ready low
    "disabled": [],           # [first, last + 1] crossings with readout disabled
    "pipeline_reset": [],     # [crossing, crossings in reset]
    "ethernet_reset": [],     # [crossing, Ethernet cycles in reset]
    "inject": [],             # {"crossing", "value", "kind": "corrected" | "uncorrectable"}
    "writes": [],             # {"crossing", "address", "data"}, crossing null at the end
    "reads": [],              # {"crossing", "address", "data", "mask"}
    "overflow_merge": False,  # consecutive overflow records compared by their sum
    "handoff": 0,             # accepts that must be dropped in an overflow hand-off cycle
}

# A reset may lose the events that became ready up to LOSS_BEFORE crossings
# before it, since they can still wait in the stores or the record FIFO, and
# after an Ethernet reset also those ready up to LOSS_AFTER crossings later,
# which can meet the reset in the builder.
LOSS_BEFORE = 200
LOSS_AFTER = 40

# slot of the checks made once every record is in
END = 99999999

# word kinds for the flag checks of the testbench
PLAIN, HEADER, BLOCK = 0, 1, 2

# Corrected and uncorrectable flags may land on either side of the crossing
# the injection was aimed at, so their bits are compared by the testbench's
# own rule: header bits 2:1 and block bits 3:2.
HEADER_SECDED_BITS = 0x06 << 16
BLOCK_SECDED_BITS = 0x0C


class TracedModel(ReadoutModel):
    """The readout model, noting the ready crossing of every record it sends."""

    def __init__(self, cfg):
        super().__init__(cfg)
        self.ready = []
        self.accepted = []

    def event_record(self, event):
        self.ready.append(event["ready"])
        self.accepted.append(event["crossings"][0] + self.cfg.latency + self.cfg.window_before)
        return super().event_record(event)

    def overflow_record(self):
        self.ready.append(self.now)
        self.accepted.append(None)
        return super().overflow_record()


def load(path):
    with open(path) as f:
        given = json.load(f)
    readout = given.pop("readout", {})
    bench = given.get("testbench", {})
    unknown = set(bench) - set(SETTINGS)
    if unknown:
        raise ValueError(f"{path}: unknown testbench keys {sorted(unknown)}")
    given["testbench"] = {}

    # load_case knows no readout key, so the rest goes through it from a copy
    with tempfile.TemporaryDirectory() as folder:
        copy = os.path.join(folder, os.path.basename(path))
        with open(copy, "w") as f:
            json.dump(given, f)
        case = load_case(copy)
    return case, readout, {**SETTINGS, **bench}


def run_model(results, readout, first=0):
    """Records of one reset-free run of crossings, with their ready crossings."""
    shifted = [dataclasses.replace(r, index=r.index - first) for r in results]
    model = TracedModel(ReadoutConfig(**readout))
    try:
        for result in shifted:
            model.step(result)
        records = model.finish()
    except KeyError as error:
        raise ValueError(f"an accept window reaches crossing {int(str(error)) + first}, "
                         "outside its reset-free run") from None
    dropped = sum(int.from_bytes(p[8:12], "big") for p in records if p[0] == 2)
    accepted = [None if a is None else a + first for a in model.accepted]
    return records, [r + first for r in model.ready], accepted, dropped


def stalled_order(records, ready, stall_start):
    """Records in the order the unit sends them after a stall of record_ready.

    The model holds every record during the stall. The unit starts building
    the first event that becomes ready and pushes its first words into the
    record FIFO, where the stall holds them. That event must be finished
    before anything else can follow, so it leaves ahead of the overflow
    records that the model sends first.
    """
    records, ready = list(records), list(ready)
    for i in range(1, len(records)):
        if records[i][0] == 1 and records[i - 1][0] == 2 and ready[i] >= stall_start:
            first = i
            while first > 0 and records[first - 1][0] == 2:
                first -= 1
            records.insert(first, records.pop(i))
            ready.insert(first, ready.pop(i))
            break
    return records, ready


def merged_overflow(records, ready):
    """Each run of consecutive overflow records as one record with the first
    accept and bunch counter of the run and the sum of its counts."""
    merged, merged_ready = [], []
    for payload, at in zip(records, ready):
        if payload[0] == 2 and merged and merged[-1][0] == 2:
            count = int.from_bytes(merged[-1][8:12], "big") + int.from_bytes(payload[8:12], "big")
            merged[-1] = merged[-1][:8] + count.to_bytes(4, "big") + merged[-1][12:]
        else:
            merged.append(payload)
            merged_ready.append(at)
    return merged, merged_ready


def record_words(payload):
    if len(payload) % 4:
        raise ValueError("record is not a whole number of words")
    return [int.from_bytes(payload[i:i + 4], "big") for i in range(0, len(payload), 4)]


def word_kinds(payload):
    """(mask, kind) of every word; block flags are masked where SECDED may set them."""
    words = record_words(payload)
    kinds = [[0xFFFFFFFF, PLAIN] for _ in words]
    if payload[0] != 1:
        return kinds
    kinds[0] = [0xFFFFFFFF & ~HEADER_SECDED_BITS, HEADER]
    offset = 16
    while offset < len(payload):
        kinds[offset // 4] = [0xFFFFFFFF & ~BLOCK_SECDED_BITS, BLOCK]
        lanes = bin(int.from_bytes(payload[offset + 9:offset + 13], "big")).count("1")
        raw = (12 * lanes + 7) // 8
        raw += -raw % 4
        offset += 96 + raw + 4 * min(payload[offset + 2], 16)
    if offset != len(payload):
        raise ValueError("crossing blocks do not fill the record")
    return kinds


def hex_field(value, bits):
    return format(value, f"0{(bits + 3) // 4}x")


def pack(values, width):
    word = 0
    for i, value in enumerate(values):
        word |= (value & (1 << width) - 1) << (i * width)
    return word


def crossing_line(r):
    records = pack((r.records + [0] * 16)[:16], 32)
    fields = [
        str(r.index),
        hex_field(pack(r.raw, 6), 384),
        hex_field(r.lane_error_mask & 0xFFFFFFFF, 32),
        str(int(r.lane_error[32])),
        hex_field(r.command, 4),
        str(int(r.timing_flag)),
        hex_field(r.bunch_counter, 12),
        str(int(r.error_check)),
        hex_field(r.error_count & 0xFFFFFFFF, 32),
        hex_field(pack(r.shaped, 10), 640),
        hex_field(min(r.total, 63), 6),
        hex_field(records, 512),
    ]
    return " ".join(fields)


def configuration(readout):
    cfg = ReadoutConfig(**readout)
    cfg.check()
    control = 1 | int(cfg.input_readout_mode) << 1
    return [(READOUT_LATENCY, cfg.latency),
            (READOUT_WINDOW, cfg.window_length | cfg.window_before << 8),
            (LANE_MASK, cfg.lane_mask),
            (READOUT_VETO, cfg.veto),
            (READOUT_CONTROL, control)]


def build(case, readout, bench, outdir):
    out = generate(case)
    results = out["results"]
    cfg = ReadoutConfig(**readout)
    if bench["stall"] and not cfg.pauses:
        readout = {**readout, "pauses": [list(bench["stall"])]}
    idle = cfg.latency + cfg.window_before + cfg.window_length + 8
    actions = []
    expected = []   # (payload, lossable)
    corrected = uncorrectable = 0
    driven = list(results)

    # resets
    if bench["pipeline_reset"] and bench["ethernet_reset"]:
        raise ValueError("one reset per case, so each is seen alone")
    if bench["pipeline_reset"]:
        start, length = bench["pipeline_reset"]
        before, ready_before, _, _ = run_model(results[:start], readout)
        after, _, _, dropped_after = run_model(results[start + length:], readout, first=start + length)
        expected += [(p, ready >= start - LOSS_BEFORE) for p, ready in zip(before, ready_before)]
        expected += [(p, False) for p in after]
        dropped = dropped_after
        driven = results[:start] + results[start + length:]
        actions.append((start, f"pipeline_reset {3 * length:x} {cfg.latency:x}"))
    else:
        records, ready, accepted, dropped = run_model(results, readout)

        # Accepts while readout is disabled take their numbers and nothing else
        if bench["disabled"]:
            first, last = bench["disabled"]
            kept = [a is None or not first <= a < last for a in accepted]
            records = [p for p, k in zip(records, kept) if k]
            ready = [r for r, k in zip(ready, kept) if k]
            control = 1 | int(cfg.input_readout_mode) << 1
            actions.append((first, f"write {READOUT_CONTROL:04x} {control & ~1:08x}"))
            actions.append((last, f"write {READOUT_CONTROL:04x} {control:08x}"))

        if bench["stall"]:
            records, ready = stalled_order(records, ready, bench["stall"][0])
        if bench["overflow_merge"]:
            records, ready = merged_overflow(records, ready)
        lost = range(0)
        if bench["ethernet_reset"]:
            start, cycles = bench["ethernet_reset"]
            lost = range(start - LOSS_BEFORE, start + LOSS_AFTER)
            actions.append((start, f"ethernet_reset {cycles:x}"))
        expected += [(p, ready_at in lost) for p, ready_at in zip(records, ready)]

    # stall of record_ready
    if bench["stall"]:
        first, last = bench["stall"]
        actions.append((first, f"stall {last - first:x}"))

    # Configuration. The registers must keep their values over a pipeline
    # reset, which the read in the first cycle after it checks. They are
    # written again afterwards, so that the records are compared whatever the
    # outcome of that check.
    for address, data in configuration(readout):
        actions.append((-1, f"write {address:04x} {data:08x}"))
    if bench["pipeline_reset"]:
        start, length = bench["pipeline_reset"]
        for address, data in configuration(readout):
            actions.append((start + length, f"write {address:04x} {data:08x}"))

    # SECDED error injection
    for entry in bench["inject"]:
        actions.append((entry["crossing"], f"write {SECDED_INJECT:04x} {int(str(entry['value']), 0):08x}"))
        corrected += entry["kind"] == "corrected"
        uncorrectable += entry["kind"] == "uncorrectable"

    # Final checks once every record is in: counters, then the answers to
    # a read-only write, an unmapped address of the block and foreign addresses.
    final = [f"read {SECDED_CORRECTED:04x} {corrected:08x} ffffffff",
             f"read {SECDED_UNCORRECTABLE:04x} {uncorrectable:08x} ffffffff",
             f"read {ACCEPTS_DROPPED:04x} {dropped:08x} ffffffff",
             f"read {STORE_OCCUPANCY:04x} 00000000 03ff03ff",
             f"read {READOUT_LATENCY:04x} {cfg.latency:08x} ffffffff",
             f"refused {SECDED_CORRECTED:04x}",
             "refused 03ff",
             f"silent {EVENTS_SENT:04x}",
             "silent 0200",
             "silent 0500"]
    actions += [(None, f) for f in final]

    # the case's own accesses at the end come after these
    for entry in bench["writes"]:
        actions.append((entry["crossing"], f"write {int(str(entry['address']), 0):04x} "
                                           f"{int(str(entry['data']), 0):08x}"))

    for entry in bench["reads"]:
        mask = int(str(entry.get("mask", "0xffffffff")), 0)
        actions.append((entry["crossing"], f"read {int(str(entry['address']), 0):04x} "
                                           f"{int(str(entry['data']), 0):08x} {mask:08x}"))

    # write
    os.makedirs(outdir, exist_ok=True)
    slot_of = {}
    for slot, r in enumerate(driven):
        slot_of.setdefault(r.index, slot)
    with open(os.path.join(outdir, "crossings.hex"), "w") as f:
        for r in driven:
            f.write(crossing_line(r) + "\n")
        last = driven[-1]
        bunch = last.bunch_counter
        for n in range(idle):
            bunch = 0 if bunch + 1 >= case["config"].get("orbit_length", 3564) else bunch + 1
            blank = dataclasses.replace(last, index=last.index + n + 1, raw=[0] * 64, shaped=[0] * 64,
                                        lane_error=[False] * 33, error_check=False, command=0,
                                        timing_flag=False, bunch_counter=bunch, total=0, records=[])
            f.write(crossing_line(blank) + "\n")

    def slot(crossing):
        if crossing is None:
            return END
        if crossing < 0:
            return -1
        later = [s for c, s in slot_of.items() if c >= crossing]
        return min(later) if later else len(driven)

    # Python's sort is stable, so the configuration keeps its order. Every
    # line gets all five fields, because Verilator's $sscanf reports a short
    # line as the end of the input.
    lines = sorted(((slot(c), text) for c, text in actions), key=lambda line: line[0])
    with open(os.path.join(outdir, "actions.txt"), "w") as f:
        for where, text in lines:
            fields = text.split() + ["0"] * (4 - len(text.split()))
            f.write(f"{where} {' '.join(fields)}\n")

    with open(os.path.join(outdir, "records.hex"), "w") as f:
        for payload, _ in expected:
            f.write(payload.hex() + "\n")

    with open(os.path.join(outdir, "expected.txt"), "w") as f:
        for number, (payload, lossable) in enumerate(expected):
            words = record_words(payload)
            for i, (word, (mask, kind)) in enumerate(zip(words, word_kinds(payload))):
                f.write(f"{number} {word:08x} {mask:08x} {kind} {int(i == len(words) - 1)} {int(lossable)}\n")

    with open(os.path.join(outdir, "tb.args"), "w") as f:
        f.write(f"+shaped_delay={bench['shaped_delay']} +record_delay={bench['record_delay']} "
                f"+ready_percent={bench['ready_percent']} +seed={bench['seed']} "
                f"+corrected={corrected} +uncorrectable={uncorrectable} +handoff_min={bench['handoff']}"
                f"{' +merge_overflow' if bench['overflow_merge'] else ''}\n")

    kinds = [p[0] for p, _ in expected]
    return dict(case=case["name"], crossings=len(driven), events=kinds.count(1), overflow=kinds.count(2),
                lossable=sum(l for _, l in expected), dropped=dropped,
                full_crossings=sum(r.total >= 16 for r in results),
                errored_crossings=sum(r.error_check for r in results),
                l1a=sum(bool(r.command & L1A) for r in results))


def corrupt(outdir, seed):
    """Copy of expected.txt with one bit flipped in one compared word of a record
    that must arrive, and the number of that record."""
    with open(os.path.join(outdir, "expected.txt")) as f:
        lines = f.read().splitlines()
    rng = random.Random(seed)
    candidates = [i for i, line in enumerate(lines) if line.split()[5] == "0"]
    if not candidates:
        raise ValueError("no record that must arrive")
    index = rng.choice(candidates)
    fields = lines[index].split()
    mask = int(fields[2], 16)
    bits = [b for b in range(32) if mask >> b & 1]
    fields[1] = format(int(fields[1], 16) ^ 1 << rng.choice(bits), "08x")
    lines[index] = " ".join(fields)
    with open(os.path.join(outdir, "expected_bad.txt"), "w") as f:
        f.write("\n".join(lines) + "\n")
    with open(os.path.join(outdir, "corrupted_record.txt"), "w") as f:
        f.write(fields[0] + "\n")
    return index


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case")
    parser.add_argument("outdir")
    parser.add_argument("--corrupt", action="store_true", help="also write expected_bad.txt")
    args = parser.parse_args(argv)
    case, readout, bench = load(args.case)
    summary = build(case, readout, bench, args.outdir)
    if args.corrupt:
        summary["corrupted_line"] = corrupt(args.outdir, bench["seed"]) + 1
    print(f"readout_vectors: {json.dumps(summary)}")


if __name__ == "__main__":
    main()
