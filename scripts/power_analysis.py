#!/usr/bin/env python3
"""Where one level's power goes, read from its sign-off run.

Reads the run's report.json, its power/instances.tsv (power of each
instance), activity/activity.tcl (toggle rate and share of time high of each
pin, from the workload that the power was computed with) and the routed DEF
that the run read. It writes, as reStructuredText tables:

* power by unit of the instance hierarchy, by class;
* for each unit's registers, the share of cycles in which they are clocked
  and the share in which their output changes (D differed from Q), and the
  register groups that are clocked most often for nothing;
* for each clock gate, the share of cycles its enable is high and how often
  it changes, and the flops behind it;
* the flops that no gate of the level's own serves, with the reason read
  from the synthesized name (no enable in the RTL, or an enable with fewer
  flops than the gating threshold);
* the clock nets of the level's trunk and tree: buffers by cell and wire by
  layer;
* each SRAM's share of cycles with its enable high against those with a
  read or write.

The workload's clock runs at the period given (--period-ns); a free clock
pin toggles twice a cycle, so its clocked share is its rate over 2 f.
"""
import argparse
import collections
import csv
import json
import os
import re
import sys

REGISTER = re.compile(r"sg13g2_s?df")
LATCH = re.compile(r"sg13g2_dl")
GATE = re.compile(r"sg13g2_s?lgcp")
CLOCK_PASS = re.compile(r"sg13g2_(buf|inv|mux|s?lgcp)")
SRAM = re.compile(r"RM_IHPSG13_")
MIN_BITS = 8


