#!/usr/bin/env python3
"""Compare two Liberty timing models of the block, as written for two modes at one corner.

Prints whether they hold the same pins, arcs and values, and the largest
difference between values at the same place. Exit status 1 on a file that
cannot be read or holds no cell; a difference is reported, not failed.
"""
import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?")


def shape(path):
    """(lines with numbers replaced, numbers) of a model, its library name left out."""
    lines, numbers = [], []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("library") or line.startswith("/*") or line.startswith("date"):
                continue
            numbers.extend(float(value) for value in NUMBER.findall(line))
            lines.append(NUMBER.sub("#", line))
    if not any(line.startswith("cell") for line in lines):
        raise ValueError(f"{path}: no cell")
    return lines, numbers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--label", required=True)
    args = parser.parse_args()
    try:
        first_lines, first_numbers = shape(args.first)
        second_lines, second_numbers = shape(args.second)
    except (OSError, ValueError) as error:
        print(f"liberty_compare: {error}", file=sys.stderr)
        return 1
    if first_lines != second_lines:
        changed = sum(1 for one, other in zip(first_lines, second_lines) if one != other)
        changed += abs(len(first_lines) - len(second_lines))
        print(f"hand-off: {args.label}: the models differ in {changed} lines of pins, arcs or tables")
        return 0
    largest = max((abs(one - other) for one, other in zip(first_numbers, second_numbers)), default=0.0)
    differing = sum(1 for one, other in zip(first_numbers, second_numbers) if one != other)
    if differing == 0:
        print(f"hand-off: {args.label}: the models are the same in every pin, arc and value")
    else:
        print(f"hand-off: {args.label}: same pins and arcs, {differing} of {len(first_numbers)} values differ, "
              f"by at most {largest:g} in the models' units")
    return 0


if __name__ == "__main__":
    sys.exit(main())
