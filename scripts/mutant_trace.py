#!/usr/bin/env python3
# ============================================================================
# mutant_trace.py
# Port traces of drawn mutants against the design
# ============================================================================
"""Compares every output port of the block, mutant against design.

    mutant_trace.py DESIGN_JSON MUTANTS_DIR OUT_DIR NUMBER[,NUMBER...] [JOBS]

MUTANTS_DIR is the mutants/ folder of a sign-off mutant run (it holds
mutated.v and bench0/build.log.cmd). The bench of that run is built again
with scripts/mutant_port_trace.sv bound into the block, and each run of
DESIGN_JSON's bench is made once with no mutant and once with each NUMBER.
For each mutant and run one line is printed: the bench's verdict, then the
first line where the full trace differs and the first line where it differs
once res_data is masked while res_valid is low and reg_rdata while reg_ack
is low. A build or run that fails to start stops the script.
"""

import concurrent.futures
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MONITOR = os.path.join(ROOT, "scripts", "mutant_port_trace.sv")


def build(mutants_dir, obj):
    if os.path.exists(os.path.join(obj, "bench")):
        return
    with open(os.path.join(mutants_dir, "bench0", "build.log.cmd")) as handle:
        command = handle.read().strip()
    command = re.sub(r"--Mdir \S+", "--Mdir " + obj, command) + " " + MONITOR + " --build -j 2"
    os.makedirs(obj, exist_ok=True)
    result = subprocess.run(command, shell=True, capture_output=True, text=True)
    with open(os.path.join(os.path.dirname(obj), "build.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(os.path.join(obj, "bench")):
        sys.exit(f"bench build failed, see {os.path.dirname(obj)}/build.log")


def run_one(obj, out, period, number, plusargs):
    name = plusargs.replace("+", "").replace(" ", ",")
    trace = os.path.join(out, f"{number}_{name}.trace")
    # The mutant check starts its runs with every variable at all ones, so
    # the traces do too.
    command = [os.path.join(obj, "bench"), "+verilator+seed+1", "+verilator+rand+reset+1"] + plusargs.split() + \
              [f"+period_ns={period}", f"+signoff_mutant={number}", f"+trace_file={trace}"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
        lines = result.stdout.splitlines()
        verdict = "pass" if "BENCH PASS" in lines and "BENCH FAIL" not in lines else "fail"
    except subprocess.TimeoutExpired:
        verdict = "hung"
    if not os.path.exists(trace):
        sys.exit(f"run {name} of mutant {number} wrote no trace")
    return number, name, verdict, trace


def masked(line):
    fields = line.split()
    if fields[0] == "c" and fields[3] == "0":
        fields[4] = fields[4][0] + "-"
        fields[5] = "-"
    elif fields[0] == "g" and fields[3] == "0":
        fields[4] = "-"
    return " ".join(fields)


def first_difference(base, other, mask):
    with open(base) as left, open(other) as right:
        for number, (a, b) in enumerate(zip(left, right), 1):
            if mask:
                a, b = masked(a), masked(b)
            if a.strip() != b.strip():
                return f"line {number}: {a.strip()} | {b.strip()}"
    return "same"


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    design_json, mutants_dir, out_dir = sys.argv[1:4]
    numbers = [int(n) for n in sys.argv[4].split(",")]
    jobs = int(sys.argv[5]) if len(sys.argv) > 5 else 2

    with open(design_json) as handle:
        design = json.load(handle)
    runs = design["bench"]["plusargs"]
    period = design["clocks"][0]["period_ns"]
    with open(os.path.join(mutants_dir, "mutated.v")) as handle:
        chosen = re.search(r'signoff_mutant=%d", chosen\)\) chosen = (\d+);', handle.read())
    if not chosen:
        sys.exit("mutated.v has no mutant selection")
    none = int(chosen.group(1))

    obj = os.path.join(out_dir, "obj")
    traces = os.path.join(out_dir, "traces")
    os.makedirs(traces, exist_ok=True)
    build(mutants_dir, obj)

    todo = [(none, run) for run in runs] + [(n, run) for n in numbers for run in runs]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        for number, name, verdict, trace in pool.map(lambda job: run_one(obj, traces, period, *job), todo):
            results[(number, name)] = (verdict, trace)

    for number in numbers:
        for run in runs:
            name = run.replace("+", "").replace(" ", ",")
            verdict, trace = results[(number, name)]
            base = results[(none, name)][1]
            full = first_difference(base, trace, False)
            port = first_difference(base, trace, True)
            print(f"{number}\t{name}\t{verdict}\t{full}\t{port}")
            if full == "same":
                os.remove(trace)


if __name__ == "__main__":
    main()
