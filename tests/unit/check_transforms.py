#!/usr/bin/env python3
"""Stimulus and bit-exact check for the transform unit testbench (transform_tb.v).

generate: write the per-cycle stimulus for blocks at spacings 256, 257..287 and 300.
compare:  read the testbench response and compare every block with the reference model.
"""

import argparse
import importlib.util
import os
import random
import sys

LATENCY = 272
POINTS = 256
RESET_CYCLES = 10
LEAD_CYCLES = 7
SPACINGS = [256, 256] + list(range(257, 288)) + [300, 256]
HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))


def load_reference(choice):
    model_path = os.path.join(ROOT, "model", "grenadier_model.py")
    if choice == "auto":
        choice = "model" if os.path.exists(model_path) else "local"
    path = model_path if choice == "model" else os.path.join(HERE, "transform_reference.py")
    spec = importlib.util.spec_from_file_location("reference", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    for name in ("fft", "ifft"):
        if not hasattr(module, name):
            sys.exit(f"FAIL: {path} has no {name}()")
    return choice, module


def blocks(seed, inverse):
    """Special blocks first, then random ones, one per spacing."""
    generator = random.Random(seed)
    low, high = -8192, 8191
    special = [
        ([high] * POINTS, [high] * POINTS),
        ([low] * POINTS, [low] * POINTS),
        ([high] * POINTS, [low] * POINTS),
        ([low if n % 2 else high for n in range(POINTS)], [high if n % 3 else low for n in range(POINTS)]),
        ([high if n == 0 else 0 for n in range(POINTS)], [0] * POINTS),
        ([low if n == 77 else 0 for n in range(POINTS)], [high if n == 200 else 0 for n in range(POINTS)]),
        ([low if (n // 64) % 2 else high for n in range(POINTS)], [low if (n // 8) % 2 else high for n in range(POINTS)]),
        ([0] * POINTS, [0] * POINTS),
    ]
    result = list(special)
    while len(result) < len(SPACINGS):
        kind = len(result) % 3
        if kind == 0:
            re = [generator.randint(low, high) for _ in range(POINTS)]
            im = [generator.randint(low, high) for _ in range(POINTS)]
        elif kind == 1:
            re = [generator.randint(low, high) for _ in range(POINTS)]
            im = [0] * POINTS
        else:
            extreme = lambda: generator.choice([low, high, low + 1, high - 1, 0])
            re = [extreme() for _ in range(POINTS)]
            im = [extreme() for _ in range(POINTS)]
        result.append((re, im))
    if not inverse:
        # the stage feeds the FFT with a real block; keep one such block among the specials
        result[2] = (result[2][0], [0] * POINTS)
    return result


def generate(arguments):
    data = blocks(arguments.seed, arguments.inverse)
    words = [(1 << 29)] * RESET_CYCLES + [0] * LEAD_CYCLES
    starts = []
    for (re, im), spacing in zip(data, SPACINGS):
        starts.append(len(words))
        for n in range(spacing):
            if n < POINTS:
                word = ((1 << 28) if n == 0 else 0) | ((im[n] & 0x3FFF) << 14) | (re[n] & 0x3FFF)
            else:
                word = 0
            words.append(word)
    words += [0] * (LATENCY + 16)
    with open(arguments.stimulus, "w") as handle:
        for word in words:
            handle.write(f"{word:08x}\n")
    print(len(words))


def signed14(value):
    return value - (1 << 14) if value & (1 << 13) else value


def compare(arguments):
    choice, reference = load_reference(arguments.reference)
    transform = reference.ifft if arguments.inverse else reference.fft
    data = blocks(arguments.seed, arguments.inverse)
    response = []
    with open(arguments.response) as handle:
        for number, line in enumerate(handle):
            fields = line.split()
            if len(fields) != 3 or fields[0] not in ("0", "1", "x"):
                sys.exit(f"FAIL: response line {number + 1} unreadable: {line.strip()}")
            response.append(fields)
    starts = []
    position = RESET_CYCLES + LEAD_CYCLES
    for spacing in SPACINGS:
        starts.append(position)
        position += spacing
    if len(response) < starts[-1] + LATENCY + POINTS:
        sys.exit(f"FAIL: response has {len(response)} lines, need {starts[-1] + LATENCY + POINTS}")
    expected_tokens = {start + LATENCY for start in starts}
    # the pipeline may show anything in its first cycles out of reset, but never a start token
    seen_tokens = {n for n, fields in enumerate(response) if fields[0] != "0" and n >= RESET_CYCLES}
    errors = 0
    if seen_tokens != expected_tokens:
        print(f"FAIL: out_start at {sorted(seen_tokens - expected_tokens)[:8]} unexpected, "
              f"missing at {sorted(expected_tokens - seen_tokens)[:8]}")
        errors += 1
    for index, ((re, im), start) in enumerate(zip(data, starts)):
        expected_re, expected_im = transform(list(re), list(im))
        mismatches = []
        for p in range(POINTS):
            fields = response[start + LATENCY + p]
            if "x" in fields[1] or "x" in fields[2]:
                mismatches.append((p, "x", "x", expected_re[p], expected_im[p]))
                continue
            got_re = signed14(int(fields[1], 16))
            got_im = signed14(int(fields[2], 16))
            if got_re != expected_re[p] or got_im != expected_im[p]:
                mismatches.append((p, got_re, got_im, expected_re[p], expected_im[p]))
        if mismatches:
            errors += 1
            print(f"FAIL: block {index} (spacing {SPACINGS[index]}) {len(mismatches)} positions differ, "
                  f"first (p, re, im, expected re, expected im): {mismatches[:3]}")
    kind = "ifft" if arguments.inverse else "fft"
    if errors:
        print(f"FAIL {kind}: {errors} blocks or token checks failed (reference: {choice})")
        sys.exit(1)
    print(f"PASS {kind}: {len(data)} blocks at spacings {SPACINGS[0]}..{max(SPACINGS)} bit exact, "
          f"out_start at +{LATENCY} (reference: {choice})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=("generate", "compare"))
    parser.add_argument("--inverse", type=int, choices=(0, 1), required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stimulus")
    parser.add_argument("--response")
    parser.add_argument("--reference", choices=("auto", "model", "local"), default="auto")
    arguments = parser.parse_args()
    if arguments.mode == "generate":
        generate(arguments)
    else:
        compare(arguments)


if __name__ == "__main__":
    main()
