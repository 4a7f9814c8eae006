#!/usr/bin/env python3
"""Outside and inside times of the partition's port groups, from the flat
sessions and the partition's own sessions of scripts/boundary.tcl, against
the partition's budgets.

The outside time of a pin is what its budget would have to be for the
partition's own timing to show the slack that flat timing shows: the budget
the sessions ran with, plus the partition's slack at the port, less the flat
slack at the pin. It holds the top's path and whatever the partition's
constraints do not see of the top (the spread of its clock pin between early
and late, the real load and slew at the pin). A pin fed from or feeding a
port of the block counts from the worse of two references: the top's own
register, as the top's sign-off counts, and the one that flat timing picks
among all registers. The check fails on any outside time beyond its
group's budget, a pin without a group or a budget, an unconstrained pin
that the top does not hold, a partition or port missing from a session,
budgets that differ from the sign-off configuration's, a missing session
or an unparsed line."""

import argparse
import collections
import fnmatch
import pathlib
import re
import sys
import tomllib

from path_classes import tcl_list

SETUP_UNCERTAINTY = 0.25
HOLD_UNCERTAINTY = 0.05

# budget variable of each group, in the partition's constraints
GROUPS = {
    "adc_i": "BRANCH_ADC_NS", "adc_q": "BRANCH_ADC_NS",
    "cfg_nco_step": "BRANCH_CONFIG_NS", "cfg_timing_gain": "BRANCH_CONFIG_NS",
    "cfg_phase_gain": "BRANCH_CONFIG_NS", "cfg_freq_shift": "BRANCH_CONFIG_NS",
    "cfg_sof_threshold": "BRANCH_CONFIG_NS", "cfg_scramble_seed": "BRANCH_CONFIG_NS",
    "rst_core_n": "BRANCH_RESET_NS",
    "scan_mode": "BRANCH_TEST_NS", "scan_en": "BRANCH_TEST_NS", "scan_in": "BRANCH_TEST_NS",
    "sym_valid": "BRANCH_SYMBOL_NS", "sym_i": "BRANCH_SYMBOL_NS", "sym_q": "BRANCH_SYMBOL_NS",
    "sym_index": "BRANCH_SYMBOL_NS", "sym_flags": "BRANCH_SYMBOL_NS", "sym_weight": "BRANCH_SYMBOL_NS",
    "snr_valid": "BRANCH_STATUS_NS", "snr_phase": "BRANCH_STATUS_NS",
    "sts_lock": "BRANCH_STATUS_NS", "sts_hdr_valid": "BRANCH_STATUS_NS", "sts_pls": "BRANCH_STATUS_NS",
    "sts_frame_len": "BRANCH_STATUS_NS", "sts_freq": "BRANCH_STATUS_NS",
    "scan_out": "BRANCH_SCAN_OUT_NS",
}
INPUT_GROUPS = ("adc", "cfg", "rst", "scan_in", "scan_mode", "scan_en")
SHIFT_VARIABLES = {"input": "BRANCH_SHIFT_INPUT_NS", "output": "BRANCH_SHIFT_OUTPUT_NS"}

PARTITIONS = ("u_branch0", "u_branch1", "u_branch2", "u_branch3")

# pins without paths in a mode, and why
QUIET = {
    "func": {"scan_mode": "held at 0 by the top's case analysis", "scan_en": "held at 0 by the top's case analysis",
             "snr_valid": "no load in the top"},
    "shift": {"scan_mode": "held at 1 by the top's case analysis", "snr_valid": "no load in the top"},
}


def number(text):
    value = float(text)
    if abs(value) > 1e6:
        raise ValueError(f"unbounded time {text}")
    return value


