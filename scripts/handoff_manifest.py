#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import json
import os
import re
import subprocess


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def utc_time(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.rstrip("\n")


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = []
    for number, row in enumerate(rows):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def kind_of(name, level):
    rest = name[len(level):]
    patterns = [
        (r"\.gds$", "layout"),
        (r"\.lef$", "abstract"),
        (r"_(slow|typ|fast)\.lib$", "timing model, {} corner"),
        (r"\.v$", "netlist"),
        (r"_(slow|typ|fast)\.spef$", "parasitics, {} corner"),
        (r"\.(func)\.sdc$", "constraints, {} mode, " + LAYOUT_GRADE),
        (r"\.(shift)\.sdc$", "constraints, {} mode"),
        (r"\.func_(\d+)\.sdc$", "constraints, func mode, {} MHz grade"),
        (r"_clock\.txt$", "clock report, " + LAYOUT_GRADE),
        (r"_clock_(\d+)\.txt$", "clock report, {} MHz grade"),
    ]
    for pattern, kind in patterns:
        match = re.search(pattern, rest)
        if match:
            return kind.format(*match.groups())
    return None


parser = argparse.ArgumentParser()
parser.add_argument("handoff")
parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "LAYOUT", "REPORT"),
                    help="a level, the folder of its final database and the report.json of its sign-off")
parser.add_argument("--run", nargs=2, action="append", default=[], metavar=("NAME", "REPORT"),
                    help="a further sign-off of a level's layout, such as another speed grade's")
parser.add_argument("--eco", nargs=3, action="append", default=[], metavar=("NAME", "BASE", "ECO"),
                    help="a level whose final database is an ECO: the folder of the base database and the ECO's folder of patch and edits")
parser.add_argument("--check", nargs=3, action="append", default=[], metavar=("NAME", "SUMMARY", "REPORT"),
                    help="a check whose summary holds a result line")
parser.add_argument("--layout-grade", required=True, help="the speed grade in MHz that the layouts were built at")
parser.add_argument("--sources", nargs="+", required=True, help="paths whose content the layouts are built from")
args = parser.parse_args()
LAYOUT_GRADE = "%s MHz grade, the layout's own" % args.layout_grade

problems = []
lines = ["Hand-off of sicuani_demod", ""]

# sources
head = git("rev-parse", "--short", "HEAD")
last = git("log", "-1", "--format=%h %cI", "--", *args.sources).split()
changed = [line[3:] for line in git("status", "--porcelain", "--", *args.sources).splitlines()]
lines.append("Written on %s at commit %s, whose scripts wrote the views." % (utc_time(datetime.datetime.now().timestamp()), head))
included = [path for path in args.sources if not path.startswith(":")]
lines.append("The sources of the layouts (%s, without the scripts that write the views) last changed in commit %s (%s)."
             % (", ".join(included), last[0], last[1]))
if changed:
    lines.append("The working tree differs from that commit in: %s." % ", ".join(changed))
    problems.append("the working tree holds changes to the sources of the layouts")
else:
    lines.append("The working tree holds no change to them, and make has rebuilt every stage whose inputs changed.")
lines.append("")

# sign-off runs, and the files that each one read
signed = {}
run_rows = [["level", "report", "verdict", "report written", "checks not passed"]]
for name, layout, report_path in [(n, l, r) for n, l, r in args.level] + [(n, None, r) for n, r in args.run]:
    if not os.path.exists(report_path):
        run_rows.append([name, report_path, "missing", "", ""])
        problems.append("no sign-off report " + report_path)
        continue
    with open(report_path) as handle:
        report = json.load(handle)
    open_checks = ["%s (%s)" % (check, result.get("status")) for check, result in report.get("checks", {}).items()
                   if result.get("status") not in ("pass", "n/a")]
    run_rows.append([name, report_path, report.get("verdict", "none"), utc_time(os.path.getmtime(report_path)),
                     ", ".join(open_checks) or "none"])
    for path, digest in report.get("inputs", {}).items():
        signed.setdefault(path, []).append((digest, os.path.basename(os.path.dirname(report_path))))
lines.append("Sign-off runs")
lines.append("")
lines.extend(table(run_rows))
lines.append("")

