#!/usr/bin/env python3
import argparse
import re
import sys

FIGURES = ("workload_cycles", "lane_busy_cycles")
LANES = 4


def read_log(path):
    figures = {}
    faults = []
    verdict = None
    with open(path, errors="replace") as log:
        for line in log:
            line = line.strip()

            # bench verdict
            if line.startswith("BENCH PASS") and verdict is None:
                verdict = "pass"
            elif line.startswith("BENCH FAIL"):
                verdict = "fail"
                faults.append(line)

            # figures of the workload
            fields = line.split()
            if len(fields) < 2 or fields[0] != "FIGURE" or fields[1] not in FIGURES:
                continue
            name = fields[1]
            if name in figures:
                faults.append(f"{name} is reported twice")
            elif len(fields) != 3 or not re.fullmatch(r"[0-9]+", fields[2]):
                faults.append(f"{name} has no whole number: {line}")
            else:
                figures[name] = int(fields[2])
    return figures, verdict, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--limit", type=float, default=1.2)
    args = parser.parse_args()

    try:
        figures, verdict, faults = read_log(args.log)
    except OSError as error:
        print(f"throughput: cannot read {args.log}: {error.strerror}")
        print("THROUGHPUT FAIL")
        return 1

    for name in FIGURES:
        if name not in figures:
            faults.append(f"{name} is missing")
        elif figures[name] == 0:
            faults.append(f"{name} is zero")
        if name in figures:
            print(f"throughput: {name} {figures[name]}")
    if verdict is None:
        faults.append("the bench did not report BENCH PASS")

    if all(figures.get(name) for name in FIGURES):
        ratio = figures["workload_cycles"] * LANES / figures["lane_busy_cycles"]
        print(f"throughput: ratio {ratio:.3f}, limit {args.limit:.3f}")
        if ratio > args.limit:
            faults.append(f"ratio {ratio:.3f} is above {args.limit:.3f}")

    for fault in faults:
        print(f"throughput: {fault}")
    if faults:
        print("THROUGHPUT FAIL")
        return 1
    print("THROUGHPUT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
