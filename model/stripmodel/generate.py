"""Event generator: stimulus lanes, expected trigger words and register writes."""

import argparse
import json
import math
import os
import sys

import numpy as np

from . import BOARDS, LANES, STRIP_LANES, STRIPS, STRIPS_PER_BOARD, TIMING_LANE
from .lane import BCR, COMMAND_BITS, ECR, FRAME_LENGTH, L1A, TEST_PULSE, decode_lanes, encode_lanes
from .pipeline import HISTORY, Config, run

DEFAULTS = {
    "seed": 1,
    "crossings": 300,
    "config": {},
    "detector": {"pedestal_mean": 8.0, "pedestal_spread": 2.0, "pedestal_error": 0.0,
                 "gain_spread": 0.05, "noise": 0.7, "common_mode": 1.0},
    "tracks": {"rate": 0.0, "start": 0, "inclined_fraction": 0.3, "max_angle": 40.0,
               "gap": 4.0, "diffusion": 0.35, "charge": 60.0, "charge_width": 8.0},
    "events": [],
    "timing": {"l1a_rate": 0.0, "l1a_start": 0, "l1a": [], "ecr": [], "test_pulse": [], "bcr_skip_orbits": []},
    "errors": {"start": 0, "random_frames": 0, "frames": [], "random_timing": 0, "timing": []},
    "registers": {},
    "readout": {},
    "protocol": [],
    "testbench": {},
}

READOUT_CONTROL = 0x0300
READOUT_LATENCY = 0x0301
READOUT_WINDOW = 0x0302
LANE_MASK = 0x0303
READOUT_VETO = 0x0304
DEST_MAC_HIGH = 0x0404
DEST_MAC_LOW = 0x0405
HOST_MAC = 0x0200_0000_0010

PEAKING_TIME = 1.5
PULSE_LENGTH = 6
RETRAIN_WINDOW = 256
RETRAIN_THRESHOLD = 8


def load_case(path):
    with open(path) as f:
        given = json.load(f)
    unknown = set(given) - set(DEFAULTS) - {"description"}
    if unknown:
        raise ValueError(f"{path}: unknown keys {sorted(unknown)}")
    case = {}
    for key, default in DEFAULTS.items():
        value = given.get(key, default)
        if isinstance(default, dict) and key not in ("config", "registers", "readout", "testbench"):
            extra = set(value) - set(default)
            if extra:
                raise ValueError(f"{path}: unknown keys in {key}: {sorted(extra)}")
            value = {**default, **value}
        case[key] = value
    case["name"] = os.path.splitext(os.path.basename(path))[0]
    return case


def pulse(t):
    """CR-RC2 pulse with its peak of 1 at PEAKING_TIME crossings."""
    t = np.maximum(np.asarray(t, dtype=float), 0.0) / PEAKING_TIME
    return t * t * np.exp(2.0 * (1.0 - t))


def strip_list(spec):
    if isinstance(spec, str):
        parts = [int(p) if p else None for p in spec.split(":")]
        return list(range(STRIPS))[slice(*parts)]
    return [int(s) for s in spec]


def per_strip(spec, default):
    """A scalar, a list of 64 or a {strip: value} dict of overrides."""
    values = list(default)
    if isinstance(spec, dict):
        for strip, value in spec.items():
            values[int(strip)] = int(value)
    elif isinstance(spec, list):
        values = [int(v) for v in spec]
    elif spec is not None:
        values = [int(spec)] * len(values)
    return values


# detector and register settings

