#!/usr/bin/env python3
import argparse
import re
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


def merge_gate_copies(body):
    """Fold each clock gate copy (NAME_copyN) back into its gate. A copy is taken only
    where its clock, enable and test enable come from the gate's own drivers through
    buffers and inverter pairs; its gated clock net then becomes the gate's."""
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

    copies = sorted(name for name in cells if re.search(r"_copy\d+$", name) and cells[name][0].startswith("ICG"))
    renames = {}
    removed = []
    for name in copies:
        gate = re.sub(r"_copy\d+$", "", name)
        if gate not in cells:
            fail(f"clock gate copy {name} has no gate {gate}")
        for pin in ("CLK", "ENA", "SE"):
            if root(cells[name][1].get(pin)) != root(cells[gate][1].get(pin)):
                fail(f"clock gate copy {name} differs from {gate} at pin {pin}")
        renames[cells[name][1]["GCLK"]] = cells[gate][1]["GCLK"]
        removed.append(cells[name][2])
    for match in sorted(removed, key=lambda each: each.start(), reverse=True):
        body = body[:match.start()] + body[match.end():]
    for old, new in renames.items():
        token = re.escape(old) + (r"(?=\s)" if old.startswith("\\") else r"\b")
        body = re.sub(rf"^\s*wire\s+{token}\s*;\n", "", body, flags=re.M)
        body = re.sub(token, lambda _: new, body)
    print(f"equiv_netlist: {len(copies)} clock gate copies folded into their gates")
    return body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--swap-pins", nargs=3, metavar=("INSTANCE", "PIN", "PIN"))
    parser.add_argument("--merge-gate-copies", action="store_true")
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
        body = merge_gate_copies(body)
    if args.swap_pins:
        body = swap_pins(body, *args.swap_pins)

    with open(args.output, "w") as result:
        result.write(text[:start] + body + text[end:])


if __name__ == "__main__":
    main()
