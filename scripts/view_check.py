#!/usr/bin/env python3
import argparse
import fnmatch
import bisect
import os
import re
import sys


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"line {line}: unparsed text {text[position:position + 30]!r}")
        word = match.group(0)
        if not (word.isspace() or word.startswith('/*') or word == '\\\n'):
            yield word, line
        line += word.count('\n')
        position = match.end()


def parse_liberty(path):
    stream = list(tokens(open(path).read()))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise LibertyError(f"end of file, expected {expected or 'more'}")
        word, line = stream[index]
        if expected is not None and word != expected:
            raise LibertyError(f"line {line}: expected {expected!r}, found {word!r}")
        index += 1
        return word, line

    def peek():
        return stream[index][0] if index < len(stream) else None

    def unquote(word):
        return word[1:-1] if word.startswith('"') else word

    def body(group):
        while True:
            word, line = take()
            if word == '}':
                return
            if word in '(){}:;,':
                raise LibertyError(f"line {line}: unparsed statement at {word!r}")
            following, _ = take()
            if following == ':':
                value, _ = take()
                take(';')
                group.attributes[word] = unquote(value)
            elif following == '(':
                args = []
                while peek() != ')':
                    value, value_line = take()
                    if value == ',':
                        continue
                    if value in '(){}:;':
                        raise LibertyError(f"line {value_line}: unparsed argument {value!r}")
                    args.append(unquote(value))
                take(')')
                if peek() == '{':
                    take('{')
                    child = Group(word, args, line)
                    group.children.append(child)
                    body(child)
                else:
                    take(';')
                    group.complex[word] = args
            else:
                raise LibertyError(f"line {line}: unparsed statement {word} {following}")

    word, line = take()
    if word != 'library':
        raise LibertyError(f"line {line}: no library group")
    take('(')
    name, _ = take()
    take(')')
    take('{')
    library = Group('library', [name], line)
    body(library)
    if index != len(stream):
        raise LibertyError(f"line {stream[index][1]}: text after the library group")
    return library


def numbers(text, line):
    try:
        return [float(value) for value in text.replace(' ', '').split(',') if value != '']
    except ValueError:
        raise LibertyError(f"line {line}: unparsed numbers {text[:40]!r}")


class Table:
    def __init__(self, group, templates):
        self.line = group.line
        template = group.args[0] if group.args else 'scalar'
        if 'values' not in group.complex:
            raise LibertyError(f"line {group.line}: table without values")
        if template == 'scalar':
            self.variables = []
            self.indices = []
        else:
            if template not in templates:
                raise LibertyError(f"line {group.line}: unknown template {template}")
            variables, indices = templates[template]
            self.variables = list(variables)
            self.indices = [list(index) for index in indices]
            for number in (1, 2):
                key = f'index_{number}'
                if key in group.complex:
                    self.indices[number - 1] = numbers(group.complex[key][0], group.line)
        rows = [numbers(row, group.line) for row in group.complex['values']]
        if len(self.variables) == 0:
            if len(rows) != 1 or len(rows[0]) != 1:
                raise LibertyError(f"line {group.line}: scalar table with {sum(map(len, rows))} values")
            self.values = rows
        elif len(self.variables) == 1:
            if len(rows) != 1 or len(rows[0]) != len(self.indices[0]):
                raise LibertyError(f"line {group.line}: table size does not fit its template")
            self.values = rows
        else:
            if len(rows) != len(self.indices[0]) or any(len(row) != len(self.indices[1]) for row in rows):
                raise LibertyError(f"line {group.line}: table size does not fit its template")
            self.values = rows

    # linear inside the table and beyond its ends, as the timer reads it
    @staticmethod
    def bracket(index, x):
        if len(index) == 1:
            return 0, 0, 0.0
        position = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
        low, high = index[position], index[position + 1]
        return position, position + 1, (x - low) / (high - low)

    def at(self, conditions):
        if not self.variables:
            return self.values[0][0]
        points = []
        for variable in self.variables:
            if variable not in conditions:
                raise LibertyError(f"line {self.line}: no condition for {variable}")
            points.append(conditions[variable])
        if len(self.variables) == 1:
            low, high, weight = self.bracket(self.indices[0], points[0])
            row = self.values[0]
            return row[low] + weight * (row[high] - row[low])
        low1, high1, weight1 = self.bracket(self.indices[0], points[0])
        low2, high2, weight2 = self.bracket(self.indices[1], points[1])
        rows = self.values
        first = rows[low1][low2] + weight2 * (rows[low1][high2] - rows[low1][low2])
        second = rows[high1][low2] + weight2 * (rows[high1][high2] - rows[high1][low2])
        return first + weight1 * (second - first)


