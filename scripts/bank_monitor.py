#!/usr/bin/env python3
# ============================================================================
# bank_monitor.py
# Verdicts on release 1.6's SRAM bank monitors
# ============================================================================

import argparse
import re
import sys

GATE_LINE = re.compile(r"^BANK_GATES (\S+)\.u_sram\.u_bank_gates\.u_bank\d bank (\d) edges (\d+) accesses (\d+) "
                       r"extra (\d+) missing (\d+) unknown (\d+)$")
STALL_LINE = re.compile(r"^STALL_COVER sram (\d) bank (\d) stalls after a read (\d+), then the other bank read (\d+)$")
# The top bench passes with a bare line, the unit benches add their figures.
PASS_LINE = re.compile(r"^BENCH PASS(: .*)?$")
TBUF_PATH = re.compile(r"(?:^|\.)(u_tbuf\.g_sram\[(\d)\])$")
SRAMS = 4
BANKS = 2


class Failure(Exception):
    pass


def read_log(path, tag):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if not any(PASS_LINE.match(line.rstrip()) for line in lines):
        raise Failure(f"no BENCH PASS in {path}")
    return [line.rstrip() for line in lines if line.startswith(tag)]


# ----------------------------------------------------------------------------
# Bank gates
# ----------------------------------------------------------------------------
def check_gates(path):
    banks = {}
    for line in read_log(path, "BANK_GATES"):
        match = GATE_LINE.match(line)
        if not match:
            raise Failure(f"unparsed line in {path}: {line}")
        scope, bank = match.group(1), int(match.group(2))
        tbuf = TBUF_PATH.search(scope)
        if not tbuf:
            raise Failure(f"bank monitor outside u_tbuf.g_sram in {path}: {scope}")
        gate = f"{tbuf.group(1)}.u_sram.g_bank[{bank}].u_cg"
        if gate in banks:
            raise Failure(f"two reports of {gate} in {path}")
        banks[gate] = [int(value) for value in match.groups()[2:]]

    expected = [f"u_tbuf.g_sram[{s}].u_sram.g_bank[{b}].u_cg" for s in range(SRAMS) for b in range(BANKS)]
    for gate in expected:
        if gate not in banks:
            raise Failure(f"no report of {gate} in {path}")

    failed = []
    print(f"bank_gates: {'gate':<36} {'edges':>8} {'accesses':>8} {'extra':>6} {'missing':>7}")
    for gate in expected:
        edges, accesses, extra, missing, unknown = banks[gate]
        print(f"bank_gates: {gate:<36} {edges:>8} {accesses:>8} {extra:>6} {missing:>7}")
        if accesses == 0:
            failed.append(f"{gate} has no access in the run")
        elif edges != accesses or extra or missing:
            failed.append(f"{gate} clocked {edges} times for {accesses} accesses "
                          f"({extra} edges without an access, {missing} accesses without an edge)")
    for line in failed:
        print(f"bank_gates: FAIL {line}")
    if failed:
        return 1
    print(f"bank_gates: pass, each of the {len(expected)} banks clocked in exactly its access cycles")
    return 0


# ----------------------------------------------------------------------------
# Stall coverage
# ----------------------------------------------------------------------------
# Stalls after a read and reads of the other bank after such a stall are
# judged apart, from the same report.
def check_stalls(path, other_bank):
    prefix = "stall_other_bank" if other_bank else "stall_cover"
    counts = {}
    for line in read_log(path, "STALL_COVER"):
        match = STALL_LINE.match(line)
        if not match:
            raise Failure(f"unparsed line in {path}: {line}")
        sram, bank, stalls, switches = (int(value) for value in match.groups())
        counts[(sram, bank)] = (stalls, switches)

    failed = []
    print(f"{prefix}: {'sram':>4} {'bank':>4} {'stalls':>7} {'switches':>8}")
    for sram in range(SRAMS):
        for bank in range(BANKS):
            if (sram, bank) not in counts:
                raise Failure(f"no report of SRAM {sram} bank {bank} in {path}")
            stalls, switches = counts[(sram, bank)]
            print(f"{prefix}: {sram:>4} {bank:>4} {stalls:>7} {switches:>8}")
            if other_bank and switches == 0:
                failed.append(f"SRAM {sram} bank {bank} has no read of the other bank right after such a stall")
            if not other_bank and stalls == 0:
                failed.append(f"SRAM {sram} bank {bank} has no stall in the cycle after a read")
    for line in failed:
        print(f"{prefix}: FAIL {line}")
    if failed:
        return 1
    if other_bank:
        print(f"{prefix}: pass, every bank of every SRAM switched to the other bank after a stall that followed its read")
    else:
        print(f"{prefix}: pass, every bank of every SRAM stalled after a read")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Judge a bank monitor's report in a bench log.")
    parser.add_argument("kind", choices=["gates", "stalls", "other-bank"])
    parser.add_argument("log")
    args = parser.parse_args()
    prefix = {"gates": "bank_gates", "stalls": "stall_cover", "other-bank": "stall_other_bank"}[args.kind]
    try:
        if args.kind == "gates":
            return check_gates(args.log)
        return check_stalls(args.log, args.kind == "other-bank")
    except Failure as error:
        print(f"{prefix}: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
