#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py  Test case generator for the check
# ----------------------------------------------------------------------------

import argparse
import cmath
import dataclasses
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from fpc_model import (TAPS, Config, Frame, check_pair, cordic_vector, describe_flags, encode_meta,
                       pack_tap, split_tap)

GENERATOR = "model/gen_cases.py"
ROOT = pathlib.Path(__file__).resolve().parent.parent
DEFAULT = Config()


# ----------------------------------------------------------------------------
# Channel synthesis
# ----------------------------------------------------------------------------

# Raised-cosine pulse with zero crossings every 2 taps and roll-off 0.5, the
# band-limited shape of a 500 MHz channel sampled at twice the chip rate
PULSE_PERIOD  = 2.0
PULSE_ROLLOFF = 0.5
PULSE_SPAN    = 8


def pulse(t):
    x = t / PULSE_PERIOD
    if x == 0:
        return 1.0
    edge = 1.0 / (2 * PULSE_ROLLOFF)
    if abs(abs(x) - edge) < 1e-9:
        return math.pi / 4 * math.sin(math.pi * edge) / (math.pi * edge)
    sinc = math.sin(math.pi * x) / (math.pi * x)
    return sinc * math.cos(math.pi * PULSE_ROLLOFF * x) / (1 - (2 * PULSE_ROLLOFF * x) ** 2)


@dataclasses.dataclass
class Path:
    delay: float
    gain: complex


def to_int16(value):
    return max(-32768, min(32767, int(math.floor(value + 0.5))))


def superpose(paths):
    response = [0j] * TAPS
    for path in paths:
        first = max(0, math.floor(path.delay) - PULSE_SPAN)
        last = min(TAPS - 1, math.ceil(path.delay) + PULSE_SPAN)
        for n in range(first, last + 1):
            response[n] += path.gain * pulse(n - path.delay)
    return response


def render(paths, noise=0.0, rng=None, scale=1.0):
    words = []
    for value in superpose(paths):
        if noise:
            value += complex(rng.gauss(0, noise), rng.gauss(0, noise))
        value *= scale
        words.append(pack_tap(to_int16(value.real), to_int16(value.imag)))
    return words


def words_from(values):
    return [pack_tap(to_int16(v.real), to_int16(v.imag)) for v in values]


# ----------------------------------------------------------------------------
# Realistic consistent pairs
# ----------------------------------------------------------------------------

@dataclasses.dataclass
class Channel:
    first: float
    paths: list
    peak: float
    ipt_snr_db: float
    sts_snr_db: float
    sts_shift: float
    sts_phase: float
    sts_gain: float


def draw_channel(rng, first=None):
    if first is None:
        first = rng.uniform(20, 220)

    paths = [Path(first, cmath.rect(1.0, rng.uniform(-math.pi, math.pi)))]
    delay = first
    for _ in range(rng.randint(2, 5)):
        delay += max(1.0, rng.expovariate(1 / 4.0))
        amplitude = rng.uniform(0.2, 1.8) * math.exp(-(delay - first) / 25.0)
        paths.append(Path(delay, cmath.rect(amplitude, rng.uniform(-math.pi, math.pi))))

    return Channel(
        first=first,
        paths=paths,
        peak=rng.uniform(1500, 24000),
        ipt_snr_db=rng.uniform(24, 36),
        sts_snr_db=rng.uniform(20, 30),
        sts_shift=rng.uniform(-0.25, 0.25),
        sts_phase=math.radians(rng.uniform(-5, 5)),
        sts_gain=rng.uniform(0.95, 1.05),
    )


def shifted(paths, shift=0.0, phase=0.0, gain=1.0):
    rotation = cmath.rect(gain, phase)
    return [Path(path.delay + shift, path.gain * rotation) for path in paths]


def detect_first_path(delay, rng):
    return int(math.floor(delay + rng.gauss(0, 0.1) + 0.5))


def realize(channel, rng, sts_paths=None, sts_fp=None):
    # Scale so that the strongest noiseless I or Q value of the Ipatov response is the drawn peak
    strongest = max(max(abs(v.real), abs(v.imag)) for v in superpose(channel.paths))
    scale = channel.peak / strongest

    ipt_noise = 10 ** (-channel.ipt_snr_db / 20)
    sts_noise = 10 ** (-channel.sts_snr_db / 20)
    if sts_paths is None:
        sts_paths = shifted(channel.paths, channel.sts_shift, channel.sts_phase, channel.sts_gain)

    ipt = Frame(render(channel.paths, ipt_noise, rng, scale), detect_first_path(channel.first, rng))
    if sts_fp is None:
        sts_fp = detect_first_path(channel.first + channel.sts_shift, rng)
    sts = Frame(render(sts_paths, sts_noise, rng, scale), sts_fp)
    return ipt, sts


