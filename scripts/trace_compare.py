#!/usr/bin/env python3
"""Cycle-by-cycle comparison of the report traces of two testbench runs."""

import argparse
import re
import sys
import tempfile
from pathlib import Path

TRACE_LINE = re.compile(r"TRACE (\d+) ([0-9a-fA-F]{8})$")


class TraceError(Exception):
    pass


def read_trace(path):
    """Return the (cycle, word) pairs of a run log and whether the run passed."""
    try:
        lines = Path(path).read_text(errors="replace").splitlines()
    except OSError as error:
        raise TraceError(f"{path}: {error.strerror}") from error

    trace = []
    for number, line in enumerate(lines, 1):
        if not line.startswith("TRACE"):
            continue
        match = TRACE_LINE.match(line.strip())
        if not match:
            raise TraceError(f"{path}:{number}: malformed trace line '{line}'")
        trace.append((int(match.group(1)), match.group(2).lower()))

    if not trace:
        raise TraceError(f"{path}: no TRACE lines")
    passed = "BENCH PASS" in lines and "BENCH FAIL" not in lines
    return trace, passed


def first_difference(reference, other):
    """Index of the first pair that differs, or None."""
    for index, (expected, actual) in enumerate(zip(reference, other)):
        if expected != actual:
            return index
    if len(reference) != len(other):
        return min(len(reference), len(other))
    return None


def describe(trace, index):
    if index < len(trace):
        cycle, word = trace[index]
        return f"cycle {cycle} word {word}"
    return "no word"


def compare(reference_path, other_path, out=sys.stdout):
    """Print the result and return True when both runs passed with identical traces."""
    try:
        reference, reference_passed = read_trace(reference_path)
        other, other_passed = read_trace(other_path)
    except TraceError as error:
        print(f"trace comparison failed: {error}", file=out)
        return False

    index = first_difference(reference, other)
    if index is None:
        first, last = reference[0][0], reference[-1][0]
        print(f"traces identical: {len(reference)} words, cycles {first} to {last}", file=out)
    else:
        print(f"traces differ at word {index}: {describe(reference, index)} in {reference_path}, "
              f"{describe(other, index)} in {other_path} ({len(reference)} and {len(other)} words)",
              file=out)

    # A trace from a run that failed or stopped early proves nothing.
    for path, passed in ((reference_path, reference_passed), (other_path, other_passed)):
        if not passed:
            print(f"{path}: the run did not end in BENCH PASS", file=out)
    return index is None and reference_passed and other_passed


def self_test(log_path):
    """Feed changed copies of a passing trace and expect each to be caught."""
    lines = Path(log_path).read_text(errors="replace").splitlines()
    positions = [number for number, line in enumerate(lines) if TRACE_LINE.match(line.strip())]
    if not positions:
        print(f"self-test cannot run: {log_path} holds no TRACE lines")
        return False
    middle = positions[len(positions) // 2]

    def changed_word(copy):
        cycle, word = TRACE_LINE.match(copy[middle].strip()).groups()
        copy[middle] = f"TRACE {cycle} {int(word, 16) ^ 1:08x}"

    def changed_cycle(copy):
        cycle, word = TRACE_LINE.match(copy[middle].strip()).groups()
        copy[middle] = f"TRACE {int(cycle) + 1} {word}"

    def dropped_word(copy):
        del copy[positions[-1]]

    def no_trace(copy):
        copy[:] = [line for line in copy if not line.startswith("TRACE")]

    def failed_run(copy):
        copy[:] = ["BENCH FAIL" if line == "BENCH PASS" else line for line in copy]

    # name, change, whether the comparison must pass
    cases = [
        ("unchanged", None, True),
        ("one word changed", changed_word, False),
        ("one cycle changed", changed_cycle, False),
        ("last word missing", dropped_word, False),
        ("no trace", no_trace, False),
        ("run failed", failed_run, False),
    ]

    all_caught = True
    with tempfile.TemporaryDirectory() as folder:
        for name, change, must_pass in cases:
            copy = list(lines)
            if change:
                change(copy)
            changed_path = Path(folder) / "changed.log"
            changed_path.write_text("\n".join(copy) + "\n")

            with open(Path(folder) / "result.txt", "w+") as result:
                passed = compare(log_path, changed_path, out=result)
                result.seek(0)
                message = result.read().strip().replace("\n", " ")

            verdict = "ok" if passed == must_pass else "WRONG"
            all_caught &= passed == must_pass
            print(f"{verdict:5} {name:18} {'pass' if passed else 'fail'}: {message}")

    print("self-test passed" if all_caught else "self-test FAILED")
    return all_caught


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", metavar="LOG",
                        help="check that changed copies of this passing run's trace are caught")
    parser.add_argument("logs", nargs="*", metavar="LOG", help="reference run, then the other run")
    args = parser.parse_args()

    if args.selftest:
        return 0 if self_test(args.selftest) else 1
    if len(args.logs) != 2:
        parser.error("give two run logs")
    return 0 if compare(*args.logs) else 1


if __name__ == "__main__":
    sys.exit(main())
