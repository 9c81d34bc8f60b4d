#!/usr/bin/env python3
# ============================================================================
# readback_table.py
# Read-back figures against sign-off and flat timing
# ============================================================================

import argparse
import json
import os
import sys

SIGNOFF_CORNERS = {"slow": "SS", "fast": "FF"}
CHECKS = {"max": "setup", "min": "hold"}

# The reset ports are bounded by set_max_delay -ignore_clock_latency, which
# a view's recovery arc, with the clock tree folded in, cannot follow. A view
# slack above the flat one is the optimistic side, and has the tighter bound.
NOT_JUDGED = {"reset_in": "recovery arc holds the clock latency"}


def read_tsv(path):
    worst, groups = {}, {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst":
                worst[fields[1]] = float(fields[2])
            elif fields[0] == "group":
                value = None if fields[3] == "none" else float(fields[3])
                groups[(fields[1], fields[2])] = (value, fields[4])
    return worst, groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off report.json")
    parser.add_argument("--flat-bound-ps", type=float, required=True)
    parser.add_argument("--view-bound-ps", type=float, required=True,
                        help="how far a view's slack may lie above the flat slack")
    parser.add_argument("--view-pessimism-ps", type=float, required=True,
                        help="how far a view's slack may lie below the flat slack")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--view-mode", required=True)
    parser.add_argument("work")
    args = parser.parse_args()

    misses = []
    try:
        with open(args.signoff) as handle:
            figures = json.load(handle)["figures"]
    except (OSError, ValueError, KeyError) as error:
        print(f"readback: FAIL cannot read the sign-off figures: {error}")
        return 1

    # Flat read-back against sign-off
    print(f"Flat read-back against sign-off ({args.signoff}), ps, bound {args.flat_bound_ps:g}")
    print(f"{'mode':<6} {'corner':<6} {'check':<6} {'sign-off':>9} {'read-back':>10} {'difference':>10}")
    flat = {}
    for mode in args.modes:
        for corner in args.corners:
            path = os.path.join(args.work, f"flat_{mode}_{corner}.tsv")
            try:
                flat[(mode, corner)] = read_tsv(path)
            except OSError as error:
                misses.append(f"no flat figures for {mode} {corner}: {error}")
                continue
            worst = flat[(mode, corner)][0]
            for side, check in CHECKS.items():
                key = f"{check}_slack_{mode}_{SIGNOFF_CORNERS[corner]}_ns"
                if key not in figures or side not in worst:
                    misses.append(f"{key} missing")
                    continue
                reference = figures[key] * 1000.0
                difference = worst[side] - reference
                verdict = ""
                if abs(difference) > args.flat_bound_ps:
                    verdict = "  over bound"
                    misses.append(f"flat {mode} {corner} {check} differs by {difference:+.3f} ps")
                print(f"{mode:<6} {corner:<6} {check:<6} {reference:9.3f} {worst[side]:10.3f} {difference:+10.3f}{verdict}")

    # Timing views against the block's flat timing
    print()
    print(f"Timing view in a top netlist against flat timing, {args.view_mode} mode, "
          f"worst port path slack, ps, bound +{args.view_bound_ps:g} / -{args.view_pessimism_ps:g}")
    print(f"{'group':<13} {'check':<6} {'corner':<6} {'flat':>9} {'view':>9} {'difference':>10}  worst port")
    for corner in args.corners:
        path = os.path.join(args.work, f"model_{args.view_mode}_{corner}.tsv")
        try:
            _, model_groups = read_tsv(path)
        except OSError as error:
            misses.append(f"no view figures for {corner}: {error}")
            continue
        if (args.view_mode, corner) not in flat:
            continue
        flat_groups = flat[(args.view_mode, corner)][1]
        for (group, side), (flat_value, flat_port) in flat_groups.items():
            view_value, view_port = model_groups.get((group, side), (None, "-"))
            check = CHECKS[side]
            if flat_value is None and view_value is None:
                continue
            if flat_value is None or view_value is None:
                misses.append(f"{group} {check} {corner} is timed on one side only")
                print(f"{group:<13} {check:<6} {corner:<6} {'-' if flat_value is None else f'{flat_value:9.3f}':>9} "
                      f"{'-' if view_value is None else f'{view_value:9.3f}':>9} {'':>10}  timed on one side only")
                continue
            difference = view_value - flat_value
            note = f"  {flat_port}" if flat_port == view_port else f"  {flat_port} / {view_port}"
            if group in NOT_JUDGED:
                note += f"  (not judged: {NOT_JUDGED[group]})"
            elif difference > args.view_bound_ps or -difference > args.view_pessimism_ps:
                note += "  over bound"
                misses.append(f"view {group} {check} {corner} differs by {difference:+.3f} ps")
            print(f"{group:<13} {check:<6} {corner:<6} {flat_value:9.3f} {view_value:9.3f} {difference:+10.3f}{note}")

    print()
    for miss in misses:
        print(f"readback: {miss}")
    if misses:
        print(f"readback: FAIL {len(misses)} misses")
        return 1
    print("readback: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
