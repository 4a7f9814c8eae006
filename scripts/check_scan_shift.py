#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time

CHAIN_LIMIT = 1000
COMPARE_WINDOW = 300

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def strip_comments(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def statements(text):
    statement = []
    for token in TOKEN.findall(strip_comments(text)):
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def declared_range(tokens, index):
    if index < len(tokens) and tokens[index] == "[":
        close = tokens.index("]", index)
        bounds = tokens[index + 1:close]
        # a range given by parameters is left unknown, as only cells and netlists are traced
        if len(bounds) != 3 or not (bounds[0].isdigit() and bounds[2].isdigit()):
            return None, close + 1
        return (int(bounds[0]), int(bounds[2])), close + 1
    return None, index


def bits_of(name, bus_range):
    if bus_range is None:
        return [name]
    msb, lsb = bus_range
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.body = ""


def read_modules(path, keep_body=False):
    text = strip_comments(open(path).read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\?\S+?)\s*[(#;].*?\bendmodule\b", text, flags=re.S):
        module = Module(name_of(match.group(1)))
        module.body = match.group(0) if keep_body else ""
        parse_module(module, match.group(0))
        modules[module.name] = module
    return modules


def parse_module(module, text):
    for tokens in statements(text):
        if not tokens:
            continue
        head = tokens[0]
        if head == "module":
            # ports declared in the header
            for index, token in enumerate(tokens):
                if token in ("input", "output", "inout"):
                    position = index + 1
                    while position < len(tokens) and tokens[position] in ("wire", "reg", "logic", "signed"):
                        position += 1
                    bus_range, position = declared_range(tokens, position)
                    if position < len(tokens):
                        name = name_of(tokens[position])
                        module.ports[name] = token
                        module.ranges[name] = bus_range
            continue
        if head in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            position = 1
            while position < len(tokens) and tokens[position] in ("wire", "reg", "logic", "signed"):
                position += 1
            bus_range, position = declared_range(tokens, position)
            for token in tokens[position:]:
                if token == ",":
                    continue
                name = name_of(token)
                if head in ("input", "output", "inout"):
                    module.ports[name] = head
                module.ranges[name] = bus_range
            continue
        if len(tokens) > 3 and tokens[1] not in ("(", "#") and tokens[2] == "(" and tokens[3] == ".":
            module.instances.append((name_of(tokens[0]), name_of(tokens[1]), parse_connections(tokens[3:])))


def parse_connections(tokens):
    connections = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != ".":
            position += 1
            continue
        pin = name_of(tokens[position + 1])
        depth = 0
        start = position + 3
        position += 2
        while True:
            token = tokens[position]
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        connections[pin] = tokens[start:position]
        position += 1
    return connections


def expression_bits(tokens, ranges):
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("{", "}", ","):
            position += 1
            continue
        if re.match(r"\d+'[bB]", token):
            width, digits = token.split("'")
            value = digits[1:].replace("_", "")
            value = value.rjust(int(width), value[0] if value[0] in "xXzZ" else "0")
            bits.extend("const:" + digit for digit in value)
            position += 1
            continue
        name = name_of(token)
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            if tokens[position + 3] == ":":
                bits.extend(bits_of(name, (int(tokens[position + 2]), int(tokens[position + 4]))))
                position += 6
            else:
                bits.append("%s[%s]" % (name, tokens[position + 2]))
                position += 4
            continue
        bits.extend(bits_of(name, ranges.get(name)))
        position += 1
    return bits


class CellKinds:
    # cell kinds from the kit's models
    def __init__(self, model_paths):
        self.pins = {}
        self.kind = {}
        for path in model_paths:
            for name, module in read_modules(path, keep_body=True).items():
                self.pins[name] = module
                self.kind[name] = self.classify(module)

    @staticmethod
    def classify(module):
        body = re.sub(r"\bspecify\b.*?\bendspecify\b", " ", strip_comments(module.body), flags=re.S)
        outputs = [pin for pin, direction in module.ports.items() if direction == "output"]
        inputs = [pin for pin, direction in module.ports.items() if direction == "input"]
        gates = re.findall(r"^\s*(\w+)\s*(?:#\S+\s*)?\(([^()]*)\)\s*;", body, flags=re.M)
        if "ihp_dff" in body:
            return "scan_flop" if "SCD" in inputs and "SCE" in inputs else "flop"
        if "ihp_latch" in body:
            return "latch" if "D" in inputs else "other"
        if len(gates) == 1 and len(outputs) == 1 and len(inputs) == 1 and gates[0][0] in ("buf", "not"):
            return "buffer" if gates[0][0] == "buf" else "inverter"
        return "other"


class Netlist:
    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.loads = {}
        self.instance_pins = {}
        self.masters = {}
        for master, instance, connections in module.instances:
            self.masters[instance] = master
            pins = {}
            definition = self.definition(master)
            for pin, tokens in connections.items():
                bits = expression_bits(tokens, module.ranges)
                pin_bits = bits_of(pin, definition.ranges.get(pin)) if definition else [pin]
                direction = definition.ports.get(pin, "input") if definition else "input"
                for pin_bit, net in zip(pin_bits, bits):
                    pins[pin_bit] = net
                    if direction != "output":
                        self.loads.setdefault(net, []).append((instance, pin_bit))
            self.instance_pins[instance] = pins

    def definition(self, master):
        if master in self.blocks:
            return self.blocks[master].module
        return self.cells.pins.get(master)

    def kind(self, instance):
        master = self.masters[instance]
        if master in self.blocks:
            return "block"
        return self.cells.kind.get(master, "other")

    def output_pin(self, instance):
        definition = self.definition(self.masters[instance])
        for pin, direction in definition.ports.items():
            if direction == "output":
                return pin
        return None


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.latches = 0
        self.own_flops = 0
        self.inverted = False
        self.blocks = []
        self.errors = []

    @property
    def length(self):
        return len(self.flops)


def chain_successors(netlist, net, inverted, scan_out_bits):
    found = []
    pending = [(net, inverted)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in scan_out_bits:
            found.append(("port", net, None, inverted))
        for instance, pin in netlist.loads.get(net, []):
            kind = netlist.kind(instance)
            if kind in ("buffer", "inverter"):
                output = netlist.instance_pins[instance].get(netlist.output_pin(instance))
                if output is not None:
                    pending.append((output, inverted ^ (kind == "inverter")))
            elif kind == "scan_flop" and pin == "SCD":
                found.append(("flop", instance, None, inverted))
            elif kind == "latch" and pin == "D":
                found.append(("latch", instance, None, inverted))
            elif kind == "block" and pin.startswith("scan_in["):
                found.append(("block", instance, pin, inverted))
    return found


def trace_chains(netlist, chain_count, block_chains):
    scan_in_bits = ["scan_in[%d]" % index for index in range(chain_count)]
    scan_out_bits = {"scan_out[%d]" % index for index in range(chain_count)}
    chains = []
    on_chain = set()
    for index, start in enumerate(scan_in_bits):
        chain = Chain(index)
        net = start
        inverted = False
        visited = set()
        while True:
            successors = chain_successors(netlist, net, inverted, scan_out_bits)
            if not successors:
                chain.errors.append("net %s after %d flops reaches no flop, latch or scan_out" % (net, chain.length))
                break
            if len(successors) > 1:
                names = ", ".join(item[1] for item in successors[:4])
                chain.errors.append("net %s after %d flops forks to %s" % (net, chain.length, names))
                break
            kind, item, pin, inverted = successors[0]
            if kind == "port":
                if item != "scan_out[%d]" % index:
                    chain.errors.append("ends at %s" % item)
                break
            if item in visited:
                chain.errors.append("loops back to %s" % item)
                break
            visited.add(item)
            if kind == "flop":
                chain.flops.append(item)
                chain.own_flops += 1
                on_chain.add(item)
                net = netlist.instance_pins[item].get("Q")
                if net is None:
                    net = netlist.instance_pins[item].get("Q_N")
                    inverted = not inverted
            elif kind == "latch":
                chain.latches += 1
                net = netlist.instance_pins[item].get("Q")
            else:
                block_index = int(pin[len("scan_in["):-1])
                block_chain = block_chains[netlist.masters[item]][block_index]
                if block_chain.errors:
                    chain.errors.append("block chain %d of %s is broken" % (block_index, item))
                chain.flops.extend("%s/%s" % (item, flop) for flop in block_chain.flops)
                chain.latches += block_chain.latches
                chain.blocks.append("%s %s" % (item, pin))
                inverted ^= block_chain.inverted
                net = netlist.instance_pins[item].get("scan_out[%d]" % block_index)
            if net is None:
                chain.errors.append("%s has no connected output" % item)
                break
        chain.inverted = inverted
        chains.append(chain)
    return chains, on_chain


# spare flops hold their scan enable low and stay off the chains until an
# ECO takes one, so they are counted apart.
def is_spare(instance):
    return instance.lstrip("\\").startswith("spare_")


def flops_off_chains(netlist, on_chain, prefix, failures):
    scan_flops = [instance for instance in netlist.masters if netlist.kind(instance) == "scan_flop" and not is_spare(instance)]
    spare_flops = [instance for instance in netlist.masters if netlist.kind(instance) == "scan_flop" and is_spare(instance)]
    plain_flops = [instance for instance in netlist.masters if netlist.kind(instance) == "flop"]
    unchained = [instance for instance in scan_flops if instance not in on_chain]
    if unchained:
        failures.append("%s%d scan flops on no chain, such as %s" % (prefix, len(unchained), unchained[0]))
    if plain_flops:
        failures.append("%s%d flops without scan, such as %s" % (prefix, len(plain_flops), plain_flops[0]))
    return scan_flops, spare_flops


def delayed_cell_models(kit_model, work):
    # flop and latch outputs get 1 ns, so that a flop behind clock buffers or
    # gates never takes data that was launched on the same edge.
    os.makedirs(work, exist_ok=True)
    path = os.path.join(work, "cells_q_delay.v")
    text = open(kit_model).read()
    text, count = re.subn(r"^(\s*)(buf|not)(\s*\((?:Q|int_fwire_IQN),\s*int_fwire_IQ\)\s*;)", r"\1\2 #1\3", text, flags=re.M)
    if count == 0:
        raise SystemExit("no flop outputs found in %s" % kit_model)
    open(path, "w").write(text)
    return path


def simulate(template, top, sources, plusargs, log_path):
    list_path = os.path.join(os.path.dirname(log_path), "sources.f")
    with open(list_path, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in sources) + "\n")
    command = template.format(top=top, sources=shlex.quote(list_path), plusargs=" ".join(plusargs))
    with open(log_path, "w") as log:
        status = subprocess.call(command, shell=True, stdout=log, stderr=subprocess.STDOUT)
    return status


def measure(sent, seen, inverted):
    expected = sent.translate(str.maketrans("01", "10")) if inverted else sent
    cycles = len(seen)
    for length in range(1, cycles - COMPARE_WINDOW + 1):
        if seen[length:] == expected[:cycles - length]:
            return length, None
    unknown = sum(1 for value in seen[-COMPARE_WINDOW:] if value not in "01")
    if unknown == COMPARE_WINDOW:
        return None, "scan_out unknown in each of the last %d cycles" % COMPARE_WINDOW
    best = None
    for length in range(1, cycles - COMPARE_WINDOW + 1):
        window = zip(seen[cycles - COMPARE_WINDOW:], expected[cycles - COMPARE_WINDOW - length:cycles - length])
        wrong = sum(1 for got, want in window if got != want)
        if best is None or wrong < best[1]:
            best = (length, wrong)
    return None, "no shift length matches, the nearest (%d cycles) has %d wrong bits, %d of the last %d bits unknown" % (
        best[0], best[1], unknown, COMPARE_WINDOW)


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain of a level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--block", action="append", default=[], help="NAME=NETLIST:CHAINS of a hardened partition")
    parser.add_argument("--through", nargs="*", default=[], help="partition instances that the first chains pass, in order")
    parser.add_argument("--cells", required=True, help="the kit's cell models")
    parser.add_argument("--models", nargs="*", default=[], help="further models, such as SRAMs")
    parser.add_argument("--bench", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    template = os.environ.get("CHECK_SIMULATE")
    if not template:
        raise SystemExit("CHECK_SIMULATE is not set")
    os.makedirs(args.work, exist_ok=True)
    started = time.time()
    failures = []
    report = []

    # trace
    cells = CellKinds([args.cells] + args.models)
    blocks = {}
    block_chains = {}
    block_netlists = []
    for item in args.block:
        name, rest = item.split("=", 1)
        path, count = rest.rsplit(":", 1)
        blocks[name] = Netlist(read_modules(path)[name], cells, {})
        block_chains[name], _ = trace_chains(blocks[name], int(count), {})
        block_netlists.append(path)
        for chain in block_chains[name]:
            report.append("%s chain %d: %d flops, %d lock-up latches%s" % (
                name, chain.index, chain.length, chain.latches, "".join("; " + error for error in chain.errors)))
    netlist = Netlist(read_modules(args.netlist)[args.top], cells, blocks)
    chains, on_chain = trace_chains(netlist, args.chains, block_chains)

    scan_flops, spare_flops = flops_off_chains(netlist, on_chain, "", failures)
    block_spares = {}
    for name, block_netlist in blocks.items():
        block_on_chain = set()
        for chain in block_chains[name]:
            block_on_chain.update(chain.flops)
        _, block_spares[name] = flops_off_chains(block_netlist, block_on_chain, name + ": ", failures)
    traced = time.time()

    # shift
    longest = max([chain.length for chain in chains if not chain.errors] + [CHAIN_LIMIT])
    cycles = longest + COMPARE_WINDOW + 16
    sources = [delayed_cell_models(args.cells, args.work)] + args.models + block_netlists + [args.netlist] + args.bench
    log_path = os.path.join(args.work, "shift.log")
    status = simulate(template, args.top + "_scan_tb", sources, ["+cycles=%d" % cycles], log_path)
    sent = [[] for _ in range(args.chains)]
    seen = [[] for _ in range(args.chains)]
    finished = False
    for line in open(log_path):
        fields = line.split()
        if len(fields) == 4 and fields[0] == "SHIFT":
            for chain in range(args.chains):
                sent[chain].append(fields[2][args.chains - 1 - chain])
                seen[chain].append(fields[3][args.chains - 1 - chain].lower())
        elif fields[:2] == ["SHIFT", "END"]:
            finished = True
    if status != 0 or not finished or len(sent[0]) != cycles:
        failures.append("the simulation did not run to its end (exit %d, %d of %d cycles), see %s" % (
            status, len(sent[0]), cycles, log_path))
        sent = [[] for _ in range(args.chains)]
    simulated = time.time()

    # judge each chain
    per_block = max([len(items) for items in block_chains.values()] + [1])
    for chain in chains:
        problems = list(chain.errors)
        expected = []
        if chain.index < len(args.through) * per_block:
            expected = ["%s scan_in[%d]" % (args.through[chain.index // per_block], chain.index % per_block)]
        if not chain.errors and chain.blocks != expected:
            problems.append("runs through %s, not %s" % (
                " and ".join(chain.blocks) or "no partition", " and ".join(expected) or "none"))
        measured = None
        if sent[chain.index]:
            measured, problem = measure("".join(sent[chain.index]), "".join(seen[chain.index]), chain.inverted)
            if problem:
                problems.append(problem)
            elif not chain.errors and measured != chain.length:
                problems.append("shifted in %d cycles, against %d flops traced" % (measured, chain.length))
        length = measured if measured is not None else chain.length
        if length > CHAIN_LIMIT:
            problems.append("%d flops, above the limit of %d" % (length, CHAIN_LIMIT))
        passes = ", through %s" % ", ".join(chain.blocks) if chain.blocks else ""
        words = "chain %d: %d flops traced (%d of the level's own), %d lock-up latches%s%s; %s" % (
            chain.index, chain.length, chain.own_flops, chain.latches, passes, ", inverted" if chain.inverted else "",
            "shifted in %d cycles" % measured if measured is not None else "no shift length found")
        report.append(words + ("; " + "; ".join(problems) if problems else ""))
        failures.extend("chain %d: %s" % (chain.index, problem) for problem in problems)

    report.append("%d scan flops in the level's own netlist, %d on its chains; %d cycles shifted" % (
        len(scan_flops), len(on_chain), cycles))
    report.append("spare flops, off the chains with their scan enable tied low: %d in the level's own netlist%s" % (
        len(spare_flops), "".join(", %d in %s" % (len(spares), name) for name, spares in block_spares.items())))
    report.append("trace %.1f s, simulation %.1f s" % (traced - started, simulated - traced))
    report.extend("FAIL: " + failure for failure in failures)
    report.append("scan shift %s: %s" % (args.top, "FAIL" if failures else "PASS"))
    with open(os.path.join(args.work, "report.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