def load_activity(path):
    pattern = re.compile(r'^set "::so::activity\(([^)]*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        for line in handle:
            found = pattern.match(line.strip())
            if found:
                activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        raise ValueError("%s sets no activity" % path)
    return activity


def load_instances(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        raise ValueError("%s holds no instance" % path)
    return rows


def output_pins(paths):
    """Output pins of every cell in the Liberty files."""
    outputs = collections.defaultdict(set)
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)", line)
                if found:
                    pin = re.sub(r"\[.*", "", found.group(1))
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if found and cell and pin and found.group(1) == "output":
                    outputs[cell].add(pin)
    return outputs


def def_nets(path):
    """Connections and routed wire length by layer of every net in the DEF."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise ValueError("%s has no NETS section" % path)
    nets = {}
    for body in text[text.find("\n", start + 1):end].split(";"):
        body = body.strip()
        if not body.startswith("-"):
            continue
        head, _, routing = body.partition("+")
        words = head.split()
        name = words[1].replace("\\", "")
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        clock = "USE CLOCK" in body
        wire = collections.Counter()
        for segment in re.split(r"\bNEW\b|\+ ROUTED|\+ FIXED", routing):
            layer = re.match(r"\s*(\w+)", segment)
            if not layer or not layer.group(1).startswith(("Metal", "TopMetal")):
                continue
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
            last = None
            for x, y in points:
                if last is None:
                    last = (float(x), float(y))
                    continue
                here = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
                wire[layer.group(1)] += (abs(here[0] - last[0]) + abs(here[1] - last[1])) / units
                last = here
        nets[name] = (pins, clock, wire)
    return nets


def unit_of(instance, depth):
    parts = instance.split(".")
    if len(parts) == 1:
        return "(level itself)"
    return ".".join(parts[:min(depth, len(parts) - 1)])


def group_of(instance):
    name = instance.split("$")[0]
    return re.sub(r"\[\d+\]$", "", name)


def table(title, header, rows, out):
    out.write("\n%s\n%s\n\n" % (title, "~" * len(title)))
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)] if rows else [len(h) for h in header]
    rule = "  ".join("=" * width for width in widths)
    out.write(rule + "\n")
    out.write("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip() + "\n")
    out.write(rule + "\n")
    for row in rows:
        out.write("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
    out.write(rule + "\n")


def pct(value):
    return "%.1f" % (100.0 * value)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--run", required=True, help="the level's sign-off folder (holding report.json)")
    parser.add_argument("--root", default=".", help="folder that the report's input paths count from")
    parser.add_argument("--period-ns", type=float, default=8.695)
    parser.add_argument("--depth", type=int, default=1, help="levels of hierarchy that name a unit")
    parser.add_argument("--partition", action="append", default=[],
                        help="CELL=MW or CELL=REPORT.json, a hardened partition's own power")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty files naming the cells' output pins")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    report = json.load(open(os.path.join(args.run, "report.json")))
    level = report["top"]
    rows = load_instances(os.path.join(args.run, "power", "instances.tsv"))
    activity = load_activity(os.path.join(args.run, "activity", "activity.tcl"))
    layouts = [path for path in report.get("inputs", {}) if path.endswith(".def") and "/%s/" % level in path]
    if len(layouts) != 1:
        raise SystemExit("power analysis: %s names %d layouts of %s, not one" % (args.run, len(layouts), level))
    nets = def_nets(os.path.join(args.root, layouts[0]))
    partitions = {}
    for item in args.partition:
        cell, value = item.split("=", 1)
        if value.endswith(".json"):
            partitions[cell] = json.load(open(value))["figures"]["power_mw"]
        else:
            partitions[cell] = float(value)
    frequency = 1e9 / args.period_ns

    cells = dict((row["instance"], row["cell"]) for row in rows)
    power = dict((row["instance"], float(row["total_w"]) * 1000.0) for row in rows)
    for instance, cell in cells.items():
        if cell in partitions:
            power[instance] = partitions[cell]

    # connectivity: which net each pin is on, and what each net drives
    net_of = {}
    clock_pins = collections.Counter()
    for name, (pins, clock, _) in nets.items():
        for instance, pin in pins:
            net_of[(instance, pin)] = name
            if clock and instance != "PIN":
                clock_pins[instance] += 1

    def rate(instance, pin):
        return activity.get("%s.%s" % (instance, pin), (None, None))

    # the driver of each flop's clock: walk up through buffers and inverters
    drivers = {}
    for name, (pins, clock, _) in nets.items():
        for instance, pin in pins:
            cell = cells.get(instance, "")
            if instance == "PIN" or (CLOCK_PASS.match(cell) and pin in ("X", "Y", "GCLK")):
                drivers[name] = (instance, pin if instance != "PIN" else pin)

    def clock_source(instance):
        seen = 0
        net = net_of.get((instance, "CLK"))
        while net is not None and seen < 64:
            seen += 1
            driver = drivers.get(net)
            if driver is None:
                return ("none", None)
            source, pin = driver
            if source == "PIN":
                return ("port", pin)
            cell = cells.get(source, "")
            if GATE.match(cell):
                return ("gate", source)
            if cell.startswith("sg13g2_mux"):
                return ("mux", source)
            net = net_of.get((source, "A"))
        return ("none", None)

    def klass(instance, cell):
        if cell in partitions:
            return "partitions"
        if not cell.startswith("sg13g2_"):
            return "SRAMs"
        if clock_pins.get(instance, 0) >= 2:
            return "clock tree"
        if REGISTER.match(cell) or LATCH.match(cell):
            return "registers"
        return "other logic"

    flops = [instance for instance, cell in cells.items() if REGISTER.match(cell)]
    source = dict((flop, clock_source(flop)) for flop in flops)
    gate_flops = collections.defaultdict(list)
    for flop, (kind, name) in source.items():
        if kind == "gate":
            gate_flops[name].append(flop)

    # other logic carries no hierarchy in its name: it is counted with the
    # nearest register, SRAM or partition that it feeds, walking back from
    # their inputs one cell at a time
    outputs = output_pins(args.liberty)
    if not outputs:
        raise SystemExit("power analysis: no Liberty output pins read")
    driver_of = {}
    inputs_of = collections.defaultdict(list)
    for name, (pins, _, _) in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            if re.sub(r"\[.*", "", pin) in outputs.get(cells.get(instance, ""), ()):
                driver_of[name] = instance
            else:
                inputs_of[instance].append(name)
    owner = {}
    frontier = []
    for instance, cell in cells.items():
        if "." in instance and klass(instance, cell) in ("registers", "SRAMs", "partitions"):
            owner[instance] = unit_of(instance, args.depth)
            frontier.append(instance)
    while frontier:
        following = []
        for instance in frontier:
            for net in inputs_of.get(instance, ()):
                source_cell = driver_of.get(net)
                if source_cell is None or source_cell in owner:
                    continue
                if klass(source_cell, cells.get(source_cell, "")) != "other logic":
                    continue
                owner[source_cell] = owner[instance]
                following.append(source_cell)
        frontier = following

    def unit(instance):
        cell = cells[instance]
        if klass(instance, cell) == "other logic" and "." not in instance:
            name = owner.get(instance, "(logic to the outputs only)")
            return re.sub(r"carrier\[\d\]\.", "carrier[*].", name)
        if GATE.match(cell) and gate_flops.get(instance) and unit_of(instance, args.depth) == "(level itself)":
            counts = collections.Counter(unit_of(flop, args.depth) for flop in gate_flops[instance])
            return counts.most_common(1)[0][0]
        if klass(instance, cell) == "clock tree" and not GATE.match(cell):
            return "(clock tree buffers)"
        name = unit_of(instance, args.depth)
        return re.sub(r"carrier\[\d\]\.", "carrier[*].", name)

    out = open(args.output, "w")
    out.write("Power analysis of %s\n%s\n\n" % (level, "=" * (18 + len(level))))
    out.write("Generated by scripts/power_analysis.py from the sign-off run in %s\n" % args.run)
    out.write("(power at the typical corner on the level's workload, %.1f us at %.3f ns).\n"
              % (report["figures"].get("workload_ns", 0.0) / 1000.0, args.period_ns))
    out.write("Total: %.2f mW in the report; partitions counted at %s.\n"
              % (report["figures"]["power_mw"], ", ".join("%s %.2f mW" % item for item in partitions.items()) or "none"))

    # 1. power by unit and class
    classes = ["registers", "clock tree", "other logic", "SRAMs", "partitions"]
    by_unit = collections.defaultdict(lambda: collections.Counter())
    for instance, cell in cells.items():
        by_unit[unit(instance)][klass(instance, cell)] += power[instance]
    table_rows = []
    for name, counter in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
        total = sum(counter.values())
        if total < 0.005:
            continue
        table_rows.append([name] + ["%.2f" % counter[k] for k in classes] + ["%.2f" % total])
    grand = collections.Counter()
    for counter in by_unit.values():
        grand.update(counter)
    table_rows.append(["total"] + ["%.2f" % grand[k] for k in classes] + ["%.2f" % sum(grand.values())])
    table("Power by unit (mW)", ["unit"] + classes + ["total"], table_rows, out)

    # 2. registers by unit: clocked share and change share
    per_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0, 0])
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, set(), ""])
    missing = 0
    for flop in flops:
        clock_rate, _ = rate(flop, "CLK")
        q_rate, _ = rate(flop, "Q")
        if clock_rate is None or q_rate is None:
            missing += 1
            continue
        clocked = clock_rate / (2.0 * frequency)
        changed = q_rate / frequency
        entry = per_unit[unit(flop)]
        entry[0] += 1
        entry[1] += clocked
        entry[2] += changed
        entry[3] += power[flop]
        entry[4] += source[flop][0] == "gate"
        entry[5] += flop.startswith("spare_")
        group = groups[group_of(flop)]
        group[0] += 1
        group[1] += clocked
        group[2] += changed
        group[3] += power[flop]
        group[4].add(source[flop][0] if source[flop][0] != "gate" else "gate")
        group[5] = "enable" if "DFFE" in flop else ("none" if "$_DFF" in flop else "other")
    table_rows = []
    for name, (count, clocked, changed, watts, gated, spares) in sorted(per_unit.items(), key=lambda item: -item[1][3]):
        table_rows.append([name, count, gated, pct(clocked / count), pct(changed / count), "%.2f" % watts])
    table("Registers by unit: share of cycles clocked and changed (%)",
          ["unit", "flops", "behind own gate", "clocked", "changed", "mW"], table_rows, out)
    if missing:
        out.write("\n%d flops have no activity on CLK or Q in the workload and are left out.\n" % missing)

    # wasted clocking: flops x (clocked - changed), the register groups at the head
    table_rows = []
    ranked = sorted(groups.items(), key=lambda item: -(item[1][1] - item[1][2]))
    for name, (count, clocked, changed, watts, kinds, enable) in ranked[:40]:
        table_rows.append([name, count, enable, "/".join(sorted(kinds)), pct(clocked / count), pct(changed / count),
                           "%.1f" % (clocked - changed), "%.3f" % watts])
    table("Register groups clocked most often without a change (first 40)",
          ["register", "flops", "RTL enable", "clock from", "clocked", "changed", "idle clocks a cycle", "mW"],
          table_rows, out)

    # 3. clock gates
    table_rows = []
    for gate in sorted(gate_flops, key=lambda name: -len(gate_flops[name])):
        enable_rate, enable_duty = rate(gate, "GATE")
        gclk_rate, _ = rate(gate, "GCLK")
        behind = gate_flops[gate]
        changed = sum((rate(flop, "Q")[0] or 0.0) / frequency for flop in behind) / len(behind)
        table_rows.append([gate, unit(gate), len(behind),
                           pct(enable_duty) if enable_duty is not None else "-",
                           pct(enable_rate / frequency) if enable_rate is not None else "-",
                           pct(gclk_rate / (2 * frequency)) if gclk_rate is not None else "-",
                           pct(changed), group_of(behind[0])])
    table("Clock gates: enable high, enable changes, output clocked, flops changed (% of cycles)",
          ["gate", "unit", "flops", "enable high", "enable changes", "clocked", "flops changed", "first register"],
          table_rows, out)

    # 4. flops with no gate of the level's own
    reasons = collections.defaultdict(lambda: collections.Counter())
    for flop in flops:
        if source[flop][0] == "gate":
            continue
        if flop.startswith("spare_"):
            reason = "spare flop (ungated by design)"
        elif "DFFE" in flop:
            reason = "enable in the RTL, group under %d flops" % MIN_BITS
        elif "$_DFF" in flop:
            reason = "no enable in the RTL"
        else:
            reason = "other"
        reasons[unit(flop)][reason] += 1
    table_rows = []
    for name, counter in sorted(reasons.items(), key=lambda item: -sum(item[1].values())):
        for reason, count in counter.most_common():
            table_rows.append([name, reason, count])
    table("Flops behind no gate of the level's own, and why", ["unit", "reason", "flops"], table_rows, out)
    sources = collections.Counter(kind for kind, _ in source.values())
    out.write("\nClock sources of the %d flops: %s.\n" % (len(flops), ", ".join("%s %d" % item for item in sources.most_common())))

    # 5. clock nets: buffers by cell, wire by layer
    buffers = collections.Counter()
    buffer_power = collections.Counter()
    for instance, cell in cells.items():
        if klass(instance, cell) == "clock tree" and not GATE.match(cell):
            buffers[cell] += 1
            buffer_power[cell] += power[instance]
    table("Clock tree cells (gates left out)", ["cell", "count", "mW"],
          [[cell, count, "%.2f" % buffer_power[cell]] for cell, count in buffers.most_common()], out)
    # trunk: clock nets upstream of a regional gate, a partition pin or a clock mux
    clock_nets = dict((name, value) for name, value in nets.items() if value[1])
    downstream = collections.defaultdict(set)
    for name, (pins, _, _) in clock_nets.items():
        for instance, pin in pins:
            cell = cells.get(instance, "")
            if instance != "PIN" and CLOCK_PASS.match(cell) and not GATE.match(cell) and pin in ("A", "A0", "A1"):
                out_net = net_of.get((instance, "X")) or net_of.get((instance, "Y"))
                if out_net:
                    downstream[name].add(out_net)
    def reaches_trunk_end(name, seen):
        pins = clock_nets.get(name, ([], 0, 0))[0]
        for instance, pin in pins:
            cell = cells.get(instance, "")
            if cell in partitions or (GATE.match(cell) and pin == "CLK" and "u_clock_reset" in instance) or \
                    (cell.startswith("sg13g2_mux") and "u_clock_reset" in instance):
                return True
        for child in downstream.get(name, ()):
            if child not in seen:
                seen.add(child)
                if reaches_trunk_end(child, seen):
                    return True
        return False
    trunk = [name for name in clock_nets if reaches_trunk_end(name, set())]
    for title, names in (("trunk (root to the regional gates, partition pins and clock muxes)", trunk),
                         ("all clock nets", list(clock_nets))):
        wire = collections.Counter()
        cells_on = collections.Counter()
        driver_power = 0.0
        for name in names:
            wire.update(clock_nets[name][2])
            for instance, pin in clock_nets[name][0]:
                cell = cells.get(instance, "")
                if CLOCK_PASS.match(cell) and not GATE.match(cell) and pin in ("X", "Y"):
                    cells_on[cell] += 1
                    driver_power += power[instance]
        table("Clock wire by layer, %s: %d nets" % (title, len(names)), ["layer", "um"],
              [[layer, "%.0f" % length] for layer, length in sorted(wire.items())] + [["total", "%.0f" % sum(wire.values())]], out)
        if cells_on:
            out.write("\nDrivers: %s, together %.2f mW.\n"
                      % (", ".join("%s %d" % item for item in sorted(cells_on.items())), driver_power))

    # 6. SRAMs
    table_rows = []
    for instance, cell in sorted(cells.items()):
        if not SRAM.match(cell):
            continue
        for port in ("A", "B"):
            men = rate(instance, "%s_MEN" % port)[1]
            ren = rate(instance, "%s_REN" % port)[1]
            wen = rate(instance, "%s_WEN" % port)[1]
            if men is None:
                continue
            table_rows.append([instance, port, pct(men), pct(ren or 0.0), pct(wen or 0.0),
                               "%.3f" % power[instance] if port == "A" else ""])
    if table_rows:
        table("SRAM ports: share of cycles with the enable, read and write high (%)",
              ["instance", "port", "enable", "read", "write", "mW"], table_rows, out)
    out.close()


if __name__ == "__main__":
    main()
