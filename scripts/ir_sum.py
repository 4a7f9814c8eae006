#!/usr/bin/env python3
import argparse
import json
import re
import sys


def rail_drops(path):
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        raise ValueError("%s has no finished IR check" % path)
    drops = {}
    for item in check.get("items", []):
        match = re.match(r"\s*([0-9.]+)\s*%", item.get("text", ""))
        if item.get("name", "").startswith("drop/") and match:
            drops[item["name"][len("drop/"):]] = float(match.group(1))
    worst = report.get("figures", {}).get("ir_drop_pct")
    if not drops or worst is None:
        raise ValueError("%s gives no static drop per rail" % path)

    # the rails are printed rounded, so the worst must match the figure to that precision.
    if abs(max(drops.values()) - worst) > 0.001:
        raise ValueError("%s: worst rail %.4f %% does not match ir_drop_pct %.4f %%" % (path, max(drops.values()), worst))
    return drops, worst


def main():
    parser = argparse.ArgumentParser(description="static IR drop of a partition and its top added per rail")
    parser.add_argument("--partition", required=True, help="report.json of the partition's sign-off")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off")
    parser.add_argument("--limit", type=float, required=True, help="limit on the sum, in percent of the supply")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failures = []
    try:
        partition, partition_worst = rail_drops(args.partition)
        top, top_worst = rail_drops(args.top)
    except (OSError, ValueError, KeyError) as error:
        partition, top = {}, {}
        failures.append("cannot be summed: %s" % error)

    if partition:
        lines.append("%-6s %14s %8s %8s %8s  %s" % ("rail", "partition (%)", "top (%)", "sum (%)", "limit", "result"))
        for rail in sorted(set(partition) | set(top)):
            if rail not in partition or rail not in top:
                failures.append("%s is reported at one level only" % rail)
                continue
            total = partition[rail] + top[rail]
            met = total <= args.limit
            lines.append("%-6s %14.4f %8.4f %8.4f %8.2f  %s" % (
                rail, partition[rail], top[rail], total, args.limit, "met" if met else "missed"))
            if not met:
                failures.append("%s drops %.4f %% in all, above %.2f %%" % (rail, total, args.limit))
        lines.append("worst of each level (ir_drop_pct): partition %.4f %%, top %.4f %%, sum %.4f %%" % (
            partition_worst, top_worst, partition_worst + top_worst))

    lines.extend("FAIL: " + failure for failure in failures)
    lines.append("IR drop sum: %s" % ("FAIL" if failures else "PASS"))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
