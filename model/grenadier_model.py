"""Bit-exact reference model of the Grenadier-SSBI cancellation stage and block."""

import argparse
import collections
import math
import pathlib
import sys

import numpy as np

N = 256
KEPT = slice(32, 224)

# Saturation events by place, for coverage reports
saturations = collections.Counter()


def clamp(value, low, high, place):
    value = np.asarray(value, dtype=np.int64)
    count = int(np.count_nonzero((value < low) | (value > high)))
    if count:
        saturations[place] += count
    return np.clip(value, low, high)


def sat14(value, place="sat14"):
    return clamp(value, -8192, 8191, place)


def sat16(value, place="sat16"):
    return clamp(value, -32768, 32767, place)


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


POSITION = np.arange(N, dtype=np.int64)
BIN_AT_POSITION = np.array([bitrev(p, 8) for p in range(N)], dtype=np.int64)


def bit(i):
    return (POSITION >> i) & 1


def twiddle(m):
    """Constants (C, S) of W256^m = cos t - j sin t, t = 2 pi m / 256."""
    angle = 2.0 * math.pi * m / N
    return math.floor(4096.0 * math.cos(angle) + 0.5), math.floor(4096.0 * math.sin(angle) + 0.5)


TWIDDLE_C = np.array([twiddle(m)[0] for m in range(N)], dtype=np.int64)
TWIDDLE_S = np.array([twiddle(m)[1] for m in range(N)], dtype=np.int64)


# Rotation after butterfly stage s, as ("j", select) or ("w", twiddle index m) per position
ROTATIONS = {
    1: ("j", bit(7) & bit(6)),
    2: ("w", 16 * (2 * bit(5) + bit(4)) * (bit(7) + 2 * bit(6))),
    3: ("j", bit(5) & bit(4)),
    4: ("w", (POSITION & 15) * np.array([bitrev(p >> 4, 4) for p in range(N)], dtype=np.int64)),
    5: ("j", bit(3) & bit(2)),
    6: ("w", 16 * (2 * bit(1) + bit(0)) * (bit(3) + 2 * bit(2))),
    7: ("j", bit(1) & bit(0)),
}


def rotate_j(re, im, select, conjugate):
    """Multiply the selected positions by -j, or by +j when conjugate."""
    chosen = select == 1
    if conjugate:
        negated = sat14(np.where(chosen, -im, 0), "rotate_j")
        return np.where(chosen, negated, re), np.where(chosen, re, im)
    negated = sat14(np.where(chosen, -re, 0), "rotate_j")
    return np.where(chosen, im, re), np.where(chosen, negated, im)


def rotate_w(re, im, m, conjugate):
    """Multiply every position by W256^m, or by its conjugate."""
    c = TWIDDLE_C[m]
    s = TWIDDLE_S[m]
    if conjugate:
        new_re = sat14((re * c - im * s + 2048) >> 12, "rotate_w")
        new_im = sat14((im * c + re * s + 2048) >> 12, "rotate_w")
    else:
        new_re = sat14((re * c + im * s + 2048) >> 12, "rotate_w")
        new_im = sat14((im * c - re * s + 2048) >> 12, "rotate_w")
    return new_re, new_im


def rotate(number, re, im, conjugate):
    kind, factor = ROTATIONS[number]
    if kind == "j":
        return rotate_j(re, im, factor, conjugate)
    return rotate_w(re, im, factor, conjugate)


def butterfly_pairs(span):
    top = POSITION[(POSITION & span) == 0]
    return top, top + span


def check_range(name, value, low, high):
    value = np.asarray(value, dtype=np.int64)
    if value.shape != (N,):
        raise ValueError(f"{name}: expected {N} values, got shape {value.shape}")
    if value.min() < low or value.max() > high:
        raise ValueError(f"{name}: values outside [{low}, {high}]")
    return value.copy()


def record(trace, name, *vectors):
    if trace is not None:
        trace.append((name,) + tuple(np.array(v) for v in vectors))


