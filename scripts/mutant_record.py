#!/usr/bin/env python3
# ============================================================================
# mutant_record.py
# Mutant draws of release 1.4 as one table
# ============================================================================
"""Writes the mutant record of release 1.4's seed draws.

    mutant_record.py OUT_TSV RUN_DIR...

Each RUN_DIR is the --out folder of one 'signoff run --only mutants --seed N'
and is named seed_N. The rows come from its mutants/mutants.csv and the
totals from its report.json. A folder without either file stops the script.
"""

import csv
import json
import os
import re
import sys

CONFIG = "signoff/avs3_itx_compact_eco.toml"

# Lines of the fix in the patched copy of itx_in.sv and itx_regs.sv
STATE_BIT_LINES = {304} | set(range(308, 315))
PARITY_TERM_LINES = {303, 306, 318}
LEN_TERM_LINE = 320
IDENTIFIER_LINES = {42, 183}
OLD_OPERANDS = ("valid_q", "tu_last_q", "~stall_q")


def kind_of(change):
    if re.search(r"is never reset", change):
        return "reset lost"
    reset = re.search(r"the value after 'if \(!\w+\) begin' (stuck|inverted)", change)
    if reset:
        return "reset value stuck" if reset.group(1) == "stuck" else "reset value inverted"
    if "of a constant inverted" in change:
        return "constant bit inverted"
    found = re.search(r"stuck at [01]|inverted", change)
    return found.group(0) if found else "other"


def new_logic_of(name, line, change):
    if name == "itx_in.sv":
        if line in STATE_BIT_LINES:
            return "state bit"
        if line == 318:
            if re.match(r"u_in\.after_len_err_q ", change):
                return "state bit"
            operand = re.match(r"'([^']*)' (stuck at [01]|inverted), in the logic of u_in\.ev_parity_err", change)
            if operand and operand.group(1) in OLD_OPERANDS:
                return "parity term (old operand)"
        if line in PARITY_TERM_LINES:
            return "parity term"
        if line == LEN_TERM_LINE and "u_in.ev_len_err" in change:
            return "other (ev_len_err, rewritten line)"
    if name == "itx_regs.sv" and line in IDENTIFIER_LINES and "ID_VALUE" in change:
        return "identifier"
    return "other"


def split_change(text):
    place = re.match(r"(\S+\.sv):(\d+): (.*)$", text, re.S)
    if not place:
        return "-", None, None, text
    name = os.path.basename(place.group(1))
    line = int(place.group(2))
    return f"{name}:{line}", name, line, place.group(3)


def totals(report):
    check = report["checks"]["mutants"]
    parts = {}
    for item in check["items"]:
        count = re.search(r"(\d+) of (\d+) caught", item["text"])
        if not count:
            sys.exit(f"no count in mutants item {item['name']}")
        caught, drawn = int(count.group(1)), int(count.group(2))
        parts[item["name"]] = f"{caught}/{drawn} caught ({100.0 * caught / drawn:.1f} %)"
    return parts["all"], parts["control"], round(check["seconds"])


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    out_path, folders = sys.argv[1], sys.argv[2:]

    seeds = []
    for folder in folders:
        seed = re.search(r"seed_(\d+)$", folder.rstrip("/"))
        if not seed:
            sys.exit(f"{folder}: folder name does not end in seed_N")
        csv_path = os.path.join(folder, "mutants", "mutants.csv")
        report_path = os.path.join(folder, "report.json")
        for path in (csv_path, report_path):
            if not os.path.isfile(path):
                sys.exit(f"missing {path}")
        with open(report_path) as handle:
            report = json.load(handle)
        with open(csv_path, newline="") as handle:
            rows = list(csv.DictReader(handle))
        if not rows:
            sys.exit(f"{csv_path} has no rows")
        seeds.append((int(seed.group(1)), folder, rows, totals(report)))
    seeds.sort()

    numbers = ", ".join(str(seed) for seed, _, _, _ in seeds)
    with open(out_path, "w") as out:
        out.write(f"# signoff run {CONFIG} --only mutants --seed N -j 2 --out build/mut26/seed_N\n")
        out.write("# run after the testbench additions of the mutant triage, at most three seeds at a time\n")
        out.write(f"# seeds {numbers}; rows from each run's mutants/mutants.csv, totals from its report.json "
                  "(written by scripts/mutant_record.py)\n")
        out.write("# verdict equivalent or set aside: replaced by a further draw; hung counts as caught\n")
        out.write("# state bit: itx_in.sv 304, 308-314; parity term: itx_in.sv 303, 306, 318; "
                  "identifier: itx_regs.sv 42 and its read at 183 (patched sources)\n")
        out.write("# a mutant of after_len_err_q itself in ev_parity_err (itx_in.sv 318) counts as the state bit\n")
        out.write("# parity term (old operand): a mutant of the valid_q, tu_last_q or ~stall_q operand kept on line 318\n")
        for seed, _, _, (all_text, control_text, seconds) in seeds:
            out.write(f"# seed {seed:<4} all {all_text}  control {control_text}  {seconds} s\n")
        out.write("seed\tmutant\tdraw\tlocation\tchange\tkind\tnew_logic\tverdict\trun\n")
        for seed, _, rows, _ in seeds:
            for row in rows:
                location, name, line, change = split_change(row["change"])
                fields = [str(seed), row["number"], row["draw"], location, change, kind_of(change),
                          new_logic_of(name, line, change), row["verdict"], row["run"] or "-"]
                out.write("\t".join(field.replace("\t", " ").replace("\n", " ") for field in fields) + "\n")


if __name__ == "__main__":
    main()
