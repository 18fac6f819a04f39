#!/usr/bin/env python3
"""Write a short excerpt of one mode's timing reports for the repository.

A missing report or section, or a row that cannot be read, stops it with exit
status 1.
"""
import argparse
import json
import os
import re
import subprocess
import sys

KINDS = ["setup", "output_setup", "recovery", "hold", "output_hold", "removal"]
SIGNOFF_CORNERS = {"slow": "SS", "fast": "FF"}


class ReportError(Exception):
    pass


def sections(path):
    """Header lines, then each '== title' section as its list of lines."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    header, found, title = [], {}, None
    for line in lines:
        if line.startswith("== "):
            title = line[3:].strip()
            found[title] = []
        elif title is None:
            header.append(line)
        else:
            found[title].append(line)
    return header, found


def table(found, title, path):
    """Rows of a section's table: the lines after the column heading, up to the first blank line."""
    if title not in found:
        raise ReportError(f"{path}: no section '{title}'")
    rows = []
    for line in found[title][1:]:
        if not line.strip():
            break
        rows.append(line)
    return rows


def slack_row(line, path):
    """A table row of a name or rank, slack and path, such as 'setup 24.23 a -> b estimate (u_macro)'."""
    match = re.match(r"^(\S+)\s+(-?[0-9.]+|none)\s+(.*)$", line)
    if not match:
        raise ReportError(f"{path}: cannot read row '{line}'")
    slack = None if match.group(2) == "none" else float(match.group(2))
    return match.group(1), slack, match.group(3).strip()


def read_report(path, mode, corner):
    header, found = sections(path)
    if not header or header[0] != f"timing report: mode {mode}, {corner} corner":
        raise ReportError(f"{path}: not the report of mode {mode} at the {corner} corner")
    fields = dict(line.split(": ", 1) for line in header if ": " in line)
    report = {"path": path, "fields": fields, "found": found}
    report["kinds"] = {}
    for line in table(found, "worst slack by kind", path):
        kind, slack, text = slack_row(line, path)
        report["kinds"][kind] = (slack, text)
    if set(report["kinds"]) != set(KINDS):
        raise ReportError(f"{path}: kinds {sorted(report['kinds'])}, expected {KINDS}")
    for check in ("setup", "hold"):
        report[check] = {}
        for line in table(found, f"{check} by path group", path):
            parts = line.split(None, 4)
            if len(parts) < 5:
                raise ReportError(f"{path}: cannot read row '{line}'")
            report[check][parts[0]] = (float(parts[1]), float(parts[2]), int(parts[3]), parts[4])
        if not report[check]:
            raise ReportError(f"{path}: no path group under {check}")
    report["constraints"] = [line for line in found.get("constraints in force", []) if line.strip()]
    if not report["constraints"]:
        raise ReportError(f"{path}: no constraints in force")
    report["references"] = []
    for line in table(found, "port reference registers", path):
        parts = line.split()
        if len(parts) != 2:
            raise ReportError(f"{path}: cannot read row '{line}'")
        report["references"].append(parts)
    report["clocks"] = []
    for line in table(found, "clock insertion and skew", path):
        parts = line.split()
        if len(parts) == 5:
            report["clocks"].append((parts[0], int(parts[1]), float(parts[2]), float(parts[3]), float(parts[4])))
        elif "not defined in this mode" not in line:
            raise ReportError(f"{path}: cannot read row '{line}'")
    electrical = found.get("slew, capacitance and fanout", [])
    violations = [line for line in electrical if line.startswith("violations:")]
    fanouts = [line.split() for line in electrical if line.startswith("fanout ")]
    if len(violations) != 1 or not fanouts:
        raise ReportError(f"{path}: no slew, capacitance and fanout summary")
    report["violations"] = violations[0].split(": ", 1)[1]
    report["fanout"] = (int(fanouts[0][1]), fanouts[0][2])
    report["limits"] = {}
    for kind, heading in (("slew", "max slew"), ("capacitance", "max capacitance")):
        rows = worst_limit_rows(electrical, heading)
        if not rows:
            raise ReportError(f"{path}: no '{heading}' table")
        report["limits"][kind] = rows[0]
    return report


