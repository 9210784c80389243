# NPRACH preamble and noise generator, sample links
from dataclasses import dataclass

import numpy as np

from .hopping import tone
from .registers import BURSTS_PER_FRAME, GAP_BURSTS, SYMBOL_BURSTS, cp_bursts

SAMPLE_RATE = 480e3
SUBCARRIER = 3750.0
ANTENNAS = 4


@dataclass
class Preamble:
    carrier: int
    slot: int
    start: int
    preamble: int
    amplitude: float
    delay: float = 0.0
    offset: float = 0.0
    phases: tuple = (0.0, 0.0, 0.0, 0.0)
    detected: bool = True


def per_antenna(value):
    if np.isscalar(value):
        return [float(value)] * ANTENNAS
    return [float(item) for item in value]


def group_positions(repetitions, format_one, start):
    """First burst position of every group of an occurrence."""
    group_bursts = cp_bursts(format_one) + SYMBOL_BURSTS
    positions = []
    for group in range(4 * repetitions):
        position = start + group * group_bursts
        if repetitions == 128 and group >= 256:
            position += GAP_BURSTS
        positions.append(position)
    return positions


class CarrierSignal:
    def __init__(self, positions):
        self.values = np.zeros((ANTENNAS, 8 * positions), dtype=np.complex128)

    def add_noise(self, sigma, seed):
        rng = np.random.default_rng(seed)
        noise = rng.normal(0.0, sigma, (ANTENNAS, self.values.shape[1], 2))
        self.values += noise[..., 0] + 1j * noise[..., 1]

    def add_preamble(self, preamble, repetitions, format_one, hops):
        cp_samples = 8 * cp_bursts(format_one)
        group_samples = cp_samples + 8 * SYMBOL_BURSTS
        amplitudes = per_antenna(preamble.amplitude)
        offsets = per_antenna(preamble.offset)
        starts = group_positions(repetitions, format_one, preamble.start)
        relative = (np.arange(group_samples) - cp_samples) / SAMPLE_RATE
        for group, position in enumerate(starts):
            index = tone(preamble.preamble, group % 4, hops[group // 4])
            frequency = (index - 23.5) * SUBCARRIER
            first = 8 * position
            absolute = (first + np.arange(group_samples)) / SAMPLE_RATE
            for antenna in range(ANTENNAS):
                phase = (2 * np.pi * frequency * (relative - preamble.delay)
                         + preamble.phases[antenna]
                         + 2 * np.pi * offsets[antenna] * absolute)
                self.values[antenna, first:first + group_samples] += amplitudes[antenna] * np.exp(1j * phase)

    def quantized(self):
        """16-bit I/Q with shape (antennas, samples, 2)."""
        pair = np.stack([self.values.real, self.values.imag], axis=-1)
        return np.clip(np.rint(pair), -32768, 32767).astype(np.int64)


class Stream:
    """Carriers interleaved round robin, one burst each per burst time."""

    def __init__(self, carriers, positions):
        self.carriers = list(carriers)
        self.positions = positions
        self.signals = {carrier: CarrierSignal(positions) for carrier in self.carriers}

    def bursts(self):
        quantized = {carrier: signal.quantized() for carrier, signal in self.signals.items()}
        for position in range(self.positions):
            for order, carrier in enumerate(self.carriers):
                marker = position % BURSTS_PER_FRAME == 0 and order == 0
                samples = quantized[carrier][:, 8 * position:8 * position + 8, :]
                yield carrier, marker, samples