def make_detector(case, rng):
    spec = case["detector"]
    pedestal = np.clip(rng.normal(spec["pedestal_mean"], spec["pedestal_spread"], STRIPS), 0, 63)
    response = np.clip(rng.normal(1.0, spec["gain_spread"], STRIPS), 0.5, 1.5)
    measured = pedestal + rng.normal(0.0, spec["pedestal_error"], STRIPS)

    given = case["config"]
    unknown = set(given) - {"pedestal", "gain", "threshold", "strip_disable", "cm_enable", "orbit_length"}
    if unknown:
        raise ValueError(f"unknown config keys {sorted(unknown)}")
    threshold = given.get("threshold", 20)
    cfg = Config(
        pedestal=per_strip(given.get("pedestal"), np.clip(np.rint(measured), 0, 63).astype(int)),
        gain=per_strip(given.get("gain"), np.clip(np.rint(64 / response), 0, 255).astype(int)),
        threshold=[int(threshold)] * BOARDS if np.isscalar(threshold) else [int(t) for t in threshold],
        strip_disable=sum(1 << s for s in strip_list(given.get("strip_disable", []))),
        cm_enable=bool(given.get("cm_enable", True)),
        orbit_length=int(given.get("orbit_length", 3564)),
    )
    cfg.check()
    return pedestal, response, cfg


# signal

def track_profile(rng, spec):
    """Strip charges of one track, centred on a random position."""
    centre = rng.uniform(0, STRIPS)
    angle = 0.0
    if rng.random() < spec["inclined_fraction"]:
        angle = math.radians(rng.uniform(0, spec["max_angle"]))
    length = spec["gap"] * math.tan(angle)
    z = rng.standard_normal()
    charge = spec["charge"] + spec["charge_width"] * -math.log(max(z * z, 1e-12))
    charge = min(max(charge, 0.0), 4.0 * spec["charge"])

    # Split the track into points with their own fluctuation and spread each
    # point over the strips by its diffusion.
    points = max(1, int(length * 4))
    positions = centre + (np.arange(points) + 0.5) / points * length - length / 2
    weights = rng.gamma(4.0, 1.0, points)
    weights *= charge / weights.sum()
    sigma = spec["diffusion"] * math.sqrt(2.0)
    profile = {}
    for x, w in zip(positions, weights):
        for s in range(max(0, int(x) - 3), min(STRIPS, int(x) + 4)):
            share = 0.5 * (math.erf((s + 1 - x) / sigma) - math.erf((s - x) / sigma))
            profile[s] = profile.get(s, 0.0) + w * share
    return profile


def make_signal(case, rng):
    crossings = case["crossings"]
    signal = np.zeros((crossings + PULSE_LENGTH, STRIPS))
    spec = case["tracks"]
    tracks = 0
    if spec["rate"] > 0:
        counts = rng.poisson(spec["rate"], crossings)
        counts[:spec["start"]] = 0
        for crossing in np.repeat(np.arange(crossings), counts):
            phase = rng.uniform(0.0, 1.0)
            shape = pulse(np.arange(PULSE_LENGTH) + 1.0 - phase)
            for s, amplitude in track_profile(rng, spec).items():
                signal[crossing:crossing + PULSE_LENGTH, s] += amplitude * shape
            tracks += 1

    # A given event peaks in its own crossing, with one sample before it.
    shape = pulse(np.arange(PULSE_LENGTH) + PEAKING_TIME - 1.0)
    for event in case["events"]:
        strips = strip_list(event["strips"])
        amplitude = event["amplitude"]
        amplitudes = [amplitude] * len(strips) if np.isscalar(amplitude) else amplitude
        start = event["crossing"] - 1
        for s, a in zip(strips, amplitudes):
            signal[start:start + PULSE_LENGTH, s] += a * shape
    return signal[:crossings], tracks


def make_raw(case, rng, pedestal, response, signal):
    spec = case["detector"]
    crossings = len(signal)
    noise = rng.normal(0.0, spec["noise"], signal.shape)
    board_noise = rng.normal(0.0, spec["common_mode"], (crossings, BOARDS))
    common = np.repeat(board_noise, STRIPS_PER_BOARD, axis=1)
    raw = pedestal + response * signal + noise + common
    return np.clip(np.rint(raw), 0, 63).astype(np.int64)


# timing commands

