#!/usr/bin/env python3
import argparse
import gzip
import re
import subprocess
import sys


def fail(message):
    sys.exit(f"equiv_netlist: {message}")


def find_module(text, top):
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        fail(f"no module {top}")
    end = text.find("\nendmodule", start.end())
    if end < 0:
        fail(f"module {top} has no end")
    return start.start(), end


def remove_port(body, port):
    header_end = body.find(");")
    header = body[:header_end]
    names = re.findall(r"[\w$\\\[\]\.]+", header[header.find("(") + 1:])
    if port not in names:
        fail(f"no port {port} in the module header")
    kept = [name for name in names if name != port]
    opening = header[:header.find("(") + 1]
    header = opening + ",\n    ".join(kept)

    # the port becomes a wire, so its drivers stay in the netlist
    declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
    rest, count = declaration.subn(rf"\1wire\2{port};", body[header_end:])
    if count != 1:
        fail(f"{count} output declarations of {port}")
    return header + rest


def swap_pins(body, instance, first, second):
    escaped = re.escape(instance)
    cell = re.compile(rf"^\s*\w+\s+(?:\\{escaped}\s|{escaped}\b)\s*\((.*?)\);", re.M | re.S)
    match = cell.search(body)
    if not match:
        fail(f"no instance {instance}")
    pins = match.group(1)
    nets = {}
    for pin in (first, second):
        found = re.findall(rf"\.{pin}\s*\(([^()]*)\)", pins)
        if len(found) != 1:
            fail(f"instance {instance} has {len(found)} pins {pin}")
        nets[pin] = found[0]
    swapped = re.sub(rf"\.({first}|{second})\s*\(([^()]*)\)",
                     lambda pin: f".{pin.group(1)}({nets[second if pin.group(1) == first else first]})",
                     pins)
    if swapped == pins:
        fail(f"pins {first} and {second} of {instance} carry one net")
    return body[:match.start(1)] + swapped + body[match.end(1):]


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")


def instances(body):
    found = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("module", "wire", "input", "output", "assign"):
            continue
        found[name.lstrip("\\")] = (cell, dict(PIN.findall(pins)), match)
    return found