def consistent_pair(rng):
    channel = draw_channel(rng)
    ipt, sts = realize(channel, rng)
    return ipt, sts, channel


# ----------------------------------------------------------------------------
# Attacks on a realistic channel
# ----------------------------------------------------------------------------

def attack_early_path(rng, advance, level=1.0):
    channel = draw_channel(rng, rng.uniform(40, 200))
    sts_paths = shifted(channel.paths, channel.sts_shift, channel.sts_phase, channel.sts_gain)
    injected_delay = channel.first + channel.sts_shift - advance
    sts_paths.append(Path(injected_delay, cmath.rect(level, rng.uniform(-math.pi, math.pi))))
    return realize(channel, rng, sts_paths, int(math.floor(injected_delay + 0.5)))


def attack_replay_shift(rng, advance):
    channel = draw_channel(rng, rng.uniform(40, 200))
    sts_paths = shifted(channel.paths, channel.sts_shift - advance, channel.sts_phase, channel.sts_gain)
    ipt, sts = realize(channel, rng, sts_paths)
    sts.fp = ipt.fp - advance
    return ipt, sts


def attack_first_path_phase(rng, degrees):
    channel = draw_channel(rng, rng.uniform(40, 200))
    sts_paths = shifted(channel.paths, channel.sts_shift, channel.sts_phase, channel.sts_gain)
    sts_paths[0] = Path(sts_paths[0].delay, sts_paths[0].gain * cmath.rect(1.0, math.radians(degrees)))
    return realize(channel, rng, sts_paths)


def attack_gain(rng, factor):
    channel = draw_channel(rng, rng.uniform(40, 200))
    channel.peak = min(channel.peak, 12000.0)
    sts_paths = shifted(channel.paths, channel.sts_shift, channel.sts_phase, channel.sts_gain * factor)
    return realize(channel, rng, sts_paths)


def attack_edge_shape(rng):
    channel = draw_channel(rng, rng.uniform(40, 200))
    sts_paths = shifted(channel.paths[:1], channel.sts_shift, channel.sts_phase, channel.sts_gain)
    delay = channel.first + channel.sts_shift
    for gap, amplitude in ((2.5, 1.6), (5.0, 1.2), (9.0, 0.9)):
        sts_paths.append(Path(delay + gap, cmath.rect(amplitude, rng.uniform(-math.pi, math.pi))))
    return realize(channel, rng, sts_paths)


def attack_residual_lag(rng, lag):
    channel = draw_channel(rng, rng.uniform(40, 200))
    sts_paths = shifted(channel.paths, channel.sts_shift + lag, channel.sts_phase, channel.sts_gain)
    ipt, sts = realize(channel, rng, sts_paths)
    sts.fp = ipt.fp
    return ipt, sts


def origin_pair(rng, origin, content_offset):
    # STS tap n describes the instant of Ipatov tap n + ORIGIN when consistent
    channel = draw_channel(rng, rng.uniform(60, 180))
    sts_paths = shifted(channel.paths, channel.sts_shift - content_offset, channel.sts_phase, channel.sts_gain)
    ipt, sts = realize(channel, rng, sts_paths)
    sts.fp = ipt.fp - content_offset
    return ipt, sts, dataclasses.replace(DEFAULT, origin=origin)


# ----------------------------------------------------------------------------
# Constructed responses
# ----------------------------------------------------------------------------

def pulse_frame(delay, fp, amplitude=9000.0, phase=0.7, echo=0.45, beats=TAPS):
    paths = [Path(delay, cmath.rect(amplitude, phase)),
             Path(delay + 3.0, cmath.rect(amplitude * echo, phase + 2.1))]
    return Frame(render(paths), fp, beats)


def rotated(frame, degrees, gain=1.0):
    rotation = cmath.rect(gain, math.radians(degrees))
    values = [complex(*split_tap(word)) * rotation for word in frame.taps]
    return Frame(words_from(values), frame.fp, frame.beats)


