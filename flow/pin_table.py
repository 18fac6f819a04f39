#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
import textwrap

EDGE_ORDER = ["north", "south", "west", "east"]
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feed"}


def fail(message):
    print(f"pin_table: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    try:
        with open(path, "rb") as handle:
            data = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return data.decode("ascii", errors="replace"), hashlib.sha256(data).hexdigest()


def parse_ports(name, body):
    # a pin without "+ PORT" holds one port in its own statement
    parts = re.split(r"\+\s*PORT\b", body)
    if len(parts) > 1:
        parts = parts[1:]
    ports = []
    for part in parts:
        shapes = re.findall(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", part)
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", part)
        if not shapes or not place:
            fail(f"pin {name} has a port without a layer shape or a placement")
        if len(shapes) != len(re.findall(r"\+\s*LAYER\b", part)):
            fail(f"pin {name} has a layer shape that cannot be read")
        if re.search(r"\+\s*(?:POLYGON|VIA)\b", part):
            fail(f"pin {name} has a polygon or via shape, which is not handled")
        if place.group(3) != "N":
            fail(f"pin {name} is placed in orientation {place.group(3)}, which is not handled")
        x = int(place.group(1))
        y = int(place.group(2))
        for layer, x1, y1, x2, y2 in shapes:
            ports.append((layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
    return ports


def parse(text):
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        fail("no UNITS DISTANCE MICRONS statement")
    die = re.search(r"^\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not die:
        fail("no rectangular DIEAREA statement")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if not design:
        fail("no DESIGN statement")
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END\s+PINS\b", text, re.M | re.S)
    if not section:
        fail("no PINS section")

    pins = []
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r"-\s+(\S+)\s+\+\s*NET\s+(\S+)(.*)$", statement, re.S)
        if not head:
            fail(f"cannot read the pin statement '{statement[:60]}'")
        name = head.group(1)
        body = head.group(3)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", body)
        if not direction or direction.group(1) not in DIRECTIONS:
            fail(f"pin {name} has no known direction")
        use = re.search(r"\+\s*USE\s+(\w+)", body)
        pins.append({
            "name": name,
            "direction": DIRECTIONS[direction.group(1)],
            "use": use.group(1) if use else "SIGNAL",
            "special": re.search(r"\+\s*SPECIAL\b", body) is not None,
            "shapes": parse_ports(name, body),
        })
    if len(pins) != int(section.group(1)):
        fail(f"the PINS section announces {section.group(1)} pins and holds {len(pins)}")
    box = [int(value) for value in die.groups()]
    return design.group(1), int(units.group(1)), box, pins


def edge_of(name, shape, box):
    _, x1, y1, x2, y2 = shape
    touched = []
    if x1 <= box[0]:
        touched.append("west")
    if x2 >= box[2]:
        touched.append("east")
    if y1 <= box[1]:
        touched.append("south")
    if y2 >= box[3]:
        touched.append("north")
    if len(touched) != 1:
        fail(f"pin {name} touches {len(touched)} edges of the die")
    return touched[0]


def microns(value, units):
    return f"{value / units:.3f}"


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def steps(values):
    ordered = sorted(set(values))
    found = sorted({b - a for a, b in zip(ordered, ordered[1:])})
    return found


def main():
    parser = argparse.ArgumentParser(description="Write the pin list of a routed block from its DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--run", required=True, help="run that made the layout, named in the output")
    parser.add_argument("--title", help="title of the list, the design's name and 'pin list' if left out")
    parser.add_argument("--output", "-o", help="output file, standard output if left out")
    args = parser.parse_args()

    text, digest = read_def(args.def_file)
    design, units, box, pins = parse(text)

    signal_rows = []
    layer_shapes = {}
    for pin in pins:
        if pin["special"]:
            continue
        if len(pin["shapes"]) != 1:
            fail(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes, one is handled")
        shape = pin["shapes"][0]
        layer, x1, y1, x2, y2 = shape
        edge = edge_of(pin["name"], shape, box)
        along = (x1 + x2) / 2 if edge in ("north", "south") else (y1 + y2) / 2
        layer_shapes.setdefault(layer, set()).add((x2 - x1, y2 - y1))
        signal_rows.append((EDGE_ORDER.index(edge), along, pin["name"], pin["direction"], edge, layer,
                            microns((x1 + x2) / 2, units), microns((y1 + y2) / 2, units)))
    if not signal_rows:
        fail("the DEF has no signal pins")
    signal_rows.sort()

    supply_rows = []
    for pin in pins:
        if not pin["special"]:
            continue
        for layer in sorted({shape[0] for shape in pin["shapes"]}):
            shapes = [shape for shape in pin["shapes"] if shape[0] == layer]
            widths = sorted({shape[3] - shape[1] for shape in shapes})
            pitches = steps(shape[1] for shape in shapes)
            supply_rows.append((
                pin["name"], pin["use"].lower(), layer, len(shapes),
                ", ".join(microns(width, units) for width in widths),
                ", ".join(microns(pitch, units) for pitch in pitches[:3]) + (" and more" if len(pitches) > 3 else ""),
                f"{microns(min(s[1] for s in shapes), units)} to {microns(max(s[3] for s in shapes), units)}",
                f"{microns(min(s[2] for s in shapes), units)} to {microns(max(s[4] for s in shapes), units)}",
            ))

    title = args.title or f"{design} pin list"
    lines = [
        f".. generated by flow/pin_table.py from the DEF of run {args.run}; regenerate it, do not edit it",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        *textwrap.wrap(
            f"This list holds every pin of ``{design}`` as it is placed in the layout of run {args.run}, read "
            f"from ``{args.def_file}`` (SHA-256 ``{digest}``). Positions are in um from the lower left corner "
            f"of the die, which is also the origin of the LEF abstract. The die is "
            f"{microns(box[2] - box[0], units)} x {microns(box[3] - box[1], units)} um.", 79),
        "",
        "Supply pins",
        "===========",
        "",
    ]
    lines += simple_table(["Pin", "Use", "Layer", "Shapes", "Width (um)", "Pitch (um)", "x (um)", "y (um)"],
                          supply_rows)
    lines += [
        "",
        "Signal pins",
        "===========",
        "",
        *textwrap.wrap(
            "Each signal pin is one rectangle on the die edge. The rectangle of each layer is given below, and "
            "the table gives its centre, ordered by edge and by position along the edge.", 79),
        "",
    ]
    shape_rows = []
    for layer in sorted(layer_shapes):
        for width, height in sorted(layer_shapes[layer]):
            shape_rows.append((layer, microns(width, units), microns(height, units)))
    lines += simple_table(["Layer", "Width in x (um)", "Height in y (um)"], shape_rows)
    lines.append("")
    lines += simple_table(["Pin", "Direction", "Edge", "Layer", "x (um)", "y (um)"],
                          [row[2:] for row in signal_rows])
    output = "\n".join(lines) + "\n"

    if args.output:
        with open(args.output, "w") as handle:
            handle.write(output)
    else:
        sys.stdout.write(output)


if __name__ == "__main__":
    main()