# Window
def window_coefficients():
    n = POSITION
    return np.where(n <= 31, 2 * n + 1, np.where(n >= 224, 2 * (255 - n) + 1, 64))


WINDOW = window_coefficients()


def window(x16):
    x = check_range("window input", x16, -32768, 32767)
    return sat14((x * WINDOW + 32) >> 6, "window")


# Transforms
def fft(re, im, trace=None):
    """DIF FFT scaled by 1/256, natural in, output in position order (bin bitrev8(p))."""
    re = check_range("fft re", re, -8192, 8191)
    im = check_range("fft im", im, -8192, 8191)
    for stage in range(1, 9):
        top, bottom = butterfly_pairs(N >> stage)
        a_re, a_im, b_re, b_im = re[top], im[top], re[bottom], im[bottom]
        re[top] = (a_re + b_re) >> 1
        im[top] = (a_im + b_im) >> 1
        re[bottom] = (a_re - b_re) >> 1
        im[bottom] = (a_im - b_im) >> 1
        record(trace, f"fft_b{stage}", re, im)

        if stage < 8:
            re, im = rotate(stage, re, im, conjugate=False)
            record(trace, f"fft_r{stage}", re, im)
    return re, im


def mask(re, im, lo, hi):
    keep = (BIN_AT_POSITION >= lo) & (BIN_AT_POSITION <= hi)
    return np.where(keep, re, 0), np.where(keep, im, 0)


def ifft(re, im, trace=None):
    """DIT IFFT without scaling, position-order in, natural time order out."""
    re = check_range("ifft re", re, -8192, 8191)
    im = check_range("ifft im", im, -8192, 8191)
    for stage in range(8, 0, -1):
        top, bottom = butterfly_pairs(N >> stage)
        a_re, a_im, b_re, b_im = re[top], im[top], re[bottom], im[bottom]
        re[top] = sat14(a_re + b_re, "ifft_butterfly")
        im[top] = sat14(a_im + b_im, "ifft_butterfly")
        re[bottom] = sat14(a_re - b_re, "ifft_butterfly")
        im[bottom] = sat14(a_im - b_im, "ifft_butterfly")
        record(trace, f"ifft_b{stage}", re, im)

        if stage > 1:
            re, im = rotate(stage - 1, re, im, conjugate=True)
            record(trace, f"ifft_r{stage - 1}", re, im)
    return re, im


# Square, scale, subtract
def estimate(re, im, scale):
    power = re * re + im * im
    return (power * int(scale)) >> 24


def square_scale_subtract(re, im, rep, scale):
    rep = check_range("rep", rep, -2048, 2047)
    return sat16(rep - estimate(re, im, scale), "output")


# Stage and block
def stage(in16, rep12, lo, hi, scale, trace=None):
    record(trace, "input", in16)
    record(trace, "rep", rep12)

    windowed = window(in16)
    record(trace, "window", windowed, np.zeros(N, dtype=np.int64))

    re, im = fft(windowed, np.zeros(N, dtype=np.int64), trace)

    re, im = mask(re, im, lo, hi)
    record(trace, "mask", re, im)

    re, im = ifft(re, im, trace)
    record(trace, "estimate", estimate(re, im, scale))

    out = square_scale_subtract(re, im, rep12, scale)
    record(trace, "output", out)
    return out


def band_edges(band_register):
    return band_register & 0xFF, (band_register >> 8) & 0xFF


def stage_outputs(x12, config, stages=2, traces=None):
    """Whole-block outputs of each stage, 256 samples each. config = (S1_BAND, S1_SCALE, S2_BAND, S2_SCALE)."""
    s1_band, s1_scale, s2_band, s2_scale = config
    x = check_range("block", x12, -2048, 2047)
    trace1 = traces[0] if traces else None
    trace2 = traces[1] if traces else None

    x1 = stage(x, x, *band_edges(s1_band), s1_scale, trace1)
    if stages == 1:
        return [x1]
    x2 = stage(x1, x, *band_edges(s2_band), s2_scale, trace2)
    return [x1, x2]


