"""Writes the bench vectors in tests/cases from the reference model, for one stage or two."""

import argparse
import math
import pathlib
import sys

import numpy as np

import grenadier_model as model

SEED = 20250
BLOCKS = 64
HOP = 192
GUARD_BINS = 2
REPOSITORY = pathlib.Path(__file__).resolve().parent.parent

# Vector folder for each stage count of the top level (its STAGES parameter)
FOLDERS = {
    1: REPOSITORY / "tests" / "cases",
    2: REPOSITORY / "tests" / "cases" / "two_stage",
}

# Signal families: band in cycles per sample, carrier level P in LSB, rms of |s| relative to the carrier
FAMILIES = {
    "A": {"band": (0.04, 0.22), "carrier": 600.0, "ratio": 0.30},
    "B": {"band": (0.08, 0.38), "carrier": 850.0, "ratio": 0.26},
}

# Saturation places of the model, in the order of the two-stage README's table
SATURATION_PLACES = ("window", "ifft_butterfly", "rotate_w", "output")

EDGE_BLOCKS = {
    "zero": "every sample 0",
    "plus": "every sample +2047",
    "spike": "+2047 at sample 128, -2048 elsewhere",
    "alternating": "+2047 and -2048 alternately",
    "impulse": "+2047 at sample 128, 0 elsewhere",
    "noise": "uniform random samples over the full 12-bit range",
    "tone": "cosine of amplitude 2047 at bin 25",
    "step": "-2048 up to sample 127, +2047 from sample 128",
}


def family_stream(random, family, length):
    """Intensity of carrier plus a one-sided multi-tone field, with its linear part for reference."""
    low, high = family["band"]
    spacing = 1.0 / 320.0
    frequencies = np.arange(low, high + 1e-9, spacing)
    levels = np.array([-3.0, -1.0, 1.0, 3.0])
    symbols = random.choice(levels, frequencies.size) + 1j * random.choice(levels, frequencies.size)
    symbols *= family["ratio"] / math.sqrt(np.sum(np.abs(symbols) ** 2))

    time = np.arange(length) + random.randint(0, 1 << 16)
    field = np.sum(symbols[:, None] * np.exp(2j * np.pi * np.outer(frequencies, time)), axis=0)

    carrier = family["carrier"]
    intensity = carrier * np.abs(1.0 + field) ** 2
    offset = math.floor(np.mean(intensity) + 0.5)
    samples = np.clip(np.floor(intensity + 0.5).astype(np.int64) - offset, -2048, 2047)
    linear = carrier * (1.0 + 2.0 * field.real) - offset
    return samples, linear


def edge_block(random, kind):
    n = np.arange(model.N)
    if kind == "zero":
        return np.zeros(model.N, dtype=np.int64)
    if kind == "plus":
        return np.full(model.N, 2047, dtype=np.int64)
    if kind == "spike":
        return np.where(n == 128, 2047, -2048).astype(np.int64)
    if kind == "alternating":
        return np.where(n % 2 == 0, 2047, -2048).astype(np.int64)
    if kind == "impulse":
        return np.where(n == 128, 2047, 0).astype(np.int64)
    if kind == "noise":
        return random.randint(-2048, 2048, model.N).astype(np.int64)
    if kind == "tone":
        return np.floor(2047.0 * np.cos(2.0 * np.pi * 25.0 * n / model.N) + 0.5).astype(np.int64)
    if kind == "step":
        return np.where(n < 128, -2048, 2047).astype(np.int64)
    raise ValueError(kind)


# Blocks after the runs' rotation of BLOCKS, each sent once under its own configuration. Block 64 has the levels
# of the Hilbert kernel around sample 88, block 65 those of stage 2's twiddle multiplier at position 96, found by a
# search on the model (bit n is sample n, -512 where set, -2048 elsewhere).
SATURATION_BLOCKS = {
    "hilbert": "+2047, with -2048 at the odd samples 89 to 169",
    "twiddle": "-512 and -2048 in runs of 4 and 5, the phase turned at samples 32, 96, 160 and 224",
}
HILBERT_LOW = range(89, 170, 2)
TWIDDLE_PATTERN = 0xF0783C1EF0783C1E0F87C3E10F87C3E0F0783C1EF0783C1E0F87C3E10F87C3E0


