#!/usr/bin/env python3
"""Give the change's synthesized netlist the scan chains of the released layout.

The released layout swapped every plain flop for its scan twin after the
floorplan and stitched the chains by location, so the netlist of the changed
RTL has neither. This writes a copy of that netlist in which every flop that
the released layout holds is the same scan cell, with its scan input taken
from the same flop or scan_in port as in the released netlist, and every new
flop is a scan flop appended to the end of the chain that its name selects.
The buffers and inverter pairs of the released chains are not copied: a link
through an odd number of inverters gets one inverter. Each scan_out port is
driven by the last flop of its chain.
"""
import argparse
import collections
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
PLAIN_FLOP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")
SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_\w+$")
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
COPY = re.compile(r"^(.*)_copy\d+$")
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}


class NetlistError(Exception):
    pass


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def cell_name(text):
    return text[1:] if text.startswith("\\") else text


def raw_name(match):
    """The instance name as written, escaped names with their closing space."""
    name = match.group(2)
    return name + " " if name.startswith("\\") else name


def written(net):
    """A net as a connection writes it: an escaped name ends with a space."""
    return net + " " if net.startswith("\\") else net


def instances(text):
    """(master, name, {pin: net}, match) of every instance of a flat netlist."""
    found = []
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout", "reg"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        found.append((master, cell_name(name), pins, match))
    if not found:
        raise NetlistError("no instances found")
    return found


