#!/usr/bin/env python3
"""Stimulus and expected outputs for the strip_conditioning testbench."""

import argparse
import random
import sys
from pathlib import Path

try:
    from stripmodel import BOARDS, STRIPS, STRIPS_PER_BOARD
    from stripmodel.conditioning import condition, peaks, shape
    from stripmodel.pipeline import Config
except ImportError as error:
    sys.exit(f"conditioning_vectors: reference model not importable ({error}), run with PYTHONPATH=model")

# reset before a crossing
NO_RESET = 0
DRAINED_RESET = 1
IMMEDIATE_RESET = 2


class Segment:
    """Crossings between two resets, with their configuration and an intent check."""

    def __init__(self, name, reset=DRAINED_RESET):
        self.name = name
        self.reset = reset
        self.crossings = []   # (raw, err, cfg)
        self.checks = []      # functions of (segment, y, q)

    def add(self, raw, err, cfg):
        cfg.check()
        self.crossings.append((list(raw), list(err), cfg))


def config(**values):
    cfg = Config()
    for name, value in values.items():
        setattr(cfg, name, value)
    return cfg


def board_strips(board):
    return range(board * STRIPS_PER_BOARD, (board + 1) * STRIPS_PER_BOARD)


def lane_error(lanes):
    err = [False] * STRIPS
    for lane in lanes:
        err[2 * lane] = err[2 * lane + 1] = True
    return err


def expected(segment):
    """Shaped samples and hit charges of every crossing of one segment."""
    a1 = a2 = [0] * STRIPS
    ys, cfgs = [], []
    for raw, err, cfg in segment.crossings:
        a = condition(raw, err, cfg)
        ys.append([shape(a[s], a1[s], a2[s]) for s in range(STRIPS)])
        cfgs.append(cfg)
        a2, a1 = a1, a
    qs = []
    for n, y in enumerate(ys):
        before = ys[n - 1] if n else [0] * STRIPS
        after = ys[n + 1] if n + 1 < len(ys) else None
        qs.append(peaks(before, y, after, cfgs[n]) if after else None)
    return ys, qs


# Directed segments

def review_case(shift):
    """Board 0 at its pedestal, four of its lanes errored for one frame."""
    segment = Segment(f"review, common mode +{shift}")
    cfg = config(pedestal=[12] * STRIPS)
    errored = lane_error([0, 2, 4, 6])
    for n in range(12):
        err = errored if 4 <= n < 8 else [False] * STRIPS
        raw = [0 if e else 12 + shift for e in err]
        segment.add(raw, err, cfg)

    def good_strips_stay_zero(segment, ys, qs):
        return all(y[s] == 0 for y in ys for s in board_strips(0))
    segment.checks.append(good_strips_stay_zero)
    return segment


def empty_board_case():
    """Every strip of board 1 errored, the others shifted by 5 with a pulse."""
    segment = Segment("board 1 fully errored (n = 0)")
    cfg = config(pedestal=[10] * STRIPS)
    err = [s in board_strips(1) for s in range(STRIPS)]
    pulse = [0, 0, 30, 50, 20, 0, 0, 0, 0]
    for n, height in enumerate(pulse):
        raw = [0 if err[s] else 15 for s in range(STRIPS)]
        for s in (3, 40, 57):
            raw[s] = min(63, 15 + height)
        segment.add(raw, err, cfg)

    def board_1_silent_others_hit(segment, ys, qs):
        silent = all(y[s] == 0 for y in ys for s in board_strips(1))
        hits = {s for q in qs if q for s in range(STRIPS) if q[s]}
        return silent and {3, 40, 57} <= hits
    segment.checks.append(board_1_silent_others_hit)
    return segment


def gain_case(cm_enable):
    """Gains 0, 64 and 255 on full-scale swings. Strip 5 of each board goes to
    +63 while the others go to -63, which the common mode almost doubles."""
    segment = Segment(f"gains 0, 64, 255, cm_enable {int(cm_enable)}")
    gains = [(0, 64, 255)[s % 3] for s in range(STRIPS)]
    pedestal = [0 if s % STRIPS_PER_BOARD == 5 else 63 for s in range(STRIPS)]
    cfg = config(pedestal=pedestal, gain=gains, cm_enable=cm_enable, threshold=[1, 100, 500, 900])
    for n in range(10):
        if n < 3:
            raw = pedestal
        elif n < 6:
            raw = [63 - p for p in pedestal]
        else:
            raw = [63 if (s + n) % 4 < 2 else 0 for s in range(STRIPS)]
        segment.add(raw, [False] * STRIPS, cfg)

    def extremes_reached(segment, ys, qs):
        return max(max(y) for y in ys) >= (900 if cm_enable else 500)
    segment.checks.append(extremes_reached)
    return segment


