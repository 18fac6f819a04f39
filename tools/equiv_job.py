#!/usr/bin/env python3
import argparse
import json
import sys


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write(args):
    constants = ", ".join(f"{name}: {value}" for name, value in
                          (pair.split("=") for pair in args.constant))
    lines = [
        "input_paths:",
        f"  - ['{args.reference}', '{args.reference}.boxes']",
        f"  - ['{args.netlist}', '{args.reference}.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]

    # several unrelated clocks
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append(f"constants: {{{constants}}}")
    lines += [
        f"hints: {quoted(args.hints)}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        f"report_json: '{args.report}'",
        f"log_file: '{args.log}'",
    ]
    with open(args.job, "w") as job:
        job.write("\n".join(lines) + "\n")


def judge(args):
    try:
        with open(args.report) as report:
            result = json.load(report)
        verdict = result["verdict"]
        code = result["exit_code"]
        claim = result.get("claim") or result.get("why", "")
    except (OSError, ValueError, KeyError) as error:
        print(f"equivalence: FAIL, no report ({error})")
        return 1

    print(f"equivalence: {verdict}, exit {args.status}: {claim}")
    if args.status != args.expect or code != args.expect:
        print(f"equivalence: FAIL, exit {args.status} where {args.expect} is required")
        return 1
    if args.expect == 0 and verdict != "EQUIVALENT":
        return 1
    if args.expect == 1 and verdict != "NOT-EQUIVALENT":
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    job = commands.add_parser("write")
    job.add_argument("--job", required=True)
    job.add_argument("--top", required=True)
    job.add_argument("--reference", required=True)
    job.add_argument("--netlist", required=True)
    job.add_argument("--lib", nargs="+", required=True)
    job.add_argument("--clock", nargs="+", required=True)
    job.add_argument("--constant", nargs="*", default=[])
    job.add_argument("--hints", nargs="*", default=[])
    job.add_argument("--threads", type=int, default=8)
    job.add_argument("--wall", type=int, required=True)
    job.add_argument("--report", required=True)
    job.add_argument("--log", required=True)

    verdict = commands.add_parser("judge")
    verdict.add_argument("--report", required=True)
    verdict.add_argument("--status", type=int, required=True)
    verdict.add_argument("--expect", type=int, default=0, choices=[0, 1])

    args = parser.parse_args()
    if args.command == "write":
        write(args)
        return 0
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