def released_chains(path):
    """{flop: (source, inverted)} and {chain: (last flop, inverted)} of the released netlist."""
    with open(path) as handle:
        cells = instances(handle.read())
    drivers = {}
    masters = {}
    for master, name, raw, _ in cells:
        pins = {pin: net_name(net) for pin, net in raw.items()}
        masters[name] = (master, pins)
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "GCLK") or (master.startswith("fake") and pin in ("rd_out", "rdata_out")):
                drivers[net] = (name, pin)

    def trace(net, origin):
        inverted = False
        for _ in range(64):
            if SCAN_IN.match(net):
                return net, inverted
            if net not in drivers:
                raise NetlistError(f"{origin}: scan path reaches {net}, which no cell drives")
            name, pin = drivers[net]
            master, pins = masters[name]
            if SCAN_FLOP.match(master) and pin == "QN":
                return name, inverted
            if BUFFER.match(master):
                net = pins["A"]
            elif INVERTER.match(master):
                net = pins["A"]
                inverted = not inverted
            else:
                raise NetlistError(f"{origin}: scan path passes {master} {name}")
        raise NetlistError(f"{origin}: scan path longer than 64 cells")

    sources = {}
    for master, name, raw, _ in cells:
        if SCAN_FLOP.match(master):
            sources[name] = (master,) + trace(net_name(raw["SI"]), name)
    ends = {}
    for net in drivers:
        match = re.match(r"^scan_out\[(\d+)\]$", net)
        if match:
            ends[int(match.group(1))] = trace(net, net)
    if not sources or len(ends) == 0:
        raise NetlistError(f"{path}: no scan flops or no scan_out drivers")

    # clock pins under the copies of a clock gate, through the tree's buffers
    copies = {}
    gated = {}
    for master, name, pins in ((master, name, pins) for name, (master, pins) in masters.items()):
        if master.startswith("ICG") and COPY.match(name):
            copies[name] = (master, pins)
    for name, (master, pins) in masters.items():
        for pin in CLOCK_PINS & set(pins):
            net = pins[pin]
            inverted = False
            for _ in range(64):
                if net not in drivers:
                    break
                driver, output = drivers[net]
                driver_master, driver_pins = masters[driver]
                if output == "GCLK":
                    if driver in copies and inverted:
                        raise NetlistError(f"{name}/{pin}: clock tree inverts on the way from {driver}")
                    if driver in copies:
                        gated[(name, pin)] = driver
                    break
                if not (BUFFER.match(driver_master) or INVERTER.match(driver_master)) or output != "Y":
                    break
                inverted ^= bool(INVERTER.match(driver_master))
                net = driver_pins["A"]
    return sources, ends, copies, gated


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("released", help="final netlist of the released layout")
    parser.add_argument("changed", help="synthesized netlist of the changed RTL")
    parser.add_argument("--chain", action="append", default=[], metavar="PATTERN=N",
                        help="new flops whose name matches PATTERN go to the end of chain N")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    rules = []
    for rule in args.chain:
        pattern, _, chain = rule.rpartition("=")
        if not pattern or not chain.isdigit():
            parser.error(f"--chain {rule}: expected PATTERN=N")
        rules.append((pattern, int(chain)))

    try:
        sources, ends, copies, gated = released_chains(args.released)
        with open(args.changed) as handle:
            text = handle.read()
        cells = instances(text)
    except (OSError, NetlistError) as error:
        print(f"eco_netlist: {error}", file=sys.stderr)
        return 1

    outputs = {}
    flops = {}
    for master, name, pins, match in cells:
        if PLAIN_FLOP.match(master):
            flops[name] = (master, pins, match)
            outputs[name] = pins["QN"]
        elif SCAN_FLOP.match(master):
            print(f"eco_netlist: {name} is already a scan flop in {args.changed}", file=sys.stderr)
            return 1
    by_name = {name: (master, pins) for master, name, pins, _ in cells}
    copy_lines = []
    copy_outputs = {}
    for name, (master, _) in sorted(copies.items()):
        original = COPY.match(name).group(1)
        if original not in by_name or not by_name[original][0].startswith("ICG"):
            print(f"eco_netlist: clock gate copy {name} has no original {original} in {args.changed}", file=sys.stderr)
            return 1
        inputs = {pin: net for pin, net in by_name[original][1].items() if pin != "GCLK"}
        copy_outputs[name] = f"\\{name}_gclk"
        connections = ", ".join(f".{pin}({written(net)})" for pin, net in inputs.items())
        copy_lines.append(f"{master} \\{name}  ({connections}, .GCLK({written(copy_outputs[name])}));")
    moved = {}
    for (name, pin), copy in gated.items():
        if name in by_name:
            moved[(name, pin)] = copy_outputs[copy]
    missing = sorted(set(sources) - set(flops))
    if missing:
        print(f"eco_netlist: {len(missing)} released scan flops are not in the changed netlist: {missing[:5]}",
              file=sys.stderr)
        return 1

    appended = collections.defaultdict(list)
    for name in sorted(set(flops) - set(sources)):
        chains = [chain for pattern, chain in rules if fnmatch.fnmatchcase(name, pattern)]
        if not chains:
            print(f"eco_netlist: new flop {name} matches no --chain rule", file=sys.stderr)
            return 1
        if chains[0] not in ends:
            print(f"eco_netlist: new flop {name} goes to chain {chains[0]}, which the released layout lacks",
                  file=sys.stderr)
            return 1
        appended[chains[0]].append(name)

    inverters = []

    def source_net(source, inverted, sink):
        net = source if SCAN_IN.match(source) else outputs[source]
        if not inverted:
            return net
        output = f"eco_scan_{len(inverters)}"
        inverters.append((f"INVx1_ASAP7_75t_R eco_scan_inverter_{len(inverters)} (.A({written(net)}), .Y({output}));", output))
        return output

    links = {}
    for name, (master, source, inverted) in sources.items():
        links[name] = (master, source_net(source, inverted, name))
    last = {}
    for chain, (flop, inverted) in ends.items():
        last[chain] = source_net(flop, inverted, f"scan_out[{chain}]")
    for chain, names in appended.items():
        for name in names:
            plain = PLAIN_FLOP.match(flops[name][0])
            links[name] = (f"SDFHx{plain.group(1)}_ASAP7_75t_{plain.group(2)}", last[chain])
            last[chain] = outputs[name]

    # flop instances in place, then the scan_out drivers
    pieces = []
    at = 0
    rewired = 0
    for master, name, pins, match in cells:
        clocked = {pin: moved.get((name, pin), net) for pin, net in pins.items()}
        if name in links:
            scan_master, scan_input = links[name]
            body = "".join(f"    .{pin}({written(net)}),\n" for pin, net in clocked.items())
            body += f"    .SE({args.scan_enable}),\n    .SI({written(scan_input)})\n"
            pieces.append(text[at:match.start()])
            pieces.append(f"\n  {scan_master} {raw_name(match)} (\n{body}  );")
            at = match.end()
            continue
        if clocked != pins:
            block = match.group(0)
            for pin in pins:
                if clocked[pin] != pins[pin]:
                    block, count = re.subn(rf"\.{pin}\s*\(\s*{re.escape(written(pins[pin]).strip())}\s*\)",
                                          lambda _: f".{pin}({written(clocked[pin])})", block)
                    if count != 1:
                        print(f"eco_netlist: clock pin {pin} of {name} not found once", file=sys.stderr)
                        return 1
            pieces.append(text[at:match.start()])
            pieces.append(block)
            at = match.end()
            continue
        out = net_name(pins.get("Y", ""))
        port = re.match(r"^scan_out\[(\d+)\]$", out)
        if port and int(port.group(1)) in last:
            if set(pins) != {"A", "Y"}:
                print(f"eco_netlist: {name} drives {out} but is no buffer", file=sys.stderr)
                return 1
            pieces.append(text[at:match.start()])
            pieces.append(f"\n  {master} {raw_name(match)} (\n    .Y({out}),\n    .A({written(last[int(port.group(1))])})\n  );")
            at = match.end()
            rewired += 1
    pieces.append(text[at:])
    result = "".join(pieces)
    if rewired != len(ends):
        print(f"eco_netlist: {rewired} scan_out drivers found in {args.changed}, {len(ends)} expected",
              file=sys.stderr)
        return 1
    declarations = "".join(f"  wire {output};\n" for _, output in inverters)
    declarations += "".join(f"  wire {written(output)};\n" for output in copy_outputs.values())
    added = [line for line, _ in inverters] + copy_lines
    if added:
        first_wire = result.index("\n  wire ") + 1
        result = result[:first_wire] + declarations + result[first_wire:]
        end = result.rindex("endmodule")
        result = result[:end] + "".join(f"  {line}\n" for line in added) + result[end:]
    with open(args.output, "w") as handle:
        handle.write(result)
    print(f"eco_netlist: {len(sources)} released scan flops kept in place, "
          f"{sum(len(names) for names in appended.values())} new flops appended "
          f"({', '.join(f'chain {chain}: {len(names)}' for chain, names in sorted(appended.items())) or 'none'}), "
          f"{len(inverters)} inverters for odd links, {rewired} scan_out ports, "
          f"{len(copy_lines)} clock gate copies with {len(moved)} clock pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
