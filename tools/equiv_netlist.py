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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--swap-pins", nargs=3, metavar=("INSTANCE", "PIN", "PIN"))
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    start, end = find_module(text, args.top)
    body = text[start:end]
    for port in args.remove_port:
        body = remove_port(body, port)
    if args.swap_pins:
        body = swap_pins(body, *args.swap_pins)

    with open(args.output, "w") as result:
        result.write(text[:start] + body + text[end:])


if __name__ == "__main__":
    main()
