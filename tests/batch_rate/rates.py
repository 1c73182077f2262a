#!/usr/bin/env python3
import argparse
import os
import re
import sys

LANES_NOTE = re.compile(r"^NOTE .* workload: seed \d+, clk period [\d.]+ ns, LANES (\d+)$")
CLASS_NOTE = re.compile(r"^NOTE .* workload: class \((\d),(\d)\): worst slice ([\d.]+) cycles a quartet, figure (\d+)$")
SLICE_NOTE = re.compile(r"^NOTE .* workload: class \((\d),(\d)\) slice (\d): (\d+) quartets, ([\d.]+) cycles a quartet")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)")

# The bench fails a class that misses the rate, and a slice that is idle when the window opens.
# Both only say that the batch is too small. Any other error spoils the measurement.
RATE_ERROR = re.compile(r"^ERROR .* workload: class \(\d,\d\) takes \d+ cycles a quartet, expected at most \d+ with \d+ lanes$")
IDLE_ERROR = re.compile(r"^ERROR .* workload: SLICE_STATUS\d reads [0-9a-f]+ in the workload, expected busy$")

# one quartet of L = 4 every 100 / LANES cycles, the specification's rate (Throughput)
LANE_CYCLES = 100
SLICES = 6


def read_run(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    lanes = None
    figure = None
    worst = None
    slices = set()
    idle = False
    faults = []
    verdict = None
    for line in lines:
        if LANES_NOTE.match(line):
            lanes = int(LANES_NOTE.match(line).group(1))
        elif CLASS_NOTE.match(line):
            match = CLASS_NOTE.match(line)
            worst = float(match.group(3))
            figure = int(match.group(4))
        elif SLICE_NOTE.match(line):
            slices.add(int(SLICE_NOTE.match(line).group(3)))
        elif VERDICT.match(line):
            verdict = VERDICT.match(line).group(1)
        elif line.startswith("ERROR"):
            if IDLE_ERROR.match(line):
                idle = True
            elif not RATE_ERROR.match(line):
                faults.append(line)
    if lanes is None:
        faults.append("no LANES note")
    if figure is None:
        faults.append("no class figure")
    if len(slices) != SLICES:
        faults.append("rates of %d slices, expected %d" % (len(slices), SLICES))
    if verdict is None:
        faults.append("no verdict")
    return lanes, worst, figure, idle, faults


def main():
    parser = argparse.ArgumentParser(description="Cycles a quartet of each sweep case, and the smallest ket batch that sustains the rate.")
    parser.add_argument("cases", help="folder with sweep.txt and the cases of tests/batch_rate/make_batch.py --sweep")
    parser.add_argument("logs", help="folder with one testbench log NAME.log a case")
    options = parser.parse_args()

    with open(os.path.join(options.cases, "sweep.txt")) as handle:
        sweep = [line.split() for line in handle if line.strip()]

    runs = {}
    failed = False
    lanes_seen = set()
    print("%-14s %-6s %5s %12s %7s  %s" % ("case", "class", "kets", "cycles", "figure", "result"))
    for name, l_bra, l_ket, kets in sweep:
        quartet_class = (int(l_bra), int(l_ket))
        path = os.path.join(options.logs, name + ".log")
        if not os.path.exists(path):
            print("%-14s no log %s" % (name, path))
            failed = True
            continue
        lanes, worst, figure, idle, faults = read_run(path)
        if faults:
            print("%-14s not measured: %s" % (name, "; ".join(faults)))
            failed = True
            continue
        lanes_seen.add(lanes)
        sustained = figure <= LANE_CYCLES // lanes and not idle
        runs.setdefault(quartet_class, []).append((int(kets), figure, sustained))
        result = "sustained" if sustained else "short" + (", a slice idle at the window" if idle else "")
        print("%-14s (%s,%s)  %5s %12.2f %7d  %s" % (name, l_bra, l_ket, kets, worst, figure, result))

    if len(lanes_seen) != 1:
        print("runs with LANES %s, expected one value" % sorted(lanes_seen))
        return 1
    lanes = lanes_seen.pop()

    # the smallest batch from which every larger size measured also sustains the rate
    print()
    print("rate %d cycles a quartet at LANES = %d" % (LANE_CYCLES // lanes, lanes))
    for quartet_class in sorted(runs):
        sizes = sorted(runs[quartet_class])
        smallest = None
        for index, (kets, figure, sustained) in enumerate(sizes):
            if all(run[2] for run in sizes[index:]):
                smallest = kets
                break
        best = min(figure for kets, figure, sustained in sizes)
        text = "smallest batch %d kets" % smallest if smallest is not None else "no batch size sustains it"
        print("class (%d,%d): %s, best figure %d cycles" % (quartet_class + (text, best)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
