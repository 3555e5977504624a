"""Prove the next-state functions that the sign-off's equivalence check left undecided.

Each register's data input is written in algebraic normal form (a set of products, XORed) over the
register outputs, ports and macro outputs of its netlist, in both netlists, with each cell's
function from its Liberty file. Registers are matched by name, so both forms use the same
variables, and two equal functions have one and the same form. XOR trees of any shape, which
SAT-based checks find hard, give forms of linear size here. The run fails on any difference, on
a register missing from either netlist, and on a form that grows past the size bound.
"""

import argparse
import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
REGISTER_SUFFIX = re.compile(r"\$_\w+$")
SIZE_BOUND = 200000
ONE = frozenset([frozenset()])
ZERO = frozenset()


def plain(name):
    return name.strip().lstrip("\\")


# LIBERTY FUNCTIONS

def read_functions(paths):
    functions = {}
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                functions.setdefault(cell, {})
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            if re.match(r"\s*(ff|latch)\s*\(", line) and cell:
                sequential.add(cell)
            found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if found and cell and pin:
                functions[cell][pin] = found.group(1)
    return functions, sequential


def tokens(text):
    return re.findall(r"[A-Za-z_]\w*|[!()*+&|^']", text)


def evaluate(text, values):
    """Liberty expression: ! or trailing ' for not, * or & or a space for and, + or | for or, ^ for xor."""
    items = tokens(text)
    position = 0

    def primary():
        nonlocal position
        token = items[position]
        position += 1
        if token == "!":
            value = negate(primary())
        elif token == "(":
            value = expression()
            position += 1
        else:
            value = values[token]
        while position < len(items) and items[position] == "'":
            position += 1
            value = negate(value)
        return value

    def product():
        nonlocal position
        value = primary()
        while position < len(items) and items[position] not in ("+", "|", "^", ")"):
            if items[position] in ("*", "&"):
                position += 1
            value = conjoin(value, primary())
        return value

    def expression():
        nonlocal position
        value = product()
        while position < len(items) and items[position] in ("+", "|", "^"):
            operator = items[position]
            position += 1
            other = product()
            value = exclusive(value, other) if operator == "^" else disjoin(value, other)
        return value

    return expression()


# ALGEBRAIC NORMAL FORM

def exclusive(a, b):
    return a ^ b


def negate(a):
    return a ^ ONE


def conjoin(a, b):
    result = set()
    for left in a:
        for right in b:
            result ^= {left | right}
    if len(result) > SIZE_BOUND:
        raise OverflowError
    return frozenset(result)


def disjoin(a, b):
    return a ^ b ^ conjoin(a, b)


# NETLISTS

class Netlist:
    def __init__(self, path, functions, sequential, renames=None):
        text = open(path).read()
        renames = renames or {}
        self.functions = functions
        self.sequential = sequential
        self.cells = {}
        self.driver = {}
        self.alias = {}
        for found in CELL.finditer(text):
            master, name, body = found.group(1), plain(found.group(2)), found.group(3)
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {pin.group(1): plain(pin.group(2)) for pin in PIN.finditer(body)}
            self.cells[name] = (master, pins)
            outputs = functions.get(master, {})
            for pin, net in pins.items():
                if pin in outputs or pin in ("Q", "Q_N") or master.startswith("RM_") and "DOUT" in pin:
                    self.driver[net] = (name, pin)
        for found in ASSIGN.finditer(text):
            self.alias[plain(found.group(1))] = plain(found.group(2))
        self.registers = {}
        for name, (master, pins) in self.cells.items():
            if master in sequential and "D" in pins:
                self.registers[renames.get(REGISTER_SUFFIX.sub("", name), REGISTER_SUFFIX.sub("", name))] = name
        self.renames = renames
        self.memo = {}

    def form(self, net):
        net = self.alias.get(net, net)
        if net in ("1'b0", "1'h0"):
            return ZERO
        if net in ("1'b1", "1'h1"):
            return ONE
        if net in self.memo:
            return self.memo[net]
        if net not in self.driver:
            value = frozenset([frozenset(["port " + net])])
        else:
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            if master in self.sequential or master.startswith("RM_"):
                key = REGISTER_SUFFIX.sub("", name) if master in self.sequential else name
                key = self.renames.get(key, key)
                value = frozenset([frozenset([f"{key}/{pin}"])])
            else:
                expression = self.functions[master][pin]
                inputs = {}
                for variable in set(tokens(expression)) - set("!()*+&|^'"):
                    inputs[variable] = self.form(pins[variable]) if variable in pins else ZERO
                value = evaluate(expression, inputs)
        self.memo[net] = value
        return value

    def next_state(self, register):
        master, pins = self.cells[self.registers[register]]
        return self.form(pins["D"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="netlist that the registers are proved against (files.synth)")
    parser.add_argument("final", help="final netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--points", help="the sign-off's points.txt; its undecided registers are proved")
    parser.add_argument("--register", action="append", default=[], help="a register to prove, as named in the RTL")
    parser.add_argument("--against", action="append", default=[],
                        help="with --register: the register of the final netlist to compare with it")
    parser.add_argument("--rename", action="append", default=[], metavar="FINAL=REFERENCE",
                        help="a register of the final netlist that goes by another name in the reference")
    args = parser.parse_args()

    registers = list(args.register)
    if args.points:
        for line in open(args.points):
            found = re.match(r"undecided registers (\S+)", line)
            if found:
                registers.append(found.group(1))
            elif line.strip() and not line.startswith("#"):
                sys.exit(f"prove_points: FAIL unread line in {args.points}: {line.strip()}")
    if not registers:
        sys.exit("prove_points: FAIL no register to prove")
    against = args.against + registers[len(args.against):]

    functions, sequential = read_functions(args.liberty)
    reference = Netlist(args.reference, functions, sequential)
    final = Netlist(args.final, functions, sequential, dict(item.split("=", 1) for item in args.rename))
    failures = 0
    for register, other in zip(registers, against):
        if register not in reference.registers or other not in final.registers:
            print(f"prove_points: FAIL {register} is missing from a netlist")
            failures += 1
            continue
        try:
            left = reference.next_state(register)
            right = final.next_state(other)
        except OverflowError:
            print(f"prove_points: FAIL {register}: a form grew past {SIZE_BOUND} products")
            failures += 1
            continue
        variables = len(set().union(*left, *right)) if left or right else 0
        verdict = "equal" if left == right else "DIFFERENT"
        print(f"prove_points: {register}: {verdict}, {len(left)} and {len(right)} products over {variables} variables")
        if left != right:
            failures += 1
    print(f"prove_points: {len(registers) - failures} of {len(registers)} next states proved equal")
    print("PROVE PASS" if failures == 0 else "PROVE FAIL")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
