# Unit tests of the reference model, python3 -m pytest tests/test_model.py
import math
import pathlib
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from model import arith, gen_cases, hopping  # noqa: E402
from model.prd_model import (Detector, Partition, UninitializedRead, bias_metric,  # noqa: E402
                             combine, partial_sums)
from model.registers import (ANTENNA_MASK, CARRIER_FORMAT, CELL_ID, FRAME_LOAD, GAIN, ID,  # noqa: E402
                             REVISION, SLOT_ENABLE, SLOT_SET, SLOT_THRESHOLD, SLOT_TIMING,
                             Registers, SlotConfig, slot_address)
from model.scheduler import (IDLE_FIELDS, Scheduler, decode_action, encode_action,  # noqa: E402
                             occurrence_fields)
from model.stimulus import Preamble, Stream  # noqa: E402


# twiddle table

def test_quarter_wave():
    assert arith.QUARTER[0] == 0
    assert arith.QUARTER[1] == 3
    assert arith.QUARTER[16] == 49
    assert arith.QUARTER[32] == 90
    assert arith.QUARTER[48] == 117
    assert arith.QUARTER[63] == 127
    assert arith.QUARTER[64] == 127


def test_sine_and_cosine_quadrants():
    assert [arith.sine(index) for index in (0, 64, 96, 128, 160, 192)] == [0, 127, 90, 0, -90, -127]
    assert [arith.cosine(index) for index in (0, 1, 64, 128, 255)] == [127, 127, 0, -127, 127]
    assert arith.sine(1) == 3
    assert arith.sine(255) == -3


def test_twiddle_index():
    assert arith.twiddle_index(0, 0, 1) == 209
    assert arith.twiddle_index(47, 0, 1) == 47
    assert arith.twiddle_index(23, 0, 1) == 255
    assert arith.twiddle_index(24, 79, 7) == 639 % 256


# correlation and flush

def test_partial_sum_single_sample():
    silent = [(0, 0)] * 7
    assert arith.partial_sum([(2048, 0)] + silent, 24, 0) == (127, 0)
    assert arith.partial_sum([(0, 2048)] + silent, 24, 0) == (0, 127)
    assert arith.partial_sum([(-1, 0)] + silent, 24, 0) == (-1, 0)
    # index 1: cos = Q[63] = 127, sin = Q[1] = 3
    assert arith.partial_sum([(0, 0), (2048, 0)] + [(0, 0)] * 6, 24, 0) == (127, -3)


def test_partial_sum_bound():
    worst = [(-32768, -32768)] * 8
    for tone in range(48):
        for burst in (0, 17, 79):
            re, im = arith.partial_sum(worst, tone, burst)
            assert abs(re) <= 23040 and abs(im) <= 23040


def test_vector_correlation_matches_plain():
    rng = np.random.default_rng(7)
    tones = np.arange(48, dtype=np.int64)
    for trial in range(40):
        samples = rng.integers(-32768, 32768, (8, 2))
        if trial == 0:
            samples[:] = -32768
        burst = int(rng.integers(80))
        re, im = partial_sums(samples[:, 0], samples[:, 1], tones, burst)
        plain = [arith.partial_sum([tuple(int(v) for v in row) for row in samples], tone, burst)
                 for tone in range(48)]
        assert list(zip(re.tolist(), im.tolist())) == plain


def test_flush():
    assert arith.flush((100, 100), (80, -9), 3, False) == (110, 98)
    assert arith.flush((100, 100), (80, -9), 3, True) == (10, -2)
    assert arith.flush((32760, -32760), (800, -800), 3, False) == (32767, -32768)


# differential product

def test_product_directions():
    assert arith.multiply_conjugate((3, 4), (1, 2)) == (11, -2)
    assert arith.product((3, 4), (1, 2), True, 0) == (11, -2)
    assert arith.product((3, 4), (1, 2), False, 0) == (11, 2)
    assert arith.product((3, 4), (1, 2), True, 1) == (5, -1)
    assert arith.product((32767, 0), (32767, 0), True, 13) == (32767, 0)


def test_accumulate_saturates():
    assert arith.accumulate(None, (5, -7), True) == (5, -7)
    assert arith.accumulate((30000, -30000), (5000, -5000), False) == (32767, -32768)


