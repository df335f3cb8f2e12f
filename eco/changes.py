#!/usr/bin/env python3
# ============================================================================
# changes.py : endpoints whose logic differs between two netlists
# ============================================================================
"""Compare the released and the resynthesized netlist of a level and list,
for the layout ECO, the registers, memory pins and outputs whose fan-in
logic changed.

Registers are matched by their RTL name, the part of the instance name ahead
of the synthesis suffix. Every register output, memory output, gate output
and input port is a free input of the comparison, given the same random
words in both netlists, and each endpoint's fan-in cone is simulated on
them. Endpoints whose words differ are changed. A register whose cell, clock
source or reset source differs is replaced whole.

usage: changes.py --liberty LIB --released OLD.v --new NEW.v --modules "u_a u_b"
                   --out changes.tcl [--words 16]
"""

import argparse
import hashlib
import random
import re
import subprocess
import sys

REGISTER = re.compile(r"^sg13g2_s?dfrbpq?_\d+$")
GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")


# ---- Liberty functions -------------------------------------------------------
def read_functions(path):
    """Output pin functions of each combinational cell."""
    functions = {}
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                functions.setdefault(cell, {})
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and cell and pin:
                functions[cell][pin] = match.group(1)
    return functions


def tokenize(text):
    return re.findall(r"[A-Za-z_][\w]*|[01]|[!()*+^&|']", text)


