"""Readout: SECDED pipeline words, accept selection, stores and event records."""

import math
import os
from dataclasses import dataclass, field

from . import STRIPS
from .lane import ECR, L1A

DATA_POSITIONS = [p for p in range(1, 72) if p & (p - 1)][:64]
CROSSING_NS = 1e3 / 40.08
WIRE_OVERHEAD = 74
EVENT_TYPE = 0x01
OVERFLOW_TYPE = 0x02


# SECDED (72,64)
def secded_encode(data):
    check = 0
    for i in range(7):
        bit = 0
        for j, position in enumerate(DATA_POSITIONS):
            if position >> i & 1:
                bit ^= data >> j & 1
        check |= bit << i
    overall = (bin(data).count("1") + bin(check).count("1")) & 1
    return (check | overall << 7) << 64 | data


def secded_decode(word):
    """(data, 'ok' | 'corrected' | 'uncorrectable') of a stored 72-bit word."""
    data = word & (1 << 64) - 1
    stored = word >> 64 & 0x7F
    recomputed = secded_encode(data) >> 64 & 0x7F
    syndrome = stored ^ recomputed
    parity = bin(word).count("1") & 1
    if syndrome == 0 and parity == 0:
        return data, "ok"
    if parity == 1:
        if syndrome in DATA_POSITIONS:
            data ^= 1 << DATA_POSITIONS.index(syndrome)
        return data, "corrected"
    return data, "uncorrectable"


def pack(values, width):
    """Values packed into one integer, the first in the lowest bits."""
    word = 0
    for i, value in enumerate(values):
        word |= (value & (1 << width) - 1) << (i * width)
    return word


def pipeline_words(result):
    """The 25 data words of one crossing in the latency pipeline."""
    raw = pack(result.raw, 6)
    shaped = pack(result.shaped, 10)
    records = pack((result.records + [0] * 16)[:16], 32)
    words = [result.status]
    words += [raw >> 64 * i & (1 << 64) - 1 for i in range(6)]
    words += [shaped >> 64 * i & (1 << 64) - 1 for i in range(10)]
    words += [records >> 64 * i & (1 << 64) - 1 for i in range(8)]
    return words


@dataclass
class ReadoutConfig:
    latency: int = 100
    window_length: int = 4
    window_before: int = 1
    input_readout_mode: bool = False
    lane_mask: int = 0
    veto: int = 0
    slices: int = 512
    descriptors: int = 512
    pauses: list = field(default_factory=list)
    pause_frames: list = field(default_factory=list)

    def check(self):
        if not 1 <= self.window_length <= 8 or not 0 <= self.window_before <= 7:
            raise ValueError("window length 1 to 8, before 0 to 7")
        if self.latency + self.window_before > 1023:
            raise ValueError("READOUT_LATENCY + WINDOW_BEFORE must be at most 1023")
        if not 0 <= self.veto <= 256:
            raise ValueError("READOUT_VETO is 0 to 256")
        for frame in self.pause_frames:
            if len(frame) != 2 or not 0 <= frame[1] <= 0xFFFF:
                raise ValueError("a pause frame is [crossing, quanta] with quanta 0 to 65535")


def pause_intervals(frames):
    """Pause intervals in crossings of pause frames [crossing, quanta]. A
    frame that arrives during a pause restarts it with its own value, and
    zero quanta end it."""
    intervals = []
    for crossing, quanta in sorted(frames):
        end = crossing + math.ceil(quanta * 512 / CROSSING_NS)
        if intervals and intervals[-1][1] > crossing:
            intervals[-1] = (intervals[-1][0], end)
        else:
            intervals.append((crossing, end))
    return [(start, end) for start, end in intervals if end > start]