# CORDIC, metric and timing advance

def test_atan_table():
    assert arith.ATAN == [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]


@pytest.mark.parametrize("x, y, magnitude, phase", [
    (1000, 0, 1649, 11),
    (0, 1000, 1647, 16391),
    (-1000, 0, 1649, 32779),
    (0, -1000, 1649, 49163),
    (1000, 1000, 2333, 8189),
])
def test_cordic(x, y, magnitude, phase):
    assert arith.cordic(x, y) == (magnitude, phase)
    gain = math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(14))
    assert abs(magnitude / (gain * math.hypot(x, y)) - 1) < 0.005
    ideal = math.atan2(y, x) / (2 * math.pi) * 65536 % 65536
    assert abs(phase - ideal) < 16


def test_phase12():
    phases = [arith.phase12(arith.cordic(x, y)[1])
              for x, y in ((1000, 0), (0, 1000), (-1000, 0), (0, -1000), (1000, 1000))]
    assert phases == [1, 1024, 2049, 3073, 512]
    assert arith.phase12(65535) == 0


def test_metric():
    assert arith.metric(1000) == 250
    assert arith.metric(1003) == 250
    assert arith.metric(300000) == 65535


def test_timing_advance():
    assert arith.timing_advance(100, 700) == 700
    assert arith.timing_advance(1000, 700) == 4796
    assert arith.timing_advance(4000, 100) == 100
    assert arith.timing_advance(0, 4000) == 24480


def test_coarse_timing_advance():
    assert arith.coarse_timing_advance(100) == 600
    assert arith.coarse_timing_advance(1000) == 6000
    assert arith.coarse_timing_advance(4095) == 24570
    assert arith.coarse_timing_advance(0) == 0


# hopping

def gold_by_registers(c_init, length):
    """The TS 36.211 section 7.2 sequence with 31-bit shift registers, bit n at the bottom."""
    x1 = 1
    x2 = c_init
    for _ in range(1600):
        x1 = x1 >> 1 | ((x1 ^ x1 >> 3) & 1) << 30
        x2 = x2 >> 1 | ((x2 ^ x2 >> 1 ^ x2 >> 2 ^ x2 >> 3) & 1) << 30
    bits = []
    for _ in range(length):
        bits.append((x1 ^ x2) & 1)
        x1 = x1 >> 1 | ((x1 ^ x1 >> 3) & 1) << 30
        x2 = x2 >> 1 | ((x2 ^ x2 >> 1 ^ x2 >> 2 ^ x2 >> 3) & 1) << 30
    return bits


@pytest.mark.parametrize("c_init", [0, 1, 147, 291, 503, 511])
def test_gold_sequence(c_init):
    assert hopping.gold_sequence(c_init, 1280) == gold_by_registers(c_init, 1280)


def test_hop_offsets_by_hand():
    # all zeros: every step adds 1
    assert hopping.hop_offsets([0] * 1280)[:5] == [0, 2, 3, 4, 5]
    # all ones: 511 mod 11 = 5, so every step adds 6
    assert hopping.hop_offsets([1] * 1280)[:5] == [0, 0, 6, 0, 6]
    # c(1) alone in the first word gives f(0) = 2, then steps of 1
    c = [0] * 1280
    c[1] = 1
    assert hopping.hop_offsets(c)[:3] == [0, 3, 4]


def test_hop_table_known_cells():
    assert hopping.hop_table(0)[:8] == [0, 3, 4, 2, 10, 2, 4, 6]
    assert hopping.hop_table(291)[:8] == [0, 1, 10, 4, 5, 6, 9, 10]
    for cell in (0, 291, 503):
        table = hopping.hop_table(cell)
        assert len(table) == 128 and all(0 <= h < 12 for h in table)


