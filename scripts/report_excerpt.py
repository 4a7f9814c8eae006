#!/usr/bin/env python3
import argparse
import json
import os
import sys

# items worth reading without a rebuild, by check
SHOWN = {
    "coverage": ("lines", "branches"),
    "mutants": ("all", "control"),
    "ir": ("drop/",),
    "slack": ("setup/func/slow", "hold/func/fast", "hold/shift/fast"),
    "drc": ("deck",),
    "lvs": ("opens", "shorts"),
    "routing": ("opens", "rules"),
    "goals": ("",),
    "faults": ("",),
    "levels": ("",),
}


def main():
    parser = argparse.ArgumentParser(description="short excerpt of a sign-off report")
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("--title", required=True, help="first lines of the excerpt")
    parser.add_argument("--output", required=True)
    parser.add_argument("--build", default="build", help="build folder of the run, whose real path is written as build/")
    args = parser.parse_args()
    build = os.path.realpath(args.build) + "/"

    with open(args.report) as handle:
        report = json.load(handle)
    checks = report.get("checks")
    if not checks or "verdict" not in report:
        sys.exit("%s holds no finished sign-off" % args.report)

    lines = [args.title.rstrip(), ""]
    for name, check in checks.items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        status = check.get("status", "").upper()
        if status == "NA":
            status = "N/A"
        if items:
            lines.append("%-5s %-12s %d of %d items passed" % (status, name, passed, len(items)))
        else:
            notes = check.get("notes") or [""]
            lines.append("%-5s %-12s %s" % (status, name, notes[0]))
        prefixes = SHOWN.get(name, ())
        for item in items:
            shown = any(item.get("name", "").startswith(prefix) for prefix in prefixes)
            if shown or item.get("status") not in ("pass", "na"):
                lines.append("        %s %s | %s" % (item.get("status"), item.get("name"), item.get("text", "")))
    figures = " ".join("%s=%s" % (key, value) for key, value in report.get("figures", {}).items())
    lines.append("figures: " + figures)
    lines.append("verdict: %s" % report["verdict"])

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines).replace(build, "build/") + "\n")


if __name__ == "__main__":
    main()