def worst_limit_rows(lines, heading):
    """Rows of the timer's 'max slew' or 'max capacitance' table: pin, limit, value, slack."""
    rows, inside = [], False
    for line in lines:
        if line.strip() == heading:
            inside = True
            continue
        if inside:
            match = re.match(r"^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)", line)
            if match:
                rows.append(match.groups())
            elif line.strip() and not line.startswith(("Pin", "---")):
                break
    return rows


def paths_of(report, title):
    path = report["path"]
    return [slack_row(line, path) for line in table(report["found"], title, path)]


def signoff_slack(report_json, mode, corner):
    """Worst slack in ps of each kind of check in the sign-off run, with its path."""
    figures = {}
    items = report_json["checks"]["slack"]["items"]
    for item in items:
        parts = item["name"].split("/")
        if len(parts) != 3 or parts[1] != mode or parts[2] != SIGNOFF_CORNERS[corner]:
            continue
        match = re.match(r"^(-?[0-9.]+) ns \(at least [^)]*\), (.*)$", item.get("text", ""))
        if not match:
            raise ReportError(f"sign-off item {item['name']}: cannot read '{item.get('text')}'")
        figures[parts[0]] = (float(match.group(1)) * 1000, match.group(2))
    return figures


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
        status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise ReportError(f"cannot read the commit: {error}")
    return head.stdout.strip() + (" with changes not yet committed" if status.stdout.strip() else "")


def relative(text):
    """The text with the checkout's own folder taken off the paths in it."""
    return text.replace(os.getcwd() + "/", "")


