"""Quick checks of the reference model against floating-point transforms and its own corner cases."""

import numpy as np
import pytest

import grenadier_model as model

N = model.N
ZERO = np.zeros(N, dtype=np.int64)


def reference_fft(re, im):
    return (np.fft.fft(np.asarray(re) + 1j * np.asarray(im)) / N)[model.BIN_AT_POSITION]


def rounded(values):
    return np.floor(np.asarray(values) + 0.5).astype(np.int64)


# Twiddles and rotations
def test_twiddle_constants():
    assert model.twiddle(0) == (4096, 0)
    assert model.twiddle(32) == (2896, 2896)
    assert model.twiddle(64) == (0, 4096)
    assert model.twiddle(128) == (-4096, 0)
    assert model.twiddle(225) == (2967, -2824)


def test_quarter_turn_twiddle_equals_minus_j():
    random = np.random.RandomState(1)
    re = random.randint(-8192, 8192, N)
    im = random.randint(-8192, 8192, N)
    re[:4] = -8192
    for conjugate in (False, True):
        by_twiddle = model.rotate_w(re, im, np.full(N, 64), conjugate)
        by_swap = model.rotate_j(re, im, np.ones(N, dtype=np.int64), conjugate)
        assert np.array_equal(by_twiddle[0], by_swap[0])
        assert np.array_equal(by_twiddle[1], by_swap[1])


def test_rotation_saturation():
    model.saturations.clear()
    re, im = model.rotate_j(np.full(N, -8192), np.full(N, 5), np.ones(N, dtype=np.int64), conjugate=False)
    assert re[0] == 5 and im[0] == 8191
    re, im = model.rotate_j(np.full(N, 5), np.full(N, -8192), np.ones(N, dtype=np.int64), conjugate=True)
    assert re[0] == 8191 and im[0] == 5
    re, im = model.rotate_w(np.full(N, -8192), np.full(N, -8192), np.full(N, 32), conjugate=False)
    assert re[0] == -8192 and im[0] == 0
    assert model.saturations["rotate_j"] == 2 * N
    assert model.saturations["rotate_w"] == N


# FFT against floating point
def test_fft_impulse_at_zero_is_exact():
    x = ZERO.copy()
    x[0] = 2048
    re, im = model.fft(x, ZERO)
    assert np.all(re == 8) and np.all(im == 0)
    back_re, back_im = model.ifft(re, im)
    assert np.array_equal(back_re, x) and np.all(back_im == 0)


# Each of the eight floor shifts costs at most half an LSB at the output, so 4 LSB bounds the error
@pytest.mark.parametrize("position", [1, 77, 200])
def test_fft_delayed_impulse(position):
    x = ZERO.copy()
    x[position] = 2047
    re, im = model.fft(x, ZERO)
    expected = reference_fft(x, ZERO)
    assert np.abs(re - expected.real).max() <= 4
    assert np.abs(im - expected.imag).max() <= 4


@pytest.mark.parametrize("frequency", [1, 37, 128, 201])
def test_fft_complex_tone(frequency):
    n = np.arange(N)
    tone = 6000.0 * np.exp(2j * np.pi * (frequency * n / N + 0.1))
    re, im = model.fft(rounded(tone.real), rounded(tone.imag))
    expected = reference_fft(rounded(tone.real), rounded(tone.imag))
    assert np.abs(re - expected.real).max() <= 4
    assert np.abs(im - expected.imag).max() <= 4
    peak = model.BIN_AT_POSITION == frequency
    assert abs(re[peak][0] + 1j * im[peak][0] - 6000.0 * np.exp(0.2j * np.pi)) < 4


def test_fft_random_blocks():
    random = np.random.RandomState(2)
    for _ in range(20):
        x = random.randint(-2048, 2048, N)
        re, im = model.fft(x, ZERO)
        expected = reference_fft(x, ZERO)
        assert np.abs(re - expected.real).max() <= 4
        assert np.abs(im - expected.imag).max() <= 4


def test_fft_rejects_wide_input():
    with pytest.raises(ValueError):
        model.fft(np.full(N, 8192), ZERO)


# Round trip
def test_round_trip_returns_windowed_input():
    # The floor shifts leave about 0.7 LSB of noise in each bin and the unscaled IFFT adds 256 bins,
    # so the round trip is good to about 12 LSB rms rather than a few LSB.
    random = np.random.RandomState(3)
    for _ in range(10):
        windowed = model.window(random.randint(-2048, 2048, N))
        model.saturations.clear()
        re, im = model.mask(*model.fft(windowed, ZERO), 0, 255)
        back_re, back_im = model.ifft(re, im)
        assert not model.saturations
        error = np.concatenate([back_re - windowed, back_im])
        assert np.sqrt(np.mean(error ** 2)) < 16
        assert np.abs(back_re - windowed)[model.KEPT].max() < 48
        assert np.abs(back_im)[model.KEPT].max() < 48


# Window, mask, subtract
def test_window():
    assert model.WINDOW[[0, 31, 32, 223, 224, 255]].tolist() == [1, 63, 64, 64, 63, 1]
    x = np.full(N, -2048)
    assert np.array_equal(model.window(x)[model.KEPT], x[model.KEPT])
    model.saturations.clear()
    low = model.window(np.full(N, -32768))
    high = model.window(np.full(N, 32767))
    assert low[128] == -8192 and high[128] == 8191
    assert low[0] == -512 and high[0] == 512
    assert model.saturations["window"] > 0


