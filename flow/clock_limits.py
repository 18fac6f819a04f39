#!/usr/bin/env python3
"""Judge the clock report against the specification's insertion delay and skew."""
import argparse
import re
import sys

SECTIONS = [(mode, corner) for mode in ("full", "lite") for corner in ("slow", "fast")]
CLOCKS = ("core_clk", "fab_clk")
FLOW_COLUMNS = ["clock", "sinks", "count", "earliest_ps", "latest_ps", "skew_ps"]
SIGNOFF_COLUMNS = FLOW_COLUMNS + ["signoff_earliest_ps", "signoff_latest_ps", "signoff_skew_ps"]
NUMBER = re.compile(r"-?\d+(\.\d+)?")


def pending_keys(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def read_report(path):
    sections = {}
    current = None
    columns = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            title = re.match(r"^\S+, vrx_(\w+), (\w+) corner, [\w ]+$", line)
            if title:
                current = {"note": None, "signoff": None, "rows": {}}
                sections[(title.group(1), title.group(2))] = current
                columns = None
                continue
            if line.startswith("sign-off parasitics:"):
                if current is None:
                    raise ValueError(f"line {number}: sign-off parasitics without a section title")
                current["note"] = line.split(":", 1)[1].strip()
                continue
            if line.split()[:2] == ["clock", "sinks"]:
                if current is None:
                    raise ValueError(f"line {number}: table without a section title")
                if line.split() not in (FLOW_COLUMNS, SIGNOFF_COLUMNS):
                    raise ValueError(f"line {number}: cannot read the columns '{line}'")
                columns = line.split()
                current["signoff"] = columns == SIGNOFF_COLUMNS
                continue
            if columns:
                if not line.strip():
                    columns = None
                    continue
                words = line.split()
                if len(words) != len(columns) or not words[2].isdigit() \
                        or not all(NUMBER.fullmatch(word) for word in words[3:]):
                    raise ValueError(f"line {number}: cannot read '{line}'")
                current["rows"][(words[0], words[1])] = [float(word) for word in words[3:]]
    return sections


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--insertion", type=float, required=True, help="limit in ps")
    parser.add_argument("--skew", type=float, required=True, help="limit in ps")
    parser.add_argument("--signoff", choices=("expected", "none"), required=True,
                        help="whether the report must hold figures on the sign-off parasitics")
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()
    try:
        sections = read_report(args.report)
        pending = pending_keys(args.pending)
    except (OSError, ValueError) as error:
        print(f"CLOCK ERROR {error}")
        return 1

    for mode, corner in SECTIONS:
        section = sections.get((mode, corner))
        if section is None:
            print(f"CLOCK ERROR no section for {mode} at the {corner} corner")
            return 1
        if section["signoff"] is None:
            print(f"CLOCK ERROR no table for {mode} at the {corner} corner")
            return 1
        named = section["note"] is not None and not section["note"].startswith("not available")
        if not section["signoff"] and (args.signoff == "expected" or named):
            print(f"CLOCK ERROR no sign-off column for {mode} at the {corner} corner, where the sign-off parasitics "
                  f"were expected")
            return 1
        if section["signoff"] and args.signoff == "none":
            print(f"CLOCK ERROR a sign-off column for {mode} at the {corner} corner, where no sign-off run was expected")
            return 1

    # a report from before the sign-off column, such as the older cases, has no note
    if args.signoff == "none":
        notes = sorted({sections[section]["note"] or "not available" for section in SECTIONS})
        for note in notes:
            print(f"CLOCK NOTE sign-off parasitics {note}: the flow's extraction alone is judged")

    failed = 0
    opened = 0
    for mode, corner in SECTIONS:
        rows = sections[(mode, corner)]["rows"]
        for clock in CLOCKS:
            if (clock, "all") not in rows:
                print(f"CLOCK ERROR no row for {clock} in {mode} at the {corner} corner")
                return 1
            figures = rows[(clock, "all")]
            for name, column, limit in (("insertion", 1, args.insertion), ("skew", 2, args.skew)):
                flow = figures[column]
                figure = flow
                source = "flow's extraction"
                if args.signoff == "expected":
                    signoff = figures[column + 3]
                    figure = max(flow, signoff)
                    source = f"flow {flow:.1f} ps, sign-off {signoff:.1f} ps"
                key = f"{clock}_{name}"
                verdict = "PASS" if figure <= limit else ("OPEN" if key in pending else "FAIL")
                print(f"CLOCK {verdict} {clock} {name} {mode} {corner}: {figure:.1f} ps, limit {limit:.0f} ps ({source})")
                failed += verdict == "FAIL"
                opened += verdict == "OPEN"
    judged = "the worse of the flow's extraction and the sign-off parasitics" if args.signoff == "expected" \
        else "the flow's extraction alone"
    print(f"CLOCK {'FAIL' if failed else 'PASS'}: {failed} over their limits, {opened} pending, on {judged}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