PIN_ATTRIBUTES = {'direction', 'capacitance', 'rise_capacitance', 'fall_capacitance', 'max_transition',
                  'max_capacitance', 'clock', 'bus_type', 'related_power_pin', 'related_ground_pin',
                  'same_signal'}
TIMING_ATTRIBUTES = {'related_pin', 'timing_type', 'timing_sense', 'sdf_cond'}
TABLES = {'cell_rise', 'cell_fall', 'rise_transition', 'fall_transition', 'rise_constraint', 'fall_constraint'}
CHECKS = {'setup_rising': 'setup', 'hold_rising': 'hold', 'recovery_rising': 'setup', 'removal_rising': 'hold'}
CLOCK_ARCS = {'min_pulse_width', 'minimum_period', 'min_clock_tree_path', 'max_clock_tree_path'}


def read_view(path):
    library = parse_liberty(path)
    templates = {}
    for template in library.find('lu_table_template'):
        variables = [template.attributes[key] for key in ('variable_1', 'variable_2', 'variable_3') if key in template.attributes]
        indices = [numbers(template.complex[f'index_{n}'][0], template.line) for n in range(1, len(variables) + 1)]
        templates[template.args[0]] = (variables, indices)
    cells = library.find('cell')
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells in the library, not one")
    pins = {}
    arcs = []
    cell = cells[0]
    for bus in cell.find('bus'):
        for pin in bus.find('pin'):
            pins[pin.args[0]] = pin
    for pin in cell.find('pin'):
        pins[pin.args[0]] = pin
    directions = {}
    capacitance = {}
    for name, pin in pins.items():
        for rf in ('rise', 'fall'):
            value = pin.attributes.get(f'{rf}_capacitance', pin.attributes.get('capacitance'))
            if value is not None:
                capacitance[(name, rf)] = float(value)
        unknown = set(pin.attributes) - PIN_ATTRIBUTES
        if unknown:
            raise LibertyError(f"line {pin.line}: pin {name} has attributes {sorted(unknown)} that the check does not read")
        directions[name] = pin.attributes.get('direction')
        for child in pin.children:
            if child.kind == 'internal_power':
                continue
            if child.kind != 'timing':
                raise LibertyError(f"line {child.line}: pin {name} has a {child.kind} group that the check does not read")
            unknown = set(child.attributes) - TIMING_ATTRIBUTES
            if unknown or set(t.kind for t in child.children) - TABLES or child.complex:
                raise LibertyError(f"line {child.line}: timing group of {name} has entries that the check does not read")
            kind = child.attributes.get('timing_type')
            tables = {table.kind: Table(table, templates) for table in child.children}
            related = child.attributes.get('related_pin')
            if kind in CHECKS:
                for rf in ('rise', 'fall'):
                    if f'{rf}_constraint' in tables:
                        arcs.append(('input', name, CHECKS[kind], rf, related, None, tables[f'{rf}_constraint'], child.line))
            elif kind in ('rising_edge', 'falling_edge'):
                side = 'min' if 'sdf_cond' in child.attributes else 'max'
                clock_rf = 'rise' if kind == 'rising_edge' else 'fall'
                for rf in ('rise', 'fall'):
                    if f'cell_{rf}' in tables:
                        arcs.append(('output', name, side, rf, related, clock_rf, tables[f'cell_{rf}'], child.line))
            elif kind in CLOCK_ARCS:
                arcs.append(('clock', name, kind, None, related, None, tables, child.line))
            else:
                raise LibertyError(f"line {child.line}: timing type {kind} of {name} is not compared")
    return directions, capacitance, arcs


