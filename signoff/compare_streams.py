#!/usr/bin/env python3
"""Compare the testbench logs of two netlists line by line.

Only the lines that the testbench prints in its fixed format are compared. The
rest (the simulator's notes, the memory models' warnings) depends on the models
and is dropped. Every run must end in the testbench's pass line.
"""

import argparse
import sys
from pathlib import Path

BENCH_WORDS = ("TEST", "WORD", "STREAM", "SEGMENT", "LATENCY", "COUNTER", "RATE", "FIGURE", "STATE", "BENCH", "ERROR")
MAX_SHOWN = 10


def bench_lines(path):
    lines = []
    dropped = 0
    for number, text in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if text.split(" ", 1)[0] in BENCH_WORDS:
            lines.append((number, text))
        else:
            dropped += 1
    return lines, dropped


def compare(test, reference_dir, candidate_dir):
    reference_path = reference_dir / f"{test}.log"
    candidate_path = candidate_dir / f"{test}.log"
    problems = []
    for path in (reference_path, candidate_path):
        if not path.is_file():
            return {"test": test, "problems": [f"{path}: missing"], "words": 0, "latencies": 0, "lines": 0}
    reference, reference_dropped = bench_lines(reference_path)
    candidate, candidate_dropped = bench_lines(candidate_path)

    for path, lines in ((reference_path, reference), (candidate_path, candidate)):
        if not lines or lines[-1][1] != "BENCH PASS":
            problems.append(f"{path}: the run did not end in BENCH PASS")

    shown = 0
    for index in range(max(len(reference), len(candidate))):
        left = reference[index] if index < len(reference) else (None, "(end of log)")
        right = candidate[index] if index < len(candidate) else (None, "(end of log)")
        if left[1] != right[1]:
            if shown < MAX_SHOWN:
                problems.append(f"line {index + 1} of the bench's output differs\n< {left[1]}\n> {right[1]}")
            shown += 1
    if shown > MAX_SHOWN:
        problems.append(f"{shown - MAX_SHOWN} more lines differ")

    return {
        "test": test,
        "problems": problems,
        "lines": len(reference),
        "words": sum(1 for _, text in reference if text.startswith("WORD ")),
        "latencies": sum(1 for _, text in reference if text.startswith("LATENCY ")),
        "dropped": (reference_dropped, candidate_dropped),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference", type=Path, help="folder of the reference netlist's logs, TEST.log")
    parser.add_argument("candidate", type=Path, help="folder of the other netlist's logs")
    parser.add_argument("--tests", nargs="+", required=True)
    arguments = parser.parse_args()

    results = [compare(test, arguments.reference, arguments.candidate) for test in arguments.tests]

    print(f"reference {arguments.reference}")
    print(f"candidate {arguments.candidate}")
    print(f"{'run':<12} {'lines':>7} {'words':>7} {'latency':>7}  result")
    for result in results:
        verdict = "identical" if not result["problems"] else "DIFFERENT"
        print(f"{result['test']:<12} {result['lines']:>7} {result['words']:>7} {result['latencies']:>7}  {verdict}")
    for result in results:
        for problem in result["problems"]:
            print(f"{result['test']}: {problem}")

    failed = [result["test"] for result in results if result["problems"]]
    if failed:
        print(f"COMPARE FAIL: {len(failed)} of {len(results)} runs differ ({' '.join(failed)})")
        return 1
    total_words = sum(result["words"] for result in results)
    total_latencies = sum(result["latencies"] for result in results)
    print(f"COMPARE PASS: {len(results)} runs, {total_words} words and {total_latencies} latency lines identical")
    return 0


if __name__ == "__main__":
    sys.exit(main())