# final databases, and whether the sign-off read the same layout
database_rows = [["level", "database", "written", "sha256", "sign-off read it"]]
databases = {}
for name, layout, report_path in args.level:
    for file_name in ("6_final.odb", "6_final.def", "6_final.gds"):
        path = os.path.join(layout, file_name)
        digest = sha256(path)
        runs = [run for recorded, run in signed.get(path, []) if recorded == digest]
        differing = [run for recorded, run in signed.get(path, []) if recorded != digest]
        if runs:
            verdict = "yes, " + ", ".join(runs)
        elif differing:
            verdict = "no, " + ", ".join(differing) + " read another"
            problems.append(path + " is not the file that the sign-off read")
        else:
            verdict = "not recorded"
        database_rows.append([name, path, utc_time(os.path.getmtime(path)), digest[:16], verdict])
        databases[(name, file_name)] = path
lines.append("Final databases")
lines.append("")
lines.extend(table(database_rows))
lines.append("The .odb is written by the same final stage as the .def, which the sign-off reads.")
lines.append("")

# ECOs: the base database that each ECO started from, and the ECO's own files
if args.eco:
    eco_rows = [["level", "file", "role", "written", "sha256"]]
    eco_notes = []
    for name, base, eco in args.eco:
        entries = [(os.path.join(base, file_name), "base database") for file_name in ("6_final.odb", "6_final.def")]
        entries += [(os.path.join(eco, file_name), "ECO") for file_name in sorted(os.listdir(eco))]
        for path, role in entries:
            if not os.path.isfile(path):
                problems.append("no ECO file " + path)
                eco_rows.append([name, path, role, "missing", ""])
                continue
            eco_rows.append([name, path, role, utc_time(os.path.getmtime(path)), sha256(path)[:16]])
        last_eco = git("log", "-1", "--format=%h %cI", "--", eco).split()
        if last_eco:
            eco_notes.append("The ECO of %s in %s last changed in commit %s (%s)." % (name, eco, last_eco[0], last_eco[1]))
    lines.append("ECOs")
    lines.append("")
    lines.extend(table(eco_rows))
    lines.extend(eco_notes)
    lines.append("")

# views, with the sign-off's record of those that it read itself
view_rows = [["file", "content", "written from", "sha256", "sign-off read it"]]
layouts = {name: layout for name, layout, report_path in args.level}
for file_name in sorted(os.listdir(args.handoff)):
    path = os.path.join(args.handoff, file_name)
    if file_name in ("MANIFEST", "SHA256SUMS") or not os.path.isfile(path):
        continue
    level = next((name for name in layouts if file_name.startswith(name)), None)
    kind = kind_of(file_name, level) if level else None
    digest = sha256(path)
    if kind is None:
        problems.append("unknown file " + file_name)
        view_rows.append([file_name, "unknown", "", digest[:16], ""])
        continue
    if kind == "layout":
        origin = databases[(level, "6_final.gds")]
        source = origin + ", streamed from 6_final.def"
    elif kind.startswith("clock report"):
        origin = None
        source = " and ".join(databases[(name, "6_final.odb")] for name in layouts)
    else:
        origin = os.path.join(layouts[level], "views", file_name)
        source = databases[(level, "6_final.odb")]
    records = signed.get(origin, [])
    if not records:
        read = "not recorded"
    elif all(recorded == digest for recorded, run in records):
        read = "yes, " + ", ".join(run for recorded, run in records)
    else:
        read = "no, it read another"
        problems.append(file_name + " differs from the file that the sign-off read")
    view_rows.append([file_name, kind, source, digest[:16], read])
if args.check:
    check_rows = [["check", "result", "report"]]
    for name, summary, report in args.check:
        result = None
        if os.path.exists(summary):
            with open(summary) as handle:
                for line in handle:
                    if line.startswith("result "):
                        result = line.split()[1]
        if result is None:
            problems.append("the check %s left no result in %s" % (name, summary))
            result = "none"
        elif result != "pass":
            problems.append("the check %s says %s" % (name, result))
        check_rows.append([name, result, report])
    lines.append("Checks of the views and the partition's budgets")
    lines.append("")
    lines.extend(table(check_rows))
    lines.append("")
lines.append("Views")
lines.append("")
lines.extend(table(view_rows))
lines.append("Full sums of every file stand in SHA256SUMS.")
lines.append("")

for problem in problems:
    lines.append("warning: " + problem)
    print("hand-off manifest: warning: " + problem)
with open(os.path.join(args.handoff, "MANIFEST"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
