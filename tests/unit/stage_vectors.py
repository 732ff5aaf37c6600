#!/usr/bin/env python3
"""Cycle-by-cycle stimulus and expected outputs for the grenadier_stage unit testbench."""

import argparse
import importlib.util
import os
import random
import sys

import numpy

LATENCY = 557
REPLAY_OFFSET = 551
BLOCK = 256


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def load_model(root):
    path = os.path.join(root, "model", "grenadier_model.py")
    if not os.path.exists(path):
        sys.exit(f"stage_vectors: reference model {path} not found")
    spec = importlib.util.spec_from_file_location("grenadier_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)

    def stage(in16, rep12, lo, hi, scale):
        out = module.stage(numpy.array(in16, dtype=numpy.int64), numpy.array(rep12, dtype=numpy.int64), lo, hi, scale)
        return [int(value) for value in out]

    return stage


def block_configs(rng, count):
    # fixed corner cases first, then random ones
    fixed = [(0, 255, 0), (0, 255, 0xFFFF), (200, 10, 0x8000), (77, 77, 0xFFFF), (0, 0, 1), (255, 255, 0x1234)]
    configs = fixed[:count]
    while len(configs) < count:
        lo = rng.randrange(256)
        hi = rng.randrange(256)
        scale = rng.choice([0, 0xFFFF, rng.randrange(1 << 16), rng.randrange(1 << 8)])
        configs.append((lo, hi, scale))
    return configs


def block_samples(rng, kind):
    if kind == "stage1":
        return [signed(rng.randrange(1 << 12), 12) for _ in range(BLOCK)]
    if kind == "full":
        return [signed(rng.randrange(1 << 16), 16) for _ in range(BLOCK)]
    amplitude = rng.choice([64, 512, 2047])
    return [rng.randint(-amplitude, amplitude) for _ in range(BLOCK)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--root", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
    args = parser.parse_args()

    rng = random.Random(args.seed)
    stage = load_model(args.root)

    spacings = [256, 256] + list(range(257, 288)) + [300, 256, 300]
    count = len(spacings) + 1
    configs = block_configs(rng, count)
    starts = [20]
    for spacing in spacings:
        starts.append(starts[-1] + spacing)
    cycles = starts[-1] + LATENCY + BLOCK + 40

    # idle pins carry noise: only in_start and the valid samples may matter
    stimulus = []
    for _ in range(cycles):
        stimulus.append({
            "valid": 0, "start": 0, "data": rng.randrange(1 << 16), "rep": rng.randrange(1 << 12),
            "lo": rng.randrange(256), "hi": rng.randrange(256), "scale": rng.randrange(1 << 16),
        })
    expected = [(0, 0, 0)] * cycles

    kinds = ["stage1", "full", "small"]
    for index, start in enumerate(starts):
        lo, hi, scale = configs[index]
        in16 = block_samples(rng, kinds[index % 3])
        rep12 = [signed(rng.randrange(1 << 12), 12) for _ in range(BLOCK)]
        out = stage(in16, rep12, lo, hi, scale)
        if len(out) != BLOCK:
            sys.exit(f"stage_vectors: reference returned {len(out)} samples")
        stimulus[start].update(start=1, lo=lo, hi=hi, scale=scale)
        for n in range(BLOCK):
            stimulus[start + n].update(valid=1, data=in16[n] & 0xFFFF)
            stimulus[start + REPLAY_OFFSET + n]["rep"] = rep12[n] & 0xFFF
            expected[start + LATENCY + n] = (1, int(n == 0), out[n] & 0xFFFF)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stimulus.hex"), "w") as handle:
        for s in stimulus:
            word = (s["valid"] << 61) | (s["start"] << 60) | (s["data"] << 44) | (s["rep"] << 32)
            word |= (s["lo"] << 24) | (s["hi"] << 16) | s["scale"]
            handle.write(f"{word:016x}\n")
    with open(os.path.join(args.out, "expected.hex"), "w") as handle:
        for valid, start, data in expected:
            handle.write(f"{(valid << 17) | (start << 16) | data:05x}\n")
    with open(os.path.join(args.out, "cycles"), "w") as handle:
        handle.write(f"{cycles}\n")
    print(f"stage_vectors: {len(starts)} blocks, {cycles} cycles")


if __name__ == "__main__":
    main()
