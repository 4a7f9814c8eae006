#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time

sys.dont_write_bytecode = True
from check_scan_shift import delayed_cell_models, simulate


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of a level's RTL or netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--view", required=True, help="name of the simulated view, such as rtl or synthesis")
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--cells", required=True, help="the kit's cell models")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--bench", nargs="+", required=True)
    parser.add_argument("--plusargs", nargs="*", default=[])
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    template = os.environ.get("CHECK_SIMULATE")
    if not template:
        raise SystemExit("CHECK_SIMULATE is not set")
    os.makedirs(args.work, exist_ok=True)
    started = time.time()

    sources = [delayed_cell_models(args.cells, args.work)] + args.models + args.sources + args.bench
    log_path = os.path.join(args.work, "reset.log")
    status = simulate(template, args.top + "_reset_tb", sources, ["+" + word for word in args.plusargs], log_path)

    ports = []
    finished = False
    for line in open(log_path):
        fields = line.split()
        if fields[:1] == ["XWATCH"] and len(fields) == 18:
            ports.append({
                "name": fields[1], "kind": fields[2], "samples": int(fields[4]), "qualified": int(fields[6]),
                "faults": int(fields[8]), "fault_first": float(fields[9]), "fault_last": float(fields[10]),
                "allowed": int(fields[12]), "allowed_first": float(fields[13]), "allowed_last": float(fields[14]),
                "early": int(fields[16]), "early_last": float(fields[17])})
        elif line.startswith("RESET RUN END"):
            finished = True

    failures = []
    if status != 0 or not finished:
        failures.append("the simulation did not run to its end (exit %d), see %s" % (status, log_path))
    if not ports:
        failures.append("no output was watched, see %s" % log_path)

    report = ["%-16s %-8s %8s %9s  %s" % ("port", "kind", "samples", "qualified", "unknown values")]
    for port in ports:
        notes = []
        if port["faults"]:
            notes.append("FAULT in %d samples, %.1f to %.1f ns" % (port["faults"], port["fault_first"], port["fault_last"]))
            failures.append("%s %s unknown in %d samples from %.1f ns" % (
                port["kind"], port["name"], port["faults"], port["fault_first"]))
        if port["allowed"]:
            reason = "while not valid" if port["kind"] == "data" else "test output"
            notes.append("%s in %d samples, %.1f to %.1f ns" % (
                reason, port["allowed"], port["allowed_first"], port["allowed_last"]))
        if port["early"]:
            notes.append("before checking, last at %.1f ns" % port["early_last"])
        report.append("%-16s %-8s %8d %9d  %s" % (
            port["name"], port["kind"], port["samples"], port["qualified"], "; ".join(notes) or "none"))
        if port["kind"] == "data" and port["qualified"] == 0:
            report.append("%-16s note: never read while valid" % "")

    # spare cells of a layout netlist drive nothing, so no port shows them
    spares = 0
    for path in args.sources:
        spares += len(re.findall(r"^\s*sg13g2_\w+\s+\\?spare_\S+\s*\(", open(path).read(), flags=re.M))
    report.append("spare cells and their tie cells in the simulated netlists: %d, with open outputs that reach no watched port" % spares)
    report.append("simulation %.1f s" % (time.time() - started))
    report.extend("FAIL: " + failure for failure in failures)
    report.append("reset check %s %s: %s" % (args.top, args.view, "FAIL" if failures else "PASS"))
    with open(os.path.join(args.work, "report.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
