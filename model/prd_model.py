# Antenna partitions, combiner and report batches
from dataclasses import dataclass, field

import numpy as np

from . import arith
from .hopping import balance_flags, tone, upward
from .registers import SLOTS
from .scheduler import Scheduler, decode_action

ANTENNAS = 4

COSINE_TABLE = np.array(arith.COSINE, dtype=np.int64)
SINE_TABLE = np.array(arith.SINE, dtype=np.int64)
SAMPLE_INDEX = np.arange(8, dtype=np.int64)


class UninitializedRead(Exception):
    pass


def partial_sums(xi, xq, tones, burst):
    """Partial sums of one burst for an array of tones, as arith.partial_sum."""
    index = ((2 * tones - 47)[:, None] * (8 * burst + SAMPLE_INDEX)[None, :]) % 256
    cos = COSINE_TABLE[index]
    sin = SINE_TABLE[index]
    re = ((xi * cos + xq * sin) >> 11).sum(axis=1)
    im = ((xq * cos - xi * sin) >> 11).sum(axis=1)
    return re, im


def set_tones(fields):
    first = 12 * fields["set_offset"]
    return np.arange(first, first + 12 * (fields["set_count"] + 1), dtype=np.int64)


def set_preambles(fields):
    return range(12 * fields["set_offset"], 12 * (fields["set_offset"] + fields["set_count"] + 1))


class Partition:
    def __init__(self, registers, carriers=16):
        self.registers = registers
        self.tone_sums = np.zeros((carriers, 2, arith.TONES, 2), dtype=np.int64)
        self.written = np.zeros((carriers, 2, arith.TONES), dtype=bool)
        self.inner = [[None] * arith.PREAMBLES for _ in range(carriers)]
        self.outer = [[None] * arith.PREAMBLES for _ in range(carriers)]

    def burst(self, action, xi, xq):
        carrier, slot_fields = decode_action(action)
        for fields in slot_fields:
            if fields["sym"]:
                self.flush(carrier, fields, xi, xq)
        for fields in slot_fields:
            if fields["group_end"] and fields["group_mod"]:
                self.difference(carrier, fields)

    def flush(self, carrier, fields, xi, xq):
        tones = set_tones(fields)
        parity = fields["parity"]
        re, im = partial_sums(xi, xq, tones, fields["k"])
        shift = self.registers.flush_shift
        update = np.stack([re >> shift, im >> shift], axis=1)
        if fields["k"]:
            if not self.written[carrier, parity, tones].all():
                raise UninitializedRead(f"tone sum of carrier {carrier}")
            update += self.tone_sums[carrier, parity, tones]
        self.tone_sums[carrier, parity, tones] = np.clip(update, -32768, 32767)
        self.written[carrier, parity, tones] = True

    def tone_sum(self, carrier, parity, index):
        if not self.written[carrier, parity, index]:
            raise UninitializedRead(f"tone {index} of carrier {carrier}")
        word = self.tone_sums[carrier, parity, index]
        return int(word[0]), int(word[1])

    def difference(self, carrier, fields):
        group_mod = fields["group_mod"]
        hop = fields["hop"]
        shift = self.registers.product_shift + fields["shift"]
        first = bool(fields["first_rep"]) and group_mod in (1, 2)
        words = self.outer[carrier] if group_mod == 2 else self.inner[carrier]
        for preamble in set_preambles(fields):
            previous = self.tone_sum(carrier, 1 - fields["parity"], tone(preamble, group_mod - 1, hop))
            current = self.tone_sum(carrier, fields["parity"], tone(preamble, group_mod, hop))
            e = arith.product(previous, current, upward(preamble, group_mod, hop), shift)
            if not first and words[preamble] is None:
                raise UninitializedRead(f"accumulator of preamble {preamble}, carrier {carrier}")
            words[preamble] = arith.accumulate(words[preamble], e, first)

    def readout(self, carrier):
        return list(zip(self.inner[carrier], self.outer[carrier]))


@dataclass
class Detection:
    slot: int
    preamble: int
    metric: int
    timing_advance: int
    detected: bool
    inner_phase: int
    outer_phase: int
    fine: bool


@dataclass
class Batch:
    carrier: int
    slots: list
    frame: int
    burst_index: int
    words: list = field(default_factory=list)
    results: list = field(default_factory=list)


def header_word(carrier, slot_mask, frame, burst_index):
    return 1 << 30 | carrier << 26 | slot_mask << 23 | frame << 13 | burst_index << 3


def detection_word(slot, preamble, timing_advance, metric):
    return 2 << 30 | slot << 28 | preamble << 22 | timing_advance << 7 | metric >> 9


