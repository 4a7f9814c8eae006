#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re
import sys

CELL_PREFIX = "sg13g2_"
REGISTER = re.compile(r"sg13g2_(s?df|dl[hl])")
CLASSES = ["clock tree", "registers", "other logic", "SRAMs", "partitions"]
CLOCK_CELLS = [("buffers", re.compile(r"sg13g2_buf")), ("inverters", re.compile(r"sg13g2_inv")),
               ("gates", re.compile(r"sg13g2_s?lgcp")), ("multiplexers", re.compile(r"sg13g2_mux"))]

# classes that the sign-off's own groups should match
GROUPS = [("clock tree", ["clock tree"], "clock_power_mw"),
          ("registers", ["registers"], "sequential_power_mw"),
          ("other logic", ["other logic"], "combinational_power_mw"),
          ("SRAMs and partitions", ["SRAMs", "partitions"], "macro_power_mw")]


def load_report(path):
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("power")
    if not check or check.get("status") not in ("pass", "fail"):
        raise ValueError("%s has no finished power check" % path)
    if "power_mw" not in report.get("figures", {}):
        raise ValueError("%s gives no power_mw" % path)
    return report


def clock_pin_counts(path):
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise ValueError("%s has no NETS section" % path)
    counts = {}
    for net in text[start:end].split(";"):
        if "USE CLOCK" not in net:
            continue
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net.split("+")[0]):
            if instance != "PIN":
                name = instance.replace("\\", "")
                counts[name] = counts.get(name, 0) + 1
    return counts


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="power of one level's sign-off, by class of instance")
    parser.add_argument("--report", required=True, help="report.json of the level's sign-off")
    parser.add_argument("--partition", action="append", default=[],
                        help="report.json of a hardened partition that the level instantiates")
    parser.add_argument("--layout", default=None,
                        help="the DEF that the sign-off judged, where its inputs hold more than one of the level")
    parser.add_argument("--tolerance", type=float, default=0.1, help="percent of the total")
    parser.add_argument("--scale-dynamic", type=float, default=None, metavar="FACTOR",
                        help="also print an estimate with every cell's and SRAM's internal and switching power "
                             "times FACTOR and its leakage as measured, such as for a faster clock")
    parser.add_argument("--estimate-partition", action="append", default=[],
                        help="report.json of a partition whose power the estimate takes in place of --partition's")
    args = parser.parse_args()

    failures = []
    try:
        report = load_report(args.report)
        instances_path = os.path.join(os.path.dirname(args.report), "power", "instances.tsv")
        with open(instances_path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        if not rows or "total_w" not in rows[0]:
            raise ValueError("%s holds no instance" % instances_path)

        # the layout that the sign-off read, for its clock nets
        level = report["top"]
        if args.layout:
            layouts = [path for path in report.get("inputs", {}) if path == args.layout]
        else:
            layouts = [path for path in report.get("inputs", {}) if path.endswith(".def") and "/%s/" % level in path]
        if len(layouts) != 1:
            raise ValueError("%s names %d layouts of %s, not one" % (args.report, len(layouts), level))
        layout = layouts[0]
        if sha256(layout) != report["inputs"][layout]:
            raise ValueError("%s is not the layout that the sign-off read" % layout)
        clock_pins = clock_pin_counts(layout)

        partitions = {}
        for path in args.partition:
            partition = load_report(path)
            partitions[partition["top"]] = (path, partition["figures"]["power_mw"])
        estimate_partitions = dict(partitions)
        for path in args.estimate_partition:
            partition = load_report(path)
            estimate_partitions[partition["top"]] = (path, partition["figures"]["power_mw"])
    except (OSError, ValueError, KeyError) as error:
        print("power breakdown: cannot be made: %s" % error)
        sys.exit(1)

    print("level        %s" % level)
    print("report       %s" % args.report)
    print("instances    %s" % instances_path)
    print("layout       %s" % layout)
    for cell, (path, power) in sorted(partitions.items()):
        print("partition    %s, %s (%.2f mW an instance)" % (cell, path, power))
    for item in report["checks"]["power"].get("items", []):
        if item.get("name") == "total":
            print("sign-off     %s" % item.get("text"))
    print("window       %.1f us of the workload" % (report["figures"].get("workload_ns", 0.0) / 1000.0))
    print()

    # A standard cell with two or more pins on clock nets passes the clock
    # on (buffer, inverter, gate or multiplexer); a register has only one.
    power = dict((name, 0.0) for name in CLASSES)
    count = dict((name, 0) for name in CLASSES)
    clock_power = dict((name, 0.0) for name, _ in CLOCK_CELLS + [("other cells", None)])
    clock_count = dict((name, 0) for name in clock_power)
    for row in rows:
        cell = row["cell"]
        watts = float(row["total_w"])
        if cell in partitions:
            kind = "partitions"
            watts = partitions[cell][1] / 1000.0
        elif not cell.startswith(CELL_PREFIX):
            kind = "SRAMs"
            if watts == 0.0:
                failures.append("%s (%s) has no power of its own: a partition needs --partition" % (row["instance"], cell))
        elif clock_pins.get(row["instance"], 0) >= 2:
            kind = "clock tree"
            part = next((name for name, pattern in CLOCK_CELLS if pattern.match(cell)), "other cells")
            clock_power[part] += watts * 1000.0
            clock_count[part] += 1
        elif REGISTER.match(cell):
            kind = "registers"
        else:
            kind = "other logic"
        power[kind] += watts * 1000.0
        count[kind] += 1

    total = sum(power.values())
    signed_off = report["figures"]["power_mw"]
    print("%-22s %9s %10s %7s" % ("class", "instances", "power (mW)", "share"))
    for name in CLASSES:
        if name == "partitions" and not partitions:
            continue
        print("%-22s %9d %10.3f %6.1f%%" % (name, count[name], power[name], 100.0 * power[name] / total))
        if name == "clock tree":
            for part, watts in clock_power.items():
                if clock_count[part]:
                    print("  %-20s %9d %10.3f %6.1f%%" % (part, clock_count[part], watts, 100.0 * watts / total))
    print("%-22s %9d %10.3f %6.1f%%" % ("total", len(rows), total, 100.0))
    print()

    limit = args.tolerance / 100.0 * signed_off
    print("%-22s %12s %12s" % ("against the sign-off", "classes (mW)", "report (mW)"))
    for title, names, figure in GROUPS + [("total", CLASSES, "power_mw")]:
        mine = sum(power[name] for name in names)
        theirs = report["figures"].get(figure)
        if theirs is None:
            failures.append("%s gives no %s" % (args.report, figure))
            continue
        print("%-22s %12.3f %12.3f" % (title, mine, theirs))
        if abs(mine - theirs) > limit:
            failures.append("%s: %.3f mW by class, %.3f mW in the report (%s)" % (title, mine, theirs, figure))

    # an estimate at another clock rate: dynamic power scales with the
    # rate of every pin, leakage does not, and partitions take the power
    # of the report given for them
    if args.scale_dynamic is not None:
        scaled = dict((name, 0.0) for name in CLASSES)
        for row in rows:
            cell = row["cell"]
            if cell in estimate_partitions:
                kind = "partitions"
                watts = estimate_partitions[cell][1] / 1000.0
            else:
                watts = (float(row["internal_w"]) + float(row["switching_w"])) * args.scale_dynamic + float(row["leakage_w"])
                if not cell.startswith(CELL_PREFIX):
                    kind = "SRAMs"
                elif clock_pins.get(row["instance"], 0) >= 2:
                    kind = "clock tree"
                elif REGISTER.match(cell):
                    kind = "registers"
                else:
                    kind = "other logic"
            scaled[kind] += watts * 1000.0
        print()
        print("estimate with dynamic power times %.4f, leakage as measured" % args.scale_dynamic)
        for cell, (path, power) in sorted(estimate_partitions.items()):
            print("partition    %s, %s (%.2f mW an instance)" % (cell, path, power))
        print("%-22s %10s" % ("class", "power (mW)"))
        for name in CLASSES:
            if name == "partitions" and not partitions:
                continue
            print("%-22s %10.3f" % (name, scaled[name]))
        own = sum(scaled[name] for name in CLASSES if name != "partitions")
        if partitions:
            print("%-22s %10.3f" % ("own cells and SRAMs", own))
        print("%-22s %10.3f" % ("total", sum(scaled.values())))

    for failure in failures:
        print("power breakdown: %s" % failure)
    print("power breakdown: %s" % ("fail" if failures else "pass"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
