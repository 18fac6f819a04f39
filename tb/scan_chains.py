#!/usr/bin/env python3
"""Trace the scan chains of the routed netlist for the scan shift simulation.

Follows each chain from scan_in[i] through the SI and QN pins of its scan flops
and the buffers and inverters on its nets to scan_out[i], and writes the
length and the polarity of every chain as a generated include file for the
shift bench, with the flops of each chain in order as a list. Anything that
cannot be read or traced stops it with exit status 1.
"""

import argparse
import re
import sys

CHAINS = 16
TOKEN = re.compile(r"\\\S+|\[\s*\d+\s*\]|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[.(){},]")
INSTANCE = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
ASSIGN = re.compile(r"assign\s+(\S+(?:\s*\[\s*\d+\s*\])?)\s*=\s*(\S+(?:\s*\[\s*\d+\s*\])?)\s*$", re.S)
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"(CK)?INV\w*_ASAP7_75t_(R|L|SL)$")
OUTPUTS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK"}
SCAN_FLOP = re.compile(r"SDFH\w*_ASAP7_75t_(R|L|SL)$")


def fail(message):
    print(f"scan_chains: {message}", file=sys.stderr)
    sys.exit(1)


def net_name(text):
    text = re.sub(r"\s+", "", text)
    return text[1:] if text.startswith("\\") else text


def parse_pins(body, where):
    tokens = TOKEN.findall(body)
    if TOKEN.sub("", body).strip():
        fail(f"cannot parse the connections of {where}")
    pins = {}
    position = 0
    while position < len(tokens):
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != "." or tokens[position + 2:position + 3] != ["("] or ")" not in tokens[position:]:
            fail(f"cannot parse the connections of {where}")
        pin = tokens[position + 1]
        end = tokens.index(")", position + 3)
        expression = tokens[position + 3:end]
        if len(expression) == 1 or (len(expression) == 2 and expression[1].startswith("[")):
            pins[pin] = net_name("".join(expression))
        else:
            pins[pin] = None
        position = end + 1
    return pins


def parse(path, top):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    match = re.search(rf"\bmodule\s+{top}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        fail(f"no module {top} in {path}")
    statements = match.group(1).split(";")
    instances = {}
    assigns = []
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire|supply0|supply1)\b", statement):
            continue
        if statement.startswith("assign"):
            found = ASSIGN.match(statement)
            if not found:
                fail(f"cannot parse: {statement[:80]}")
            assigns.append((net_name(found.group(1)), net_name(found.group(2))))
            continue
        found = INSTANCE.match(statement)
        if not found:
            fail(f"cannot parse: {statement[:80]}")
        name = net_name(found.group(2))
        if name in instances:
            fail(f"instance {name} appears twice")
        instances[name] = (net_name(found.group(1)), parse_pins(found.group(3), name))
    return instances, assigns


def build_loads(instances, assigns):
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net is not None:
                loads.setdefault(net, []).append((name, cell, pin))
    for target, source in assigns:
        loads.setdefault(source, []).append((target, "assign", None))
    return loads


def next_stage(net, chain, loads, instances):
    """Follow one chain net through buffers and inverters to the next SI pin or to scan_out."""
    targets = []
    others = set()
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        found = re.fullmatch(r"scan_out\[(\d+)\]", current)
        if found:
            if int(found.group(1)) != chain:
                fail(f"chain {chain} reaches {current}")
            targets.append(("port", current, inversions))
        for name, cell, pin in loads.get(current, []):
            if cell == "assign":
                pending.append((name, inversions))
            elif SCAN_FLOP.match(cell) and pin == "SI":
                targets.append(("flop", name, inversions))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                output = instances[name][1].get("Y")
                if output is None:
                    fail(f"{cell} {name} has no output net")
                pending.append((output, inversions + (1 if INVERTER.match(cell) else 0)))
            elif pin not in OUTPUTS:
                others.add(f"{cell} {name} pin {pin}")
    if len(targets) > 1:
        fail(f"chain {chain} forks at net {net}: " + ", ".join(t[1] for t in targets))
    if not targets:
        detail = ", ".join(sorted(others)[:5]) or "no loads"
        fail(f"chain {chain} breaks at net {net}: no SI pin or scan_out[{chain}] beyond it ({detail})")
    return targets[0]


def trace(instances, assigns):
    loads = build_loads(instances, assigns)
    flops = {name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)}
    chained = {}
    chains = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        if net not in loads:
            fail(f"scan_in[{chain}] drives nothing")
        order = []
        inversions = 0
        while True:
            kind, name, stage_inversions = next_stage(net, chain, loads, instances)
            inversions += stage_inversions
            if kind == "port":
                break
            if name in chained:
                fail(f"chain {chain} loops or joins chain {chained[name][0]} at {name}")
            chained[name] = (chain, len(order))
            order.append(name)
            inversions += 1
            net = instances[name][1].get("QN")
            if net is None:
                fail(f"scan flop {name} has no QN net")
        if not order:
            fail(f"chain {chain} holds no flop")
        chains.append((order, inversions % 2))
    missing = sorted(flops - set(chained))
    if missing:
        fail(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="vrx_top")
    parser.add_argument("--header", required=True)
    parser.add_argument("--list", required=True)
    arguments = parser.parse_args()

    instances, assigns = parse(arguments.netlist, arguments.top)
    nets = {net for _, pins in instances.values() for net in pins.values() if net}
    for port in ("scan_in", "scan_out"):
        count = sum(1 for net in nets if re.fullmatch(rf"{port}\[\d+\]", net))
        if count != CHAINS:
            fail(f"expected {CHAINS} chains, found {count} {port} nets")
    chains = trace(instances, assigns)

    lengths = ", ".join(str(len(order)) for order, _ in chains)
    inverts = ", ".join(f"1'b{invert}" for _, invert in chains)
    with open(arguments.header, "w") as handle:
        handle.write(f"// generated by tb/scan_chains.py from {arguments.netlist}\n")
        handle.write(f"localparam int SCAN_CHAINS = {CHAINS};\n")
        handle.write(f"localparam int SCAN_LENGTH_MAX = {max(len(order) for order, _ in chains)};\n")
        handle.write(f"localparam int SCAN_LENGTH [SCAN_CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit SCAN_INVERT [SCAN_CHAINS] = '{{{inverts}}};\n")
    with open(arguments.list, "w") as handle:
        for chain, (order, invert) in enumerate(chains):
            handle.write(f"chain {chain} length {len(order)} inverted {invert}\n")
            for position, name in enumerate(order):
                handle.write(f"  {position} {name}\n")
    for chain, (order, invert) in enumerate(chains):
        print(f"chain {chain:2d}: {len(order)} flops, output {'inverted' if invert else 'true'}")


if __name__ == "__main__":
    main()