def parse_function(text):
    """Liberty expression as a tree of ('not', x), ('and', x, y), ('or', x, y),
    ('xor', x, y), ('pin', name) and ('const', bit)."""
    tokens = tokenize(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            result = expression()
            if take() != ")":
                raise ValueError("unbalanced function %r" % text)
        elif token in ("0", "1"):
            result = ("const", int(token))
        else:
            result = ("pin", token)
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    def conjunction():
        result = primary()
        while peek() not in (None, ")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            result = ("and", result, primary())
        return result

    def exclusive():
        result = conjunction()
        while peek() == "^":
            take()
            result = ("xor", result, conjunction())
        return result

    def expression():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = ("or", result, exclusive())
        return result

    tree = expression()
    if position != len(tokens):
        raise ValueError("unread tokens in function %r" % text)
    return tree


def python_text(tree):
    kind = tree[0]
    if kind == "pin":
        return "p[%r]" % tree[1]
    if kind == "const":
        return "ONES" if tree[1] else "0"
    if kind == "not":
        return "(~%s)" % python_text(tree[1])
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return "(%s %s %s)" % (python_text(tree[1]), operator, python_text(tree[2]))


def smt_text(tree, terms):
    kind = tree[0]
    if kind == "pin":
        return terms[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return "(not %s)" % smt_text(tree[1], terms)
    return "(%s %s %s)" % (kind, smt_text(tree[1], terms), smt_text(tree[2], terms))


def compile_function(text):
    return compile(python_text(parse_function(text)), text, "eval")


# ---- netlists ----------------------------------------------------------------
INSTANCE = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\s*\((.*)\)\s*,?\s*$")
PORT = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s*)?(.*);\s*$")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances as name -> (cell, {pin: net}), and the port directions."""
    instances = {}
    ports = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = PORT.match(line)
            if match and current is None:
                direction, bus, high, low, names = match.groups()
                for name in names.split(","):
                    name = clean(name)
                    if bus:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            ports["%s[%d]" % (name, bit)] = direction
                    else:
                        ports[name] = direction
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) != "module":
                current = clean(match.group(2))
                instances[current] = (match.group(1), {})
                continue
            if current is not None:
                match = CONNECTION.match(line)
                if match:
                    pin, text = match.group(1), match.group(2).strip()
                    if text.startswith("{"):
                        bits = [clean(bit) for bit in text.strip("{} ").split(",")]
                        for index, net in enumerate(reversed(bits)):
                            if net:
                                instances[current][1]["%s[%d]" % (pin, index)] = net
                    elif clean(text):
                        instances[current][1][pin] = clean(text)
                if line.strip().startswith(");"):
                    current = None
    return instances, ports


def register_key(name):
    return name.split("$", 1)[0]


# ---- simulation --------------------------------------------------------------
class Netlist:
    def __init__(self, path, functions, words):
        self.instances, self.ports = read_netlist(path)
        self.functions = functions
        self.width = 64 * words
        self.ones = (1 << self.width) - 1
        self.driver = {}
        self.macro_outputs = {}
        for name, (cell, pins) in self.instances.items():
            for pin in self.outputs(cell, pins):
                self.driver[pins[pin]] = (name, pin)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
        # A memory or partition pin is an output where no other cell or port
        # drives its net.
        for name, (cell, pins) in self.instances.items():
            if self.kind(cell) == "macro":
                for pin, net in pins.items():
                    if net not in self.driver:
                        self.driver[net] = (name, pin)
                        self.macro_outputs.setdefault(name, set()).add(pin)
        self.values = {}
        self.compiled = {}
        # Seven groups of 64-bit words: density one half, then 1/4, 3/4, 1/8,
        # 7/8, 1/16 and 15/16.
        self.masks = [0] * 7
        for word in range(words):
            self.masks[word % 7] |= ((1 << 64) - 1) << (64 * word)

    def kind(self, cell):
        if REGISTER.match(cell):
            return "register"
        if GATE.match(cell):
            return "gate"
        if cell not in self.functions or not self.functions[cell]:
            return "macro"
        return "logic"

    def outputs(self, cell, pins):
        if self.kind(cell) == "logic":
            return [pin for pin in self.functions[cell] if pin in pins]
        if self.kind(cell) == "register":
            return [pin for pin in ("Q", "Q_N") if pin in pins]
        if self.kind(cell) == "gate":
            return [pin for pin in ("GCLK",) if pin in pins]
        return []

    def free(self, label):
        """Random words of varied density, the same for a label in both netlists,
        so that wide conditions are met in some of them."""
        draw = random.Random(hashlib.sha256(label.encode()).digest())
        words = [draw.getrandbits(self.width) for _ in range(4)]
        value = 0
        for bias, mask in enumerate(self.masks):
            if bias == 0:
                word = words[0]
            elif bias % 2:
                word = words[0]
                for extra in words[1:1 + (bias + 1) // 2]:
                    word &= extra
            else:
                word = words[0]
                for extra in words[1:1 + bias // 2]:
                    word |= extra
            value |= word & mask
        return value

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = self.free("undriven:" + current)
                stack.pop()
                continue
            inst, pin = self.driver[current]
            if inst is None:
                self.values[current] = self.free("port:" + pin)
                stack.pop()
                continue
            cell, pins = self.instances[inst]
            kind = self.kind(cell)
            if kind == "register":
                state = self.free("register:" + register_key(inst))
                self.values[current] = state if pin == "Q" else state ^ self.ones
                stack.pop()
                continue
            if kind != "logic":
                self.values[current] = self.free("%s:%s:%s" % (kind, inst, pin))
                stack.pop()
                continue
            inputs = [n for p, n in pins.items() if p not in self.functions[cell]]
            missing = [n for n in inputs if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            values = {p: self.values[n] for p, n in pins.items() if p not in self.functions[cell]}
            for output in self.outputs(cell, pins):
                key = (cell, output)
                if key not in self.compiled:
                    self.compiled[key] = compile_function(self.functions[cell][output])
                result = eval(self.compiled[key], {"ONES": self.ones}, {"p": values})
                self.values[pins[output]] = result & self.ones
            stack.pop()
        return self.values[net]


# ---- proof --------------------------------------------------------------------
class Prover:
    """Both netlists' cones as SMT-LIB definitions over shared free inputs, and
    one query an endpoint, settled by z3."""

    def __init__(self, netlists):
        self.netlists = netlists
        self.lines = ["(set-option :rlimit 4000000)"]
        self.free = {}
        self.terms = [{}, {}]
        self.trees = {}

    def symbol(self, label):
        if label not in self.free:
            self.free[label] = "f%d" % len(self.free)
            self.lines.append("(declare-const %s Bool)" % self.free[label])
        return self.free[label]

    def term(self, side, net):
        netlist = self.netlists[side]
        terms = self.terms[side]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in terms:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                terms[current] = self.symbol("undriven:%d:%s" % (side, current))
                stack.pop()
                continue
            inst, pin = driver
            if inst is None:
                terms[current] = self.symbol("port:" + pin)
                stack.pop()
                continue
            cell, pins = netlist.instances[inst]
            kind = netlist.kind(cell)
            if kind == "register":
                state = self.symbol("register:" + register_key(inst))
                terms[current] = state if pin == "Q" else "(not %s)" % state
                stack.pop()
                continue
            if kind != "logic":
                terms[current] = self.symbol("%s:%s:%s" % (kind, inst, pin))
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if p not in netlist.functions[cell]}
            missing = [n for n in inputs.values() if n not in terms]
            if missing:
                stack.extend(missing)
                continue
            mapping = {p: terms[n] for p, n in inputs.items()}
            for output in netlist.outputs(cell, pins):
                key = (cell, output)
                if key not in self.trees:
                    self.trees[key] = parse_function(netlist.functions[cell][output])
                name = "n%d_%d" % (side, len(terms))
                self.lines.append("(define-fun %s () Bool %s)" % (name, smt_text(self.trees[key], mapping)))
                terms[pins[output]] = name
            stack.pop()
        return terms[net]

    def settle(self, pairs):
        """pairs: (label, old net, new net); returns label -> sat, unsat or unknown."""
        queries = []
        for label, old_net, new_net in pairs:
            old_term = self.term(0, old_net)
            new_term = self.term(1, new_net)
            queries.append(label)
            self.lines.append("(push)\n(assert (not (= %s %s)))\n(check-sat)\n(pop)" % (old_term, new_term))
        if not queries:
            return {}
        result = subprocess.run(["z3", "-in"], input="\n".join(self.lines), capture_output=True, text=True)
        answers = [line.strip() for line in result.stdout.split("\n") if line.strip() in ("sat", "unsat", "unknown")]
        if len(answers) != len(queries):
            raise RuntimeError("z3 answered %d of %d queries: %s" % (len(answers), len(queries), result.stderr[-400:]))
        return dict(zip(queries, answers))


# ---- comparison --------------------------------------------------------------
def registers(netlist):
    found = {}
    for name, (cell, pins) in netlist.instances.items():
        if netlist.kind(cell) == "register":
            found[register_key(name)] = (name, cell, pins)
    return found


def owned(name, modules):
    return any(name.startswith(module + ".") for module in modules)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--released", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--modules", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--words", type=int, default=256)
    arguments = parser.parse_args()
    modules = arguments.modules.split()

    functions = read_functions(arguments.liberty)
    released = Netlist(arguments.released, functions, arguments.words)
    new = Netlist(arguments.new, functions, arguments.words)
    old_registers = registers(released)
    new_registers = registers(new)

    added = sorted(set(new_registers) - set(old_registers))
    dropped = sorted(set(old_registers) - set(new_registers))
    replaced = []
    changed = []
    candidates = []
    for key in sorted(set(old_registers) & set(new_registers)):
        old_name, old_cell, old_pins = old_registers[key]
        new_name, new_cell, new_pins = new_registers[key]
        same_cell = old_cell.rsplit("_", 1)[0] == new_cell.rsplit("_", 1)[0]
        same_clock = released.value(old_pins["CLK"]) == new.value(new_pins["CLK"])
        same_reset = released.value(old_pins["RESET_B"]) == new.value(new_pins["RESET_B"])
        if not (same_cell and same_clock and same_reset):
            replaced.append(key)
        elif released.value(old_pins["D"]) != new.value(new_pins["D"]):
            changed.append(key)
        elif owned(key, modules):
            candidates.append((key, old_pins["D"], new_pins["D"]))

    pins = []
    for name, (cell, connections) in new.instances.items():
        if new.kind(cell) != "macro" or name not in released.instances:
            continue
        old_connections = released.instances[name][1]
        outputs = new.macro_outputs.get(name, set())
        for pin, net in sorted(connections.items()):
            if pin in outputs or pin.endswith("CLK"):
                continue
            if pin not in old_connections or released.value(old_connections[pin]) != new.value(net):
                pins.append((name, pin))
            elif owned(name, modules):
                candidates.append(("%s/%s" % (name, pin), old_connections[pin], net))

    outputs = []
    for port, direction in sorted(new.ports.items()):
        if direction == "output" and port in released.ports:
            old_net = port if port in released.driver else None
            if old_net is None or released.value(port) != new.value(port):
                outputs.append(port)

    # Endpoints of the changed modules that the random words did not tell
    # apart are proved equal, or changed where the solver finds a difference.
    # One that it leaves undecided within its time limit keeps its released
    # logic, and the equivalence proof of the final netlist settles it.
    verdicts = Prover([released, new]).settle(candidates)
    proved = 0
    unsettled = []
    for label, verdict in verdicts.items():
        if verdict == "unsat":
            proved += 1
        elif verdict == "unknown":
            unsettled.append(label)
        elif "/" in label:
            pins.append(tuple(label.split("/", 1)))
        else:
            changed.append(label)
    changed.sort()

    outside = [key for key in added + dropped + replaced + changed if not owned(key, modules)]
    outside += ["%s/%s" % pin for pin in pins if not owned(pin[0], modules)]

    with open(arguments.out, "w") as handle:
        handle.write("# Generated by eco/changes.py from %s and %s.\n" % (arguments.released, arguments.new))
        for name, items in (("eco_added_registers", added), ("eco_dropped_registers", dropped),
                            ("eco_replaced_registers", replaced), ("eco_changed_registers", changed),
                            ("eco_changed_pins", [list(pin) for pin in pins]), ("eco_changed_outputs", outputs), ("eco_undecided", unsettled),
                            ("eco_outside", outside)):
            handle.write("set %s {\n" % name)
            for item in items:
                if isinstance(item, list):
                    handle.write("  {%s}\n" % " ".join("{%s}" % part for part in item))
                else:
                    handle.write("  {%s}\n" % item)
            handle.write("}\n")

    print("eco diff: %d registers added, %d dropped, %d replaced, %d with changed logic, %d memory pins, %d outputs"
          % (len(added), len(dropped), len(replaced), len(changed), len(pins), len(outputs)))
    print("eco diff: %d endpoints of the changed modules proved unchanged, %d undecided and kept: %s"
          % (proved, len(unsettled), " ".join(unsettled[:16])))
    for module in modules:
        count = sum(1 for key in added + dropped + replaced + changed if key.startswith(module + "."))
        print("eco diff: %s: %d registers" % (module, count))
    if outside:
        print("eco diff: %d changes outside %s, such as %s" % (len(outside), " ".join(modules), ", ".join(outside[:8])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
