#!/usr/bin/env python3
# Antenna partition vectors from the reference model
import argparse
import pathlib
import random
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model.prd_model import Partition, set_preambles  # noqa: E402
from model.registers import Registers  # noqa: E402
from model.scheduler import IDLE_FIELDS, decode_action, encode_action  # noqa: E402

# slot sets as (set_offset, set_count), every layout reaching block 3
LAYOUTS = [
    [(0, 3)],
    [(0, 0), (1, 1), (3, 0)],
    [(0, 1), (2, 1)],
    [(1, 2)],
    [(0, 0), (2, 1)],
]

CASES = {
    "mixed": dict(seed=1, carriers=6, symbols=6, idle=True),
    "fast": dict(seed=2, carriers=4, symbols=6, idle=False),
    "full": dict(seed=3, carriers=1, symbols=80, idle=False, layout=1, repetitions=[1]),
    "saturate": dict(seed=4, carriers=2, symbols=20, idle=True, flush_shift=0, product_shift=3,
                     full_scale=True),
    "reset": dict(seed=5, carriers=4, symbols=6, idle=True, reset=True),
}


class Slot:
    def __init__(self, rng, set_offset, set_count, cp, symbols, repetitions):
        self.set_offset = set_offset
        self.set_count = set_count
        self.cp = cp
        self.symbols = symbols
        self.repetitions = rng.choice(repetitions)
        self.hops = [0] + [rng.randrange(12) for _ in range(self.repetitions - 1)]
        self.start = rng.randrange(2 * self.group_length())

    def group_length(self):
        return self.cp + len(self.symbols)

    def end(self):
        return self.start + 4 * self.repetitions * self.group_length()

    def fields(self, burst):
        position = burst - self.start
        if position < 0 or burst >= self.end():
            return IDLE_FIELDS
        group, offset = divmod(position, self.group_length())
        if offset < self.cp:
            return IDLE_FIELDS
        k = self.symbols[offset - self.cp]
        return {
            "sym": 1,
            "k": k,
            "parity": group % 2,
            "group_end": int(k == 79),
            "group_mod": group % 4,
            "hop": self.hops[group // 4],
            "first_rep": int(group < 4),
            "shift": self.repetitions.bit_length(),
            "occ_end": int(k == 79 and group == 4 * self.repetitions - 1),
            "set_offset": self.set_offset,
            "set_count": self.set_count,
        }


def word(pair):
    return (pair[0] & 0xFFFF) << 16 | pair[1] & 0xFFFF


def traffic(rng, carriers, symbols, layout=None, repetitions=(1, 2, 4, 8)):
    """Actions of an interleaved burst stream, one occurrence per slot."""
    streams = {}
    for index in range(carriers):
        carrier = rng.choice([c for c in range(16) if c not in streams])
        cp = rng.choice([4, 16])
        if symbols == 80:
            ks = list(range(80))
        else:
            ks = [0] + sorted(rng.sample(range(1, 79), symbols - 2)) + [79]
        sets = LAYOUTS[layout if layout is not None else rng.randrange(len(LAYOUTS))]
        streams[carrier] = [Slot(rng, offset, count, cp, ks, repetitions) for offset, count in sets]

    length = {c: max(slot.end() for slot in slots) for c, slots in streams.items()}
    position = dict.fromkeys(streams, 0)
    while True:
        live = [c for c in streams if position[c] < length[c]]
        if not live:
            return
        carrier = rng.choice(live)
        slots = streams[carrier]
        fields = [slot.fields(position[carrier]) for slot in slots]
        fields += [IDLE_FIELDS] * (3 - len(fields))
        position[carrier] += 1
        yield encode_action(carrier, fields)


def samples(rng, full_scale):
    if full_scale:
        values = [rng.choice([-32768, 32767]) for _ in range(16)]
    else:
        values = [rng.randrange(-20000, 20001) for _ in range(16)]
    return values[:8], values[8:]


def write_burst(stimulus, rng, action, xi, xq, idle):
    delays = [0] * 8
    if idle:
        if rng.random() < 0.2:
            delays[0] = rng.randrange(40)
        delays = [d + (rng.randrange(6) if rng.random() < 0.3 else 0) for d in delays]
    pairs = " ".join(f"{d} {word((i, q)):08x}" for d, i, q in zip(delays, xi, xq))
    stimulus.write(f"burst {action:021x} {pairs}\n")


def starts_job(action):
    return any(f["group_end"] and f["group_mod"] for f in decode_action(action)[1])


def generate(directory, seed, carriers, symbols, idle, layout=None, repetitions=(1, 2, 4, 8),
             flush_shift=3, product_shift=12, full_scale=False, reset=False):
    rng = random.Random(seed)
    registers = Registers()
    registers.flush_shift = flush_shift
    registers.product_shift = product_shift
    partition = Partition(registers)
    directory.mkdir(parents=True, exist_ok=True)
    stimulus = open(directory / "stimulus.txt", "w")
    expected = []

    # Traffic is cut off after a group end and reset 130 cycles later, which
    # falls inside that group's differencing job at every lane count.
    if reset:
        prefix = list(traffic(random.Random(seed + 100), 2, symbols))
        cut = [i for i, action in enumerate(prefix) if starts_job(action)][1]
        for action in prefix[:cut + 1]:
            xi, xq = samples(rng, full_scale)
            write_burst(stimulus, rng, action, xi, xq, idle)
        stimulus.write("reset 130\n")

    stimulus.write(f"gain {flush_shift} {product_shift}\n")
    for action in traffic(rng, carriers, symbols, layout, repetitions):
        xi, xq = samples(rng, full_scale)
        write_burst(stimulus, rng, action, xi, xq, idle)
        partition.burst(action, np.array(xi, dtype=np.int64), np.array(xq, dtype=np.int64))
        carrier, fields = decode_action(action)
        completing = [f for f in fields if f["occ_end"]]
        if completing:
            words = partition.readout(carrier)
            beats = [(p, word(words[p][0]), word(words[p][1]))
                     for f in completing for p in set_preambles(f)]
            expected.append((carrier, sorted(beats)))
    stimulus.write("end\n")
    stimulus.close()

    with open(directory / "expected.txt", "w") as out:
        out.write(f"jobs {len(expected)}\n")
        for carrier, beats in expected:
            out.write(f"job {carrier} {len(beats)}\n")
            for preamble, inner, outer in beats:
                out.write(f"{preamble} {inner:08x} {outer:08x}\n")
    return len(expected)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", type=pathlib.Path, required=True)
    args = parser.parse_args()
    for name, case in CASES.items():
        jobs = generate(args.output / name, **case)
        print(f"{name}: {jobs} jobs")


if __name__ == "__main__":
    main()
