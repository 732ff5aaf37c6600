"""Array-based reference for the 256-point transforms, used by the unit testbench.

It follows the arithmetic of the specification, section 5.2 (FFT) and 5.4 (IFFT),
one butterfly stage and one rotation at a time over the whole block.
"""

import math

POINTS = 256


def sat14(value):
    return max(-8192, min(8191, value))


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def twiddle(m):
    angle = 2.0 * math.pi * m / POINTS
    return math.floor(4096 * math.cos(angle) + 0.5), math.floor(4096 * math.sin(angle) + 0.5)


def exponent(p, stage):
    bit = lambda n: (p >> n) & 1
    if stage == 1:
        return -1 if bit(7) and bit(6) else 0
    if stage == 2:
        return 16 * ((2 * bit(5) + bit(4)) * (bit(7) + 2 * bit(6)))
    if stage == 3:
        return -1 if bit(5) and bit(4) else 0
    if stage == 4:
        return (p & 15) * bitrev(p >> 4, 4)
    if stage == 5:
        return -1 if bit(3) and bit(2) else 0
    if stage == 6:
        return 16 * ((2 * bit(1) + bit(0)) * (bit(3) + 2 * bit(2)))
    if stage == 7:
        return -1 if bit(1) and bit(0) else 0
    raise ValueError(stage)


def rotate(re, im, stage, inverse):
    """Rotation R_s (or R_s* when inverse) applied to every position."""
    out_re = list(re)
    out_im = list(im)
    for p in range(POINTS):
        m = exponent(p, stage)
        if m == -1:
            if inverse:
                out_re[p], out_im[p] = sat14(-im[p]), re[p]
            else:
                out_re[p], out_im[p] = im[p], sat14(-re[p])
        elif m > 0:
            c, s = twiddle(m)
            if inverse:
                out_re[p] = sat14((re[p] * c - im[p] * s + 2048) >> 12)
                out_im[p] = sat14((im[p] * c + re[p] * s + 2048) >> 12)
            else:
                out_re[p] = sat14((re[p] * c + im[p] * s + 2048) >> 12)
                out_im[p] = sat14((im[p] * c - re[p] * s + 2048) >> 12)
    return out_re, out_im


def butterfly(re, im, stage, inverse):
    span = 1 << (8 - stage)
    out_re = list(re)
    out_im = list(im)
    for p in range(POINTS):
        if p & span:
            continue
        q = p + span
        for source, target in ((re, out_re), (im, out_im)):
            a = source[p]
            b = source[q]
            if inverse:
                target[p] = sat14(a + b)
                target[q] = sat14(a - b)
            else:
                target[p] = (a + b) >> 1
                target[q] = (a - b) >> 1
    return out_re, out_im


def fft(re, im):
    """Decimation in frequency, natural order in, bit-reversed order out."""
    for stage in range(1, 9):
        re, im = butterfly(re, im, stage, False)
        if stage < 8:
            re, im = rotate(re, im, stage, False)
    return re, im


def ifft(re, im):
    """Decimation in time, bit-reversed order in, natural order out, unscaled."""
    for stage in range(8, 0, -1):
        if stage < 8:
            re, im = rotate(re, im, stage, True)
        re, im = butterfly(re, im, stage, True)
    return re, im


def self_check():
    """Compare the FFT with a floating-point DFT on a random block."""
    import random

    generator = random.Random(1)
    x = [generator.randint(-8192, 8191) for _ in range(POINTS)]
    re, im = fft(x, [0] * POINTS)
    worst = 0.0
    for p in range(POINTS):
        k = bitrev(p, 8)
        exact = sum(x[n] * complex(math.cos(2 * math.pi * n * k / POINTS), -math.sin(2 * math.pi * n * k / POINTS))
                    for n in range(POINTS)) / POINTS
        worst = max(worst, abs(complex(re[p], im[p]) - exact))
    return worst


if __name__ == "__main__":
    print(f"largest FFT error against the DFT: {self_check():.2f}")
