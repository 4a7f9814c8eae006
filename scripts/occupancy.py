#!/usr/bin/env python3
"""Summarize the occupancy lines of a top bench run with the occupancy probes."""

import argparse
import re
import sys

WINDOW = re.compile(r"^OCCUPANCY fifo \S*carrier\[(\d)\]\S* ([\d.]+) ns (\d+) (\d+) (\d+) (\d+)$")
ALIGN_END = re.compile(r"^OCCUPANCY align_end \S*carrier\[(\d)\]\S* highest (-?\d+) (-?\d+)$")
FIFO_END = re.compile(r"^OCCUPANCY fifo_end \S*carrier\[(\d)\]\S* highest (\d+) at ([\d.]+) ns drops (\d+)$")
DROP = re.compile(r"^OCCUPANCY drop \S*carrier\[(\d)\]\S* ([\d.]+) ns$")


def segments(windows, length):
    """Words written and the change of the stored words in each segment of the run."""
    rows = []
    start = None
    stored_before = 0
    words = 0
    high = 0
    for time, stored, window_high, pushes in windows:
        if start is None:
            start = time
        words += pushes
        high = max(high, window_high)
        if time - start >= length:
            rows.append((start, time, words, stored_before, stored, high))
            start = None
            stored_before = stored
            words = 0
            high = 0
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--period-ns", type=float, required=True, help="clk_core period of the run")
    parser.add_argument("--segment-us", type=float, default=50.0)
    args = parser.parse_args()

    windows = {0: [], 1: []}
    highest = {}
    align = {}
    drops = {0: [], 1: []}
    verdict = None
    with open(args.log) as log:
        for line in log:
            line = line.rstrip()
            if match := WINDOW.match(line):
                carrier = int(match[1])
                windows[carrier].append((float(match[2]), int(match[3]), int(match[4]), int(match[5])))
            elif match := FIFO_END.match(line):
                highest[int(match[1])] = (int(match[2]), float(match[3]), int(match[4]))
            elif match := ALIGN_END.match(line):
                align[int(match[1])] = (int(match[2]), int(match[3]))
            elif match := DROP.match(line):
                drops[int(match[1])].append(float(match[2]))
            elif line.startswith("BENCH "):
                verdict = line
    if verdict is None or len(highest) != 2 or len(align) != 2 or not windows[0] or not windows[1]:
        sys.exit(f"{args.log}: the run did not end with both carriers' occupancy and a verdict")

    print(f"{args.log}: {verdict}")
    print("carrier  FIFO highest  at (us)   drops  first drop (us)  alignment highest (branch 2c, 2c+1)")
    for carrier in (0, 1):
        high, when, count = highest[carrier]
        first = f"{drops[carrier][0] / 1000:.1f}" if drops[carrier] else "-"
        print(f"{carrier:7d}  {high:12d}  {when / 1000:8.1f}  {count:5d}  {first:>15}  {align[carrier][0]}, {align[carrier][1]}")
    cycle_ns = args.period_ns
    for carrier in (0, 1):
        print(f"carrier {carrier}: words written and stored, in segments of {args.segment_us:g} us")
        print("  from (us)  to (us)   written  per clk_core cycle  stored before  stored after  change  highest")
        for start, end, words, before, after, high in segments(windows[carrier], args.segment_us * 1000):
            print(f"  {start / 1000:9.1f}  {end / 1000:7.1f}  {words:8d}  {words * cycle_ns / (end - start + 256 * cycle_ns):18.3f}"
                  f"  {before:13d}  {after:12d}  {after - before:+6d}  {high:7d}")


if __name__ == "__main__":
    main()
