#!/usr/bin/env python3
# ============================================================================
# clock_activity.py
# Clock shares of the column engine's new gates
# ============================================================================

import argparse
import re
import sys

LINE = re.compile(r"^ACTIVITY (\w+) +(\S+) +(window|run) +edges +(\d+) of +(\d+) core cycles$")
GROUP = re.compile(r"^ACTIVITY group +(\S+) (\w+) (\d+) flops$")
GATES = re.compile(r"^ACTIVITY gates (\w+) window (\S+) ns to (\S+) ns$")
COLUMNS = ["gate", "group", "flops", "cycles", "clocked_share", "change_share", "margin",
           "clocked_run_share", "change_run_share"]
GATE_NAMES = ["u_col_eng.u_cg_bc", "u_col_eng.u_cg_pr"]


class Failure(Exception):
    pass


def share(counts, span):
    edges, cycles = counts[span]
    if cycles == 0:
        raise Failure(f"no core cycles in the {span}")
    return 100.0 * edges / cycles


# ----------------------------------------------------------------------------
# Monitor lines
# ----------------------------------------------------------------------------
def read_log(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")

    run = {"gates": None, "window": None, "groups": {}, "counts": {}, "passed": False}
    for line in text.splitlines():
        line = line.rstrip()
        if line == "BENCH PASS":
            run["passed"] = True
        if not line.startswith("ACTIVITY"):
            continue
        if match := GATES.match(line):
            run["gates"] = match.group(1)
            run["window"] = (match.group(2), match.group(3))
        elif match := GROUP.match(line):
            run["groups"][match.group(1)] = (match.group(2), int(match.group(3)))
        elif match := LINE.match(line):
            kind, name, span, edges, cycles = match.groups()
            run["counts"].setdefault((kind, name), {})[span] = (int(edges), int(cycles))
        else:
            raise Failure(f"unparsed line in {path}: {line}")

    if not run["passed"]:
        raise Failure(f"no BENCH PASS in {path}")
    if run["gates"] is None:
        raise Failure(f"no activity report in {path}")
    for gate in GATE_NAMES:
        if gate not in run["groups"]:
            raise Failure(f"no group line for {gate} in {path}")
        for kind in ("gate", "change", "ungated"):
            spans = run["counts"].get((kind, gate), {})
            for span in ("window", "run"):
                if span not in spans:
                    raise Failure(f"no {kind} {span} line for {gate} in {path}")
    return run


# ----------------------------------------------------------------------------
# Expected shares
# ----------------------------------------------------------------------------
def read_shares(path):
    rows = {}
    header = None
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            if fields != COLUMNS:
                raise Failure(f"{path} has columns {' '.join(fields)}, not {' '.join(COLUMNS)}")
            header = fields
            continue
        if len(fields) != len(COLUMNS):
            raise Failure(f"{path}: row of {len(fields)} fields: {line}")
        row = dict(zip(COLUMNS, fields))
        try:
            for name in ("flops", "cycles"):
                row[name] = int(row[name])
            for name in COLUMNS[4:]:
                row[name] = float(row[name])
        except ValueError:
            raise Failure(f"{path}: unparsed row: {line}")
        rows[row["gate"]] = row
    for gate in GATE_NAMES:
        if gate not in rows:
            raise Failure(f"{path} has no row for {gate}")
    return rows


def write_shares(log_path, out_path, margin):
    run = read_log(log_path)
    if run["gates"] != "shadow":
        raise Failure(f"{log_path} is a run of the level's gates, not of release 1.1's would-be gates")
    lines = []
    for gate in GATE_NAMES:
        ungated = run["counts"][("ungated", gate)]["run"][0]
        if ungated:
            raise Failure(f"{gate}: release 1.1 changes the group in {ungated} cycles "
                          f"in which the would-be gate is closed")
        group, flops = run["groups"][gate]
        clocked = run["counts"][("gate", gate)]
        changes = run["counts"][("change", gate)]
        lines.append([gate, group, str(flops), str(clocked["window"][1]),
                      f"{share(clocked, 'window'):.3f}", f"{share(changes, 'window'):.3f}",
                      f"{margin:.2f}", f"{share(clocked, 'run'):.3f}", f"{share(changes, 'run'):.3f}"])

    start, end = run["window"]
    with open(out_path, "w") as handle:
        handle.write("# " + "=" * 76 + "\n")
        handle.write("# gates.tsv\n")
        handle.write("# Expected clock shares of release 1.5's new gates\n")
        handle.write("# " + "=" * 76 + "\n")
        handle.write("# Made by make lp-gate-shares from the workload test on release 1.1's RTL\n")
        handle.write("# with would-be gates built from release 1.5's enables. Shares are in\n")
        handle.write(f"# percent of the core cycles from {start} ns to {end} ns (cycles) and of\n")
        handle.write("# the whole run, margins in points of the window's core cycles.\n")
        handle.write("\t".join(COLUMNS) + "\n")
        for fields in lines:
            handle.write("\t".join(fields) + "\n")
    for fields in lines:
        print(f"clock_activity: {fields[0]} {fields[1]} group of {fields[2]} flops clocked in "
              f"{fields[4]}% of window cycles, changes in {fields[5]}%, whole run {fields[7]}% and {fields[8]}%")


# ----------------------------------------------------------------------------
# Check of the level
# ----------------------------------------------------------------------------
def check(log_path, shares_path):
    expected = read_shares(shares_path)
    run = read_log(log_path)
    if run["gates"] != "real":
        raise Failure(f"{log_path} is a run of would-be gates, not of the level")

    failures = 0
    for gate in GATE_NAMES:
        row = expected[gate]
        group, flops = run["groups"][gate]
        clocked = run["counts"][("gate", gate)]
        edges, cycles = clocked["window"]
        if flops != row["flops"]:
            print(f"clock_activity: FAIL {gate} group of {flops} flops, shares made for {row['flops']}")
            failures += 1
            continue
        if cycles != row["cycles"]:
            print(f"clock_activity: FAIL {gate} window of {cycles} core cycles, shares made for {row['cycles']}")
            failures += 1
            continue
        ungated = run["counts"][("ungated", gate)]["run"][0]
        if ungated:
            print(f"clock_activity: FAIL {gate} group changes in {ungated} cycles without an edge of its gate")
            failures += 1
            continue
        measured = share(clocked, "window")
        whole = share(clocked, "run")
        limit = row["clocked_share"] + row["margin"]
        figures = (f"{measured:.3f}% of window cycles ({edges} of {cycles}), "
                   f"expected {row['clocked_share']:.3f}% + {row['margin']:.2f}, "
                   f"whole run {whole:.3f}% (expected {row['clocked_run_share']:.3f}%)")
        if measured > limit:
            print(f"clock_activity: FAIL {gate} clocked in {figures}")
            failures += 1
        else:
            print(f"clock_activity: pass {gate} clocked in {figures}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Clock shares of the column engine's new gates")
    commands = parser.add_subparsers(dest="command", required=True)
    checking = commands.add_parser("check", help="check a run of the level against the expected shares")
    checking.add_argument("log")
    checking.add_argument("shares")
    writing = commands.add_parser("shares", help="write the expected shares from release 1.1's run")
    writing.add_argument("log")
    writing.add_argument("out")
    writing.add_argument("--margin", type=float, required=True)
    args = parser.parse_args()

    try:
        if args.command == "check":
            failures = check(args.log, args.shares)
            if failures:
                print(f"clock_activity: FAIL {failures} gate(s) above their expected share")
                return 1
        else:
            write_shares(args.log, args.out, args.margin)
    except Failure as failure:
        print(f"clock_activity: FAIL {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