def zero_frame(fp):
    return Frame([0] * TAPS, fp)


def sparse_frame(fp, values):
    taps = [0] * TAPS
    for tap, (i, q) in values.items():
        taps[tap] = pack_tap(i, q)
    return Frame(taps, fp)


def search(make, accept, candidates):
    for value in candidates:
        pair = make(value)
        result = check_pair(*pair)
        if accept(result):
            return pair
    raise RuntimeError("no candidate satisfies the case condition")


def steps(low, high, count):
    return [low + (high - low) * i / (count - 1) for i in range(count)]


def phase_pair(target):
    # The CORDIC phase lands on a grid of mostly 10 binary-angle units, and a
    # rotation of rounded taps moves it in coarse steps, so the STS first-path
    # tap is searched directly at s = 0, where the taps are the normalized values
    ipt = pulse_frame(33.0, 33, amplitude=110.0, echo=0.3)
    sts = rotated(ipt, -target * 180 / 32768)
    pi, pq = split_tap(ipt.taps[33])
    si, sq = split_tap(sts.taps[33])
    candidates = sorted(((di, dq) for di in range(-12, 13) for dq in range(-12, 13)),
                        key=lambda step: abs(step[0]) + abs(step[1]))
    for di, dq in candidates:
        ei, eq = si + di, sq + dq
        if max(abs(ei), abs(eq)) > 127:
            continue
        dphi, _ = cordic_vector(pi * ei + pq * eq, pq * ei - pi * eq)
        if dphi != target:
            continue
        taps = list(sts.taps)
        taps[33] = pack_tap(ei, eq)
        candidate = Frame(taps, 33)
        result = check_pair(ipt, candidate)
        if result.dphi == target and result.lag == 0 and result.exponent == 0:
            return ipt, candidate
    raise RuntimeError(f"no first-path tap gives phase {target}")


# ----------------------------------------------------------------------------
# Suites
# ----------------------------------------------------------------------------

def workload_suite():
    rng = random.Random(1001)
    pairs = []
    for index in range(16):
        ipt, sts, channel = consistent_pair(rng)
        pairs.append((f"consistent multipath, {len(channel.paths)} paths, first path {channel.first:.2f}, "
                      f"STS shift {channel.sts_shift:+.2f}, phase {math.degrees(channel.sts_phase):+.1f} deg",
                      ipt, sts, DEFAULT))

    ipt, sts = attack_early_path(rng, 1.0, 0.8)
    pairs.insert(5, ("attack: early path injected 1 tap before the first path", ipt, sts, DEFAULT))
    ipt, sts = attack_replay_shift(rng, 3)
    pairs.insert(12, ("attack: STS response and index 3 taps early", ipt, sts, DEFAULT))
    return pairs