def block(x12, config, stages=2):
    """The 192 kept output samples of one block (x_last[32..223])."""
    return stage_outputs(x12, config, stages)[-1][KEPT]


# Vector files
def read_hex(path, bits):
    values = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text:
            continue
        try:
            value = int(text, 16)
        except ValueError:
            raise ValueError(f"{path}:{number}: not a hex number: {text!r}") from None
        if value >= 1 << bits:
            raise ValueError(f"{path}:{number}: wider than {bits} bits: {text!r}")
        values.append(value - (1 << bits) if value >> (bits - 1) else value)
    return np.array(values, dtype=np.int64)


def hex_word(value, bits):
    digits = (bits + 3) // 4
    return f"{int(value) & ((1 << bits) - 1):0{digits}x}"


# Intermediate dump
def dump(trace, prefix, folder):
    """One file per step, one line per position. Complex steps hold 're im' (14-bit hex each)."""
    folder.mkdir(parents=True, exist_ok=True)
    names = []
    for index, (name, *vectors) in enumerate(trace):
        if name == "input":
            bits = 16
        elif name == "rep":
            bits = 12
        elif name == "estimate":
            bits = 20
        elif name == "output":
            bits = 16
        else:
            bits = 14
        lines = (" ".join(hex_word(v[p], bits) for v in vectors) for p in range(N))
        path = folder / f"{prefix}_{index:02d}_{name}.hex"
        path.write_text("\n".join(lines) + "\n")
        names.append(path.name)
    return names


def main(argv=None):
    repository = pathlib.Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(
        description="Dump the intermediate vectors of one block for comparison with RTL waveforms.",
        epilog="Files are numbered in the order of the steps, one line per stream position. fft_bS and fft_rS "
               "follow butterfly stage S and rotation RS, ifft_rS follows the conjugate rotation. Complex steps "
               "hold 're im' as 14-bit hex, the estimate is 20-bit and the output 16-bit.")
    parser.add_argument("--block", type=int, default=0, help="block index in blocks.hex")
    parser.add_argument("--config", type=int, default=1, help="configuration index in configs.hex")
    parser.add_argument("--stages", type=int, choices=(1, 2), default=2)
    parser.add_argument("--cases", type=pathlib.Path, default=repository / "tests" / "cases")
    parser.add_argument("--out", type=pathlib.Path, default=repository / "build" / "model" / "dump")
    args = parser.parse_args(argv)

    blocks = read_hex(args.cases / "blocks.hex", 12)
    configs = read_hex(args.cases / "configs.hex", 32) & 0xFFFFFFFF
    if blocks.size % N or not 0 <= args.block < blocks.size // N:
        sys.exit(f"error: block {args.block} not in {args.cases / 'blocks.hex'} ({blocks.size} samples)")
    if configs.size % 8 or not 0 <= args.config < configs.size // 8:
        sys.exit(f"error: configuration {args.config} not in {args.cases / 'configs.hex'}")

    x = blocks[args.block * N:(args.block + 1) * N]
    config = tuple(int(v) for v in configs[args.config * 8:args.config * 8 + 4])
    traces = ([], [])
    outputs = stage_outputs(x, config, args.stages, traces)

    print(f"block {args.block}, configuration {args.config}: "
          f"S1_BAND {config[0]:08x} S1_SCALE {config[1]:08x} S2_BAND {config[2]:08x} S2_SCALE {config[3]:08x}")
    for number in range(args.stages):
        names = dump(traces[number], f"s{number + 1}", args.out)
        print(f"stage {number + 1}: {len(names)} files, {names[0]} .. {names[-1]}")
    print(f"written to {args.out}")
    print("kept output, first 8: " + " ".join(hex_word(v, 16) for v in outputs[-1][KEPT][:8]))


if __name__ == "__main__":
    main()
