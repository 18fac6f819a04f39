#!/usr/bin/env python3
"""Judge the clock report against the specification's insertion delay and skew.

Reads the report of `make clock-report` (one section for each mode and corner)
and checks, for core_clk and fab_clk in every section, the latest arrival of
all sinks against the insertion limit and their spread against the skew limit.
A figure over its limit fails unless its key (CLOCK_insertion or CLOCK_skew)
stands in the pending list. A missing file, section or row, or a line that
cannot be read, fails too.
"""
import argparse
import re
import sys

SECTIONS = [(mode, corner) for mode in ("full", "lite") for corner in ("slow", "fast")]
CLOCKS = ("core_clk", "fab_clk")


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
    in_table = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            title = re.match(r"^\S+, vrx_(\w+), (\w+) corner, [\w ]+$", line)
            if title:
                current = (title.group(1), title.group(2))
                sections[current] = {}
                in_table = False
                continue
            if line.startswith("clock      sinks"):
                if current is None:
                    raise ValueError(f"line {number}: table without a section title")
                in_table = True
                continue
            if in_table:
                if not line.strip():
                    in_table = False
                    continue
                row = re.match(r"^(\w+)\s+(\w+)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)$", line)
                if not row:
                    raise ValueError(f"line {number}: cannot read '{line}'")
                clock, kind = row.group(1), row.group(2)
                sections[current][(clock, kind)] = (float(row.group(5)), float(row.group(6)))
    return sections


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--insertion", type=float, required=True, help="limit in ps")
    parser.add_argument("--skew", type=float, required=True, help="limit in ps")
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()
    try:
        sections = read_report(args.report)
        pending = pending_keys(args.pending)
    except (OSError, ValueError) as error:
        print(f"CLOCK ERROR {error}")
        return 1
    failed = 0
    opened = 0
    for section in SECTIONS:
        if section not in sections:
            print(f"CLOCK ERROR no section for {section[0]} at the {section[1]} corner")
            return 1
        for clock in CLOCKS:
            if (clock, "all") not in sections[section]:
                print(f"CLOCK ERROR no row for {clock} in {section[0]} at the {section[1]} corner")
                return 1
            latest, skew = sections[section][(clock, "all")]
            for name, figure, limit in (("insertion", latest, args.insertion), ("skew", skew, args.skew)):
                met = figure <= limit
                key = f"{clock}_{name}"
                verdict = "PASS" if met else ("OPEN" if key in pending else "FAIL")
                print(f"CLOCK {verdict} {clock} {name} {section[0]} {section[1]}: {figure:.1f} ps, limit {limit:.0f} ps")
                failed += verdict == "FAIL"
                opened += verdict == "OPEN"
    print(f"CLOCK {'FAIL' if failed else 'PASS'}: {failed} over their limits, {opened} pending")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