def edge_suite():
    pairs = []

    # zero energy
    pairs.append(("zero energy in the Ipatov response", zero_frame(100), pulse_frame(100.2, 100), DEFAULT))
    pairs.append(("zero energy in the STS response", pulse_frame(100.2, 100), zero_frame(100), DEFAULT))
    pairs.append(("zero energy in both responses", zero_frame(100), zero_frame(100), DEFAULT))

    # best lag at the ends of the sweep
    for lag in (-8, -7, -6, 6, 7, 8):
        fraction = 0.25 if abs(lag) == 6 else 0.0
        ipt = pulse_frame(120.0 + lag + math.copysign(fraction, lag), 120, echo=0.2)
        sts = pulse_frame(120.0, 120, echo=0.2)
        pairs.append((f"best lag {lag:+d}", ipt, sts, DEFAULT))

    # indices at and beyond the ends of a frame
    small = 90.0
    pairs.append(("index 0 on both streams, small values (s = 0)",
                  pulse_frame(0.0, 0, amplitude=small), pulse_frame(0.0, 0, amplitude=small), DEFAULT))
    ipt = pulse_frame(255.0, 255, amplitude=16000.0)
    sts = pulse_frame(255.0, 255, amplitude=16000.0)
    for frame in (ipt, sts):
        frame.taps[250] = pack_tap(1200, -32768)
    pairs.append(("index 255 on both streams, a -32768 tap in both windows (s = 9)", ipt, sts, DEFAULT))
    pairs.append(("Ipatov index 256", pulse_frame(255.0, 256), pulse_frame(255.0, 255), DEFAULT))
    pairs.append(("STS index 256", pulse_frame(255.0, 255), pulse_frame(255.0, 256), DEFAULT))
    pairs.append(("index 1023 on both streams", pulse_frame(200.0, 1023), pulse_frame(200.0, 1023), DEFAULT))

    # frame length
    pairs.append(("short Ipatov frame, 200 beats", pulse_frame(196.0, 196, beats=200), pulse_frame(196.0, 196), DEFAULT))
    pairs.append(("short STS frame, 200 beats", pulse_frame(196.0, 196), pulse_frame(196.0, 196, beats=200), DEFAULT))
    pairs.append(("long Ipatov frame, 300 beats", pulse_frame(150.0, 150, beats=300), pulse_frame(150.0, 150), DEFAULT))
    pairs.append(("long STS frame, 300 beats", pulse_frame(150.0, 150), pulse_frame(150.0, 150, beats=300), DEFAULT))

    # rounding ties and saturation at s = 8
    ipt = pulse_frame(80.0, 80, amplitude=9000.0)
    sts = pulse_frame(80.0, 80, amplitude=9000.0)
    ipt.taps[80] = pack_tap(32767, 20000)
    sts.taps[80] = pack_tap(32600, 20000)
    for k in range(8):
        tie = 256 * (3 * k + 1) + 128
        word = pack_tap(tie, -tie) if k % 2 == 0 else pack_tap(-tie, tie)
        ipt.taps[81 + k] = word
        sts.taps[81 + k] = word
    pairs.append(("rounding ties at s = 8 and a first-path +32767 that saturates to 127", ipt, sts, DEFAULT))

    # first-path tap that normalizes to zero
    sts = pulse_frame(140.0, 140, amplitude=20000.0)
    taps = list(sts.taps)
    taps[140] = pack_tap(40, -50)
    pairs.append(("STS first-path tap normalizes to zero", pulse_frame(140.0, 140, amplitude=20000.0),
                  Frame(taps, 140), DEFAULT))

    # index difference at the limit and one above
    limit = DEFAULT.fp_delta_max
    for delta in (limit, limit + 1):
        pairs.append((f"index difference {delta} with matching content shift",
                      pulse_frame(60.3, 60), pulse_frame(60.3 + delta, 60 + delta), DEFAULT))

    # refined lag at the limit and one above
    for target in (DEFAULT.lag_max, DEFAULT.lag_max + 1):
        def make(shift):
            return pulse_frame(170.0, 170), pulse_frame(170.0 - shift, 170), DEFAULT
        ipt, sts, config = search(make, lambda r, t=target: r.lag == t and not r.flags["phase_fail"],
                                  steps(1.0, 2.5, 97))
        pairs.append((f"refined lag {target} with equal indices", ipt, sts, config))

    # phase difference at the limit and one above, with the limit set to a
    # value that the CORDIC can produce
    limit = 3069
    for target, phase_max in ((-limit, limit), (limit, limit - 1)):
        ipt, sts = phase_pair(target)
        pairs.append((f"phase difference {target:+d} against PHASE_MAX {phase_max}", ipt, sts,
                      dataclasses.replace(DEFAULT, phase_max=phase_max)))

    # block maximum of 16 alone
    # With M = 16 only bit 4 of the maximum keeps zero_max clear. Pass 1 reads
    # element j of both windows in cycle j, so each tap is placed on an odd and
    # an even element.
    fp = 100
    for side, element, i, q in (("Ipatov window", 47, 16, 0), ("Ipatov window", 46, 16, 0),
                                ("Ipatov window", 17, 0, -16), ("Ipatov window", 16, 0, -16),
                                ("STS edge", 31, -16, 0), ("STS edge", 30, -16, 0),
                                ("STS edge", 9, 0, 16), ("STS edge", 8, 0, 16)):
        component = f"I = {i:+d}" if i else f"Q = {q:+d}"
        if side == "Ipatov window":
            ipt = sparse_frame(fp, {fp - 16 + element: (i, q)})
            sts = zero_frame(fp)
        else:
            ipt = zero_frame(fp)
            sts = sparse_frame(fp, {fp - 8 + element: (i, q)})
        pairs.append((f"{side} element {element} alone at {component}, others zero (M = 16)", ipt, sts, DEFAULT))
    ipt = sparse_frame(fp, {fp: (16, 0), fp + 1: (0, -16)})
    sts = sparse_frame(fp, {fp: (16, 0), fp + 1: (0, -16)})
    pairs.append(("first path I = +16 and next tap Q = -16 on both streams (M = 16)", ipt, sts, DEFAULT))

    return pairs