def read_session(path, failures):
    """Header, references and pins of one session; failures collect what did not parse."""
    session = {"info": None, "references": {}, "clock_pins": {}, "pins": [], "done": False}
    if not path.exists():
        failures.append(f"{path.name}: no results, see its log")
        return None
    for index, line in enumerate(path.read_text().splitlines(), 1):
        try:
            words = tcl_list(line)
            kind = words[0]
            if kind == "error":
                failures.append(f"{path.name}: {words[1]}")
            elif kind == "info":
                session["info"] = dict(zip(words[1::2], words[2::2]))
                session["period"] = number(session["info"]["period"])
            elif kind == "reference":
                level, early, late = words[1], number(words[5]), number(words[6])
                session["references"][level] = (early, late, words[4])
            elif kind == "clock_pin":
                session["clock_pins"][words[1]] = (number(words[2]), number(words[3]))
            elif kind == "pin":
                partition, pin, direction = words[1], words[2], words[3]
                if direction not in ("input", "output") or len(words) != 10:
                    raise ValueError("malformed pin line")
                times = words[4:8]
                far = words[8:10]
                session["pins"].append((partition, pin, direction, times, far))
            elif kind == "done":
                session["done"] = True
            else:
                raise ValueError(f"unknown kind {kind}")
        except (ValueError, IndexError, KeyError) as error:
            failures.append(f"{path.name}:{index}: line does not parse ({error}): {line[:80]}")
    if session["info"] is None:
        failures.append(f"{path.name}: no session header")
    if not session["done"]:
        failures.append(f"{path.name}: the session ended before its last line")
    for level in ("top", "constraints"):
        if level not in session["references"]:
            failures.append(f"{path.name}: no {level} reference")
    return session


def read_partition(path, failures):
    """{port: (setup slack, hold slack)} of the partition's own session."""
    ports = {}
    if not path.exists():
        failures.append(f"{path}: no results, see its log")
        return None, None
    period, done = None, False
    for index, line in enumerate(path.read_text().splitlines(), 1):
        try:
            words = tcl_list(line)
            if words[0] == "error":
                failures.append(f"{path}: {words[1]}")
            elif words[0] == "info":
                period = number(dict(zip(words[1::2], words[2::2]))["period"])
            elif words[0] == "port" and len(words) == 5:
                ports[words[1]] = (words[3], words[4])
            elif words[0] == "done":
                done = True
            else:
                raise ValueError(f"unknown line {words[0]}")
        except (ValueError, IndexError, KeyError) as error:
            failures.append(f"{path}:{index}: line does not parse ({error}): {line[:80]}")
    if not done:
        failures.append(f"{path}: the session ended before its last line")
    return period, ports


def pin_times(session, partition, direction, times, far, budget, alone):
    """Outside and inside times, max and min, of one pin."""
    period = session["period"]
    top_early, top_late, _ = session["references"]["top"]
    flat_early, flat_late, _ = session["references"]["constraints"]
    arrival_min, arrival_max, required_min, required_max = (number(value) for value in times)
    alone_setup, alone_hold = (number(value) for value in alone)
    low, high = budget
    # a pin that a block port feeds counts from the top's own reference, as
    # the top's sign-off does, and from flat timing's; the worse one holds
    shift_setup = (top_late - flat_late) if direction == "input" else -(top_early - flat_early)
    shift_hold = (top_early - flat_early) if direction == "input" else -(top_late - flat_late)
    setup = required_max - arrival_max - max(0.0, shift_setup if far[1] == "port" else 0.0)
    hold = arrival_min - required_min + min(0.0, shift_hold if far[0] == "port" else 0.0)
    outside_max = high + alone_setup - setup
    inside_max = period - SETUP_UNCERTAINTY - high - alone_setup
    outside_min = low - alone_hold + hold
    inside_min = low - alone_hold
    return outside_max, inside_max, outside_min, inside_min


def group_of(pin):
    return re.sub(r"\[[0-9]+\]$", "", pin)


def read_settings(words, failures):
    """{variable: (min, max)} from NAME=MIN:MAX words."""
    budgets = {}
    for word in words:
        name, _, value = word.partition("=")
        if not name.startswith("BRANCH_"):
            continue
        try:
            low, high = (float(part) for part in value.split(":"))
        except ValueError:
            failures.append(f"setting {word} does not parse")
            continue
        budgets[name] = (low, high)
    return budgets