def saturation_block(kind):
    n = np.arange(model.N)
    if kind == "hilbert":
        return np.where(np.isin(n, HILBERT_LOW), -2048, 2047).astype(np.int64)
    if kind == "twiddle":
        bits = np.array([(TWIDDLE_PATTERN >> index) & 1 for index in range(model.N)])
        return np.where(bits == 1, -512, -2048).astype(np.int64)
    raise ValueError(kind)


def make_blocks():
    """Every eighth block (7, 15, ..) is an edge block, the others alternate between families A and B. The
    saturation blocks follow the BLOCKS of the rotation."""
    # RandomState keeps its stream across NumPy versions, so the committed files regenerate anywhere
    random = np.random.RandomState(SEED)
    per_family = (BLOCKS - len(EDGE_BLOCKS)) // len(FAMILIES)
    length = (per_family - 1) * HOP + model.N
    streams = {name: family_stream(random, family, length) for name, family in FAMILIES.items()}

    blocks = []
    labels = []
    references = []
    taken = {name: 0 for name in FAMILIES}
    for index in range(BLOCKS):
        if index % 8 == 7:
            kind = list(EDGE_BLOCKS)[index // 8]
            blocks.append(edge_block(random, kind))
            labels.append(kind)
            references.append(None)
            continue
        name = "A" if (index - index // 8) % 2 == 0 else "B"
        start = taken[name] * HOP
        taken[name] += 1
        samples, linear = streams[name]
        blocks.append(samples[start:start + model.N])
        labels.append(name)
        references.append(linear[start:start + model.N])
    for kind in SATURATION_BLOCKS:
        blocks.append(saturation_block(kind))
        labels.append(kind)
        references.append(None)
    return blocks, labels, references


def realistic_config(family):
    """Band over the field's bins with a small guard, scale = 2^24 / P.

    The band keeps P s of the intensity P |1 + s|^2 (the FFT scaling and the unscaled IFFT cancel), so
    |y|^2 = P^2 |s|^2, and the beat term P |s|^2 equals |y|^2 / P = |y|^2 * scale / 2^24.
    """
    low, high = family["band"]
    lo = math.floor(low * model.N) - GUARD_BINS
    hi = math.ceil(high * model.N) + GUARD_BINS
    band = (hi << 8) | lo
    scale = round((1 << 24) / family["carrier"])
    return (band, scale, band, scale)


def low_pass_config(family):
    """The band of realistic_config widened down to DC, which puts bin 0 into the estimate."""
    band, scale, _, _ = realistic_config(family)
    band &= 0xFF00
    return (band, scale, band, scale)


LOW_PASS = 4
HILBERT = 5
TWIDDLE = 6


def make_configs():
    # Stage 1 keeps every bin but DC at full scale, so the spike block's estimate drives its output into
    # saturation. Stage 2, built only with two stages, keeps every bin at a large scale.
    narrow = ((255 << 8) | 1, 0xFFFF, 0x0000FF00, 0xC000)
    return [
        (0x0000FF00, 0, 0x0000FF00, 0),
        realistic_config(FAMILIES["A"]),
        realistic_config(FAMILIES["B"]),
        narrow,
        low_pass_config(FAMILIES["A"]),
        ((255 << 8) | 1, 0x2800, (127 << 8) | 1, 0x1000),
        (255 << 8, 0xFFFF, (226 << 8) | 30, 0x1000),
    ]


def inverse_imaginary_saturations(x, config):
    """Outputs ("sum", "difference") of stage 2's inverse butterflies whose imaginary part leaves 14 bits."""
    traces = ([], [])
    model.stage_outputs(x, config, 2, traces)
    steps = traces[1]
    names = [step[0] for step in steps]
    found = set()
    for stage in range(8, 0, -1):
        index = names.index(f"ifft_b{stage}")
        _, _, im = steps[index - 1]
        top, bottom = model.butterfly_pairs(model.N >> stage)
        for output, value in (("sum", im[top] + im[bottom]), ("difference", im[top] - im[bottom])):
            if np.any((value < -8192) | (value > 8191)):
                found.add(output)
    return found


def without_dc(config):
    """The configuration with bin 0 taken out of every band that starts there."""
    s1_band, s1_scale, s2_band, s2_scale = config
    return (s1_band | 1 if s1_band & 0xFF == 0 else s1_band, s1_scale,
            s2_band | 1 if s2_band & 0xFF == 0 else s2_band, s2_scale)


def dc_blind(blocks, config, stages):
    """Blocks whose output does not change when the DC bin leaves the bands."""
    return [index for index, x in enumerate(blocks)
            if np.array_equal(model.block(x, config, stages), model.block(x, without_dc(config), stages))]


def spoken_list(numbers):
    words = [str(number) for number in numbers]
    return " and ".join(words) if len(words) < 3 else ", ".join(words[:-1]) + " and " + words[-1]


def readme_text(configs, labels, stages, counts, blind):
    rule = "===  ========  ========  ========  ========"
    config_rows = "\n".join(
        f"{index:<3}  {c[0]:08x}  {c[1]:08x}  {c[2]:08x}  {c[3]:08x}" for index, c in enumerate(configs))
    edge_rule = "=====  " + "=" * 50
    edge_rows = "\n".join(
        f"{index:<5}  {EDGE_BLOCKS[label]}" for index, label in enumerate(labels) if label in EDGE_BLOCKS)
    saturation_rule = "=====  =  " + "=" * max(len(text) for text in SATURATION_BLOCKS.values())
    saturation_rows = "\n".join(
        f"{index:<5}  {HILBERT if label == 'hilbert' else TWIDDLE}  {SATURATION_BLOCKS[label]}"
        for index, label in enumerate(labels) if label in SATURATION_BLOCKS)
    family_rows = "\n".join(
        f"   * - {name}\n     - {family['band'][0]:.2f} to {family['band'][1]:.2f}\n"
        f"     - {family['carrier']:.0f}\n     - {family['ratio']:.2f}" for name, family in FAMILIES.items())
    last = len(configs) - 1

    if stages == 1:
        origin = """The files in this folder are generated by the reference model for the top level with one stage and
must not be edited by hand. From the repository root, ``python3 model/make_vectors.py`` writes them and
``python3 model/check_vectors.py`` fails if they, or the two-stage vectors, differ from what the model
produces. The vectors of the two-stage derivative (``STAGES`` = 2) are in ``two_stage/``, written by
``python3 model/make_vectors.py --stages 2``. They have the same blocks and configurations, and only their
expected outputs differ. ``full_drc/`` is no vector set: it holds ``make_case.py``, which writes the layout of the
full-die DRC script's own test (``make full-drc-selftest``)."""
        stage_note = f"""Configuration 3 keeps every bin
but DC at full scale in stage 1, so the spike block saturates the output. Configuration 4 is a low-pass
from DC with the upper edge and the scale of configuration 1. It is the only configuration in which bin 0
enters the estimate at a scale above zero, and every block but {spoken_list(blind)} has a DC bin that changes its output.
Configurations 5 and 6 serve the saturation blocks of the two-stage derivative, and with one stage only
their stage 1 settings act. With one stage the link's 12-bit samples cannot saturate the window or the
IFFT butterflies."""
    else:
        rows = "".join(
            f"   * - {index}\n" + "".join(f"     - {count.get(place, 0)}\n" for place in SATURATION_PLACES)
            for index, count in enumerate(counts)).rstrip()
        origin = """The files in this folder are generated by the reference model for the two-stage derivative, the top
level built with the define ``GRENADIER_STAGES=2`` (``STAGES`` = 2), and must not be edited by hand.
From the repository root, ``python3 model/make_vectors.py --stages 2`` writes them and
``python3 model/check_vectors.py`` fails if they differ from what the model produces. The blocks and the
configurations are those of the one-stage vectors in the folder above, and the expected outputs are
stage 2's. The testbench reads this folder with ``+cases=tests/cases/two_stage``."""
        stage_note = f"""Configuration 3 keeps every bin
but DC at full scale in stage 1 and every bin at a scale of 0xC000 in stage 2. Configuration 4 is a
low-pass from DC in both stages with the upper edge and the scale of configuration 1. Bin 0 enters an
estimate at a scale above zero only in configuration 4 and in stage 2 of configuration 3. Under
configuration 4 every block but {spoken_list(blind)} has a DC bin that changes its output.

Stage 2 takes stage 1's 16-bit output, which a large estimate drives far below the link's range, so its
window, its inverse butterflies, its twiddle multipliers and its output can saturate. The model counts
these events over both stages and the {len(labels)} blocks:

.. list-table::
   :header-rows: 1

   * - J
     - Window
     - IFFT butterflies
     - Twiddle multipliers
     - Output
{rows}

Configurations 5 and 6 reach the saturation of the imaginary part, which the other configurations leave out
(see Blocks). In configuration 5, stage 1 keeps every bin but DC at a scale of 0x2800, so each sample of
block 64 at -2048 leaves stage 1 at about -8,200 and each sample at +2047 at about 1,540. Stage 2 keeps bins
1 to 127, the positive frequencies, so the imaginary part of its inverse transform is half the Hilbert
transform of its input. Block 64's alternating samples after sample 88 drive it beyond the 14-bit range
in both outputs (sum and difference) of the last inverse butterfly. In configuration 6, stage 1 keeps
every bin at full scale and stage 2 keeps bins 30 to 226. Block 65 drives the imaginary part of the
span-32 inverse butterfly to -8192 at stream position 96, where the twiddle multiplier that follows turns
it by 90 degrees to +8192, and its output saturates."""

    return f"""Test vectors
============

{origin}

Files
-----

Every file is read with ``$readmemh`` and holds one value per line, in two's complement where signed.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Contents
   * - ``blocks.hex``
     - {len(labels)} x 256
     - 12-bit input samples (3 digits), block after block
   * - ``configs.hex``
     - {len(configs)} x 8
     - S1_BAND, S1_SCALE, S2_BAND and S2_SCALE as register values (8 digits), then four lines of zero
   * - ``expected_c0.hex`` to ``expected_c{last}.hex``
     - {len(labels)} x 192
     - output samples 32 to 223 of each block (4 digits) under configuration J, with STAGES = {stages}

Configurations
--------------

Configuration J starts at line 8J of ``configs.hex``.

{rule}
J    S1_BAND   S1_SCALE  S2_BAND   S2_SCALE
{rule}
{config_rows}
{rule}

Configuration 0 is the reset state, in which the output equals the input. Configurations 1 and 2 cancel
the beat term of blocks of family A and B. Their band covers the field's bins with a guard of
{GUARD_BINS} bins, and their scale is 2^24 divided by the carrier level. {stage_note}

Blocks
------

Most blocks are direct-detection blocks, the intensity of a carrier plus a one-sided multi-tone field,
offset to zero mean and cut from a continuous stream with a hop of {HOP} samples. They alternate between
two families, starting with family A at block 0, and each family has its own stream:

.. list-table::
   :header-rows: 1

   * - Family
     - Field band (cycles per sample)
     - Carrier level (LSB)
     - Field rms over carrier amplitude
{family_rows}

Every eighth block is an edge case:

{edge_rule}
Block  Contents
{edge_rule}
{edge_rows}
{edge_rule}

The runs take the first {BLOCKS} blocks in turn. The saturation blocks follow them, and the spacing run sends
each once, under its own configuration J:

{saturation_rule}
Block  J  Contents
{saturation_rule}
{saturation_rows}
{saturation_rule}
"""


def write_lines(path, words):
    path.write_text("\n".join(words) + "\n")


def beat_reduction(blocks, labels, references, family, config, stages):
    before = 0.0
    after = 0.0
    for x, label, linear in zip(blocks, labels, references):
        if label != family:
            continue
        kept_linear = linear[model.KEPT]
        before += np.sum((x[model.KEPT] - kept_linear) ** 2)
        after += np.sum((model.block(x, config, stages) - kept_linear) ** 2)
    return 10.0 * math.log10(before / after)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the bench vectors.")
    parser.add_argument("--stages", type=int, choices=sorted(FOLDERS), default=1,
                        help="stage count of the top level (default 1)")
    parser.add_argument("--out", type=pathlib.Path,
                        help="output folder (default tests/cases, or tests/cases/two_stage with two stages)")
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args(argv)
    stages = args.stages
    if args.out is None:
        args.out = FOLDERS[stages]

    blocks, labels, references = make_blocks()
    configs = make_configs()

    # Expected outputs, with saturation counts per configuration
    expected = []
    counts = []
    for config in configs:
        model.saturations.clear()
        expected.append([model.block(x, config, stages) for x in blocks])
        counts.append(dict(model.saturations))

    args.out.mkdir(parents=True, exist_ok=True)
    write_lines(args.out / "blocks.hex", [model.hex_word(v, 12) for x in blocks for v in x])
    write_lines(args.out / "configs.hex",
                [model.hex_word(v, 32) for config in configs for v in list(config) + [0, 0, 0, 0]])
    for index, outputs in enumerate(expected):
        write_lines(args.out / f"expected_c{index}.hex", [model.hex_word(v, 16) for out in outputs for v in out])
    blind = dc_blind(blocks[:BLOCKS], configs[LOW_PASS], stages)
    (args.out / "README.rst").write_text(readme_text(configs, labels, stages, counts, blind))

    identity = all(np.array_equal(out, x[model.KEPT]) for out, x in zip(expected[0], blocks))
    # With one stage the link's 12-bit samples saturate nothing, so only two stages are held to it
    missing = set()
    if stages == 2:
        missing = {"window", "ifft_butterfly", "output"} - set(counts[3])
        hilbert = inverse_imaginary_saturations(blocks[BLOCKS], configs[HILBERT])
        missing |= {f"block {BLOCKS} imaginary {output}" for output in ("sum", "difference") if output not in hilbert}
        model.saturations.clear()
        model.block(blocks[BLOCKS + 1], configs[TWIDDLE], stages)
        if "rotate_w" not in model.saturations:
            missing.add(f"block {BLOCKS + 1} twiddle multiplier")

    if not args.quiet:
        for path in sorted(path for path in args.out.iterdir() if path.is_file()):
            print(f"{path.name:16} {path.stat().st_size:7d} bytes")
        for index, count in enumerate(counts):
            text = ", ".join(f"{place} {number}" for place, number in sorted(count.items())) or "none"
            print(f"configuration {index} saturations: {text}")
        print(f"configuration 0 output equals input: {'yes' if identity else 'NO'}")
        for index, family in ((1, "A"), (2, "B")):
            one_stage = beat_reduction(blocks, labels, references, family, configs[index], 1)
            two_stages = beat_reduction(blocks, labels, references, family, configs[index], 2)
            print(f"configuration {index}, family {family} blocks: beat term {two_stages:.1f} dB lower "
                  f"after two stages ({one_stage:.1f} dB after stage 1)")

    if not identity:
        sys.exit("error: configuration 0 does not pass the input through")
    if missing:
        sys.exit(f"error: the saturation cases no longer saturate: {', '.join(sorted(missing))}")


if __name__ == "__main__":
    main()