def make_commands(case, rng, orbit_length):
    spec = case["timing"]
    crossings = case["crossings"]
    command = np.zeros(crossings, dtype=np.int64)
    orbit_starts = np.arange(0, crossings, orbit_length)
    skipped = set(spec["bcr_skip_orbits"])
    for orbit, crossing in enumerate(orbit_starts):
        if orbit not in skipped:
            command[crossing] |= BCR
    if spec["l1a_rate"] > 0:
        random = rng.random(crossings) < spec["l1a_rate"]
        random[:spec["l1a_start"]] = False
        command[random] |= L1A
    for key, bit in (("l1a", L1A), ("ecr", ECR), ("test_pulse", TEST_PULSE)):
        for crossing in crossing_list(spec[key], crossings):
            command[crossing] |= bit
    return command


def crossing_list(entries, crossings):
    """Crossings of a command list, where a [first, last] pair stands for
    every crossing from first to last."""
    listed = []
    for entry in entries:
        if isinstance(entry, list):
            if len(entry) != 2 or not 0 <= entry[0] <= entry[1]:
                raise ValueError(f"crossing range {entry} is not [first, last]")
            listed += range(int(entry[0]), int(entry[1]) + 1)
        else:
            listed.append(int(entry))
    outside = [n for n in listed if not 0 <= n < crossings]
    if outside:
        raise ValueError(f"command crossings outside the case: {outside[:4]}")
    return listed


# error injection

def bit_number(bit):
    if bit == "A":
        return 1
    if bit == "C":
        return 0
    if not 0 <= int(bit) < 14:
        raise ValueError(f"lane word bit {bit} outside 0 to 13")
    return int(bit)