def number(value):
    return "none" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("slow", help="report of the mode at the slow corner")
    parser.add_argument("fast", help="report of the mode at the fast corner")
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run of the same layout")
    parser.add_argument("--title", required=True, help="first line, naming the run and its layout")
    args = parser.parse_args()
    try:
        with open(args.slow) as handle:
            mode_match = re.match(r"^timing report: mode (\S+),", handle.readline())
        if not mode_match:
            raise ReportError(f"{args.slow}: no title line")
        mode = mode_match.group(1)
        reports = {corner: read_report(path, mode, corner) for corner, path in (("slow", args.slow), ("fast", args.fast))}
        with open(args.signoff) as handle:
            run = json.load(handle)
        signoff = {corner: signoff_slack(run, mode, corner) for corner in ("slow", "fast")}
        made_at = commit()
    except (ReportError, OSError, ValueError, KeyError) as error:
        print(f"timing_excerpt: {error}", file=sys.stderr)
        return 1

    slow, fast = reports["slow"], reports["fast"]
    lines = [args.title,
             f"generated by flow/timing_excerpt.py from make timing-reports (flow/timing_report.tcl) at commit {made_at}",
             "",
             f"Mode {mode}, constraints {slow['fields']['constraints']}, on the final database "
             f"({os.path.basename(slow['fields']['database'])}), one corner a session.",
             f"Parasitics at the slow corner: {relative(slow['fields']['parasitics'])}.",
             f"Parasitics at the fast corner: {relative(fast['fields']['parasitics'])}.",
             "Times are in ps. Paths marked estimate pass through an SRAM macro, whose Liberty view is typical only.",
             "",
             "Derates and uncertainty in force (the same at both corners):"]
    if [line for line in slow["constraints"] if "uncertainty" in line or "derate" in line] != \
            [line for line in fast["constraints"] if "uncertainty" in line or "derate" in line]:
        print("timing_excerpt: the corners hold different derates or uncertainty", file=sys.stderr)
        return 1
    lines += [f"  {line}" for line in slow["constraints"] if "uncertainty" in line or "derate" in line]

    lines += ["", "Port budgets count from the clock arrival at these registers, as the constraints chose them:"]
    for corner in ("slow", "fast"):
        for clock, pin in reports[corner]["references"]:
            lines.append(f"  {corner:5} {clock:10} {pin}")

    lines += ["", "Worst slack by kind of check, with the sign-off run's figure:",
              f"  {'kind':13} {'slow':>9} {'sign-off SS':>12} {'fast':>9} {'sign-off FF':>12}"]
    for kind in KINDS:
        row = f"  {kind:13}"
        estimates = []
        for corner in ("slow", "fast"):
            ours, text = reports[corner]["kinds"][kind]
            theirs = signoff[corner].get(kind, (None, ""))[0]
            row += f" {number(ours):>9} {number(theirs):>12}"
            if " estimate (" in text:
                estimates.append(corner)
        if estimates:
            row += f"  estimate at {' and '.join(estimates)}"
        lines.append(row)
    for corner in ("slow", "fast"):
        for kind in ("setup", "hold"):
            slack, text = reports[corner]["kinds"][kind]
            lines.append(f"  worst {kind} at the {corner} corner: {text}")

    for check, corner in (("setup", "slow"), ("hold", "fast")):
        groups = reports[corner][check]
        lines += ["", f"Worst {check} slack by path group at the {corner} corner:",
                  f"  {'group':16} {'worst':>9} {'tns':>9} {'failing':>8}  worst path"]
        for group, (worst, tns, failing, text) in sorted(groups.items()):
            lines.append(f"  {group:16} {worst:9.1f} {tns:9.1f} {failing:8d}  {text}")

    interfaces = []
    for title in slow["found"]:
        match = re.match(r"^interface (\S+) (inputs|outputs) setup$", title)
        if match:
            interfaces.append((match.group(1), match.group(2)))
    if not interfaces:
        print(f"timing_excerpt: {args.slow}: no interface sections", file=sys.stderr)
        return 1
    lines += ["", "Worst paths of each interface (setup at the slow corner, hold at the fast corner):",
              f"  {'interface':10} {'ports':8} {'check':6} {'slack':>9}  path"]
    try:
        for interface, side in interfaces:
            for check, corner in (("setup", "slow"), ("hold", "fast")):
                for _, slack, text in paths_of(reports[corner], f"interface {interface} {side} {check}")[:2]:
                    lines.append(f"  {interface:10} {side:8} {check:6} {slack:9.1f}  {text}")
    except ReportError as error:
        print(f"timing_excerpt: {error}", file=sys.stderr)
        return 1

    lines += ["", "Core clock mux enable checks:", f"  {'pin':24} {'check':6} {'slow':>9} {'fast':>9}"]
    held_any = False
    for pin in ("u_clocks.u_core_mux/A2", "u_clocks.u_core_mux/B2"):
        for check in ("setup", "hold"):
            title = f"core clock mux enable {pin} {check}"
            row = f"  {pin:24} {check:6}"
            for corner in ("slow", "fast"):
                body = reports[corner]["found"].get(title)
                if body is None:
                    print(f"timing_excerpt: {reports[corner]['path']}: no section '{title}'", file=sys.stderr)
                    return 1
                held = [line for line in body if line.startswith("none:")]
                if held:
                    row += f" {'held':>9}"
                    held_any = True
                else:
                    row += f" {paths_of(reports[corner], title)[0][1]:9.1f}"
            lines.append(row)
    if held_any:
        lines.append("  held: the enable is constant under the mode's case analysis, so no check is made")

    lines += ["", "Clock insertion delay and skew (late arrival from the clock pin at register and macro clock pins,",
              "as make clock-report measures them against the specification's limits):",
              f"  {'clock':10} {'corner':6} {'sinks':>6} {'earliest':>9} {'latest':>9} {'skew':>7}"]
    for corner in ("slow", "fast"):
        for clock, sinks, earliest, latest, skew in reports[corner]["clocks"]:
            lines.append(f"  {clock:10} {corner:6} {sinks:6d} {earliest:9.1f} {latest:9.1f} {skew:7.1f}")

    lines += ["", "Slew, capacitance and fanout:"]
    for corner in ("slow", "fast"):
        report = reports[corner]
        slew, capacitance = report["limits"]["slew"], report["limits"]["capacitance"]
        lines.append(f"  {corner}: violations {report['violations']}; worst slew {slew[2]} ps at {slew[0]} "
                     f"(limit {slew[1]}); worst capacitance {capacitance[2]} fF at {capacitance[0]} (limit "
                     f"{capacitance[1]}); largest fanout {report['fanout'][0]} on {report['fanout'][1]}, with no limit set")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