def trailer_word(slot, carrier, count):
    return 3 << 30 | slot << 28 | carrier << 24 | count << 18


def antenna_sum(words, rounding):
    re = sum(word[0] for word in words) + rounding
    im = sum(word[1] for word in words) + rounding
    return arith.sat18(re), arith.sat18(im)


def combine(antenna_words, repetitions):
    """Antenna sums I and O of one preamble's (inner, outer) words."""
    # The floor in each product's scaling loses half an LSB a part on
    # average. We add it back for the 2R inner and R outer products of the
    # four antennas, because at large R it turns weak sums towards -(1 + j).
    inner = antenna_sum([inner for inner, _ in antenna_words], 4 * repetitions)
    outer = antenna_sum([outer for _, outer in antenna_words], 2 * repetitions)
    return inner, outer


def bias_metric(masked, reps):
    """Metric of the rounding offset alone with masked antennas at a REPS code."""
    # A masked antenna's products are exactly zero, so its share of the
    # offset (R on I) is left over in the sum.
    part = masked << reps
    magnitude, _ = arith.cordic(part, part)
    return arith.metric(magnitude)


class Detector:
    def __init__(self, registers, carriers=16):
        self.registers = registers
        self.scheduler = Scheduler(registers)
        self.partitions = [Partition(registers, carriers) for _ in range(ANTENNAS)]
        self.balance = balance_flags(self.scheduler.hops)
        self.correlated = False
        self.differencing = False

    def burst(self, carrier, marker, samples, masked=None):
        """One burst of all antennas; samples has shape (antennas, 8, 2). Returns a batch or None.

        masked (antennas, 8) marks the samples that a set ANTENNA_MASK bit
        forwards as zero. Without it the register's bits hold for the burst.
        """
        if marker:
            self.scheduler.strobe()
            self.scheduler.marker()
        action, frame, burst_index = self.scheduler.action(carrier)
        if masked is None:
            masked = [[bool(self.registers.antenna_mask >> antenna & 1)] * 8 for antenna in range(ANTENNAS)]
        for antenna, partition in enumerate(self.partitions):
            kept = ~np.array(masked[antenna], dtype=bool)
            xi = samples[antenna, :, 0].astype(np.int64) * kept
            xq = samples[antenna, :, 1].astype(np.int64) * kept
            partition.burst(action, xi, xq)
        _, slot_fields = decode_action(action)
        self.correlated = any(fields["sym"] for fields in slot_fields)
        self.differencing = any(fields["group_end"] and fields["group_mod"] for fields in slot_fields)
        completing = [slot for slot in range(SLOTS) if slot_fields[slot]["occ_end"]]
        if not completing:
            return None

        # REPS of the occurrence that ends, from its own action
        reps = {slot: slot_fields[slot]["shift"] - 1 for slot in completing}
        return self.batch(carrier, completing, reps, frame, burst_index)

    def batch(self, carrier, completing, reps, frame, burst_index):
        batch = Batch(carrier, completing, frame, burst_index)
        slot_mask = sum(1 << slot for slot in completing)
        batch.words.append(header_word(carrier, slot_mask, frame, burst_index))
        readouts = [partition.readout(carrier) for partition in self.partitions]
        owner = {}
        for slot in completing:
            for preamble in self.registers.slots[carrier][slot].preambles:
                owner[preamble] = slot

        counts = {slot: 0 for slot in completing}
        for preamble in sorted(owner):
            slot = owner[preamble]
            antenna_words = [readout[preamble] for readout in readouts]
            if any(inner is None or outer is None for inner, outer in antenna_words):
                raise UninitializedRead(f"readout of preamble {preamble}, carrier {carrier}")
            inner, outer = combine(antenna_words, 1 << reps[slot])
            magnitude, inner_phase = arith.cordic(*inner)
            _, outer_phase = arith.cordic(*outer)
            metric = arith.metric(magnitude)
            inner_phase = arith.phase12(inner_phase)
            outer_phase = arith.phase12(outer_phase)
            config = self.registers.slots[carrier][slot]
            fine = config.fine_always or self.balance[reps[slot]][preamble % 12]
            if fine:
                advance = arith.timing_advance(inner_phase, outer_phase)
            else:
                advance = arith.coarse_timing_advance(inner_phase)
            detected = metric >= config.threshold
            batch.results.append(Detection(slot, preamble, metric, advance, detected,
                                           inner_phase, outer_phase, fine))
            if detected:
                counts[slot] += 1
                batch.words.append(detection_word(slot, preamble, advance, metric))

        for slot in completing:
            batch.words.append(trailer_word(slot, carrier, counts[slot]))
        return batch