def inject_errors(case, rng, words, command):
    spec = case["errors"]
    crossings = len(words)
    flips = np.zeros_like(words)
    injected = []

    for entry in spec["frames"]:
        lanes = entry["lanes"]
        for lane in lanes:
            if not 0 <= lane < STRIP_LANES:
                raise ValueError("frame errors go on strip lanes 0 to 31")
            bit = bit_number(entry.get("bit", rng.integers(0, 14)))
            flips[entry["crossing"], lane] ^= 1 << bit
            injected.append(("frame", entry["crossing"], lane, bit))

    first_frame = -(-spec["start"] // FRAME_LENGTH)
    frames = crossings // FRAME_LENGTH
    for _ in range(spec["random_frames"]):
        crossing = int(rng.integers(first_frame, frames)) * FRAME_LENGTH + int(rng.integers(0, 4))
        lane = int(rng.integers(0, STRIP_LANES))
        bit = int(rng.integers(0, 14))
        flips[crossing, lane] ^= 1 << bit
        injected.append(("frame", crossing, lane, bit))

    # Single copies of a command bit only, so the majority never changes.
    timing = list(spec["timing"])
    accepts = np.flatnonzero((command & L1A) != 0)
    taken = {entry["crossing"] for entry in timing}
    accepts = np.array([n for n in accepts if n >= spec["start"] and n not in taken], dtype=int)
    if spec["random_timing"]:
        chosen = rng.choice(accepts, size=min(spec["random_timing"], len(accepts)), replace=False)
        names = list(COMMAND_BITS)
        for crossing in sorted(chosen):
            timing.append({"crossing": int(crossing), "copy": int(rng.integers(0, 3)),
                           "command": names[rng.integers(0, 4)]})
    for entry in timing:
        crossing = entry["crossing"]
        if flips[crossing, TIMING_LANE]:
            raise ValueError(f"two timing-lane flips in crossing {crossing}")
        position = COMMAND_BITS[entry["command"]].bit_length() - 1
        bit = 2 + 4 * (2 - entry["copy"]) + position
        flips[crossing, TIMING_LANE] = 1 << bit
        injected.append(("timing", crossing, TIMING_LANE, bit))
    return words ^ flips, sorted(injected)


def check_error_pattern(lane_error):
    """Refuse patterns that would make the device retrain or drop a lane."""
    frames = lane_error[::FRAME_LENGTH, :STRIP_LANES].astype(int)
    window = np.cumsum(np.vstack([np.zeros((1, STRIP_LANES), int), frames]), axis=0)
    span = min(RETRAIN_WINDOW, len(frames))
    worst = (window[span:] - window[:-span]).max(axis=0)
    if (worst >= RETRAIN_THRESHOLD).any():
        lane = int(np.argmax(worst))
        raise ValueError(f"lane {lane} has {worst[lane]} errored frames within {span} frames")
    run = np.zeros(STRIP_LANES, int)
    for row in frames:
        run = (run + 1) * row
        if (run >= 4).any():
            raise ValueError(f"lane {int(np.argmax(run))} has four errored frames in a row")


# outputs

def generate(case):
    crossings = case["crossings"]
    seed = case["seed"]
    if crossings % FRAME_LENGTH:
        raise ValueError("crossings must be a multiple of 4")

    pedestal, response, cfg = make_detector(case, np.random.default_rng([seed, 0]))
    signal, tracks = make_signal(case, np.random.default_rng([seed, 1]))
    raw = make_raw(case, np.random.default_rng([seed, 2]), pedestal, response, signal)
    command = make_commands(case, np.random.default_rng([seed, 3]), cfg.orbit_length)
    sent = encode_lanes(raw, command)
    words, injected = inject_errors(case, np.random.default_rng([seed, 4]), sent, command)

    received_raw, lane_error, received_command, trusted = decode_lanes(words)
    if (received_command != command).any():
        raise ValueError("an injected timing-lane error changed a command")
    check_error_pattern(lane_error)

    results = run(cfg, received_raw, lane_error, received_command, trusted)
    return dict(case=case, cfg=cfg, words=words, command=command, trusted=trusted,
                lane_error=lane_error, injected=injected, results=results, tracks=tracks)


def compare_flags(results):
    last = len(results) - 1
    return [int(r.index >= HISTORY and r.index < last) for r in results]


def summary(out):
    results = out["results"]
    cfg = out["cfg"]
    totals = [r.total for r in results]
    clusters = [c for r in results for c in r.clusters]
    edge = sum(c.first // STRIPS_PER_BOARD != c.last // STRIPS_PER_BOARD for c in clusters)

    # crossings where the largest cluster starts fifth or later in its bank
    late = []
    for r in results:
        if r.clusters:
            best = r.clusters[0]
            bank = best.first // STRIPS_PER_BOARD
            earlier = [c for c in r.clusters if c.first // STRIPS_PER_BOARD == bank and c.first < best.first]
            if len(earlier) >= 4:
                late.append(r.index)

    errored = np.flatnonzero(out["lane_error"][::FRAME_LENGTH].any(axis=1))
    frame_errors = [[int(f), [int(l) for l in np.flatnonzero(out["lane_error"][f * FRAME_LENGTH])]]
                    for f in errored]
    command = out["command"]
    return {
        "case": out["case"]["name"],
        "seed": out["case"]["seed"],
        "crossings": len(results),
        "orbit_length": cfg.orbit_length,
        "cm_enable": cfg.cm_enable,
        "tracks": out["tracks"],
        "crossings_with_clusters": sum(t > 0 for t in totals),
        "clusters": sum(totals),
        "most_clusters": max(totals),
        "overflow_crossings": [r.index for r in results if r.overflow],
        "bank_edge_clusters": int(edge),
        "widest_cluster": max((c.width for c in clusters), default=0),
        "largest_charge": max((c.charge for c in clusters), default=0),
        "late_bank_winner_crossings": late,
        "errored_frames": frame_errors,
        "error_crossings": int(sum(r.error_check for r in results)),
        "untrusted_crossings": [int(n) for n in np.flatnonzero(~out["trusted"])],
        "injected": [[v if isinstance(v, str) else int(v) for v in i] for i in out["injected"]],
        "bcr": [int(n) for n in np.flatnonzero(command & BCR)],
        "l1a": [int(n) for n in np.flatnonzero(command & L1A)],
        "ecr": [int(n) for n in np.flatnonzero(command & ECR)],
        "compared_crossings": sum(compare_flags(results)),
    }


def plusarg(value):
    if isinstance(value, bool):
        return str(int(value))
    if isinstance(value, (list, tuple)):
        return ",".join(str(v) for v in value)
    return str(value)


def write_outputs(out, outdir):
    os.makedirs(outdir, exist_ok=True)
    results = out["results"]
    with open(os.path.join(outdir, "lanes.hex"), "w") as f:
        for row in out["words"]:
            f.write(" ".join(f"{int(w):04x}" for w in row) + "\n")
    with open(os.path.join(outdir, "expected.hex"), "w") as f:
        for r, flag in zip(results, compare_flags(results)):
            f.write(f"{r.word:021x} {flag}\n")
    with open(os.path.join(outdir, "model.txt"), "w") as f:
        for r in results:
            records = " ".join(f"{x:08x}" for x in r.records)
            f.write(f"{r.index} {r.bunch_counter:03x} {r.command:x} {int(r.timing_flag)} "
                    f"{r.lane_error_mask:09x} {int(r.error_check)} {r.error_count:08x} {r.total} {records}".rstrip() + "\n")
    writes = out["cfg"].register_writes()
    args = [f"+{key}={plusarg(value)}" for key, value in out["case"]["testbench"].items()]
    if out["case"]["readout"]:
        writes += readout_outputs(out, outdir, args)
    if out["case"]["protocol"]:
        from .regtrace import write_script
        write_script(out["case"]["protocol"], outdir)
        args.append("+protocol=1")
    writes += [(int(str(a), 0), int(str(d), 0)) for a, d in out["case"]["registers"].items()]
    with open(os.path.join(outdir, "registers.txt"), "w") as f:
        for address, data in writes:
            f.write(f"{address:04x} {data:08x}\n")
    args.append(f"+crossings={len(results)}")
    with open(os.path.join(outdir, "tb.args"), "w") as f:
        f.write(" ".join(args) + "\n")
    with open(os.path.join(outdir, "summary.json"), "w") as f:
        json.dump(summary(out), f, indent=1)
        f.write("\n")


def readout_outputs(out, outdir, args):
    """Expected readout records, the readout register writes and the
    testbench's readout plusargs. The records are compared one by one unless
    pauses or full stores make the hardware free slices at other times than
    the model."""
    from .readout import OVERFLOW_TYPE, ReadoutConfig, write_records
    spec = out["case"]["readout"]
    cfg = ReadoutConfig(**spec)
    records, _ = write_records(out["case"], out["results"], outdir)
    exact = not cfg.pause_frames and not any(r[0] == OVERFLOW_TYPE for r in records)
    args += ["+readout=1", f"+readout_exact={int(exact)}"]
    if cfg.pause_frames:
        args.append("+pause_frames=" + ",".join(f"{c}:{q}" for c, q in cfg.pause_frames))
    # The readout is enabled last, once its settings and the host's MAC
    # (that of tb_ethernet_host) are in place.
    return [(READOUT_LATENCY, cfg.latency), (READOUT_WINDOW, cfg.window_length | cfg.window_before << 8),
            (LANE_MASK, cfg.lane_mask), (READOUT_VETO, cfg.veto),
            (DEST_MAC_HIGH, HOST_MAC >> 32), (DEST_MAC_LOW, HOST_MAC & 0xFFFFFFFF),
            (READOUT_CONTROL, 1 | int(cfg.input_readout_mode) << 1)]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Generate stimulus and expected words for one case.")
    parser.add_argument("case")
    parser.add_argument("outdir")
    args = parser.parse_args(argv)
    case = load_case(args.case)
    out = generate(case)
    write_outputs(out, args.outdir)
    s = summary(out)
    print(f"{case['name']}: {s['crossings']} crossings, {s['clusters']} clusters, "
          f"{len(s['errored_frames'])} errored frames, {len(s['l1a'])} L1A, "
          f"{s['compared_crossings']} compared -> {args.outdir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
