#!/usr/bin/env python3
"""Vectors for the cluster_sorter and trigger_framer unit testbenches.

Writes sorter_vectors.txt and framer_vectors.txt into OUTDIR, one crossing a
line as "<inputs> <expected outputs>" in hex, packed in the port order that
the testbenches unpack. Expected values come from the reference model
(PYTHONPATH=model).
"""

import argparse
import json
import os
import random
import sys

from stripmodel import clusters as model_clusters
from stripmodel import trigger as model_trigger

STRIPS = 64
SLOTS = 16
BEST = 3
MAX_HIT = 1023

# (name, bits) for every port, most significant first
SORTER_INPUTS = [("cluster_valid", 1), ("cluster_first", 6), ("cluster_width", 7),
                 ("cluster_charge", 16), ("cluster_moment", 21)]
SORTER_INPUT_BITS = 16 * (1 + 6 + 7 + 16 + 21) + 6 + 1
SORTER_OUTPUT_BITS = 16 + 16 * 32 + BEST * 20 + 6 + 1
FRAMER_INPUT_BITS = BEST * 20 + 6 + 1 + 7 + 1
FRAMER_OUTPUT_BITS = 84


class Packer:
    def __init__(self):
        self.value = 0
        self.bits = 0

    def add(self, value, bits):
        if value < 0 or value >> bits:
            raise ValueError(f"{value} does not fit in {bits} bits")
        self.value = self.value << bits | value
        self.bits += bits

    def add_array(self, values, bits):
        for value in reversed(values):
            self.add(value, bits)

    def hex(self, bits):
        if self.bits != bits:
            raise ValueError(f"packed {self.bits} bits, expected {bits}")
        return f"{self.value:0{(bits + 3) // 4}x}"


def hits_from_runs(runs):
    q = [0] * STRIPS
    for run in runs:
        if len(run) == 3:
            first, charges = run[0], [run[1]] * run[2]
        else:
            first, charges = run
        for offset, charge in enumerate(charges):
            strip = first + offset
            if not 1 <= charge <= MAX_HIT or q[strip]:
                raise ValueError(f"bad or overlapping charge at strip {strip}")
            q[strip] = charge
    return q


def random_hits(rng):
    style = rng.randrange(5)
    density = rng.uniform(0.03, 0.9)
    q = [0] * STRIPS
    strip = 0
    while strip < STRIPS:
        if rng.random() < density:
            width = 1 if style == 0 else min(rng.choice([1, 1, 2, 3, 4, 5, 8, 20, 64]), STRIPS - strip)
            for s in range(strip, strip + width):
                if style == 1:
                    q[s] = rng.choice([1, 2, 3, 50, 100])
                elif style == 2:
                    q[s] = rng.choice([1, MAX_HIT])
                else:
                    q[s] = rng.randint(1, MAX_HIT)
            strip += width
        strip += 1
    return q


def sorter_vector(q, rng, garbage):
    found = model_clusters.find_clusters(q)
    kept = found[:SLOTS]
    total = len(found)
    overflow = int(total > SLOTS)

    columns = {name: [] for name, _ in SORTER_INPUTS}
    for slot in range(SLOTS):
        if slot < len(kept):
            c = kept[slot]
            row = {"cluster_valid": 1, "cluster_first": c.first, "cluster_width": c.width,
                   "cluster_charge": c.charge, "cluster_moment": c.moment}
        elif garbage:
            # The cluster unit clears the charge of an empty slot, and the
            # sorter relies on it. The other fields may hold anything.
            row = {name: rng.getrandbits(bits) for name, bits in SORTER_INPUTS}
            row["cluster_valid"] = 0
            row["cluster_charge"] = 0
        else:
            row = {name: 0 for name, _ in SORTER_INPUTS}
        for name in columns:
            columns[name].append(row[name])

    packed_in = Packer()
    for name, bits in SORTER_INPUTS:
        packed_in.add_array(columns[name], bits)
    packed_in.add(total, 6)
    packed_in.add(overflow, 1)

    ordered = model_clusters.sort_clusters(kept)
    records = [model_clusters.record(c) for c in ordered] + [0] * (SLOTS - len(ordered))
    fields = [model_clusters.cluster_field(ordered[p] if p < len(ordered) else None)
              for p in range(BEST)]
    packed_out = Packer()
    packed_out.add((1 << len(ordered)) - 1, 16)
    packed_out.add_array(records, 32)
    packed_out.add_array(fields, 20)
    packed_out.add(total, 6)
    packed_out.add(overflow, 1)
    return packed_in.hex(SORTER_INPUT_BITS), packed_out.hex(SORTER_OUTPUT_BITS)


def framer_vector(valid, overflow, total, crossing, fields):
    packed_in = Packer()
    packed_in.add_array(fields, 20)
    packed_in.add(total, 6)
    packed_in.add(overflow, 1)
    packed_in.add(crossing, 7)
    packed_in.add(valid, 1)
    word = model_trigger.trigger_word(valid, overflow, total, crossing, fields)
    packed_out = Packer()
    packed_out.add(word, 84)
    return packed_in.hex(FRAMER_INPUT_BITS), packed_out.hex(FRAMER_OUTPUT_BITS)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("cases", help="directed cases (JSON)")
    parser.add_argument("outdir")
    args = parser.parse_args()

    with open(args.cases) as f:
        cases = json.load(f)
    rng = random.Random(cases["seed"])
    os.makedirs(args.outdir, exist_ok=True)

    sorter_lines = []
    for case in cases["sorter"]:
        q = hits_from_runs(case["runs"])
        for garbage in (False, True):
            sorter_lines.append(sorter_vector(q, rng, garbage))
    for _ in range(cases["random_crossings"]):
        sorter_lines.append(sorter_vector(random_hits(rng), rng, rng.random() < 0.5))

    framer_lines = []
    for case in cases["framer"]:
        framer_lines.append(framer_vector(case["valid"], case["overflow"], case["total"],
                                          case["crossing"], case["fields"]))
    for _ in range(cases["random_crossings"]):
        total = rng.randint(0, 32)
        overflow = int(total > SLOTS) if rng.random() < 0.9 else rng.getrandbits(1)
        fields = [rng.getrandbits(20) if rng.random() < 0.8 else 0 for _ in range(BEST)]
        framer_lines.append(framer_vector(int(rng.random() < 0.8), overflow, total,
                                          rng.getrandbits(7), fields))

    for name, lines in (("sorter_vectors.txt", sorter_lines), ("framer_vectors.txt", framer_lines)):
        with open(os.path.join(args.outdir, name), "w") as f:
            for inputs, expected in lines:
                f.write(f"{inputs} {expected}\n")
        print(f"{name}: {len(lines)} crossings")
    return 0


if __name__ == "__main__":
    sys.exit(main())