def test_mask():
    re = np.arange(N) + 1
    im = -re
    kept_re, kept_im = model.mask(re, im, 0, 255)
    assert np.array_equal(kept_re, re) and np.array_equal(kept_im, im)
    kept_re, kept_im = model.mask(re, im, 9, 8)
    assert not kept_re.any() and not kept_im.any()
    kept_re, _ = model.mask(re, im, 3, 3)
    assert np.flatnonzero(kept_re).tolist() == [model.bitrev(3, 8)]


def test_output_saturation():
    model.saturations.clear()
    full = np.full(N, -8192)
    out = model.square_scale_subtract(full, full, np.full(N, -2048), 0xFFFF)
    assert np.all(out == -32768)
    assert model.estimate(full, full, 0xFFFF).max() < 1 << 20
    assert model.saturations["output"] == N


def test_ifft_saturation():
    model.saturations.clear()
    re, im = model.ifft(np.full(N, 8191), ZERO)
    assert re[0] == 8191 and not re[1:].any() and not im.any()
    assert model.saturations["ifft_butterfly"] > 0


# Stage and block
def test_scale_zero_passes_input():
    random = np.random.RandomState(4)
    blocks = [random.randint(-2048, 2048, N), np.full(N, 2047), np.full(N, -2048)]
    for x in blocks:
        lo, hi = sorted(random.randint(0, 256, 2))
        assert np.array_equal(model.stage(x, x, lo, hi, 0), x)
        config = ((hi << 8) | lo, 0, 0x0000FF00, 0)
        assert np.array_equal(model.block(x, config), x[model.KEPT])


def test_block_kept_samples():
    random = np.random.RandomState(5)
    x = random.randint(-2048, 2048, N)
    config = (0x3B08, 0x6D3A, 0x3B08, 0x6D3A)
    x1 = model.stage(x, x, 8, 0x3B, 0x6D3A)
    x2 = model.stage(x1, x, 8, 0x3B, 0x6D3A)
    assert np.array_equal(model.block(x, config, stages=1), x1[model.KEPT])
    assert np.array_equal(model.block(x, config), x2[model.KEPT])
    assert model.block(x, config).shape == (192,)


def test_dump(tmp_path):
    x = np.random.RandomState(6).randint(-2048, 2048, N)
    traces = ([], [])
    model.stage_outputs(x, (0x3B08, 0x6D3A, 0x3B08, 0x6D3A), 2, traces)
    names = model.dump(traces[0], "s1", tmp_path)
    assert len(names) == 36
    assert names[2] == "s1_02_window.hex" and names[-1] == "s1_35_output.hex"
    lines = (tmp_path / names[2]).read_text().splitlines()
    assert len(lines) == N and lines[0].endswith(" 0000") and len(lines[0]) == 9


# Scalar form of the arithmetic, one value at a time, to cross-check the vector code
def scalar_stage(x, rep, lo, hi, scale):
    def sat(v, bits):
        return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, v))

    def bits_of(p, i):
        return (p >> i) & 1

    def rotation(s, p):
        if s in (1, 3, 5, 7):
            high = 8 - s
            return 64 if bits_of(p, high) and bits_of(p, high - 1) else 0
        if s == 4:
            return (p & 15) * model.bitrev(p >> 4, 4)
        top = 7 if s == 2 else 3
        e = (2 * bits_of(p, top - 2) + bits_of(p, top - 3)) * (bits_of(p, top) + 2 * bits_of(p, top - 1))
        return 16 * e

    def rotate(value, m, conjugate):
        re, im = value
        if m == 64:
            return (sat(-im, 14), re) if conjugate else (im, sat(-re, 14))
        c, s = model.twiddle(m)
        if conjugate:
            return sat((re * c - im * s + 2048) >> 12, 14), sat((im * c + re * s + 2048) >> 12, 14)
        return sat((re * c + im * s + 2048) >> 12, 14), sat((im * c - re * s + 2048) >> 12, 14)

    coefficient = [2 * n + 1 if n <= 31 else 2 * (255 - n) + 1 if n >= 224 else 64 for n in range(N)]
    v = [(sat((int(x[n]) * coefficient[n] + 32) >> 6, 14), 0) for n in range(N)]

    for s in range(1, 9):
        span = N >> s
        for p in range(N):
            if p & span == 0:
                (ar, ai), (br, bi) = v[p], v[p + span]
                v[p] = ((ar + br) >> 1, (ai + bi) >> 1)
                v[p + span] = ((ar - br) >> 1, (ai - bi) >> 1)
        if s < 8:
            v = [rotate(v[p], rotation(s, p), False) for p in range(N)]

    v = [v[p] if lo <= model.bitrev(p, 8) <= hi else (0, 0) for p in range(N)]

    for s in range(8, 0, -1):
        span = N >> s
        for p in range(N):
            if p & span == 0:
                (ar, ai), (br, bi) = v[p], v[p + span]
                v[p] = (sat(ar + br, 14), sat(ai + bi, 14))
                v[p + span] = (sat(ar - br, 14), sat(ai - bi, 14))
        if s > 1:
            v = [rotate(v[p], rotation(s - 1, p), True) for p in range(N)]

    return [sat(int(rep[n]) - (((re * re + im * im) * scale) >> 24), 16) for n, (re, im) in enumerate(v)]


@pytest.mark.parametrize("config", [(8, 0x3B, 0x6D3A), (0, 12, 0xFFFF), (0, 255, 0xC000)])
def test_vector_code_matches_scalar_form(config):
    random = np.random.RandomState(8)
    x = random.randint(-2048, 2048, N)
    x[100:140] = -2048
    x1 = model.stage(x, x, *config)
    assert np.array_equal(x1, scalar_stage(x, x, *config))
    x2 = model.stage(x1, x, *config)
    assert np.array_equal(x2, scalar_stage(x1, x, *config))