def negative_case():
    """Amplitudes below the pedestal drive the shaper negative before a pulse."""
    segment = Segment("negative shaper inputs")
    cfg = config(pedestal=[40] * STRIPS, cm_enable=False, gain=[255] * STRIPS)
    levels = [40, 0, 0, 10, 63, 63, 40, 20, 40, 40]
    for level in levels:
        segment.add([level] * STRIPS, [False] * STRIPS, cfg)

    def clamped_then_recovered(segment, ys, qs):
        return ys[2][0] == 0 and ys[4][0] == 0 and ys[5][0] > 0
    segment.checks.append(clamped_then_recovered)
    return segment


def plateau_case():
    """A flat top (y[n] equal to y[n+1]) exactly at threshold on board 0, just
    below it on board 1, and with the strips of board 2 disabled."""
    segment = Segment("plateau, threshold met and missed, strip_disable")
    disabled = sum(1 << s for s in board_strips(2))
    cfg = config(cm_enable=False, threshold=[20, 21, 20, 20], strip_disable=disabled)
    for level in (0, 0, 10, 10, 10, 10, 0, 0, 0):
        segment.add([level] * STRIPS, [False] * STRIPS, cfg)

    def first_point_of_plateau(segment, ys, qs):
        hit_rows = [n for n, q in enumerate(qs) if q and q[0]]
        return (ys[4][0] == ys[5][0] == 20 and hit_rows == [4]
                and all(q[s] == 0 for q in qs if q for s in board_strips(1))
                and all(q[s] == 0 for q in qs if q for s in board_strips(2))
                and ys[4][32] == 20)
    segment.checks.append(first_point_of_plateau)
    return segment


def cm_disabled_case():
    """A common shift of 8 passes through when cm_enable is clear."""
    segment = Segment("cm_enable clear")
    cfg = config(pedestal=[12] * STRIPS, cm_enable=False)
    for n in range(8):
        segment.add([20] * STRIPS, [False] * STRIPS, cfg)

    def shift_visible(segment, ys, qs):
        return all(y == 16 for y in ys[3])
    segment.checks.append(shift_visible)
    return segment


def limit_case():
    """Strip 0 of every board swings between -471 and 470 with pedestals set per
    crossing, so the peak test's limit leaves the amplitude range at a candidate
    on both sides. The other strips of a board move against strip 0 and the
    common mode nearly doubles its swing."""
    segment = Segment("peak limit beyond the amplitude range")
    # (strip 0, other strips) differences
    steps = [(0, 0), (0, 0), (-63, 1), (-2, -63), (-2, -63), (-63, -36), (-2, -63), (0, 0),
             (0, 0), (-63, 63), (27, -63), (-63, 44), (62, -63), (43, -63), (0, 0), (0, 0)]
    for first, other in steps:
        raw, pedestal = [], []
        for s in range(STRIPS):
            difference = first if s % STRIPS_PER_BOARD == 0 else other
            raw.append(max(difference, 0))
            pedestal.append(max(-difference, 0))
        cfg = config(pedestal=pedestal, gain=[255] * STRIPS, threshold=[1] * BOARDS)
        segment.add(raw, [False] * STRIPS, cfg)

    def limit_clamped_both_sides(segment, ys, qs):
        amplitudes = [condition(raw, err, cfg)[0] for raw, err, cfg in segment.crossings]
        sides = set()
        for n in range(1, len(ys) - 1):
            y, a, a_next = ys[n][0], amplitudes[n], amplitudes[n + 1]
            if not (y >= 1 and y > ys[n - 1][0]):
                continue
            limit = 2 * y + 1 - 2 * a - amplitudes[n - 1]
            wrapped = ((limit & 0x3ff) ^ 0x200) >= a_next + 512
            if wrapped != (a_next <= limit):
                sides.add(limit > 0)
        return sides == {False, True}
    segment.checks.append(limit_clamped_both_sides)
    return segment


# Random segments

def random_config(rng):
    return config(
        pedestal=[rng.randrange(0, 24) for _ in range(STRIPS)],
        gain=[rng.choice((0, 32, 64, 64, 64, 96, 200, 255)) for _ in range(STRIPS)],
        threshold=[rng.choice((0, 5, 20, 40, 200, 1023)) for _ in range(BOARDS)],
        strip_disable=rng.getrandbits(STRIPS) & rng.getrandbits(STRIPS) & rng.getrandbits(STRIPS),
        cm_enable=rng.random() < 0.8)