def bitstream(values, width):
    """Values packed most significant bit first into bytes, zero padded."""
    bits = "".join(format(v & (1 << width) - 1, f"0{width}b") for v in values)
    bits += "0" * (-len(bits) % 8)
    return int(bits, 2).to_bytes(len(bits) // 8, "big") if bits else b""


class ReadoutModel:
    """Selection, stores and records of the readout, one crossing at a time.

    The link sends one record at a time at 1 Gb/s with the wire overhead of
    doc/readout.rst, except during the pause intervals (in crossings) of the
    configuration. A slice is freed when the last event that names it has
    been sent.
    """

    def __init__(self, cfg=None):
        self.cfg = cfg or ReadoutConfig()
        self.cfg.check()
        self.pauses = list(self.cfg.pauses) + pause_intervals(self.cfg.pause_frames)
        self.results = {}
        self.accepts = []
        self.event_counter = 0
        self.veto_left = 0
        self.kept = {}
        self.events = []
        self.sent = []
        self.link_free_at = 0.0
        self.dropped_first = None
        self.dropped_count = 0
        self.dropped_bunch = 0
        self.now = 0

    # accept bookkeeping
    def step(self, result):
        self.now = result.index
        self.results[result.index] = result
        if result.command & ECR:
            self.event_counter = 0
        if result.command & L1A:
            self._accept(result)
            self.event_counter = self.event_counter + 1 & 0xFFFFFF
        leaving = result.index - self.cfg.latency - self.cfg.window_before
        if leaving in self.results:
            self._leave(leaving)
        self._send_until(result.index)

    def _accept(self, result):
        first = result.index - self.cfg.latency - self.cfg.window_before
        if first < 0:
            raise ValueError(f"the L1A of crossing {result.index} reads crossings before the first one")
        in_use = len({c for e in self.events for c in e["crossings"]})
        if in_use + self.cfg.window_length > self.cfg.slices or len(self.events) >= self.cfg.descriptors:
            if self.dropped_count == 0:
                self.dropped_first = self.event_counter
                self.dropped_bunch = result.bunch_counter
            self.dropped_count += 1
            return
        self.events.append(dict(number=self.event_counter, bunch=result.bunch_counter,
                                crossings=list(range(first, first + self.cfg.window_length)),
                                ready=first + self.cfg.window_length - 1 + self.cfg.latency
                                + self.cfg.window_before))

    def _leave(self, crossing):
        wanted = any(crossing in e["crossings"] for e in self.events)
        if not wanted:
            if self.veto_left:
                self.veto_left -= 1
            return
        result = self.results[crossing]
        lanes = []
        for lane in range(32):
            if self.veto_left or self.cfg.lane_mask >> lane & 1:
                continue
            if self.cfg.input_readout_mode or result.lane_error[lane]:
                lanes.append(lane)
        if self.veto_left:
            self.veto_left -= 1
        elif lanes and self.cfg.veto:
            self.veto_left = self.cfg.veto
        self.kept[crossing] = lanes

    # link
    def _paused(self, crossing):
        return any(start <= crossing < end for start, end in self.pauses)

    def _send_until(self, crossing):
        while self.link_free_at <= crossing and not self._paused(crossing):
            if self.dropped_count:
                payload = self.overflow_record()
                self.dropped_count = 0
            elif self.events and self.events[0]["ready"] <= crossing:
                event = self.events.pop(0)
                payload = self.event_record(event)
                for c in event["crossings"]:
                    if not any(c in e["crossings"] for e in self.events):
                        self.kept.pop(c, None)
            else:
                return
            start = max(self.link_free_at, crossing)
            self.sent.append((start, payload))
            self.link_free_at = start + (len(payload) + WIRE_OVERHEAD) * 8 / CROSSING_NS

    def finish(self, crossings=100000):
        end = self.now + crossings
        for c in range(self.now + 1, end):
            leaving = c - self.cfg.latency - self.cfg.window_before
            if leaving in self.results and leaving not in self.kept:
                self._leave(leaving)
            self._send_until(c)
            if not self.events and not self.dropped_count:
                break
        return [payload for _, payload in self.sent]

    # records
    def crossing_block(self, crossing):
        result = self.results[crossing]
        lanes = self.kept.get(crossing, [])
        flags = int(result.error_check) | int(result.timing_flag) << 1
        block = result.bunch_counter.to_bytes(2, "big") + bytes([min(result.total, 255), flags])
        block += (result.lane_error_mask & 0xFFFFFFFF).to_bytes(4, "big")
        block += bytes([result.lane_error_mask >> 32 & 1])
        block += sum(1 << lane for lane in lanes).to_bytes(4, "big") + bytes(3)
        block += bitstream(result.shaped, 10)
        raw = bitstream([result.raw[2 * lane] << 6 | result.raw[2 * lane + 1] for lane in lanes], 12)
        block += raw + bytes(-len(raw) % 4)
        block += b"".join(r.to_bytes(4, "big") for r in result.records[:16])
        return block, bool(lanes), bool(result.timing_flag)

    def event_record(self, event):
        blocks = [self.crossing_block(c) for c in event["crossings"]]
        flags = int(any(b[2] for b in blocks)) | int(any(b[1] for b in blocks)) << 3
        body = b"".join(b[0] for b in blocks)
        first = self.results[event["crossings"][0]]
        header = bytes([EVENT_TYPE, flags, len(event["crossings"]), 0])
        header += event["number"].to_bytes(4, "big") + event["bunch"].to_bytes(2, "big")
        header += (16 + len(body)).to_bytes(2, "big") + (first.error_count & 0xFFFFFFFF).to_bytes(4, "big")
        return header + body

    def overflow_record(self):
        return (bytes([OVERFLOW_TYPE, 0, 0, 0]) + self.dropped_first.to_bytes(4, "big")
                + self.dropped_count.to_bytes(4, "big") + self.dropped_bunch.to_bytes(2, "big") + bytes(2))


def event_size(crossings, lanes_per_crossing, clusters_per_crossing):
    """Bytes of an event record, for the rate arithmetic of doc/readout.rst."""
    block = 16 + STRIPS * 10 // 8
    raw = (12 * lanes_per_crossing + 7) // 8
    raw += -raw % 4
    return 16 + crossings * (block + raw + 4 * clusters_per_crossing)


def expected_records(results, cfg):
    model = ReadoutModel(cfg)
    for result in results:
        model.step(result)
    return model.finish()


def write_records(case, results, outdir):
    """records.hex with the records of the case, and records_all.hex with
    every event as unlimited stores and no pause would send it."""
    cfg = ReadoutConfig(**case.get("readout", {}))
    records = expected_records(results, cfg)
    unlimited = ReadoutConfig(**{**case.get("readout", {}), "slices": 1 << 30, "descriptors": 1 << 30,
                                 "pauses": [], "pause_frames": []})
    every = expected_records(results, unlimited)
    for name, payloads in (("records.hex", records), ("records_all.hex", every)):
        with open(os.path.join(outdir, name), "w") as f:
            for payload in payloads:
                f.write(payload.hex() + "\n")
    return records, every


def main(argv=None):
    import argparse
    from .generate import generate, load_case
    parser = argparse.ArgumentParser(description="expected readout records of a case")
    parser.add_argument("case")
    parser.add_argument("outdir")
    args = parser.parse_args(argv)
    case = load_case(args.case)
    out = generate(case)
    os.makedirs(args.outdir, exist_ok=True)
    records, _ = write_records(case, out["results"], args.outdir)
    with open(os.path.join(args.outdir, "pipeline.hex"), "w") as f:
        for result in out["results"]:
            f.write(" ".join(format(secded_encode(w), "018x") for w in pipeline_words(result)) + "\n")
    kinds = [p[0] for p in records]
    print(f"{args.case}: {kinds.count(EVENT_TYPE)} events, {kinds.count(OVERFLOW_TYPE)} overflow records"
          f" -> {args.outdir}")


if __name__ == "__main__":
    main()