LINE_FIELDS = {'info': None, 'error': None, 'slew': 4, 'load': 3, 'input': 7, 'output': 7, 'output_probe': 7, 'output_nominal': 7,
               'probe_load': 2, 'through': 6, 'exception': 6, 'done': 1, 'boundary': 8}


def read_data(path, failures, label):
    if not os.path.exists(path):
        failures.append(f"{label}: no data file {path}")
        return None
    lines = [line.split() for line in open(path).read().splitlines() if line.strip()]
    data = {kind: [] for kind in LINE_FIELDS}
    for fields in lines:
        kind = fields[0]
        if kind not in LINE_FIELDS or (LINE_FIELDS[kind] is not None and len(fields) != LINE_FIELDS[kind]):
            failures.append(f"{label}: line does not parse: {' '.join(fields)}")
            continue
        data[kind].append(fields)
    for fields in data['error']:
        failures.append(f"{label}: session failed: {' '.join(fields[1:])}")
    if not data['done']:
        failures.append(f"{label}: the session did not finish")
    data['info'] = {fields[1]: ' '.join(fields[2:]) for fields in data['info'] if len(fields) > 1}
    return data


def number(text, failures, label):
    try:
        return float(text)
    except ValueError:
        failures.append(f"{label}: not a number: {text}")
        return None


def group_of(name):
    return re.sub(r'\[[0-9]+\]$', '[*]', name)


# the view's side of an arc that is worse for the top: a larger setup or
# hold requirement, a later latest or an earlier earliest output
def pessimism(kind, check, difference):
    if kind == 'input' or check == 'max':
        return difference
    return -difference


# arcs that the view keeps where full timing ends the port's paths on an
# exception the view writer drops, with the reason each is safe at the chip
EXCUSED = [
    ("sicuani_demod", "rst_core_n", {"setup"}, {"clk_core"},
     "an asynchronous reset, bounded by set_max_delay without clock latency; with scan_mode held at 0 it reaches "
     "only the clears of its domain's reset synchronizer and the bypass mux, which selects the synchronizer, so the "
     "recovery arc asks nothing of the chip"),
    ("sicuani_demod", "rst_fec_n", {"setup"}, {"clk_fec"}, "as for rst_core_n, in the clk_fec domain"),
    ("sicuani_demod", "rst_apb_n", {"setup"}, {"clk_apb"}, "as for rst_core_n, in the clk_apb domain"),
    ("sicuani_demod", "scan_en", {"setup", "hold"}, {"clk_fec", "clk_apb"},
     "a test input held at 0 in the functional mode, bounded into clk_fec and clk_apb registers by the crossings' "
     "set_max_delay; the view keeps ordinary arcs against those clocks, which no functional path uses"),
    ("sicuani_demod", "scan_in[[]*", {"setup", "hold"}, {"clk_fec", "clk_apb"},
     "a scan input, which in the functional mode reaches only scan inputs that the held scan_en deselects; the "
     "view keeps ordinary arcs against clk_fec and clk_apb, looser for setup than the crossings' bound of one "
     "clk_core period, and no functional path uses them"),
]


def excused(level, port, check, clock):
    for owner, pattern, checks, clocks, reason in EXCUSED:
        if level == owner and fnmatch.fnmatchcase(port, pattern) and check in checks and clock in clocks:
            return reason
    return None