def random_segment(rng, name, crossings, reset, config_per_crossing):
    """Tracks spread over neighbouring strips on a noisy, shifting baseline,
    with lanes errored for whole frames."""
    segment = Segment(name, reset)
    cfg = random_config(rng)
    pulse_shape = (0, 12, 30, 18, 6)
    pulses = []               # (start crossing, centre strip, height)
    lane_error_until = [-1] * (STRIPS // 2)
    for n in range(crossings):
        if config_per_crossing:
            cfg = random_config(rng)
        if rng.random() < 0.5:
            pulses.append((n, rng.randrange(STRIPS), rng.uniform(0.3, 1.6)))
        pulses = [p for p in pulses if n - p[0] < len(pulse_shape)]
        shift = [rng.randrange(-6, 7) for _ in range(BOARDS)]
        raw = []
        for s in range(STRIPS):
            level = cfg.pedestal[s] + shift[s // STRIPS_PER_BOARD] + rng.randrange(-2, 3)
            for start, centre, height in pulses:
                distance = abs(s - centre)
                if distance <= 2:
                    level += height * pulse_shape[n - start] / (1 + distance)
            raw.append(min(63, max(0, round(level))))
        for lane in range(STRIPS // 2):
            if n % 4 == 0 and rng.random() < 0.02:
                lane_error_until[lane] = n + 3
        err = [lane_error_until[s // 2] >= n for s in range(STRIPS)]
        for s in range(STRIPS):
            if err[s]:
                raw[s] = 0 if rng.random() < 0.7 else rng.randrange(64)
        segment.add(raw, err, cfg)
    return segment


def segments(seed, random_crossings):
    rng = random.Random(seed)
    result = [review_case(0), review_case(8), empty_board_case(), gain_case(False),
              gain_case(True), negative_case(), plateau_case(), cm_disabled_case(), limit_case()]
    result.append(random_segment(rng, "configuration changed every crossing", 60,
                                 DRAINED_RESET, True))
    count = 0
    while count < random_crossings:
        length = rng.randrange(50, 400)
        reset = IMMEDIATE_RESET if len(result) % 2 else DRAINED_RESET
        result.append(random_segment(rng, f"random {len(result)}", length, reset, False))
        count += length
    return result


def hexfield(values, width):
    word = 0
    for i, value in enumerate(values):
        word |= (int(value) & ((1 << width) - 1)) << (i * width)
    digits = (len(values) * width + 3) // 4
    return f"{word:0{digits}x}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("outdir", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random-crossings", type=int, default=3000)
    args = parser.parse_args()

    args.outdir.mkdir(parents=True, exist_ok=True)
    stimulus, results, corrupted = [], [], []
    failed_intent = []
    hits = 0
    for segment in segments(args.seed, args.random_crossings):
        ys, qs = expected(segment)
        for check in segment.checks:
            if not check(segment, ys, qs):
                failed_intent.append(f"{segment.name}: {check.__name__}")
        for n, ((raw, err, cfg), y, q) in enumerate(zip(segment.crossings, ys, qs)):
            reset = segment.reset if n == 0 else NO_RESET
            stimulus.append(" ".join((
                str(reset), hexfield(raw, 6), hexfield(err, 1), hexfield(cfg.pedestal, 6),
                hexfield(cfg.gain, 8), hexfield(cfg.threshold, 10),
                f"{cfg.strip_disable:016x}", str(int(cfg.cm_enable)))))
            checked = q is not None
            q = q or [0] * STRIPS
            hits += sum(1 for v in q if v)
            results.append(f"{int(checked)} {hexfield(y, 10)} {hexfield(q, 10)}")
            corrupted.append(results[-1])

    if failed_intent:
        sys.exit("conditioning_vectors: directed case does not do what it should:\n  "
                 + "\n  ".join(failed_intent))

    # a copy with one hit charge bit flipped, which the testbench must reject
    target = next(i for i, line in enumerate(results) if line[0] == "1" and i > len(results) // 2)
    flag, y_hex, q_hex = corrupted[target].split()
    corrupted[target] = f"{flag} {y_hex} {int(q_hex, 16) ^ (1 << 37):0{len(q_hex)}x}"

    (args.outdir / "stimulus.hex").write_text("\n".join(stimulus) + "\n")
    (args.outdir / "expected.hex").write_text("\n".join(results) + "\n")
    (args.outdir / "expected_bad.hex").write_text("\n".join(corrupted) + "\n")
    print(f"conditioning_vectors: {len(stimulus)} crossings, {hits} hits, in {args.outdir}")


if __name__ == "__main__":
    main()