def test_tone_hopping():
    # preamble 13 (block 1, offset 1) with h = 5
    assert [hopping.tone(13, g, 5) for g in range(4)] == [18, 19, 13, 12]
    assert [hopping.upward(13, g, 5) for g in (1, 2, 3)] == [True, False, False]
    for preamble in range(48):
        for hop in range(12):
            tones = [hopping.tone(preamble, g, hop) for g in range(4)]
            assert all(tone // 12 == preamble // 12 for tone in tones)
            assert abs(tones[1] - tones[0]) == 1 and abs(tones[3] - tones[2]) == 1
            assert abs(tones[2] - tones[1]) == 6
            assert hopping.upward(preamble, 1, hop) != hopping.upward(preamble, 3, hop)


# outer hop balance

def test_outer_direction_rule():
    for preamble in range(48):
        for hop in range(12):
            assert hopping.outer_upward(preamble % 12, hop) == hopping.upward(preamble, 2, hop)


def balance_by_count(hops, reps):
    repetitions = 1 << reps
    flags = []
    for offset in range(12):
        balance = sum(1 if hopping.upward(offset, 2, hop) else -1 for hop in hops[:repetitions])
        flags.append(8 * abs(balance) <= repetitions)
    return flags


@pytest.mark.parametrize("cell", [0, 5, 20, 291, 503])
def test_balance_flags_against_count(cell):
    hops = hopping.hop_table(cell)
    flags = hopping.balance_flags(hops)
    assert len(flags) == 8
    for reps in range(8):
        assert flags[reps] == balance_by_count(hops, reps)


def test_balance_flags_of_cell_20():
    # |d| of offsets 0 to 5 is 0 0 0 2 2 2 at R = 2, 4 2 2 4 4 4 at R = 16
    # and 2 12 16 24 20 4 at R = 128
    flags = hopping.balance_flags(hopping.hop_table(20))
    half = [True, True, True, False, False, False]
    assert flags[1] == half + half
    half = [False, True, True, False, False, False]
    assert flags[4] == half + half
    half = [True, True, True, False, False, True]
    assert flags[7] == half + half


def test_balance_symmetry_of_every_cell():
    # (q + 6 + h) mod 12 < 6 exactly when (q + h) mod 12 >= 6, so the twelve
    # counts reduce to six and the table to 42 flags
    for cell in range(512):
        hops = hopping.hop_table(cell)
        flags = hopping.balance_flags(hops)
        assert not any(flags[0])
        imbalance = [0] * 12
        for t, hop in enumerate(hops):
            for offset in range(12):
                imbalance[offset] += 1 if hopping.outer_upward(offset, hop) else -1
            repetitions = t + 1
            if repetitions & t == 0:
                assert all(imbalance[q + 6] == -imbalance[q] for q in range(6))
                expected = [8 * abs(count) <= repetitions for count in imbalance]
                assert flags[repetitions.bit_length() - 1] == expected


# timing advance at the supported residual offset

def occurrence_run(reps, planted, format_one=False, offset=0.0, fine_always=False,
                   amplitude=1500.0, noise=0.0, seed=None, antenna_mask=0):
    """One occurrence of slot 0 of carrier 0 on blocks 0 to 2 with cell 20."""
    registers = Registers()
    registers.write(FRAME_LOAD, 0)
    registers.write(ANTENNA_MASK, antenna_mask)
    registers.write(CELL_ID, 20)
    registers.write(CARRIER_FORMAT, int(format_one))
    period = 6 if reps == 7 else 3
    config = SlotConfig(period=period, reps=reps, set_offset=0, set_count=2, fine_always=fine_always)
    registers.write(slot_address(0, 0, SLOT_TIMING), config.timing_word())
    registers.write(slot_address(0, 0, SLOT_SET), config.set_word())
    registers.write(slot_address(0, 0, SLOT_THRESHOLD), 1000)
    assert registers.write(slot_address(0, 0, SLOT_ENABLE), 1)

    hops = hopping.hop_table(20)
    stream = Stream([0], registers.slots[0][0].occurrence_bursts(format_one))
    rng = None if seed is None else np.random.default_rng(seed)
    if noise:
        stream.signals[0].add_noise(noise, seed)
    for preamble, delay in planted.items():
        phases = (0.3, 1.1, 2.0, 4.0) if rng is None else tuple(rng.uniform(0.0, 2 * np.pi, 4))
        stream.signals[0].add_preamble(Preamble(0, 0, 0, preamble, amplitude, delay * gen_cases.TA_UNIT,
                                                offset, phases),
                                       1 << reps, format_one, hops)
    detector = Detector(registers)
    batches = [batch for batch in (detector.burst(*burst) for burst in stream.bursts()) if batch]
    assert len(batches) == 1
    return detector, batches[0]


def offset_run(reps, format_one, offset, planted, fine_always=False):
    """Noise-free preambles at a residual offset, by preamble."""
    _, batch = occurrence_run(reps, planted, format_one, offset, fine_always)
    return {result.preamble: result for result in batch.results if result.detected}


def advance_error(advance, delay):
    return (advance - delay + 12288) % 24576 - 12288


def test_offset_bias_bound():
    # atan(tan(2 pi f T) / 8) of the 22.5 kHz outer phase, in ta units
    for offset, group in ((50.0, 1.4e-3), (44.0, 1.6e-3)):
        bias = math.atan(math.tan(2 * math.pi * offset * group) / 8) / (2 * math.pi) * 4096
        assert 38.2 < bias < 38.6
        assert bias + 6 <= gen_cases.OFFSET_TA_BOUND < 48


@pytest.mark.parametrize("format_one, offset", [(False, 50.0), (True, 44.0)])
@pytest.mark.parametrize("reps", [0, 1, 4, 7])
def test_offset_bias(format_one, offset, reps):
    repetitions = 1 << reps
    hops = hopping.hop_table(20)
    flags = hopping.balance_flags(hops)[reps]

    def imbalance(q):
        return sum(1 if hopping.outer_upward(q, hop) else -1 for hop in hops[:repetitions])

    # the most unbalanced offset of each kind, fine in block 0 and coarse in block 2
    planted = {}
    fine = [q for q in range(12) if flags[q]]
    if fine:
        planted[max(fine, key=lambda q: abs(imbalance(q)))] = 922
    coarse = [q for q in range(12) if not flags[q]]
    planted[24 + max(coarse, key=lambda q: abs(imbalance(q)))] = 2500
    results = offset_run(reps, format_one, offset, planted)
    assert sorted(results) == sorted(planted)

    phase = 2 * math.pi * offset * (1.6e-3 if format_one else 1.4e-3)
    bound = gen_cases.OFFSET_TA_BOUND
    for preamble, delay in planted.items():
        result = results[preamble]
        balance = imbalance(preamble % 12)
        error = advance_error(result.timing_advance, delay)
        old = advance_error(arith.timing_advance(result.inner_phase, result.outer_phase), delay)

        # an upward majority turns the outer phase back by atan(d tan(phi) / R)
        bias = math.atan(balance * math.tan(phase) / repetitions) / (2 * math.pi) * 4096
        assert abs(old + bias) <= 6
        assert result.fine == flags[preamble % 12]
        assert abs(error) <= bound
        if result.fine:
            assert result.timing_advance == arith.timing_advance(result.inner_phase, result.outer_phase)
        else:
            assert result.timing_advance == arith.coarse_timing_advance(result.inner_phase)
            assert abs(old) > bound


def test_r10_case():
    case = gen_cases.r10_offset()
    flags = hopping.balance_flags(hopping.hop_table(case.registers.cell_id))
    assert not any(flags[0])
    assert flags[1] == [True, True, True, False, False, False] * 2

    truth = {(slot, preamble): (advance, bound) for slot, preamble, advance, bound in case.advances}
    kinds = set()
    for batch in case.batches:
        for result in batch.results:
            if not result.detected:
                continue
            advance, bound = truth[(result.slot, result.preamble)]
            reps = case.registers.slots[batch.carrier][result.slot].reps
            old = arith.timing_advance(result.inner_phase, result.outer_phase)
            assert abs(advance_error(result.timing_advance, advance)) <= bound
            assert abs(advance_error(old, advance)) > bound or result.fine
            kinds.add((reps, result.fine))
    assert kinds == {(0, False), (1, False), (1, True)}


def test_revision_is_read_only():
    registers = Registers()
    assert not registers.write(REVISION, 0x0103)
    assert not registers.write(REVISION | 0x3, 0x0103)
    assert not registers.write(REVISION + 8, 0x1)
    assert registers.write(CELL_ID, 5)


def test_fine_always_register():
    registers = Registers()
    registers.write(slot_address(4, 2, SLOT_SET), 0x112)
    config = registers.slots[4][2]
    assert (config.set_offset, config.set_count, config.fine_always) == (2, 1, True)
    assert config.set_word() == 0x112
    registers.write(slot_address(4, 2, SLOT_SET), 0x012)
    assert not registers.slots[4][2].fine_always
    assert SlotConfig().set_word() == 0


def test_fine_always_takes_the_fine_estimate():
    # offset 3 of cell 20 has |d| = 2 at R = 2, so its flag is clear
    assert not hopping.balance_flags(hopping.hop_table(20))[1][3]
    delay = 2500
    bound = gen_cases.OFFSET_TA_BOUND
    for fine_always in (False, True):
        result = offset_run(1, False, 50.0, {3: delay}, fine_always)[3]
        fine = arith.timing_advance(result.inner_phase, result.outer_phase)
        coarse = arith.coarse_timing_advance(result.inner_phase)
        assert result.fine == fine_always
        if fine_always:
            assert result.timing_advance == fine
            assert abs(advance_error(fine, delay)) > bound
        else:
            assert result.timing_advance == coarse
            assert abs(advance_error(coarse, delay)) <= bound


# rounding offset of the antenna sums

def test_sat18():
    assert [arith.sat18(value) for value in (131070, 131071, 131072, 140000)] == [131070, 131071, 131071, 131071]
    assert [arith.sat18(value) for value in (-131071, -131072, -131073)] == [-131071, -131072, -131072]


def test_rounding_offset_and_clamp():
    words = [((32767, -32768), (100, -100))] * 4
    assert combine(words, 1) == ((131071, -131068), (402, -398))
    assert combine(words, 128) == ((131071, -130560), (656, -144))
    assert combine([((-32768, 0), (-32768, 0))] * 4, 128) == ((-130560, 512), (-130816, 256))


def test_rounding_offset_at_r128():
    # Twelve preambles of about 3,850 a word at one delay, so that the inner
    # phase (135 degrees) lies across the -(1 + j) of the floor's loss
    delay = 9216
    detector, batch = occurrence_run(7, {preamble: delay for preamble in range(12)},
                                     amplitude=800.0, noise=gen_cases.NOISE_SIGMA, seed=5)
    readouts = [partition.readout(0) for partition in detector.partitions]
    magnitudes = []
    corrected = []
    plain = []
    for result in batch.results[:12]:
        inner_words = [readout[result.preamble][0] for readout in readouts]
        magnitudes += [math.hypot(*word) for word in inner_words]
        corrected.append(advance_error(arith.coarse_timing_advance(result.inner_phase), delay))
        plain_sum = [sum(word[part] for word in inner_words) for part in (0, 1)]
        plain_phase = arith.phase12(arith.cordic(*plain_sum)[1])
        plain.append(advance_error(arith.coarse_timing_advance(plain_phase), delay))
    word = np.mean(magnitudes)
    assert 2000 < word < 8000

    # 4R sqrt(2) across a sum of four words, in coarse ta units
    loss = 4 * 128 * math.sqrt(2) / (4 * word) / (2 * math.pi) * 4096 * 6
    assert 0.75 * loss < np.mean(plain) < 1.25 * loss
    assert abs(np.mean(corrected)) < 0.1 * loss


# antenna mask

def test_antenna_mask_register():
    registers = Registers()
    assert registers.antenna_mask == 0
    assert registers.write(ANTENNA_MASK, 0xFFFFFFFF)
    assert registers.antenna_mask == 0xF
    assert registers.write(ANTENNA_MASK | 0x3, 0xFFFFFFF2)
    assert registers.antenna_mask == 0x2

    # never refused, also with a slot enabled
    registers.write(slot_address(0, 0, SLOT_SET), 0x10)
    assert registers.write(slot_address(0, 0, SLOT_ENABLE), 1)
    assert not registers.write(CELL_ID, 1)
    assert registers.write(ANTENNA_MASK, 0x9)
    assert registers.antenna_mask == 0x9
    assert not registers.write(ANTENNA_MASK + 4, 0x1)


def test_bias_metric():
    # the offset alone, 4R(1 + j) with all four masked: 512 + 512j at R = 128
    assert combine([((0, 0), (0, 0))] * 4, 128) == ((512, 512), (256, 256))
    assert bias_metric(4, 7) == 298
    assert [bias_metric(4, reps) for reps in range(8)] == [5, 7, 11, 19, 37, 75, 149, 298]
    assert [bias_metric(1, reps) for reps in range(8)] == [3, 4, 5, 7, 11, 19, 37, 75]
    for reps in range(8):
        magnitude, _ = arith.cordic(*combine([((0, 0), (0, 0))] * 4, 1 << reps)[0])
        assert arith.metric(magnitude) == bias_metric(4, reps)


def test_masked_samples_are_zero():
    def configured(antenna_mask=0):
        registers = Registers()
        registers.write(FRAME_LOAD, 0)
        registers.write(ANTENNA_MASK, antenna_mask)
        registers.write(slot_address(2, 0, SLOT_SET), 0x30)
        assert registers.write(slot_address(2, 0, SLOT_ENABLE), 1)
        return registers

    rng = np.random.default_rng(11)
    bursts = [rng.integers(-3000, 3000, (4, 8, 2)) for _ in range(84)]

    # antenna 1 from sample 5 of burst 30, given per sample or as zeros
    masked_run = Detector(configured())
    zeroed_run = Detector(configured())
    for number, samples in enumerate(bursts):
        masked = [[False] * 8 for _ in range(4)]
        zeroed = samples.copy()
        for index in range(8):
            if 8 * number + index >= 8 * 30 + 5:
                masked[1][index] = True
                zeroed[1, index] = 0
        masked_run.burst(2, number == 0, samples, masked)
        zeroed_run.burst(2, number == 0, zeroed)
    for antenna in range(4):
        assert np.array_equal(masked_run.partitions[antenna].tone_sums, zeroed_run.partitions[antenna].tone_sums)
    assert not np.array_equal(masked_run.partitions[1].tone_sums[2], np.zeros_like(masked_run.partitions[1].tone_sums[2]))

    # the register's bits hold for a whole burst when no samples are given
    detector = Detector(configured(0x8))
    for number, samples in enumerate(bursts[:6]):
        detector.burst(2, number == 0, samples)
    assert not detector.partitions[3].tone_sums.any()
    assert detector.partitions[0].tone_sums.any()


def test_all_masked_at_r128():
    # Strong preambles vanish, and every preamble reports the offset's
    # metric of about 298 at 45 degrees.
    _, batch = occurrence_run(7, {4: 922, 30: 2500}, noise=gen_cases.NOISE_SIGMA, seed=3, antenna_mask=0xF)
    assert len(batch.results) == 36
    for result in batch.results:
        assert result.metric == 298
        assert result.inner_phase == 512 and result.outer_phase == 512
        assert not result.detected
    assert len(batch.words) == 2


def test_mask_cases():
    case = gen_cases.mask_all()
    bias = bias_metric(4, gen_cases.MASK_REPS)
    detections = [word for word in case.words if word >> 30 == 2]
    assert len(detections) == 12
    assert all(word >> 28 & 3 == 0 for word in detections)
    assert case.summary()["reports"] == 15
    assert all(result.metric == bias for result in case.batches[0].results)

    case = gen_cases.mask_one()
    assert case.mask_writes == [(867, 0x4, 72), (1540, 0x0, 68), (2211, 0x4, 76)]
    assert case.starts() == [867, 1540, 2212]
    assert case.starts(free_new=False) == [868, 1540, 2212]
    assert case.summary()["kept_reports"] == len(case.kept_words)
    assert case.kept_words != case.words


def test_mask_start_window():
    # the interface's window against apb_pready, one free edge inside it
    assert gen_cases.mask_start(100, 68) == 100
    assert gen_cases.mask_start(100, 60) == 100
    assert gen_cases.mask_start(100, 76) == 101
    assert gen_cases.mask_start(100, 72) == 100
    assert gen_cases.mask_start(100, 72, free_new=False) == 101


# differencing units

UNITS = {
    1: [[0, 1, 2, 3, 4, 5], [6, 7, 8, 9, 10, 11]],
    2: [[0, 2, 4, 6, 8, 10], [1, 3, 5, 7, 9, 11]],
    3: [[0, 1, 2, 3, 4, 5], [6, 7, 8, 9, 10, 11]],
}


@pytest.mark.parametrize("group_mod", [1, 2, 3])
@pytest.mark.parametrize("hop", range(12))
def test_differencing_units_conflict_free(group_mod, hop):
    for block in range(4):
        by_previous = {hopping.tone_offset(12 * block + q, group_mod - 1, hop): 12 * block + q
                       for q in range(12)}
        covered = []
        for unit in UNITS[group_mod]:
            preambles = [by_previous[offset] for offset in unit]
            covered += preambles

            # each window reads two tones of every tone bank
            previous = [hopping.tone(p, group_mod - 1, hop) for p in preambles]
            current = [hopping.tone(p, group_mod, hop) for p in preambles]
            for window in (previous, current):
                assert sorted(tone % 3 for tone in window) == [0, 0, 1, 1, 2, 2]

            # Half units are taken in preamble order. The listed offset order
            # would put two products of one half into one bank at g mod 4 = 3.
            ordered = sorted(preambles)
            for half in (ordered[:3], ordered[3:]):
                banks = [(p + (group_mod == 2)) % 3 for p in half]
                assert sorted(banks) == [0, 1, 2]
        assert sorted(covered) == list(range(12 * block, 12 * block + 12))


# scheduler and burst action

def test_action_layout():
    fields = dict(IDLE_FIELDS, sym=1, k=79, parity=1, group_end=1, group_mod=3, hop=11,
                  first_rep=1, shift=8, occ_end=1, set_offset=2, set_count=1)
    action = encode_action(9, [IDLE_FIELDS, fields, IDLE_FIELDS])
    assert action >> 78 == 9
    slot_one = action >> 26 & ((1 << 26) - 1)
    assert slot_one == (1 | 79 << 1 | 1 << 8 | 1 << 9 | 3 << 10 | 11 << 12 | 1 << 16
                        | 8 << 17 | 1 << 21 | 2 << 22 | 1 << 24)
    assert decode_action(action) == (9, [IDLE_FIELDS, fields, IDLE_FIELDS])


def test_occurrence_with_gap():
    config = SlotConfig(enabled=True, period=6, reps=7)
    hops = hopping.hop_table(3)
    assert config.occurrence_bursts(False) == 512 * 84 + 2400
    last_of_first_half = occurrence_fields(config, 256 * 84 - 1, False, hops)
    assert last_of_first_half["group_end"] and last_of_first_half["group_mod"] == 3
    assert occurrence_fields(config, 256 * 84, False, hops) == IDLE_FIELDS
    assert occurrence_fields(config, 256 * 84 + 2403, False, hops) == IDLE_FIELDS
    resumed = occurrence_fields(config, 256 * 84 + 2404, False, hops)
    assert (resumed["k"], resumed["parity"], resumed["hop"], resumed["first_rep"]) == (0, 0, hops[64], 0)
    final = occurrence_fields(config, config.occurrence_bursts(False) - 1, False, hops)
    assert final["occ_end"] and final["shift"] == 8


def test_occurrence_start_and_format_one():
    registers = Registers()
    registers.write(FRAME_LOAD, 5)
    registers.write(0x020, 1 << 2)
    timing = SlotConfig(period=1, start_frame=6, start_burst=42).timing_word()
    registers.write(slot_address(2, 0, SLOT_TIMING), timing)
    assert registers.write(slot_address(2, 0, SLOT_ENABLE), 1)
    scheduler = Scheduler(registers)
    started = []
    for frame in range(4):
        scheduler.strobe()
        scheduler.marker()
        for _ in range(600):
            action, number, index = scheduler.action(2)
            fields = decode_action(action)[1][0]
            if fields["sym"] and fields["k"] == 0 and fields["group_mod"] == 0:
                started.append((number, index))
    # format 1 puts 16 CP bursts ahead of the symbols
    assert started == [(6, 42 + 16)]


def test_register_refusals():
    registers = Registers()
    assert not registers.write(ID, 0)
    assert not registers.write(0x400, 0)
    registers.write(slot_address(0, 0, SLOT_SET), 0x10)
    assert registers.write(slot_address(0, 0, SLOT_ENABLE), 1)
    assert not registers.write(slot_address(0, 0, SLOT_SET), 0)
    assert not registers.write(CELL_ID, 1)
    assert not registers.write(GAIN, 0)
    registers.write(slot_address(0, 1, SLOT_SET), 0x01)
    assert not registers.write(slot_address(0, 1, SLOT_ENABLE), 1)
    registers.write(slot_address(0, 1, SLOT_TIMING), SlotConfig(reps=3).timing_word())
    registers.write(slot_address(0, 1, SLOT_SET), 0x02)
    assert not registers.write(slot_address(0, 1, SLOT_ENABLE), 1)


# accumulator scale at R = 1 and R = 128

def run_occurrence(reps, tone_sum):
    registers = Registers()
    config = SlotConfig(enabled=True, period=6, reps=reps, set_offset=0, set_count=0)
    partition = Partition(registers)
    partition.tone_sums[0, :, :, 0] = tone_sum
    partition.written[0] = True
    hops = hopping.hop_table(77)
    group_bursts = 84
    for group in range(4 * config.repetitions):
        position = group * group_bursts + group_bursts - 1
        if group >= 256:
            position += 2400
        fields = occurrence_fields(config, position, False, hops)
        assert fields["group_end"]
        if fields["group_mod"]:
            partition.difference(0, fields)
    return partition.inner[0][5], partition.outer[0][5]


def test_no_wrap_at_r1_and_r128():
    # D = 8000^2 = 64,000,000 for every hop
    assert run_occurrence(0, 8000) == ((2 * (64000000 >> 13), 0), (64000000 >> 13, 0))
    assert run_occurrence(7, 8000) == ((256 * (64000000 >> 20), 0), (128 * (64000000 >> 20), 0))
    assert run_occurrence(0, 8000) == ((15624, 0), (7812, 0))
    assert run_occurrence(7, 8000) == ((15616, 0), (7808, 0))


def test_full_scale_saturates():
    assert run_occurrence(0, 32767) == ((32767, 0), (32767, 0))
    assert run_occurrence(7, 32767) == ((32767, 0), (32767, 0))


def test_first_update_writes():
    partition = Partition(Registers())
    partition.inner[0][5] = (-20000, 12345)
    partition.outer[0][5] = (999, 999)
    partition.tone_sums[0, :, :, 0] = 8000
    partition.written[0] = True
    config = SlotConfig(enabled=True, set_count=0)
    hops = [0] * 128
    for group in (1, 2):
        partition.difference(0, occurrence_fields(config, 84 * group + 83, False, hops))
    assert partition.inner[0][5] == (7812, 0)
    assert partition.outer[0][5] == (7812, 0)


def test_unwritten_read_is_caught():
    partition = Partition(Registers())
    config = SlotConfig(enabled=True, set_count=0)
    with pytest.raises(UninitializedRead):
        partition.difference(0, occurrence_fields(config, 84 + 83, False, [0] * 128))


# end to end

def test_small_case():
    registers = Registers()
    registers.write(FRAME_LOAD, 0)
    registers.write(slot_address(9, 1, SLOT_SET), 0x02)
    registers.write(slot_address(9, 1, 0xC), 1000)
    assert registers.write(slot_address(9, 1, SLOT_ENABLE), 1)

    stream = Stream([9], 336)
    delay = 20e-6
    stream.signals[9].add_preamble(Preamble(9, 1, 0, 27, 1000.0, delay, 0.0, (0.3, 1.1, 2.0, 4.0)),
                                   1, False, hopping.hop_table(0))
    detector = Detector(registers)
    batches = [batch for batch in (detector.burst(*burst) for burst in stream.bursts()) if batch]

    assert len(batches) == 1
    words = batches[0].words
    assert len(words) == 3
    assert words[0] == 1 << 30 | 9 << 26 | 2 << 23 | 0 << 13 | 335 << 3
    assert words[1] >> 30 == 2 and words[1] >> 28 & 3 == 1 and words[1] >> 22 & 63 == 27
    advance = words[1] >> 7 & 0x7FFF
    assert abs(advance - delay * 24576 * 3750) < 20
    assert words[2] == 3 << 30 | 1 << 28 | 9 << 24 | 1 << 18
    assert all(not result.detected for result in batches[0].results if result.preamble != 27)
