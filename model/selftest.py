#!/usr/bin/env python3
"""Known answers and consistency checks of the reference model."""

import argparse
import json
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__))))

from stripmodel import clusters, conditioning, generate, lane, pipeline, trigger  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


# lane words

@check
def crc4_example():
    payloads = [5 << 6 | 0, 0, 63 << 6 | 1, 12 << 6 | 34]
    crc = lane.crc4(lane.frame_bits(payloads))
    expect(crc == 0b0100, f"CRC-4 of the example frame is {crc:04b}, not 0100")
    words = lane.encode_frame(payloads, 0)
    expect([w & 1 for w in words] == [0, 1, 0, 0], "C bits of the example frame")
    expect(lane.crc4(0) == 0, "CRC-4 of a zero frame")


@check
def crc_tables_match_shift_register():
    rng = random.Random(1)
    for _ in range(300):
        value = rng.getrandbits(48)
        expect(lane.crc4(value) == lane.crc_bits(value, 48, lane.CRC4_POLY, 4), f"CRC-4 of {value:x}")
        value = rng.getrandbits(74)
        expect(trigger.crc10(value) == lane.crc_bits(value, 74, trigger.CRC10_POLY, 10),
               f"CRC-10 of {value:x}")


@check
def frame_round_trip_and_single_flips():
    rng = random.Random(2)
    for _ in range(100):
        frame = rng.randrange(3)
        payloads = [rng.getrandbits(12) for _ in range(4)]
        words = lane.encode_frame(payloads, frame)
        expect(lane.check_frame(words, frame), "encoded frame fails its own check")
        expect(all((w >> 2) == p for w, p in zip(words, payloads)), "payload moved")
        expect(not lane.check_frame(words, (frame + 1) % 3), "frame accepted with the wrong A pattern")
        for i in range(4):
            for bit in range(14):
                bad = list(words)
                bad[i] ^= 1 << bit
                expect(not lane.check_frame(bad, frame), f"flip of word {i} bit {bit} passes")


@check
def a_pattern_and_gray_code():
    patterns = ["".join(str(lane.a_bit(4 * f + i)) for i in range(4)) for f in range(3)]
    expect(patterns == ["1000", "1100", "1110"], f"A patterns {patterns}")
    codes = [lane.gray12(n) for n in range(12)]
    expect(len(set(codes)) == 12 and max(codes) < 16, "Gray codes not distinct 4-bit values")
    for n in range(12):
        expect(bin(codes[n] ^ codes[(n + 1) % 12]).count("1") == 1, f"Gray step {n} to {n + 1}")