def attack_suite():
    rng = random.Random(2002)
    pairs = []

    ipt, sts = attack_replay_shift(rng, 20)
    pairs.append(("STS response and index 20 taps early", ipt, sts, DEFAULT))
    for advance in (3.0, 2.0, 1.0):
        ipt, sts = attack_early_path(rng, advance, 0.9)
        pairs.append((f"early path injected in STS only, {advance:.0f} taps before the first path", ipt, sts, DEFAULT))
    ipt, sts = attack_first_path_phase(rng, 90.0)
    pairs.append(("STS first path rotated by 90 degrees", ipt, sts, DEFAULT))
    ipt, sts = attack_first_path_phase(rng, -90.0)
    pairs.append(("STS first path rotated by -90 degrees", ipt, sts, DEFAULT))
    ipt, sts = attack_gain(rng, 2.0)
    pairs.append(("STS response twice as strong", ipt, sts, DEFAULT))
    ipt, sts = attack_gain(rng, 0.5)
    pairs.append(("STS response half as strong", ipt, sts, DEFAULT))
    ipt, sts = attack_edge_shape(rng)
    pairs.append(("STS edge with different later paths", ipt, sts, DEFAULT))
    ipt, sts = attack_residual_lag(rng, 3.0)
    pairs.append(("STS content 3 taps late with equal indices", ipt, sts, DEFAULT))
    ipt, sts = attack_residual_lag(rng, -3.0)
    pairs.append(("STS content 3 taps early with equal indices", ipt, sts, DEFAULT))
    ipt, sts, config = origin_pair(rng, 37, 37)
    pairs.append(("ORIGIN 37 with STS offset 37", ipt, sts, config))
    ipt, sts, config = origin_pair(rng, -45, -45)
    pairs.append(("ORIGIN -45 with STS offset -45", ipt, sts, config))
    ipt, sts, config = origin_pair(rng, 37, 30)
    pairs.append(("ORIGIN 37 with STS offset 30", ipt, sts, config))
    ipt, sts, config = origin_pair(rng, 0, 37)
    pairs.append(("ORIGIN 0 with STS offset 37", ipt, sts, config))
    return pairs


def random_suite():
    rng = random.Random(3003)
    pairs = []
    for index in range(20):
        bits = rng.randint(1, 16)

        def frame():
            limit = (1 << bits) - 1
            taps = [pack_tap(rng.randint(-limit - 1, limit), rng.randint(-limit - 1, limit)) for _ in range(TAPS)]
            fp = rng.randint(0, 255) if rng.random() < 0.85 else rng.randint(256, 1023)
            beats = TAPS if rng.random() < 0.85 else rng.randint(1, 511)
            return Frame(taps, fp, beats)

        ipt = frame()
        sts = frame()
        if rng.random() < 0.5:
            sts.fp = max(0, min(1023, ipt.fp + rng.randint(-3, 3)))
        config = Config(
            phase_max=rng.randint(0, 0xFFFF),
            ratio_lo=rng.randint(0, 0x1FF),
            ratio_hi=rng.randint(0x80, 0xFFFF),
            sad_limit=rng.randint(0, 0xFFFF),
            fp_delta_max=rng.randint(0, 1023),
            lag_max=rng.randint(0, 255),
            origin=rng.randint(-1024, 1023) if rng.random() < 0.3 else rng.randint(-4, 4),
        )
        pairs.append((f"random taps below 2^{bits}", ipt, sts, config))
    return pairs


SUITES = {
    "workload": workload_suite,
    "edge":     edge_suite,
    "attack":   attack_suite,
    "random":   random_suite,
}


# ----------------------------------------------------------------------------
# Writer
# ----------------------------------------------------------------------------

def header(text):
    return f"// {text}, generated by {GENERATOR}\n"


