# Datapath arithmetic, plain integers
import math

TONES = 48
PREAMBLES = 48

QUARTER = [math.floor(127 * math.sin(math.pi * j / 128) + 0.5) for j in range(65)]

ATAN = [math.floor(math.atan(2.0 ** -i) / (2 * math.pi) * 65536 + 0.5) for i in range(14)]


def sat16(value):
    return max(-32768, min(32767, value))


def sat18(value):
    return max(-131072, min(131071, value))


def sine(index):
    quadrant = index >> 6
    remainder = index & 63
    if quadrant == 0:
        return QUARTER[remainder]
    if quadrant == 1:
        return QUARTER[64 - remainder]
    if quadrant == 2:
        return -QUARTER[remainder]
    return -QUARTER[64 - remainder]


def cosine(index):
    return sine((index + 64) % 256)


SINE = [sine(index) for index in range(256)]
COSINE = [cosine(index) for index in range(256)]


def twiddle_index(tone, burst, sample):
    return ((2 * tone - 47) * (8 * burst + sample)) % 256


def partial_sum(samples, tone, burst):
    """Sum over one burst of the sample times the tone's conjugate twiddle."""
    total_re = 0
    total_im = 0
    for sample_index, (xi, xq) in enumerate(samples):
        index = twiddle_index(tone, burst, sample_index)
        cos = COSINE[index]
        sin = SINE[index]
        total_re += (xi * cos + xq * sin) >> 11
        total_im += (xq * cos - xi * sin) >> 11
    return total_re, total_im


def flush(tone_sum, partial, flush_shift, first):
    re = partial[0] >> flush_shift
    im = partial[1] >> flush_shift
    if not first:
        re += tone_sum[0]
        im += tone_sum[1]
    return sat16(re), sat16(im)


def multiply_conjugate(a, b):
    """a times the conjugate of b."""
    re = a[0] * b[0] + a[1] * b[1]
    im = a[1] * b[0] - a[0] * b[1]
    return re, im


def product(previous, current, upward, shift):
    """Scaled differential product E of one hop."""
    if upward:
        d = multiply_conjugate(previous, current)
    else:
        d = multiply_conjugate(current, previous)
    return sat16(d[0] >> shift), sat16(d[1] >> shift)


def accumulate(word, e, first):
    if first:
        return e
    return sat16(word[0] + e[0]), sat16(word[1] + e[1])


def cordic(x, y):
    phase = 0
    if x < 0:
        x, y, phase = -x, -y, 32768
    for i in range(14):
        if y >= 0:
            x, y, phase = x + (y >> i), y - (x >> i), phase + ATAN[i]
        else:
            x, y, phase = x - (y >> i), y + (x >> i), phase - ATAN[i]
    return x, phase % 65536


def phase12(phase):
    return ((phase + 8) >> 4) % 4096


def metric(magnitude):
    return min(65535, magnitude >> 2)


def timing_advance(inner_phase, outer_phase):
    turn = (6 * inner_phase - outer_phase + 2048) >> 12
    return (outer_phase + 4096 * turn) % 24576


def coarse_timing_advance(inner_phase):
    return 6 * inner_phase % 24576