def read_functions(paths):
    """Output pin and Boolean function of each single-output combinational cell."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            text = library.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            end = text.find("\n  cell (", cell.end())
            block = text[cell.end():end if end > 0 else len(text)]
            outputs = re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*output\s*;[^{}]*?"
                                 r"\bfunction\s*:\s*\"([^\"]+)\"", block)
            sequential = re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", block)
            if len(outputs) == 1 and not sequential:
                functions[cell.group(1)] = parse_function(outputs[0][1])
    if not functions:
        fail("no cell functions read from the Liberty files")
    return functions


def parse_function(function):
    """Liberty's ! * + and parentheses, as an SMT-LIB term with the pins as {names}."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01!*+()]", function)
    if "".join(tokens) != re.sub(r"\s", "", function):
        fail(f"cannot read the cell function {function}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        terms = [product()]
        while peek() == "+":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    def product():
        factors = [factor()]
        while peek() == "*":
            take()
            factors.append(factor())
        return factors[0] if len(factors) == 1 else f"(and {' '.join(factors)})"

    def factor():
        token = take()
        if token == "!":
            return f"(not {factor()})"
        if token in ("0", "1"):
            return "true" if token == "1" else "false"
        if token == "(":
            inner = expression()
            if take() != ")":
                fail(f"unbalanced cell function {function}")
            return inner
        return "{" + token + "}"

    term = expression()
    if peek() is not None:
        fail(f"cannot read the cell function {function}")
    return term


def merge_gate_copies(body, functions):
    """Fold each clock gate copy (NAME_copyN) back into its gate. A copy is taken only
    where its clock and test enable come from the gate's own drivers through buffers and
    inverter pairs, and its enable does so too or computes the same function of the same
    nets through at most a few gates, which repair may have rebuilt for one copy alone;
    its gated clock net then becomes the gate's."""
    cells = instances(body)
    drivers = {}
    for name, (cell, pins, _) in cells.items():
        for pin in ("Y", "GCLK"):
            if pins.get(pin):
                drivers[pins[pin]] = (cell, pins)

    def root(net):
        inverted = 0
        for _ in range(256):
            if net not in drivers:
                return net, inverted
            cell, pins = drivers[net]
            if re.match(r"(BUF|HB)", cell):
                net = pins.get("A")
            elif re.match(r"(CK)?INV", cell):
                net = pins.get("A")
                inverted ^= 1
            else:
                return net, inverted
        fail(f"no driver found for {net} within 256 stages")

    def same_function(first, second):
        """Proves with z3 that two nets compute one function of the cells' inputs that
        have no Liberty function (registers, ports, macros), through any depth."""
        names = {}
        lines = []

        def term(net):
            net, inverted = root(net)
            if net not in names:
                symbol = f"n{len(names)}"
                names[net] = symbol
                cell, pins = drivers.get(net, (None, None))
                if cell in functions:
                    body = functions[cell]
                    inputs = {pin: term(pins[pin]) for pin in set(re.findall(r"\{(\w+)\}", body))}
                    lines.append(f"(define-fun {symbol} () Bool {body.format(**inputs)})")
                else:
                    lines.append(f"(declare-const {symbol} Bool)")
            return f"(not {names[net]})" if inverted else names[net]

        ours, theirs = term(first), term(second)
        query = "\n".join(lines + [f"(assert (distinct {ours} {theirs}))", "(check-sat)"])
        try:
            answer = subprocess.run(["z3", "-in", "-T:60"], input=query, capture_output=True, text=True).stdout.strip()
        except OSError as error:
            fail(f"z3 cannot run ({error})")
        if answer not in ("sat", "unsat"):
            fail(f"z3 gave no answer ({answer[:80]}) on the enables of a clock gate and its copy")
        return answer == "unsat"

    copies = sorted(name for name in cells if re.search(r"_copy\d+$", name) and cells[name][0].startswith("ICG"))
    renames = {}
    removed = []
    rebuilt = 0
    for name in copies:
        gate = re.sub(r"_copy\d+$", "", name)
        if gate not in cells:
            fail(f"clock gate copy {name} has no gate {gate}")
        for pin in ("CLK", "ENA", "SE"):
            ours, theirs = cells[name][1].get(pin), cells[gate][1].get(pin)
            if root(ours) == root(theirs):
                continue
            if pin == "ENA" and same_function(ours, theirs):
                rebuilt += 1
                continue
            fail(f"clock gate copy {name} differs from {gate} at pin {pin}")
        renames[cells[name][1]["GCLK"]] = cells[gate][1]["GCLK"]
        removed.append(cells[name][2])
    for match in sorted(removed, key=lambda each: each.start(), reverse=True):
        body = body[:match.start()] + body[match.end():]
    for old, new in renames.items():
        token = re.escape(old) + (r"(?=\s)" if old.startswith("\\") else r"\b")
        body = re.sub(rf"^\s*wire\s+{token}\s*;\n", "", body, flags=re.M)
        body = re.sub(token, lambda _: new, body)
    print(f"equiv_netlist: {len(copies)} clock gate copies folded into their gates, {rebuilt} of them with "
          "an enable that repair rebuilt and that computes the gate's")
    return body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--swap-pins", nargs=3, metavar=("INSTANCE", "PIN", "PIN"))
    parser.add_argument("--merge-gate-copies", action="store_true")
    parser.add_argument("--liberty", action="append", default=[], help="cell functions for --merge-gate-copies")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    start, end = find_module(text, args.top)
    body = text[start:end]
    for port in args.remove_port:
        body = remove_port(body, port)
    if args.merge_gate_copies:
        body = merge_gate_copies(body, read_functions(args.liberty))
    if args.swap_pins:
        body = swap_pins(body, *args.swap_pins)

    with open(args.output, "w") as result:
        result.write(text[:start] + body + text[end:])


if __name__ == "__main__":
    main()
