#!/usr/bin/env python3
"""Derivation of the partition's port budgets from the reports of
scripts/boundary_budget.py on several layouts of the same ports.

For each budget variable and grade it prints the top's worst outside time in
the newest layout, how far that time moved over the layouts given, the
partition's worst inside time, the budget that the grade gives, and what
each side keeps. The margin of a group is its movement, and at least the
floor given."""

import argparse
import collections
import re
import sys

from boundary_budget import GROUPS, INPUT_GROUPS, SHIFT_VARIABLES, SETUP_UNCERTAINTY


def load(path):
    rows = {}
    budgets = {}
    for line in open(path):
        words = line.split()
        if len(words) >= 10 and words[0] in ("func", "shift") and words[1] in ("slow", "fast"):
            rows[(words[0], words[1], words[2])] = tuple(float(value) for value in words[4:8])
            budgets[(words[0], words[2])] = tuple(float(value) for value in words[8].split(":"))
    if not rows:
        sys.exit(f"{path}: no rows")
    return rows, budgets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grade", nargs=3, action="append", required=True, metavar=("NAME", "PERIOD", "REPORT"),
                        help="a grade, its period and the budget report of the newest layout timed at its budgets")
    parser.add_argument("--layout", nargs="+", action="append", required=True, metavar="REPORT",
                        help="reports of one grade over the layouts compared, newest last, in the order of --grade")
    parser.add_argument("--floor", type=float, default=0.10)
    args = parser.parse_args()

    print("Written by scripts/boundary_split.py from the reports of scripts/boundary_budget.py.")
    print("Times in ns; 'keeps' is what a side has left beyond its need and, for the top, its margin.")
    print()
    for (grade, period, newest), layouts in zip(args.grade, args.layout):
        limit = float(period) - SETUP_UNCERTAINTY
        current, budgets = load(newest)
        history = [load(path)[0] for path in layouts]
        print(f"{grade} MHz, clk_core {period} ns")
        print(f"{'mode':<6} {'variable':<24} {'budget':>13} | {'top max':>7} {'move':>5} {'keeps':>6} {'part in':>7} {'keeps':>6}"
              f" | {'top min':>7} {'move':>5} {'keeps':>6} {'need':>6} {'keeps':>6}")
        for mode in ("func", "shift"):
            members = collections.defaultdict(list)
            for (row_mode, corner, group) in current:
                if row_mode != mode:
                    continue
                variable = GROUPS[group] if mode == "func" else SHIFT_VARIABLES[
                    "input" if group.startswith(INPUT_GROUPS) else "output"]
                members[variable].append(group)
            for variable, groups in sorted(members.items()):
                low, high = budgets[(mode, groups[0])]
                worst = {}
                for group in set(groups):
                    for corner in ("slow", "fast"):
                        key = (mode, corner, group)
                        moves = [layout[key] for layout in history if key in layout]
                        outside_max, inside_max, outside_min, need = current[key]
                        move_max = max(row[0] for row in moves) - min(row[0] for row in moves)
                        move_min = max(row[2] for row in moves) - min(row[2] for row in moves)
                        top_max = high - outside_max - max(move_max, args.floor)
                        top_min = outside_min - low - max(move_min, args.floor)
                        entries = {
                            "top max": (outside_max, move_max, top_max, group),
                            "partition max": (inside_max, limit if mode == "func" else 40.0 - SETUP_UNCERTAINTY),
                            "top min": (outside_min, move_min, top_min, group),
                            "need": (need,),
                        }
                        if "top max" not in worst or top_max < worst["top max"][2]:
                            worst["top max"] = entries["top max"]
                        if "top min" not in worst or top_min < worst["top min"][2]:
                            worst["top min"] = entries["top min"]
                        if "inside" not in worst or inside_max > worst["inside"]:
                            worst["inside"] = inside_max
                        if "need" not in worst or need > worst["need"]:
                            worst["need"] = need
                cap = limit if mode == "func" else 40.0 - SETUP_UNCERTAINTY
                outside_max, move_max, top_max, _ = worst["top max"]
                outside_min, move_min, top_min, _ = worst["top min"]
                print(f"{mode:<6} {variable:<24} {low:>6.2f}:{high:<6.2f} | {outside_max:7.3f} {move_max:5.3f} {top_max:+6.3f}"
                      f" {worst['inside']:7.3f} {cap - high - worst['inside']:+6.3f}"
                      f" | {outside_min:7.3f} {move_min:5.3f} {top_min:+6.3f} {worst['need']:+6.3f} {low - worst['need']:+6.3f}")
        print()


if __name__ == "__main__":
    main()
