#!/usr/bin/env python3
"""Timing advance error of single preambles in the reference model, for the specification's verification bound.

python3 scripts/ta_study.py --plan NAME --jobs N > NAME.jsonl runs one plan of trials, and
python3 scripts/ta_study.py --summary FILE... prints their error figures (r55).
"""
import argparse
import collections
import json
import math
import multiprocessing
import sys

import numpy as np

sys.path.insert(0, ".")
from model import gen_cases  # noqa: E402
from model.gen_cases import TA_UNIT, Case  # noqa: E402
from model.registers import BURSTS_PER_FRAME, GAIN, PERIOD_FRAMES, SlotConfig  # noqa: E402

CARRIER = 3
FULL_SCALE = 32767.0
TA_PER_SECOND = 24576 * 3750.0
BOUND = 45


def trial(point):
    """One preamble of slot 0, one occurrence, all four antennas at one amplitude."""
    amplitude, snr_db, reps, format_one, offset, preamble, cell_id, delay_units, seed, gain = point
    sigma = 0.0 if snr_db is None else amplitude / np.sqrt(2 * 10 ** (snr_db / 10))
    gen_cases.NOISE_SIGMA = sigma
    case = Case("study", seed, cell_id=cell_id, carrier_format=(1 << CARRIER) if format_one else 0)
    if gain is not None:
        case.write(GAIN, gain)
    period = next(code for code, frames in enumerate(PERIOD_FRAMES)
                  if SlotConfig(reps=reps).occurrence_bursts(format_one) <= frames * BURSTS_PER_FRAME)
    case.slot(CARRIER, 0, preamble // 12, 0, 1, reps=reps, period=period)
    case.preamble(CARRIER, 0, preamble, amplitude, delay_units * TA_UNIT, offset=offset)
    config = case.registers.slots[CARRIER][0]
    case.run([CARRIER], config.occurrence_bursts(format_one) + 4 * BURSTS_PER_FRAME, check=False)
    for batch in case.batches:
        for result in batch.results:
            if result.preamble == preamble:
                error = (result.timing_advance - delay_units + 12288) % 24576 - 12288
                return {"point": point, "detected": bool(result.detected), "fine": bool(result.fine),
                        "metric": int(result.metric), "advance": int(result.timing_advance), "error": float(error)}
    return {"point": point, "detected": False, "fine": None, "metric": 0, "advance": None, "error": None}


# plans
# Delays are uniform over 95% of the format's cyclic prefix, offsets are the
# supported ones with either sign, and the phases per antenna are random.
def draw(rng, levels, snr, reps_list, trials, gains=(None,), formats=(False,)):
    points = []
    for gain in gains:
        for reps in reps_list:
            for format_one in formats:
                for level in levels:
                    amplitude = FULL_SCALE * 10 ** (level / 20)
                    for _ in range(trials):
                        preamble = int(rng.integers(48))
                        cell_id = int(rng.integers(504))
                        prefix = (266.7e-6 if format_one else 66.7e-6) * TA_PER_SECOND
                        delay = float(rng.uniform(0, prefix * 0.95))
                        offset = float(rng.choice([-1, 1]) * (44.0 if format_one else 50.0))
                        points.append([round(amplitude, 1), snr, reps, format_one, offset, preamble, cell_id,
                                       round(delay, 2), int(rng.integers(1 << 30)), gain])
    return points


def plans():
    sweep = [level / 2 for level in range(-90, -21, 3)]
    rng = np.random.default_rng(2026)
    level = draw(rng, sweep, 12.0, [0, 2], 16)
    gain = draw(rng, sweep, 12.0, [0], 16, gains=(0x0D03, 0x0C04))
    clean = draw(rng, [item for item in sweep if -36 <= item <= -20], None, [0, 1, 2, 3], 20, formats=(False, True))
    span = [-30.0, -28.5, -27.0, -25.5, -24.0, -22.5]
    rng = np.random.default_rng(2027)
    span_clean = draw(rng, span, None, [0, 1, 2, 3], 25, formats=(False, True))
    span_noisy = draw(rng, span, 12.0, [0, 2], 25, formats=(False, True))
    span_more = draw(np.random.default_rng(2028), span, None, [0, 1], 100, formats=(False, True))
    return {"level": level, "gain": gain, "clean": clean, "span_clean": span_clean, "span_noisy": span_noisy,
            "span_more": span_more}


def summary(files, by_level):
    groups = collections.defaultdict(list)
    for name in files:
        for line in open(name):
            row = json.loads(line)
            amplitude, snr, reps, format_one, _, _, _, _, _, gain = row["point"]
            level = round(20 * math.log10(amplitude / FULL_SCALE) * 2) / 2 if by_level else "span"
            gain = "reset" if gain is None else f"0x{gain:04X}"
            noise = "none" if snr is None else f"{snr:g}dB"
            groups[(gain, noise, 1 << reps, int(format_one), level)].append(row)
    print("GAIN noise R format level trials detected within_45 largest_error")
    for key in sorted(groups, key=str):
        rows = groups[key]
        errors = [abs(row["error"]) for row in rows if row["detected"]]
        if not errors:
            print(*key, len(rows), 0, "-", "-")
            continue
        within = sum(error <= BOUND for error in errors)
        print(*key, len(rows), len(errors), within, f"{max(errors):.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", choices=["level", "gain", "clean", "span_clean", "span_noisy", "span_more"])
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--summary", nargs="+")
    parser.add_argument("--by-level", action="store_true")
    arguments = parser.parse_args()
    if arguments.summary:
        summary(arguments.summary, arguments.by_level)
        return 0
    if not arguments.plan:
        parser.error("give --plan or --summary")
    points = [tuple(point) for point in plans()[arguments.plan]]
    with multiprocessing.Pool(arguments.jobs) as pool:
        for result in pool.imap(trial, points):
            print(json.dumps(result), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