def compare_session(label, data, directions, capacitance, arcs, tolerance, failures, lines):
    slews = {}
    for _, port, rf, value in data['slew']:
        slews[(port, rf)] = number(value, failures, label)
    loads = {port: number(value, failures, label) for _, port, value in data['load']}
    if not data['probe_load']:
        failures.append(f"{label}: no probe load")
        return []
    probe_load = number(data['probe_load'][0][1], failures, label)

    netlist_ports = {port for port, _ in slews} | set(loads)
    for port in sorted(netlist_ports - set(directions)):
        failures.append(f"{label}: port {port} of the netlist has no pin in the view")
    for port in sorted(set(directions) - netlist_ports):
        failures.append(f"{label}: pin {port} of the view is no port of the netlist")

    full = {}
    unconstrained = set()
    for _, port, check, rf, clock, value, endpoint in data['input']:
        if value == 'none':
            unconstrained.add(('input', port, check, rf))
        else:
            full[('input', port, check, rf, clock, None)] = (number(value, failures, label), endpoint)
    for suffix in ('', '_probe', '_nominal'):
        for _, port, side, rf, clock, clock_rf, value in data['output' + suffix]:
            if value == 'none':
                unconstrained.add(('output', port, 'max', 'rise'))
            else:
                full[('output' + suffix, port, side, rf, clock, clock_rf)] = (number(value, failures, label), '')

    excepted = {fields[1] for fields in data['exception']}
    excused_arcs = []
    rows = []
    viewed = set()
    for kind, port, check, rf, clock, clock_rf, table, line in arcs:
        if kind == 'clock':
            continue
        conditions = {}
        clock_slew = slews.get((clock, 'rise' if clock_rf in (None, 'rise') else 'fall'))
        if kind == 'input':
            conditions = {'related_pin_transition': clock_slew, 'constrained_pin_transition': slews.get((port, rf))}
        else:
            own = capacitance.get((port, rf))
            conditions = {'input_net_transition': clock_slew,
                          'total_output_net_capacitance': None if own is None or loads.get(port) is None else own + loads[port]}
        if None in conditions.values():
            failures.append(f"{label}: no condition at {port} or {clock} for the arc at line {line}")
            continue
        try:
            value = table.at(conditions)
        except LibertyError as error:
            failures.append(f"{label}: {error}")
            continue
        key = (kind, port, check, rf, clock, clock_rf)
        viewed.add(key)
        if key not in full:
            reason = excused(label.split('.')[0], port, check, clock) if port in excepted else None
            if reason:
                excused_arcs.append((port, check, rf, clock, value, reason))
            elif port in excepted:
                failures.append(f"{label}: the view's {check} arc {rf} at {port} from {clock} has no path in full timing, "
                                f"where {port} is timed only by an exception")
            else:
                failures.append(f"{label}: the view's {check} arc {rf} at {port} from {clock} has no path in full timing")
            continue
        measured, endpoint = full[key]
        if kind == 'output':
            nominal_key = ('output_nominal',) + key[1:]
            if nominal_key not in full or not full[nominal_key][0]:
                failures.append(f"{label}: no arrival without derates at {port}")
                continue
            derate = measured / full[nominal_key][0]
            value *= derate
        difference = value - measured
        row = {'kind': kind, 'port': port, 'group': group_of(port), 'check': check, 'rf': rf, 'clock': clock,
               'view': value, 'full': measured, 'difference': difference, 'endpoint': endpoint}
        if kind == 'output':
            row['derate'] = derate
            conditions['total_output_net_capacitance'] = capacitance[(port, rf)] + probe_load
            probe_key = ('output_probe', port, check, rf, clock, clock_rf)
            if probe_key in full:
                row['probe'] = table.at(conditions) * derate - full[probe_key][0]
            else:
                failures.append(f"{label}: no probe arrival at {port}")
        rows.append(row)
        if abs(difference) > tolerance:
            failures.append(f"{label}: {check} {rf} at {port} from {clock}: view {value:.4f} ns, full timing {measured:.4f} ns, "
                            f"off by {difference:+.4f} ns")

    for key in sorted(set(k for k in full if k[0] in ('input', 'output')) - viewed, key=str):
        kind, port, check, rf, clock, _ = key
        failures.append(f"{label}: missing arc: {kind} {port} {check} {rf} from {clock} is timed in full timing, not in the view")

    arced_ports = {arc[1] for arc in arcs if arc[0] != 'clock'}
    timed_ports = {key[1] for key in full}
    silent = sorted(port for port in netlist_ports if port not in arced_ports and port not in timed_ports
                    and not any(arc[1] == port for arc in arcs))
    clock_ports = {arc[4] for arc in arcs if arc[0] != 'clock'}
    silent = [port for port in silent if port not in clock_ports]
    exceptions = {}
    for _, port, rf, check, endpoint, slack in data['exception']:
        exceptions.setdefault(group_of(port), set()).add(check)
    for _, port, rf, check, endpoint, slack in data['through']:
        failures.append(f"{label}: combinational path from {port} to {endpoint} in full timing, which the view does not model")
    lines.append((silent, exceptions, excused_arcs))
    return rows