def config_settings(config, mode, failures):
    """The mode variables of a sign-off configuration."""
    try:
        modes = tomllib.loads(pathlib.Path(config).read_text()).get("mode", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        failures.append(f"{config}: does not read ({error})")
        return {}
    found = [entry for entry in modes if entry.get("name") == mode]
    if len(found) != 1:
        failures.append(f"{config}: {len(found)} entries for mode {mode}")
        return {}
    return {name: str(value) for name, value in found[0].get("vars", {}).items()}


def port_limits(config, mode, budgets):
    """Differences between the configuration's port limits and the budgets,
    taking for each port and direction the first entry that matches."""
    try:
        entries = tomllib.loads(pathlib.Path(config).read_text()).get("timing", {}).get("port", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        return [f"does not read ({error})"]
    problems = []
    for group, variable in sorted(GROUPS.items()):
        for direction, key in (("input", "input_ns"), ("output", "output_ns")):
            if mode == "func" and (key == "input_ns") != group.startswith(INPUT_GROUPS):
                continue
            if mode == "shift":
                if (key == "input_ns") != group.startswith(INPUT_GROUPS):
                    continue
                variable = SHIFT_VARIABLES[direction]
            found = [entry for entry in entries if key in entry and fnmatch.fnmatchcase(group, entry["name"])
                     and mode in entry.get("modes", [mode])]
            if not found:
                problems.append(f"no {key} limit for {group} in mode {mode}")
            elif variable in budgets and tuple(found[0][key]) != budgets[variable]:
                problems.append(f"{group} in mode {mode}: limit {found[0][key]}, budget {list(budgets[variable])}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True, help="folder of the flat sessions")
    parser.add_argument("--partition", required=True, help="folder of the partition's own sessions")
    parser.add_argument("--sessions", nargs="+", required=True, help="session names, MODE.CORNER")
    parser.add_argument("--settings", nargs="+", required=True, help="the NAME=VALUE grade settings that the sessions read")
    parser.add_argument("--config", help="the partition's sign-off configuration of the grade, which must give the same budgets")
    parser.add_argument("--title", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--pins", help="also write every pin's times to this file")
    args = parser.parse_args()

    failures = []
    violations = []
    budgets = read_settings(args.settings, failures)
    rows = collections.defaultdict(list)
    pin_lines = []
    for name in args.sessions:
        if not re.fullmatch(r"(func|shift)\.(slow|typ|fast)", name):
            failures.append(f"{name}: not named MODE.CORNER")
            continue
        mode, corner = name.split(".")
        if args.config:
            given = config_settings(args.config, mode, failures)
            for word in args.settings:
                variable, _, value = word.partition("=")
                if variable in given and given[variable] != value:
                    failures.append(f"{args.config}: {variable} is {given[variable]} in mode {mode}, the build gives {value}")
            wanted = set(GROUPS.values()) if mode == "func" else set(SHIFT_VARIABLES.values())
            for variable in sorted(wanted - set(given)):
                failures.append(f"{args.config}: mode {mode} gives no {variable}")
            for problem in port_limits(args.config, mode, budgets):
                failures.append(f"{args.config}: {problem}")
        session = read_session(pathlib.Path(args.flat) / name, failures)
        period, ports = read_partition(pathlib.Path(args.partition) / name, failures)
        if session is None or session["info"] is None or ports is None:
            continue
        if period is None or abs(period - session["period"]) > 1e-6:
            failures.append(f"{name}: the partition's session ran at {period} ns, flat timing at {session['period']} ns")
            continue
        if not any(level not in ("top", "constraints") for level in session["references"]):
            failures.append(f"{name}: no partition reference")
        if not session["pins"] or not ports:
            failures.append(f"{name}: no pin or port was measured")
        measured = collections.defaultdict(set)
        for partition, pin, *_ in session["pins"]:
            measured[partition].add(pin)
        for partition in PARTITIONS:
            missing = sorted(set(ports) - measured.get(partition, set()))
            if partition not in session["references"] or missing:
                failures.append(f"{name}: {partition} is missing, or lacks {len(missing)} of its ports in flat timing")
        for partition in sorted(set(measured) - set(PARTITIONS)):
            failures.append(f"{name}: {partition} is no partition of the plan")
        quiet = set()
        for partition, pin, direction, times, far in session["pins"]:
            group = group_of(pin)
            if partition not in session["references"]:
                failures.append(f"{name}: no reference for {partition}")
                continue
            if group not in GROUPS:
                failures.append(f"{name}: {partition}/{pin} belongs to no port group")
                continue
            alone = ports.get(pin)
            if alone is None:
                failures.append(f"{name}: the partition's session has no port {pin}")
                continue
            if far == ["none", "none"] and all(time.upper() in ("NA", "INF", "-INF") for time in times) and group in QUIET[mode]:
                quiet.add((partition, pin))
                continue
            if "NA" in times or "NA" in alone or "none" in far:
                failures.append(f"{name}: {partition}/{pin} is unconstrained")
                continue
            variable = SHIFT_VARIABLES[direction] if mode == "shift" else GROUPS[group]
            if variable not in budgets:
                failures.append(f"{name}: no budget {variable} for {group}")
                continue
            low, high = budgets[variable]
            try:
                outside_max, inside_max, outside_min, inside_min = pin_times(session, partition, direction, times, far,
                                                                             (low, high), alone)
            except ValueError as error:
                failures.append(f"{name}: {partition}/{pin} ({error})")
                continue
            rows[(mode, corner, group)].append((outside_max, inside_max, outside_min, inside_min, f"{partition}/{pin}", low, high))
            pin_lines.append(f"{mode} {corner} {partition}/{pin} {direction} {far[1]} {outside_max:.3f} {inside_max:.3f} "
                             f"{outside_min:.3f} {inside_min:.3f}")
            if outside_max > high:
                violations.append(f"{name}: {partition}/{pin} takes {outside_max:.3f} ns outside, over its budget of {high} ns ({variable})")
            if outside_min < low:
                violations.append(f"{name}: {partition}/{pin} takes {outside_min:.3f} ns at least outside, under its budget of {low} ns ({variable})")

    out = [args.title, "", "Written by scripts/boundary_budget.py from the sessions of scripts/boundary.tcl.",
           "Times in ns. Outside: the budget that would give the flat slack, max for setup and min for hold.",
           "Inside: what the partition's own timing leaves over, its setup need and its hold need. Each column",
           "is the worst over the group's pins in all four partitions.", ""]
    header = f"{'mode':<6} {'corner':<6} {'group':<18} {'pins':>4} {'out max':>8} {'in max':>7} {'out min':>8} {'in min':>7} {'budget':>12}  worst pin (setup)"
    out.append(header)
    out.append("-" * len(header))
    for (mode, corner, group), values in sorted(rows.items()):
        outside_max = max(values, key=lambda row: row[0])
        inside_max = max(row[1] for row in values)
        outside_min = min(row[2] for row in values)
        inside_min = max(row[3] for row in values)
        budget = f"{values[0][5]:.2f}:{values[0][6]:.2f}"
        out.append(f"{mode:<6} {corner:<6} {group:<18} {len(values):>4} {outside_max[0]:>8.3f} {inside_max:>7.3f} "
                   f"{outside_min:>8.3f} {inside_min:>7.3f} {budget:>12}  {outside_max[4]}")
    out.append("")
    for violation in violations:
        out.append(f"violation: {violation}")
    for failure in failures:
        out.append(f"could not run: {failure}")
    result = "pass" if not violations and not failures else "fail"
    out.append(f"result {result}")
    pathlib.Path(args.output).write_text("\n".join(out) + "\n")
    if args.pins:
        pathlib.Path(args.pins).write_text("\n".join(pin_lines) + "\n")
    print(f"boundary budgets: {len(violations)} violations, {len(failures)} failures, see {args.output}")
    return 0 if result == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