def write_suite(directory, pairs):
    directory.mkdir(parents=True, exist_ok=True)
    ipt_lines = []
    sts_lines = []
    meta_lines = []
    verdict_lines = []
    metrics_lines = []
    listing = []

    for index, (name, ipt, sts, config) in enumerate(pairs):
        result = check_pair(ipt, sts, config, index % 256)
        ipt_lines += [f"{word:08x}" for word in ipt.taps]
        sts_lines += [f"{word:08x}" for word in sts.taps]
        meta_lines.append(f"{encode_meta(ipt, sts, config):048x}")
        verdict_lines.append(f"{result.verdict:016x}")
        metrics_lines.append(f"{result.metrics:032x}")
        listing.append(f"{index:3}  {result.verdict:016x}  L={result.lag:+4d}  dphi={result.dphi:+6d}  "
                       f"s={result.exponent}  {describe_flags(result.verdict):34}  {name}")

    files = {
        "count.hex":   (header("Number of pairs"), [f"{len(pairs):x}"]),
        "ipt_taps.hex": (header("Ipatov taps, Q in 31:16 and I in 15:0"), ipt_lines),
        "sts_taps.hex": (header("STS taps, Q in 31:16 and I in 15:0"), sts_lines),
        "meta.hex":    (header("Indices, beats and configuration"), meta_lines),
        "verdict.hex": (header("Expected verdicts"), verdict_lines),
        "metrics.hex": (header("Expected metrics"), metrics_lines),
        "pairs.txt":   (f"# Pair list, generated by {GENERATOR}\n", listing),
    }
    for file_name, (first_line, lines) in files.items():
        (directory / file_name).write_text(first_line + "\n".join(lines) + "\n")
    return listing


README = """\
.. Generated by {generator}, do not edit

==========
Test cases
==========

The suites workload, edge, attack and random are written by {generator}
from the reference model, with fixed seeds. Each suite has its own folder,
and each pair is one Ipatov frame and one STS frame with the configuration of
its check. The files are read with ``$readmemh``, and each starts with one
comment line. The folders floorplan_bad, gating_bad, gating_good and scan_bad
hold hand-written bad and good inputs of the project's own checks.

============  =============  =====================================================
File          Lines          Content
============  =============  =====================================================
count.hex     1              Number of pairs N
ipt_taps.hex  N x 256        Ipatov tap n of pair i on line i*256+n, Q in 31:16, I in 15:0
sts_taps.hex  N x 256        STS taps, laid out as the Ipatov taps
meta.hex      N              192 bits, fields below
verdict.hex   N              Expected 64-bit verdict
metrics.hex   N              128 bits: sad in 31:0, amp_ipt in 47:32, amp_sts in 63:48, m[l*] in 95:64
pairs.txt     N              Pair number, verdict, flags and a description
============  =============  =====================================================

The fields of a meta line are listed below. Bits not listed are zero.

=======  ================  ============================================
Bits     Field             Content
=======  ================  ============================================
9:0      ``ipt_fp``        Ipatov first-path index
19:10    ``sts_fp``        STS first-path index
28:20    ``ipt_beats``     Ipatov beats sent, 1 to 511
37:29    ``sts_beats``     STS beats sent, 1 to 511
47:38    FP_DELTA_MAX
63:48    PHASE_MAX
79:64    RATIO_LO
95:80    RATIO_HI
111:96   SAD_LIMIT
119:112  LAG_MAX
130:120  ORIGIN            Signed
=======  ================  ============================================

A short frame sends only its first ``beats`` taps, although the tap file
holds all 256. A long frame sends the 256 taps and then repeats tap 255 for
the extra beats. The sequence field of each expected verdict is the pair
number modulo 256, counted from one core reset before the first pair.

The suites are as follows.

============  =====================================================
Suite         Content
============  =====================================================
workload      Consistent multipath pairs and two attacks
edge          Zero energy, a block maximum of 16 alone, lag and
              index limits, frame length, rounding ties, saturation,
              exponent 0 and 9 and the threshold boundaries
attack        Distance-reduction attacks and the ORIGIN offset
random        Random taps, indices, lengths and configurations
============  =====================================================
"""


def main():
    parser = argparse.ArgumentParser(description="Write the case suites under tests/cases.")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"), help="output directory")
    parser.add_argument("suites", nargs="*", default=list(SUITES), help="suites to write")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "README.rst").write_text(README.format(generator=GENERATOR))
    for suite in args.suites:
        listing = write_suite(out / suite, SUITES[suite]())
        print(f"{suite}: {len(listing)} pairs")
        for line in listing:
            print("  " + line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
