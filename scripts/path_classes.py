#!/usr/bin/env python3
"""Report of failing endpoints by path class, from the sessions of
scripts/path_classes.tcl.

Each session file holds Tcl lists; this reads them, and writes one table of
count, worst and total negative slack per class and session, then the three
worst paths of each class with their stage delays. A session that is missing,
ends in an error or holds a line that does not parse fails the report."""

import argparse
import collections
import pathlib
import re
import sys


def tcl_list(line):
    """Split a Tcl list of words and braced words, as the script writes them."""
    words, word, depth, index = [], "", 0, 0
    while index < len(line):
        char = line[index]
        if depth == 0 and char == " ":
            if word:
                words.append(word)
            word = ""
        elif char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth < 0:
                raise ValueError("unbalanced braces")
            if depth:
                word += char
        elif char == "\\" and index + 1 < len(line):
            index += 1
            word += line[index]
        else:
            word += char
        index += 1
    if depth:
        raise ValueError("unbalanced braces")
    if word:
        words.append(word)
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sessions", nargs="+", required=True, help="session files, named LEVEL.MODE.CORNER")
    parser.add_argument("--title", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    failures = []
    ends = collections.defaultdict(list)
    paths = collections.defaultdict(list)
    periods = {}
    boundary = collections.defaultdict(list)
    finished = set()
    for name in args.sessions:
        path = pathlib.Path(name)
        session = path.name
        if not path.exists():
            failures.append(f"{session}: no results")
            continue
        for number, line in enumerate(path.read_text().splitlines(), 1):
            try:
                words = tcl_list(line)
                kind = words[0]
                if kind == "error":
                    failures.append(f"{session}: {words[1]}")
                elif kind == "info":
                    fields = dict(zip(words[1::2], words[2::2]))
                    periods[session] = fields["period"]
                elif kind == "done":
                    finished.add(session)
                elif kind == "end":
                    check, cls, slack = words[1], words[2], float(words[3])
                    ends[(session, check, cls)].append(slack)
                elif kind == "boundary":
                    direction, pin = words[1], words[2]
                    group = re.sub(r"\[[0-9]+\]", "", pin.split("/", 1)[1])
                    group = re.sub(r"_[a-z0-9]+$", "_*", group) if not group.startswith(("rst", "scan")) else group
                    boundary[(direction, group)].append(tuple(float(value) for value in words[3:6]))
                elif kind == "path":
                    check, cls = words[1], words[2]
                    numbers = [float(value) if value != "NA" else None for value in words[6:]]
                    if len(numbers) != 9:
                        raise ValueError("wrong number of stage delays")
                    paths[(session, check, cls)].append((float(words[3]), words[4], words[5], numbers))
                else:
                    raise ValueError(f"unknown kind {kind}")
            except (ValueError, IndexError, KeyError) as error:
                failures.append(f"{session}:{number}: line does not parse ({error}): {line[:80]}")
        if session not in periods and not any(f.startswith(session) for f in failures):
            failures.append(f"{session}: no session header")
        if session not in finished and not any(f.startswith(session) for f in failures):
            failures.append(f"{session}: the session ended before its last line, see its log")

    out = []
    out.append(args.title)
    out.append("=" * len(args.title))
    out.append("")
    out.append("Written by scripts/path_classes.py from the sessions of scripts/path_classes.tcl.")
    out.append("Slacks in ns. Endpoints are classed up to the window's slack, so a class that passes shows its")
    out.append("worst slack; failing counts the endpoints under zero and TNS sums their slacks.")
    out.append("")
    out.append("Sessions: " + ", ".join(f"{s} (clk_core {periods.get(s, '?')} ns)" for s in (pathlib.Path(n).name for n in args.sessions)))
    out.append("")
    header = f"{'session':<28} {'check':<6} {'class':<52} {'failing':>7} {'WNS':>8} {'TNS':>9}"
    out.append(header)
    out.append("-" * len(header))
    for (session, check, cls), slacks in sorted(ends.items(), key=lambda item: (item[0][0], item[0][1], min(item[1]))):
        failing = [slack for slack in slacks if slack < 0]
        out.append(f"{session:<28} {check:<6} {cls:<52} {len(failing):>7} {min(slacks):>8.3f} {sum(failing):>9.3f}")
    sessions_without = [pathlib.Path(n).name for n in args.sessions
                        if pathlib.Path(n).name in periods and not any(key[0] == pathlib.Path(n).name for key in ends)]
    for session in sessions_without:
        out.append(f"{session:<28} {'-':<6} {'no endpoint within the window':<52} {0:>7}")
    out.append("")
    out.append("Three worst paths of each class: launch and capture are the clock arrivals at the")
    out.append("start and end registers (a port's launch is its external delay and reference latency),")
    out.append("skew is capture + CRPR - launch, margin is the library setup or hold time, and")
    out.append("derate is the slack that the 5% derates take from the same start and end.")
    for (session, check, cls), rows in sorted(paths.items()):
        out.append("")
        out.append(f"{session}, {check}, {cls}")
        for slack, start, end, numbers in rows:
            text = ["NA" if value is None else f"{value:.3f}" for value in numbers]
            launch, cell, wire, capture, crpr, skew, margin, uncertainty, derate = text
            out.append(f"  {slack:8.3f}  {start} -> {end}")
            out.append(f"            launch {launch}, cell {cell}, wire {wire}, capture {capture}, "
                       f"CRPR {crpr}, skew {skew}, margin {margin}, uncertainty {uncertainty}, "
                       f"derate {derate}")
    if boundary:
        out.append("")
        out.append("Partition boundary in flat timing (func, slow), worst setup path through each port of the four")
        out.append("partitions, by port group: external is the time that the top takes outside the partition, counted")
        out.append("from the partition's launching or capturing register clock, and internal the partition's own, so")
        out.append("that external + internal + slack is the period.")
        out.append("")
        header = f"{'direction':<10} {'ports':<22} {'count':>5} {'worst slack':>12} {'max internal':>13} {'max external':>13}"
        out.append(header)
        out.append("-" * len(header))
        for (direction, group), rows in sorted(boundary.items()):
            out.append(f"{direction:<10} {group:<22} {len(rows):>5} {min(r[0] for r in rows):>12.3f} "
                       f"{max(r[1] for r in rows):>13.3f} {max(r[2] for r in rows):>13.3f}")
    out.append("")
    for failure in failures:
        out.append(f"could not run: {failure}")
    pathlib.Path(args.output).write_text("\n".join(out) + "\n")
    print(f"path classes: {sum(1 for v in ends.values() for slack in v if slack < 0)} failing endpoints, {len(failures)} failures, see {args.output}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
