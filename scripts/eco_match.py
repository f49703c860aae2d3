#!/usr/bin/env python3
"""Cells that an RTL change adds to a netlist, by functional matching.

Both netlists are simulated with the same random values on every register,
macro output and input port, taken by name. A net of the new netlist whose
values equal those of a net of the old one (or their complement) is taken
from the old netlist. Working back from each register whose data input
changed, and from each new register, the gates up to those matched nets are
the ones that the change adds. The match is by simulation only, so the
patched netlist must still be proved equal to the changed RTL.
"""

import argparse
import ast
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[\w$]+)\s*;", re.M)
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
CLOCK_PINS = {"CLK", "SE", "SI"}
WIDTH = 1024
# fewest ones or zeros in all rounds for a net to be matched by its values
MIN_ONES = 64
MASK = (1 << WIDTH) - 1


class Liberty:
    def __init__(self, paths):
        self.outputs = defaultdict(dict)
        self.sequential = set()
        self.area = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                cell = pin = direction = None
                for line in handle:
                    line = line.strip()
                    match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                    if match:
                        cell, pin = match.group(1), None
                        continue
                    match = re.match(r"(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                    if match and cell:
                        pin, direction = match.group(1), None
                        continue
                    if cell and pin is None and re.match(r"area\s*:", line):
                        self.area[cell] = float(re.findall(r"[\d.]+", line)[0])
                    if cell and (re.match(r"(ff|latch|ff_bank|memory|statetable)\s*\(", line)
                                 or re.match(r"clock_gating_integrated_cell\s*:", line)):
                        self.sequential.add(cell)
                    if cell and pin and re.match(r"direction\s*:", line):
                        direction = line.split(":")[1].strip(' ";')
                        if direction == "output":
                            self.outputs[cell].setdefault(pin, None)
                    match = re.match(r"function\s*:\s*\"(.*)\"\s*;", line)
                    if match and cell and pin and direction == "output":
                        self.outputs[cell][pin] = match.group(1)
        if not self.outputs:
            raise SystemExit("eco_match: no cell read from the Liberty files")
        self.compiled = {}

    def is_output(self, master, pin):
        base = pin.split("[")[0]
        return pin in self.outputs[master] or base in self.outputs[master]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.outputs[master].get(pin)
            if not text or master in self.sequential or re.search(r"\bI?QN?\b|IQ", text):
                self.compiled[key] = None
            else:
                names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
                expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                self.compiled[key] = (names, compile(expression, f"{master}.{pin}", "eval"))
        return self.compiled[key]


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def register_name(name):
    return REGISTER_SUFFIX.sub("", name)


def random_value():
    """Random values in four quarters with ones at 1/2, 1/16, 15/16 and 1/4 of the bits.

    A wide OR (a clock gate's enable) or a wide AND is constant in values drawn at one half, which hides a
    change to any of its inputs; the sparse and dense quarters make such conditions change."""
    quarter = WIDTH // 4

    def bits(ones_in_sixteen):
        if ones_in_sixteen == 8:
            return random.getrandbits(quarter)
        if ones_in_sixteen == 4:
            return random.getrandbits(quarter) & random.getrandbits(quarter)
        sparse = random.getrandbits(quarter)
        for _ in range(3):
            sparse &= random.getrandbits(quarter)
        return sparse if ones_in_sixteen == 1 else ~sparse & ((1 << quarter) - 1)

    return bits(8) | bits(1) << quarter | bits(15) << (2 * quarter) | bits(4) << (3 * quarter)


def flip(signature):
    return tuple(~bits & MASK for bits in signature)


def constant_bit(net):
    """'0' or '1' for a constant net, else None."""
    match = re.fullmatch(r"1'b([01])", net)
    return match.group(1) if match else None


class Netlist:
    def __init__(self, path, liberty):
        self.liberty = liberty
        text = open(path).read()
        start = text.find("module ")
        if start < 0:
            raise SystemExit(f"eco_match: no module in {path}")
        self.inputs = set()
        for direction, high, low, name in PORT.findall(text):
            name = clean(name)
            if direction != "input":
                continue
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.inputs.add(f"{name}[{bit}]")
            else:
                self.inputs.add(name)
        self.alias = {clean(t): clean(s) for t, s in ASSIGN.findall(text)}
        self.cells = {}
        for master, name, body in INSTANCE.findall(text[start:]):
            if master in ("module", "assign", "input", "output", "wire", "reg"):
                continue
            if master not in liberty.outputs:
                raise SystemExit(f"eco_match: cell {master} of {clean(name)} is not in the Liberty files")
            pins = {}
            for pin, net in PIN.findall(body):
                net = net.strip()
                if net.startswith("{"):
                    bits = [clean(b) for b in net.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    pins[pin] = clean(net)
            self.cells[clean(name)] = (master, pins)
        if not self.cells:
            raise SystemExit(f"eco_match: no instance read from {path}")
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if liberty.is_output(master, pin):
                    self.driver[net] = (name, pin)
        # a driver is found by the net's own name and by the name that its aliases resolve to
        for net in list(self.driver):
            self.driver.setdefault(self.resolve(net), self.driver[net])
        self.registers = {register_name(n): n for n, (m, p) in self.cells.items() if m in liberty.sequential}

    def resolve(self, net):
        for _ in range(100):
            if net not in self.alias:
                break
            net = self.alias[net]
        return net

    def is_source(self, name):
        master = self.cells[name][0]
        return master in self.liberty.sequential or master.startswith("fakeram")

    def prepare(self):
        """Combinational gates in topological order, with their fan-out."""
        liberty = self.liberty
        self.fanout = defaultdict(list)
        self.gates = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if not liberty.is_output(master, pin):
                    self.fanout[self.resolve(net)].append((name, pin))
            if self.is_source(name):
                continue
            outs = []
            for pin, net in pins.items():
                if liberty.is_output(master, pin):
                    compiled = liberty.function(master, pin)
                    if compiled is None:
                        raise SystemExit(f"eco_match: no function for {master}.{pin} of {name}")
                    outs.append((self.resolve(net), compiled))
            self.gates[name] = (outs, {pin: self.resolve(net) for pin, net in pins.items()})
        self.order = []
        state = {}
        for root in self.gates:
            if root in state:
                continue
            stack = [(root, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    self.order.append(name)
                    continue
                if state.get(name):
                    continue
                state[name] = 1
                stack.append((name, True))
                outs, pins = self.gates[name]
                for net in pins.values():
                    driver = self.driver.get(net)
                    if driver and driver[0] in self.gates and not state.get(driver[0]):
                        stack.append((driver[0], False))
        self.position = {name: index for index, name in enumerate(self.order)}

    def source_value(self, net, seeds):
        constant = constant_bit(net)
        if constant:
            return MASK if constant == "1" else 0
        if net in self.inputs or net not in self.driver:
            key = ("port", net)
        else:
            name, pin = self.driver[net]
            master = self.cells[name][0]
            key = ("register", register_name(name)) if master in self.liberty.sequential else ("cell", name, pin)
        if key not in seeds:
            seeds[key] = random_value()
        value = seeds[key]
        if key[0] == "register" and self.driver[net][1].endswith("N"):
            value = ~value & MASK
        return value

    def evaluate(self, values, gates, seeds, fixed=(), override=None):
        override = override or {}
        for name in gates:
            outs, pins = self.gates[name]
            for net, (names, code) in outs:
                if net in fixed:
                    continue
                local = {}
                for pin in names:
                    input_net = override.get((name, pin), pins[pin])
                    if input_net not in values:
                        values[input_net] = self.source_value(input_net, seeds)
                    local[pin] = values[input_net]
                values[net] = eval(code, {}, local) & MASK
        return values

    def fanout_gates(self, nets):
        """Gates in the combinational fan-out of some nets, in topological order."""
        found = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            for name, pin in self.fanout.get(net, ()):
                if name in self.gates and name not in found:
                    found.add(name)
                    stack.extend(n for n, c in self.gates[name][0])
        return sorted(found, key=self.position.get)

    def fanin_nets(self, nets):
        """Nets in the combinational fan-in of some nets, the nets included."""
        found = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in found:
                continue
            found.add(net)
            driver = self.driver.get(net)
            if driver and driver[0] in self.gates:
                stack.extend(self.gates[driver[0]][1][p] for p in self.gates[driver[0]][1]
                             if not self.liberty.is_output(self.cells[driver[0]][0], p))
        return found


class Overlay(dict):
    """Values of a trial over the accepted ones, which stay untouched."""

    def __init__(self, base):
        super().__init__()
        self.base = base

    def __missing__(self, key):
        return self.base[key]

    def __contains__(self, key):
        return dict.__contains__(self, key) or key in self.base

    def get(self, key, default=None):
        return self[key] if key in self else default

    def flatten(self):
        merged = dict(self.base)
        merged.update(self)
        return merged


def enable_copies(old, net, reached):
    """The gates of an enable's cone whose values the moves reach, in topological order."""
    copies = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen or current not in reached:
            continue
        seen.add(current)
        driver = old.driver.get(current)
        if driver is None or driver[0] not in old.gates:
            continue
        copies.add(driver[0])
        stack.extend(n for p, n in old.gates[driver[0]][1].items()
                     if not old.liberty.is_output(old.cells[driver[0]][0], p))
    return sorted(copies, key=old.position.get)


def data_pins(netlist, name):
    master, pins = netlist.cells[name]
    return {p: netlist.resolve(n) for p, n in pins.items()
            if not netlist.liberty.is_output(master, p) and p.upper() not in CLOCK_PINS}


def smt_term(tree, name_of):
    """A cell function, parsed as a Python expression, as an SMT-LIB term."""
    if isinstance(tree, ast.Expression):
        return smt_term(tree.body, name_of)
    if isinstance(tree, ast.Name):
        return name_of(tree.id)
    if isinstance(tree, ast.UnaryOp) and isinstance(tree.op, ast.Invert):
        return f"(not {smt_term(tree.operand, name_of)})"
    if isinstance(tree, ast.BinOp):
        operator = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}.get(type(tree.op))
        if operator:
            return f"({operator} {smt_term(tree.left, name_of)} {smt_term(tree.right, name_of)})"
    if isinstance(tree, ast.Constant) and tree.value in (0, 1):
        return "true" if tree.value else "false"
    raise SystemExit(f"eco_match: no SMT form for {ast.dump(tree)}")


class Miter:
    """An SMT problem that two nets, each traced back to the registers, ports and macros, always differ."""

    def __init__(self, liberty):
        self.liberty = liberty
        self.lines = []
        self.named = {}
        self.parsed = {}

    def source(self, netlist, net):
        constant = constant_bit(net)
        if constant:
            return "true" if constant == "1" else "false"
        if net in netlist.inputs or net not in netlist.driver:
            key = ("port", net)
        else:
            name, pin = netlist.driver[net]
            master = netlist.cells[name][0]
            key = ("register", register_name(name)) if master in self.liberty.sequential else ("cell", name, pin)
        if key not in self.named:
            self.named[key] = f"s{len(self.named)}"
            self.lines.append(f"(declare-const {self.named[key]} Bool)")
        term = self.named[key]
        if key[0] == "register" and netlist.driver[net][1].endswith("N"):
            term = f"(not {term})"
        return term

    def net(self, netlist, net, replace=lambda gate, pin, net: None):
        """The term of a net; replace(gate, pin, net) may give a term for a gate's input instead of its net."""
        net = netlist.resolve(net)
        key = (id(netlist), net)
        if key in self.named:
            return self.named[key]
        stack = [net]
        while stack:
            current = stack[-1]
            if (id(netlist), current) in self.named:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None or driver[0] not in netlist.gates:
                self.named[(id(netlist), current)] = self.source(netlist, current)
                stack.pop()
                continue
            gate, out_pin = driver
            outs, pins = netlist.gates[gate]
            pending = []
            inputs = {}
            for pin, input_net in pins.items():
                if self.liberty.is_output(netlist.cells[gate][0], pin):
                    continue
                term = replace(gate, pin, input_net)
                if term is None:
                    if (id(netlist), input_net) in self.named:
                        term = self.named[(id(netlist), input_net)]
                    else:
                        pending.append(input_net)
                inputs[pin] = term
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            master = netlist.cells[gate][0]
            text = self.liberty.outputs[master][out_pin]
            parse_key = (master, out_pin)
            if parse_key not in self.parsed:
                expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                self.parsed[parse_key] = ast.parse(expression, mode="eval")
            variable = f"n{len(self.named)}"
            body = smt_term(self.parsed[parse_key], lambda pin: inputs[pin])
            self.lines.append(f"(declare-const {variable} Bool)")
            self.lines.append(f"(assert (= {variable} {body}))")
            self.named[(id(netlist), current)] = variable
        return self.named[key]

    def equal(self, first, second, seconds):
        """The solver's answer on the two terms: unsat where they are equal, sat where they differ, else unknown."""
        solver = shutil.which("z3")
        if solver is None:
            raise SystemExit("eco_match: the SMT solver z3 is not on PATH, so no clock gate enable can be proved")
        text = "\n".join(self.lines + [f"(assert (not (= {first} {second})))", "(check-sat)"]) + "\n"
        with tempfile.NamedTemporaryFile("w", suffix=".smt2") as handle:
            handle.write(text)
            handle.flush()
            result = subprocess.run([solver, f"-T:{seconds}", "-smt2", handle.name], capture_output=True, text=True)
        answer = (result.stdout.strip().splitlines() or ["no answer"])[0]
        if answer not in ("sat", "unsat", "unknown", "timeout"):
            raise SystemExit(f"eco_match: the SMT solver failed: {answer} {result.stderr.strip()}")
        return answer


def main():
    global WIDTH, MASK
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=8, help="rounds of random values that the patch must hold in")
    parser.add_argument("--width", type=int, default=WIDTH, help="random values a round, a multiple of 4")
    parser.add_argument("--list", help="file for the patch: substitutions, added cells and the old cells they join")
    parser.add_argument("--patch", help="file for the patch as cells, connections and rewired nets")
    parser.add_argument("--prefix", default="eco", help="prefix of the names of added gates and nets")
    parser.add_argument("--attempts", type=int, default=4,
                        help="times the moves are chosen, each with the values of the last failed rounds added")
    parser.add_argument("--no-cone-fallback", action="store_true",
                        help="in the last attempt, leave the register inputs that no move mends, or that differ in a "
                             "later round, wrong rather than connect them to the new netlist's own fan-in cone")
    parser.add_argument("--proof-seconds", type=int, default=300,
                        help="time for the SMT solver to prove a reached clock gate enable equal")
    args = parser.parse_args()
    WIDTH = args.width
    MASK = (1 << WIDTH) - 1
    cone_fallback = not args.no_cone_fallback

    random.seed(args.seed)
    liberty = Liberty(args.liberty)
    old = Netlist(args.old, liberty)
    new = Netlist(args.new, liberty)
    old.prepare()
    new.prepare()
    # the moves are chosen on the first round's values; where a later round shows a register input that differs,
    # the values of that difference join the first round's and the moves are chosen again
    augmented = {}
    for attempt in range(args.attempts):
        seeds = dict(augmented)
        old_values = old.evaluate({}, old.order, seeds)
        new_values = new.evaluate({}, new.order, seeds)

        # register inputs of the new netlist that the old one must reproduce
        targets = {}
        target_new = {}
        added_registers = []
        for base, name in sorted(new.registers.items()):
            if base not in old.registers:
                added_registers.append(name)
                continue
            old_pins = data_pins(old, old.registers[base])
            for pin, net in data_pins(new, name).items():
                if pin in old_pins:
                    targets[(old.registers[base], pin)] = (old_pins[pin], new_values.get(net, new.source_value(net, seeds)))
                    target_new[(old.registers[base], pin)] = net
        for name, (master, pins) in new.cells.items():
            if master.startswith("fakeram") and name in old.cells:
                old_pins = data_pins(old, name)
                for pin, net in data_pins(new, name).items():
                    targets[(name, pin)] = (old_pins[pin], new_values.get(net, new.source_value(net, seeds)))
                    target_new[(name, pin)] = net
        removed_registers = sorted(set(old.registers) - set(new.registers))

        def wrong(values, pin_override=None):
            pin_override = pin_override or {}
            result = set()
            for key, (net, want) in targets.items():
                net = pin_override.get(key, net)
                if net not in values:
                    values[net] = old.source_value(net, seeds)
                if values[net] != want:
                    result.add(key)
            return result

        values = dict(old_values)
        missing = wrong(values)
        changed_registers = sorted({key[0] for key in missing})
        print(f"eco_match: register inputs to change {len(missing)} on {len(changed_registers)} registers and macros")

        # new nets that the old netlist lacks, as candidate values for old nets, in either polarity
        old_by_value = {}
        for net, bits in old_values.items():
            old_by_value.setdefault(bits, net)
        candidates = {}
        for net, bits in new_values.items():
            if bits not in old_by_value and (~bits & MASK) not in old_by_value and bits not in candidates:
                candidates[bits] = net
        candidate_items = list(candidates.items())
        print(f"eco_match: new nets without an old match {len(candidate_items)}")

        candidate_nets = {new_net: bits for bits, new_net in candidate_items}

        def nearest_candidates(bits, nets, count):
            """The new nets nearest to a value, as (distance, value to take, new net, inverted)."""
            ranked = []
            for new_net in nets:
                target_bits = candidate_nets[new_net]
                distance = (bits ^ target_bits).bit_count()
                if distance == 0 or distance == WIDTH:
                    continue
                if distance <= WIDTH // 2:
                    ranked.append((distance, target_bits, new_net, False))
                else:
                    ranked.append((WIDTH - distance, ~target_bits & MASK, new_net, True))
            ranked.sort(key=lambda entry: entry[0])
            return ranked[:count]

        # the new nets without an old match in the fan-in of each register input
        new_cones = {}

        def new_cone(key):
            if key not in new_cones:
                new_cones[key] = sorted(n for n in new.fanin_nets({new.resolve(target_new[key])}) if n in candidate_nets)
            return new_cones[key]

        # the units (top-level instances) whose registers each gate's output reaches
        def unit_of(name):
            parts = re.findall(r"(?:[^.\[]|\[[^\]]*\])+", register_name(name))
            path = []
            for part in parts[:-1]:
                path.append(part)
                if part.startswith("u_"):
                    break
            return ".".join(path) or "top"

        reach = {}
        for name in reversed(old.order):
            units = set()
            for net, compiled in old.gates[name][0]:
                for load, pin in old.fanout.get(net, ()):
                    if load in old.gates:
                        units |= reach.get(load, frozenset(["mixed"]))
                    else:
                        units.add(unit_of(load))
                if net in old.inputs or not old.fanout.get(net):
                    units.add("top")
            reach[name] = frozenset(units) if len(units) <= 3 else frozenset(["mixed"])

        def load_unit(name):
            return reach[name] if name in old.gates else frozenset([unit_of(name)])

        # value classes of old nets: a net and its buffered or inverted copies
        def class_key(bits):
            return min(bits, ~bits & MASK)

        members = defaultdict(list)
        for net, bits in old_values.items():
            if net in old.driver or net in old.inputs:
                members[class_key(bits)].append(net)

        gate_enables = [key for key in targets if "GCLK" in old.cells[key[0]][1]]

        # the last resort for a register input: its pin reads the new netlist's net, whose cone is copied back to
        # the old nets that match it in every round
        def take_new_cone(key):
            virtual = ("pin", key[0], key[1])
            net = new.resolve(target_new[key])
            values[virtual] = new_values[net] if net in new_values else new.source_value(net, seeds)
            pin_override[key] = virtual
            reconnections[:] = [entry for entry in reconnections if (entry[0], entry[1]) != key]
            reconnections.append((key[0], key[1], target_new[key], False))

        # greedy moves, each kept only if it breaks nothing: an old net takes a new function at all its loads, or the
        # loads in one unit of a net and all its copies take a new net instead
        substitutions = []
        reconnections = []
        patched = set()
        pin_override = {}
        used_new = set()
        while missing:
            wanted_units = {unit_of(key[0]) for key in missing}
            options_of = defaultdict(dict)
            for key in sorted(missing)[:64]:
                cone = old.fanin_nets({pin_override.get(key, targets[key][0])})
                cone = [net for net in cone if net in old.driver and net not in patched
                        and (old.driver[net][0] in old.gates
                             or (old.cells[old.driver[net][0]][0] in liberty.sequential
                                 and "CLK" in old.cells[old.driver[net][0]][1]
                                 and "GCLK" not in old.cells[old.driver[net][0]][1]))]
                nets = new_cone(key)
                for net in cone:
                    for option in nearest_candidates(values[net], nets, 3):
                        options_of[net][option[2]] = option
            moves = []
            seen_classes = set()
            for net, found in options_of.items():
                bits = values[net]
                options = sorted(found.values(), key=lambda entry: entry[0])[:4]
                for distance, target_bits, new_net, inverted in options:
                    moves.append((distance, "net", net, target_bits, new_net, inverted, None))
                key = class_key(old_values.get(net, bits))
                if key in seen_classes or old_values.get(net) != bits:
                    continue
                seen_classes.add(key)
                loads = defaultdict(list)
                for copy in members[key]:
                    if copy in patched:
                        continue
                    for load, pin in old.fanout.get(copy, ()):
                        if (load, pin) in pin_override or (load not in old.gates and (load, pin) not in targets):
                            continue
                        unit = load_unit(load)
                        if unit & wanted_units:
                            loads[unit].append((load, pin, old_values[copy] != old_values[net]))
                for distance, target_bits, new_net, inverted in options:
                    for unit, pins in loads.items():
                        moves.append((distance, "unit", net, target_bits, new_net, inverted, tuple(pins)))
            moves.sort(key=lambda move: (move[0], move[1]))
            choice = None
            for move in moves[:600]:
                distance, kind, net, target_bits, new_net, inverted, pins = move
                trial = Overlay(values)
                override = dict(pin_override)
                if kind == "net":
                    trial[net] = target_bits
                    cone = old.fanout_gates([net])
                    fixed = {net} | patched
                else:
                    starts = []
                    for load, pin, flipped in pins:
                        virtual = ("pin", load, pin)
                        trial[virtual] = ~target_bits & MASK if flipped else target_bits
                        override[(load, pin)] = virtual
                        if load in old.gates:
                            starts.append(load)
                    cone = sorted(set(starts) | set(old.fanout_gates(
                        [n for load in starts for n, c in old.gates[load][0]])), key=old.position.get)
                    fixed = patched
                old.evaluate(trial, cone, seeds, fixed=fixed, override=override)
                now = wrong(trial, override)
                if now < missing:
                    score = (len(missing) - len(now), new_net in used_new, not inverted)
                    if choice is None or score > choice[0]:
                        choice = (score, move, trial, override, now)
            if choice is None:
                print(f"eco_match: no move mends the last {len(missing)} register inputs")
                if cone_fallback and attempt + 1 == args.attempts:
                    for key in sorted(missing):
                        take_new_cone(key)
                    print(f"eco_match: {len(missing)} register inputs take the new netlist's fan-in cone")
                    missing = set()
                break
            score, move, trial, override, missing = choice
            distance, kind, net, target_bits, new_net, inverted, pins = move
            values = trial.flatten()
            pin_override = override
            used_new.add(new_net)
            if kind == "net":
                patched.add(net)
                substitutions.append((net, new_net, inverted))
                print(f"eco_match: old net {net} takes {'~' if inverted else ''}{new_net}, "
                      f"{score[0]} register inputs mended, {len(missing)} left")
            else:
                for load, pin, flipped in pins:
                    reconnections.append((load, pin, new_net, inverted != flipped))
                print(f"eco_match: {len(pins)} loads of {net} and its copies take {'~' if inverted else ''}{new_net}, "
                      f"{score[0]} register inputs mended, {len(missing)} left")

        # a clock gate's enable is a wide OR that random values seldom bring to 0, so a move that reaches one can look
        # harmless and still be wrong; each enable that the moves reach must be proved equal to the new netlist's
        # enable by the SMT solver, and one that is not proved in time takes the new netlist's enable
        reached = set(patched)
        starts = [load for load, pin, new_net, inverted in reconnections if load in old.gates]
        reached.update(n for name in set(starts) | set(old.fanout_gates(list(patched) + [
            n for load in starts for n, c in old.gates[load][0]])) for n, c in old.gates[name][0])
        reconnected = {(load, pin): (new_net, inverted) for load, pin, new_net, inverted in reconnections}
        kept_enables = {}
        substituted = {net: (new_net, inverted) for net, new_net, inverted in substitutions}
        for key in gate_enables:
            if key not in pin_override and pin_override.get(key, targets[key][0]) not in reached:
                continue
            miter = Miter(liberty)

            def replace(gate, pin, net, miter=miter):
                taken = reconnected.get((gate, pin)) or substituted.get(net)
                if taken is None:
                    return None
                term = miter.net(new, taken[0])
                return f"(not {term})" if taken[1] else term

            patched_enable = replace(key[0], key[1], targets[key][0]) or miter.net(old, targets[key][0], replace)
            answer = miter.equal(patched_enable, miter.net(new, target_new[key]), args.proof_seconds)
            if answer == "unsat":
                print(f"eco_match: clock gate enable {key[0]} {key[1]} proved equal after the moves")
                continue
            # an enable whose function the change leaves alone keeps its own gates: those that the moves reach are
            # copied, reading the nets as they were
            before = Miter(liberty)
            kept = before.equal(before.net(old, targets[key][0]), before.net(new, target_new[key]), args.proof_seconds)
            virtual = ("pin", key[0], key[1])
            bits = new_values.get(new.resolve(target_new[key]))
            if bits is None:
                bits = new.source_value(new.resolve(target_new[key]), seeds)
            values[virtual] = bits
            pin_override[key] = virtual
            reconnections.append((key[0], key[1], target_new[key], False))
            state = "differs after the moves" if answer == "sat" else "is not proved equal after the moves in time"
            if kept == "unsat":
                kept_enables[key] = (enable_copies(old, targets[key][0], reached), targets[key][0])
                print(f"eco_match: clock gate enable {key[0]} {key[1]} {state}; its function is unchanged, "
                      f"so {len(kept_enables[key][0])} of its gates are copied on the nets as they were")
            else:
                print(f"eco_match: clock gate enable {key[0]} {key[1]} {state}, so it takes {target_new[key]}")

        # further rounds of random values: the patch's register inputs must hold in each, and an old net joins the
        # patch only where it equals the new net in every round, since rare values (a wide AND, an enable that is
        # seldom true) can make unequal nets look equal in one round
        for mend in range(2):
            checks = []
            failed_rounds = 0
            counterexamples = []
            for index in range(1, args.rounds):
                random.seed(args.seed * 7919 + index)
                round_seeds = {}
                round_new = new.evaluate({}, new.order, round_seeds)

                def new_value(net, round_new=round_new, round_seeds=round_seeds):
                    net = new.resolve(net)
                    return round_new[net] if net in round_new else new.source_value(net, round_seeds)

                round_old = {}
                for net, new_net, inverted in substitutions:
                    bits = new_value(new_net)
                    round_old[net] = ~bits & MASK if inverted else bits
                for load, pin, new_net, inverted in reconnections:
                    bits = new_value(new_net)
                    round_old[("pin", load, pin)] = ~bits & MASK if inverted else bits
                old.evaluate(round_old, old.order, round_seeds, fixed=patched, override=pin_override)
                differ = []
                columns = 0
                for key, (net, want) in targets.items():
                    net = pin_override.get(key, net)
                    have = round_old[net] if net in round_old else old.source_value(net, round_seeds)
                    if have != new_value(target_new[key]):
                        differ.append(key)
                        columns |= have ^ new_value(target_new[key])
                if differ:
                    failed_rounds += 1
                    counterexamples.append((round_seeds, columns))
                    print(f"eco_match: round {index + 1}: {len(differ)} register inputs differ, first "
                          + ", ".join(f"{name} {pin}" for name, pin in sorted(differ)[:3]))
                checks.append((round_old, round_new, round_seeds))
            if not failed_rounds or not cone_fallback or attempt + 1 < args.attempts or mend:
                break
            differing = set()
            for round_old, round_new, round_seeds in checks:
                for key, (net, want) in targets.items():
                    net = pin_override.get(key, net)
                    have = round_old[net] if net in round_old else old.source_value(net, round_seeds)
                    target = new.resolve(target_new[key])
                    if have != (round_new[target] if target in round_new else new.source_value(target, round_seeds)):
                        differing.add(key)
            for key in sorted(differing):
                take_new_cone(key)
            print(f"eco_match: {len(differing)} register inputs that differ in a later round take the new netlist's "
                  f"fan-in cone, and the rounds are checked again")
        print(f"eco_match: {args.rounds} rounds of {WIDTH} random values, {failed_rounds} with register inputs that differ")
        if not failed_rounds or attempt + 1 == args.attempts:
            break
        picked = []
        for round_seeds, columns in counterexamples:
            picked.extend((round_seeds, bit) for bit in [b for b in range(WIDTH) if columns >> b & 1][:64])
        while len(picked) % 4:
            picked.append(picked[-1])
        augmented = {}
        for key, value in seeds.items():
            extra = 0
            for index, (round_seeds, bit) in enumerate(picked):
                extra |= (round_seeds.get(key, 0) >> bit & 1) << index
            augmented[key] = value | extra << WIDTH
        WIDTH += len(picked)
        MASK = (1 << WIDTH) - 1
        print(f"eco_match: attempt {attempt + 2} with {len(picked)} values of the failed rounds added")

    def old_signature(net):
        return (values[net],) + tuple(round_old[net] if net in round_old else old.source_value(net, round_seeds)
                                      for round_old, round_new, round_seeds in checks)

    def new_signature(net):
        net = new.resolve(net)
        first = new_values[net] if net in new_values else new.source_value(net, seeds)
        return (first,) + tuple(round_new[net] if net in round_new else new.source_value(net, round_seeds)
                                for round_old, round_new, round_seeds in checks)

    # gates that build the new values and the new registers' inputs from old nets
    forbidden = set()
    changed_gates = [load for load, pin, new_net, inverted in reconnections if load in old.gates]
    for net in patched:
        forbidden.add(net)
        changed_gates.extend(old.fanout_gates([net]))
    for name in set(changed_gates) | set(old.fanout_gates(
            [n for load in changed_gates for n, c in old.gates[load][0]])):
        forbidden.update(n for n, c in old.gates[name][0])
    # of old nets with one value, the one nearest to the registers serves: random values can make a register's
    # next state look equal to its output where its enable is rarely true
    depth = {}
    for name in old.order:
        outs, pins = old.gates[name]
        level = 1 + max((depth.get(net, 0) for pin, net in pins.items()
                         if not liberty.is_output(old.cells[name][0], pin)), default=0)
        for net, compiled in outs:
            depth[net] = level
    usable = {}
    for net in values:
        if isinstance(net, str) and net not in forbidden:
            signature = old_signature(net)
            if signature not in usable or depth.get(net, 0) < depth.get(usable[signature], 0):
                usable[signature] = net
    added = {}
    inverters = set()
    joined = set()
    stack = [new_net for net, new_net, inverted in substitutions]
    stack.extend(new_net for load, pin, new_net, inverted in reconnections if (load, pin) not in kept_enables)
    for name in added_registers:
        stack.extend(data_pins(new, name).values())
    seen = set()
    while stack:
        net = new.resolve(stack.pop())
        if net in seen:
            continue
        seen.add(net)
        bits = new_signature(net)
        complement = flip(bits)
        # a value that is nearly always 0 or 1 (a wide OR or AND) matches unrelated nets, so such a net is built
        # from its own inputs
        ones = sum(value.bit_count() for value in bits)
        if not MIN_ONES <= ones <= len(bits) * WIDTH - MIN_ONES:
            bits = complement = None
        if bits in usable and (complement not in usable
                               or depth.get(usable[bits], 0) <= depth.get(usable[complement], 0) + 1):
            joined.add(usable[bits])
            continue
        if complement in usable:
            joined.add(usable[complement])
            inverters.add(net)
            continue
        driver = new.driver.get(net)
        if driver is None or driver[0] not in new.gates:
            continue
        name = driver[0]
        added[name] = new.cells[name][0]
        stack.extend(new.gates[name][1][p] for p in new.gates[name][1]
                     if not liberty.is_output(new.cells[name][0], p))
    flipped_nets = {new_net for net, new_net, inverted in substitutions if inverted}
    flipped_nets |= {new_net for load, pin, new_net, inverted in reconnections if inverted}
    copies = sum(len(gates) for gates, root in kept_enables.values())
    near = set()
    for net in joined | patched:
        if net in old.driver:
            near.add(old.driver[net][0])
        for name, pin in old.fanout.get(net, ()):
            if net in patched:
                near.add(name)
    area = sum(liberty.area.get(m, 0.0) for m in added.values())
    area += sum(liberty.area.get(new.cells[n][0], 0.0) for n in added_registers)
    area += (len(inverters) + len(flipped_nets)) * liberty.area.get("INVx1_ASAP7_75t_L", 0.0)
    area += sum(liberty.area.get(old.cells[g][0], 0.0) for gates, root in kept_enables.values() for g in gates)
    count = len(added) + len(inverters) + len(flipped_nets) + len(added_registers) + copies
    print(f"eco_match: registers added {len(added_registers)}, removed {len(removed_registers)}, "
          f"old nets substituted {len(substitutions)}, loads reconnected {len(reconnections)}")
    print(f"eco_match: gates added {len(added)}, inverters {len(inverters)}, old nets joined {len(joined)}, "
          f"enable gates copied {copies}")
    print(f"eco_match: instances added {count}, area {area:.1f} um2, register inputs left wrong {len(missing)}")
    if args.list:
        with open(args.list, "w") as handle:
            for net, new_net, inverted in substitutions:
                handle.write(f"substitute {net} {'~' if inverted else ''}{new_net}\n")
            for load, pin, new_net, inverted in reconnections:
                handle.write(f"reconnect {load} {pin} {'~' if inverted else ''}{new_net}\n")
            for name in added_registers:
                handle.write(f"added_register {new.cells[name][0]} {name}\n")
            for name, master in sorted(added.items()):
                handle.write(f"added {master} {name}\n")
            for name in sorted(near):
                handle.write(f"near {name}\n")
            for gates, root in kept_enables.values():
                for name in gates:
                    handle.write(f"copied {old.cells[name][0]} {name}\n")
            for key in sorted(missing):
                handle.write(f"wrong {key[0]} {key[1]}\n")
    if args.patch:
        write_patch(args.patch, args.prefix, old, new, liberty, new_signature, usable, added, inverters,
                    added_registers, substitutions, reconnections, kept_enables)
    if missing or failed_rounds:
        sys.exit(1)


def write_patch(path, prefix, old, new, liberty, new_signature, usable, added, inverters, added_registers,
                substitutions, reconnections, kept_enables):
    """The patch in terms of the old netlist's instances, which the layout keeps by name."""
    added_registers = set(added_registers)
    made = {}
    for name in added:
        for pin, net in new.gates[name][1].items():
            if liberty.is_output(new.cells[name][0], pin):
                made[net] = f"{prefix}_{net}"
    for name in added_registers:
        for pin, net in new.cells[name][1].items():
            if liberty.is_output(new.cells[name][0], pin):
                made[new.resolve(net)] = f"{prefix}_{new.resolve(net)}"
    for net in inverters:
        made[net] = f"{prefix}_{net}"

    def old_reference(net):
        constant = constant_bit(net)
        if constant:
            return f"const {constant}"
        if net in old.inputs or net not in old.driver:
            return f"port {net}"
        inst, pin = old.driver[net]
        return f"old {inst} {pin}"

    def reference(net):
        net = new.resolve(net)
        if net in made:
            return f"new {made[net]}"
        constant = constant_bit(net)
        if constant:
            return f"const {constant}"
        bits = new_signature(net)
        if bits in usable:
            return old_reference(usable[bits])
        # a register output that no old gate reads is not among the simulated nets
        driver = new.driver.get(net)
        if driver and register_name(driver[0]) in old.registers:
            return f"old {old.registers[register_name(driver[0])]} {driver[1]}"
        raise SystemExit(f"eco_match: net {net} of the patch has no source")

    lines = []
    for name, master in sorted(added.items()):
        lines.append(f"cell {prefix}_{name} {master}")
        for pin, net in sorted(new.gates[name][1].items()):
            if liberty.is_output(master, pin):
                lines.append(f"connect {prefix}_{name} {pin} new {made[net]}")
            else:
                lines.append(f"connect {prefix}_{name} {pin} {reference(net)}")
    # copies of kept enables' gates, on the nets as they were; the rewiring below leaves the patch's own cells on them
    copy_net = {}
    for gates, root in kept_enables.values():
        for name in gates:
            for net, compiled in old.gates[name][0]:
                copy_net[net] = f"{prefix}_keep_{net}"
    for gates, root in kept_enables.values():
        for name in gates:
            master, pins = old.cells[name][0], old.gates[name][1]
            lines.append(f"cell {prefix}_keep_{name} {master}")
            for pin, net in sorted(pins.items()):
                source = f"new {copy_net[net]}" if net in copy_net else old_reference(net)
                lines.append(f"connect {prefix}_keep_{name} {pin} {source}")
    for index, net in enumerate(sorted(inverters)):
        lines.append(f"cell {prefix}_inv{index} INVx1_ASAP7_75t_L")
        lines.append(f"connect {prefix}_inv{index} A {old_reference(usable[flip(new_signature(net))])}")
        lines.append(f"connect {prefix}_inv{index} Y new {made[net]}")
    # registers of both netlists by their clock net in the new one, in the new netlist's order
    old_peers = defaultdict(list)
    for name, (master, pins) in new.cells.items():
        if pins.get("CLK") and register_name(name) in old.registers:
            old_peers[new.resolve(pins["CLK"])].append(name)
    for name in sorted(added_registers):
        master, pins = new.cells[name]
        lines.append(f"register {name} {master}")
        for pin, net in sorted(pins.items()):
            net = new.resolve(net)
            if liberty.is_output(master, pin):
                lines.append(f"connect {name} {pin} new {made[net]}")
            elif pin == "CLK":
                peers = [n for n in old_peers[net] if n != name]
                if not peers:
                    raise SystemExit(f"eco_match: no old register shares the clock of {name}")
                lines.append(f"connect {name} CLK clock {old.registers[register_name(peers[0])]}")
            else:
                lines.append(f"connect {name} {pin} {reference(net)}")
    # substituted nets and reconnected loads, through one inverter for each new net taken in the other polarity
    complements = {}

    def taken(new_net, inverted):
        if not inverted:
            return reference(new_net)
        if new_net not in complements:
            name = f"{prefix}_cinv{len(complements)}"
            complements[new_net] = name
            lines.append(f"cell {name} INVx1_ASAP7_75t_L")
            lines.append(f"connect {name} A {reference(new_net)}")
            lines.append(f"connect {name} Y new {name}_net")
        return f"new {complements[new_net]}_net"

    for old_net, new_net, inverted in substitutions:
        inst, pin = old.driver[old_net]
        source = taken(new_net, inverted)
        if not source.startswith("new "):
            raise SystemExit(f"eco_match: {old_net} would take the old net {source}")
        lines.append(f"rewire {inst} {pin} {source.split()[1]}")
    for load, pin, new_net, inverted in reconnections:
        if (load, pin) in kept_enables:
            root = kept_enables[(load, pin)][1]
            lines.append(f"reconnect {load} {pin} " + (f"new {copy_net[root]}" if root in copy_net else old_reference(root)))
        else:
            lines.append(f"reconnect {load} {pin} {taken(new_net, inverted)}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    # sets of names iterate in the order of their string hashes, which Python draws anew in each process, and the
    # match breaks ties between equal moves in that order; the hashes are fixed so that runs repeat exactly
    if os.environ.get("PYTHONHASHSEED") != "0":
        os.execve(sys.executable, [sys.executable] + sys.argv, dict(os.environ, PYTHONHASHSEED="0"))
    main()