@check
def lane_arrays_match_frame_functions():
    rng = np.random.default_rng(3)
    raw = rng.integers(0, 64, (48, 64))
    command = rng.integers(0, 16, 48)
    words = lane.encode_lanes(raw, command)
    flipped = words.copy()
    flipped[rng.integers(0, 48, 20), rng.integers(0, 33, 20)] ^= 1 << int(rng.integers(0, 14))
    received, lane_error, decoded, trusted = lane.decode_lanes(flipped)
    for n in range(0, 48, 4):
        for l in range(33):
            good = lane.check_frame([int(w) for w in flipped[n:n + 4, l]], (n // 4) % 3)
            expect(good == (not lane_error[n, l]), f"frame at {n} lane {l}")
    clean = lane.decode_lanes(words)
    expect((clean[0] == raw).all() and not clean[1].any() and (clean[2] == command).all(),
           "clean round trip")
    for n in range(48):
        if not lane_error[n, 32]:
            expect(int(decoded[n]) == lane.majority(int(flipped[n, 32] >> 2) & 0xFFF)[0], "majority")


@check
def timing_majority():
    for command in range(16):
        payload = lane.timing_payload(command >> 3 & 1, command >> 2 & 1, command >> 1 & 1, command & 1)
        expect(lane.majority(payload) == (command, True), f"command {command:x}")
        for bit in range(12):
            expect(lane.majority(payload ^ 1 << bit) == (command, False), f"command {command:x} bit {bit}")


# conditioning

@check
def reciprocal_table():
    expect(list(conditioning.R_TABLE[1:]) == [round(65536 / n) for n in range(1, 17)], "R table")


@check
def common_mode_skips_errored_strips():
    d = [10] * 8 + [-10] * 8
    err = [False] * 8 + [True] * 8
    m = conditioning.common_mode(d, err, True)
    expect(m == 10, f"common mode {m} with errored strips, expected 10")
    expect(conditioning.common_mode(d, [False] * 16, True) == 0, "common mode of all strips")
    expect(conditioning.common_mode(d, [True] * 16, True) == 0, "common mode without good strips")
    expect(conditioning.common_mode(d, err, False) == 0, "common mode disabled")
    expect(conditioning.common_mode([-1] + [0] * 15, [False] * 16, True) == -1, "floor of a negative mean")
    cfg = pipeline.Config()
    a = conditioning.condition([40] * 64, [False] * 60 + [True] * 4, cfg)
    # 12 good strips: 480 x 5461 >> 16 is 39, one below the true mean
    expect(a[:48] == [0] * 48 and a[48:60] == [1] * 12 and a[60:] == [0] * 4, "flat boards")


@check
def shaping_and_peak_timing():
    shaped = [conditioning.shape(*a) for a in ((10, 20, 30), (-5, 0, 0), (-1, 1, 0), (502, 502, 502), (503, 503, 503))]
    expect(shaped == [40, 0, 0, 1004, 1006], f"shape() gives {shaped}")
    expect(conditioning.shape(900, 900, 0) == 1023, "shape() clamps at 1023")
    cfg = pipeline.Config(pedestal=[10] * 64, cm_enable=False)
    model = pipeline.TriggerModel(cfg)
    samples = [0, 10, 30, 20, 5, 0, 0]
    results = []
    for n, amplitude in enumerate(samples):
        raw = [10] * 64
        raw[5] = 10 + amplitude
        done = model.step(raw, [False] * 33, lane.BCR if n == 0 else 0)
        if done:
            results.append(done)
    results.append(model.finish())
    # a = 0 10 30 20 5, so y = 0 5 25 45 37 15 2
    expect([r.shaped[5] for r in results] == [0, 5, 25, 45, 37, 15, 2], "shaped samples")
    expect([r.total for r in results] == [0, 0, 0, 1, 0, 0, 0], "hit must be in crossing 3 only")
    expect(results[3].records == [clusters.record(clusters.Cluster(5, 5, 45, 0))], "record of the hit")
    expect([r.bunch_counter for r in results] == list(range(7)), "bunch counter")


@check
def counter_errors_and_status():
    cfg = pipeline.Config(orbit_length=24)
    model = pipeline.TriggerModel(cfg)
    errors = {5: [3], 6: [32], 30: [0, 31]}
    results = []
    for n in range(60):
        flags = [False] * 33
        for l in errors.get(n, []):
            flags[l] = True
        done = model.step([0] * 64, flags, lane.BCR if n in (0, 24, 36) else 0, n == 7)
        if done:
            results.append(done)
    results.append(model.finish())
    counters = [r.bunch_counter for r in results]
    expect(counters[23] == 23 and counters[24] == 0 and counters[35] == 11 and counters[36] == 0,
           "BCR clears the counter")
    expect(counters[59] == 23 and counters[48] == 12, "counter wraps after ORBIT_LENGTH - 1")
    expect([r.error_count for r in results][4:8] == [0, 1, 2, 2] and results[-1].error_count == 3,
           "error count")
    status = results[30].status
    expect(status & 0xFFF == 6 and status >> 12 & (1 << 33) - 1 == 1 | 1 << 31, "status counter and flags")
    expect(status >> 45 & 3 == 1 and status >> 53 == 3 and results[7].status >> 46 & 1, "status flags")


# clusters

def q_with(charges):
    q = [0] * 64
    for s, v in charges.items():
        q[s] = v
    return q


@check
def centroid_examples():
    c = clusters.find_clusters(q_with({20: 10, 21: 30, 22: 10}))[0]
    expect((c.charge, c.moment, clusters.centroid(c)) == (50, 50, 336), "centroid example")
    c = clusters.find_clusters(q_with({20: 10, 21: 30, 22: 20}))[0]
    expect(clusters.centroid(c) == 339, f"half-up rounding gives {clusters.centroid(c)}, not 339")


@check
def five_clusters_in_bank_zero():
    q = q_with({0: 25, 2: 25, 4: 25, 6: 25, 10: 90})
    found = clusters.find_clusters(q)
    kept = clusters.sort_clusters(found[:clusters.MAX_KEPT])
    expect(len(found) == 5 and kept[0].first == 10, "strip 10 must lead")
    expect([c.first for c in kept] == [10, 0, 2, 4, 6], "ties go to the lower strip")


@check
def bank_edges_and_full_plane():
    found = clusters.find_clusters(q_with({15: 30, 16: 30, 31: 20, 32: 20, 33: 20}))
    expect([(c.first, c.last) for c in found] == [(15, 16), (31, 33)], "bank-edge merge")
    whole = clusters.find_clusters([100] * 64)
    expect(len(whole) == 1 and whole[0].width == 64, "64-strip cluster")
    c = whole[0]
    expect(clusters.record(c) & 0x3F == 63, "width field of 64 strips")
    expect(clusters.cluster_field(c) & 0x3FF == 255 << 2 | 3, "charge saturation and width code")
    expect(clusters.centroid(c) == 16 * 31 + 8, "centroid of a flat plane")
    expect([clusters.width_code(w) for w in (1, 2, 3, 4, 5, 64)] == [0, 1, 2, 2, 3, 3], "width codes")


@check
def trigger_word_layout():
    expect(trigger.trigger_word(False, True, 5, 9, [1, 2, 3]) == 0, "invalid word must be zero")
    many = clusters.find_clusters([50 if s % 2 == 0 else 0 for s in range(64)])
    expect(len(many) == 32, "32 clusters")
    fields = [clusters.cluster_field(c) for c in clusters.sort_clusters(many[:16])[:3]]
    word = trigger.trigger_word(True, len(many) > 16, len(many), 200, fields)
    expect(word >> 83 == 1 and word >> 82 & 1 == 1 and word >> 77 & 31 == 31, "valid, overflow, count")
    expect(word >> 70 & 0x7F == 200 & 0x7F, "crossing number is the low 7 bits")
    expect(word >> 50 & 0xFFFFF == fields[0] and word >> 10 & 0xFFFFF == fields[2], "field positions")
    expect(lane.crc_bits(word, 84, trigger.CRC10_POLY, 10) == 0, "CRC-10 remainder over the word")
    joined = 0
    for w in trigger.lane_words(word):
        joined = joined << 14 | w
    expect(joined == word, "output lane words")


# generator

@check
def generator_is_deterministic():
    case = generate.load_case(os.path.join(CASES, "smoke.json"))
    first = generate.generate(case)
    second = generate.generate(case)
    expect((first["words"] == second["words"]).all(), "lane words differ between runs")
    expect([r.word for r in first["results"]] == [r.word for r in second["results"]], "words differ")


@check
def command_ranges():
    listed = generate.crossing_list([3, [5, 8], 10], 12)
    expect(listed == [3, 5, 6, 7, 8, 10], f"crossing list {listed}")
    for bad in ([[8, 5]], [[5, 6, 7]], [[10, 12]]):
        try:
            generate.crossing_list(bad, 12)
        except ValueError:
            continue
        raise AssertionError(f"crossing list {bad} accepted")


@check
def generated_cases_cover_the_plan():
    case = generate.load_case(os.path.join(CASES, "mixed.json"))
    s = generate.summary(generate.generate(case))
    expect(s["most_clusters"] == 32, "a crossing with 32 clusters")
    expect(any(n for n in s["overflow_crossings"]), "overflow crossings")
    expect(s["bank_edge_clusters"] >= 3, "bank-edge clusters")
    expect(s["late_bank_winner_crossings"], "largest cluster fifth in its bank")
    expect(any(sorted(lanes)[:4] == [0, 2, 4, 6] for _, lanes in s["errored_frames"]),
           "four lanes of board 0 in one frame")
    expect(len(s["errored_frames"]) >= 8, "errored frames")
    expect(set(s["untrusted_crossings"]) & set(s["l1a"]), "untrusted crossings during L1A")
    expect(any(b - a == 1 for a, b in zip(s["l1a"], s["l1a"][1:])), "back-to-back L1A")
    expect(len(s["bcr"]) >= 4 and s["orbit_length"] > 128, "BCR over several long orbits")
    wide = generate.summary(generate.generate(generate.load_case(os.path.join(CASES, "wide.json"))))
    expect(wide["widest_cluster"] == 64, "64-strip cluster")


PLANTS = {
    "crc4": lambda: setattr(lane, "crc4", (lambda old: lambda bits: old(bits) ^ 1)(lane.crc4)),
    "common-mode": lambda: setattr(conditioning, "common_mode", lambda d, err, on: (
        sum(d) * conditioning.R_TABLE[len(d)] >> 16) if on else 0),
    "centroid": lambda: setattr(clusters, "centroid", lambda c: 16 * c.first + 16 * c.moment // c.charge),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plant", choices=sorted(PLANTS), help="break the model on purpose")
    args = parser.parse_args()
    if args.plant:
        PLANTS[args.plant]()
    failed = 0
    for function in CHECKS:
        try:
            function()
            print(f"ok    {function.__name__}")
        except Exception as error:
            failed += 1
            print(f"FAIL  {function.__name__}: {type(error).__name__}: {error}")
    print(f"selftest: {len(CHECKS) - failed} of {len(CHECKS)} checks passed"
          + (f" with plant {args.plant}" if args.plant else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