def table_text(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    out = [rule, '  '.join(str(header[c]).ljust(widths[c]) for c in range(len(header))), rule]
    for row in rows:
        out.append('  '.join(str(row[c]).ljust(widths[c]) for c in range(len(header))))
    out.append(rule)
    return '\n'.join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--session', nargs=3, action='append', default=[], metavar=('LABEL', 'DATA', 'LIBERTY'))
    parser.add_argument('--boundary', nargs=3, action='append', default=[], metavar=('LABEL', 'VIEW_DATA', 'FLAT_DATA'))
    parser.add_argument('--tolerance', type=float, required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--summary', required=True)
    args = parser.parse_args()

    failures = []
    report = []
    summary = []
    report.append('Timing views against full timing')
    report.append('')
    report.append(f"Every arc is compared at the port conditions of its session (clock and input slew, output load); "
                  f"a difference beyond {args.tolerance:.3f} ns fails. A positive difference is pessimistic for the top.")
    all_rows = {}
    for label, data_path, lib_path in args.session:
        data = read_data(data_path, failures, label)
        if not os.path.exists(lib_path):
            failures.append(f"{label}: no view {lib_path}")
            continue
        try:
            directions, capacitance, arcs = read_view(lib_path)
        except LibertyError as error:
            failures.append(f"{label}: {lib_path}: {error}")
            continue
        if data is None or not data['done']:
            continue
        extra = []
        rows = compare_session(label, data, directions, capacitance, arcs, args.tolerance, failures, extra)
        all_rows[label] = rows
        silent, exceptions, excused_arcs = extra[0]

        report.append('')
        report.append(label)
        report.append('-' * len(label))
        report.append('')
        report.append(f"View {lib_path}, {len(arcs)} arcs; full timing: {data['info'].get('constraints', '?')}.")
        report.append('')
        groups = {}
        for row in rows:
            groups.setdefault((row['group'], row['kind'], row['check']), []).append(row)
        table_rows = []
        for (group, kind, check), members in sorted(groups.items()):
            if kind == 'input' or check == 'max':
                view = max(member['view'] for member in members)
                measured = max(member['full'] for member in members)
            else:
                view = min(member['view'] for member in members)
                measured = min(member['full'] for member in members)
            largest = max(members, key=lambda member: abs(member['difference']))
            name = {'setup': 'setup', 'hold': 'hold', 'max': 'clock to output, max', 'min': 'clock to output, min'}[check]
            table_rows.append([group, name, members[0]['clock'], f"{view:.4f}", f"{measured:.4f}",
                               f"{largest['difference']:+.4f}", f"{largest['port']} {largest['rf']}"])
        report.append(table_text(['group', 'arc', 'clock', 'view (ns)', 'full (ns)', 'largest difference', 'at'], table_rows))
        if rows:
            worst = max(rows, key=lambda row: abs(row['difference']))
            optimistic = min(rows, key=lambda row: pessimism(row['kind'], row['check'], row['difference']))
            report.append('')
            report.append(f"Largest difference {worst['difference']:+.4f} ns ({worst['check']} {worst['rf']} at {worst['port']}); "
                          f"most optimistic {pessimism(optimistic['kind'], optimistic['check'], optimistic['difference']):+.4f} ns "
                          f"({optimistic['check']} {optimistic['rf']} at {optimistic['port']}).")
            probes = [row for row in rows if 'probe' in row]
            if probes:
                spread = max(abs(row['difference'] - row['probe']) for row in probes)
                at_point = max(abs(row['probe']) for row in probes)
                report.append(f"Output arcs at the table's load point: largest difference {at_point:.4f} ns; "
                              f"the load interpolation adds at most {spread:.4f} ns.")
                summary.append(f"interpolation_ns.{label} {spread:.4f}")
            summary.append(f"largest_difference_ns.{label} {abs(worst['difference']):.4f}")
            summary.append(f"arcs.{label} {len(rows)}")
        if silent:
            report.append('')
            report.append(f"No arc and no timed path in either: {', '.join(silent)}.")
        if exceptions:
            report.append('')
            report.append('Paths that full timing ends on an exception (set_max_delay or false path), by port group: '
                          + ', '.join(f"{group} ({'/'.join(sorted(checks))})" for group, checks in sorted(exceptions.items())) + '.')
        if excused_arcs:
            report.append('')
            report.append(f"{len(excused_arcs)} arcs of the view have no path in full timing, which ends their ports' paths on "
                          "an exception that the view writer drops. They are listed, not failed, for these reasons:")
            for reason in sorted({arc[5] for arc in excused_arcs}):
                ports = sorted({f"{arc[0]} {arc[1]} from {arc[3]}" for arc in excused_arcs if arc[5] == reason})
                report.append(f"- {', '.join(ports)}: {reason}.")
            summary.append(f"excused_arcs.{label} {len(excused_arcs)}")

    if args.boundary:
        report.append('')
        report.append('Boundary slack of the top')
        report.append('-------------------------')
        report.append('')
        report.append('Worst slack in ns through each port group of the partitions, the partitions timed by their view '
                      'and flat, in the mode that each table names. The worst of u_branch0 to u_branch3 is given, with the instance.')
        report.append('')
        for label, view_path, flat_path in args.boundary:
            results = {}
            for timing, path in (('view', view_path), ('flat', flat_path)):
                data = read_data(path, failures, f"boundary {label} {timing}")
                if data is None or not data['done']:
                    continue
                for _, instance, group, direction, check, slack, start, end in data['boundary']:
                    key = (group, direction, check)
                    value = None if slack == 'none' else number(slack, failures, label)
                    results.setdefault(key, {}).setdefault(timing, []).append((value, instance))
            if not results:
                failures.append(f"boundary {label}: no slack")
                continue
            table_rows = []
            for (group, direction, check), by_timing in sorted(results.items()):
                cells = []
                for timing in ('view', 'flat'):
                    entries = [entry for entry in by_timing.get(timing, []) if entry[0] is not None]
                    if timing not in by_timing:
                        failures.append(f"boundary {label}: {group} {check} not computed with the partitions {timing}")
                        cells.append(None)
                    elif not entries:
                        cells.append(('no path', ''))
                    else:
                        value, instance = min(entries)
                        cells.append((value, instance))
                if None in cells:
                    continue
                numeric = [cell[0] for cell in cells if not isinstance(cell[0], str)]
                difference = f"{cells[0][0] - cells[1][0]:+.3f}" if len(numeric) == 2 else '-'
                table_rows.append([group, direction, check,
                                   *[cell[0] if isinstance(cell[0], str) else f"{cell[0]:.3f} ({cell[1]})" for cell in cells],
                                   difference])
            report.append(label)
            report.append('')
            report.append(table_text(['group', 'pin', 'check', 'view', 'flat', 'view - flat'], table_rows))
            report.append('')

    report.append('')
    for failure in failures:
        report.append(f"fail: {failure}")
    result = 'pass' if not failures else 'fail'
    summary.append(f"failures {len(failures)}")
    summary.append(f"result {result}")
    with open(args.report, 'w') as channel:
        channel.write('\n'.join(report) + '\n')
    with open(args.summary, 'w') as channel:
        channel.write('\n'.join(summary) + '\n')
    print(f"view check: {len(failures)} failures, see {args.report}")
    return 0 if result == 'pass' else 1


if __name__ == '__main__':
    sys.exit(main())
