#!/usr/bin/env python3
# ============================================================================
# check_grade_design.py
# The grade's design description against release 1.1's
# ============================================================================
"""check_grade_design.py RELEASE.json GRADE.json PERIOD_PS

Passes when GRADE.json equals RELEASE.json in every key but the period and
target of the core clock, and those two are PERIOD_PS. The power workload
runs at the description's period, which must lie within 1% of the period
that the constraints give the core clock, so the grade's description carries
its own period and nothing else of its own.
"""

import json
import sys


def core_clock(description, name):
    clocks = [c for c in description.get("clocks", []) if c.get("port") == "core_clk"]
    if len(clocks) != 1:
        sys.exit(f"grade_design: FAIL {name} has {len(clocks)} core_clk entries")
    return clocks[0]


def differences(left, right, path=""):
    """Yield the key paths at which two JSON values differ."""
    if isinstance(left, dict) and isinstance(right, dict):
        for key in sorted(set(left) | set(right)):
            if key not in left or key not in right:
                yield f"{path}/{key}"
            else:
                yield from differences(left[key], right[key], f"{path}/{key}")
    elif isinstance(left, list) and isinstance(right, list):
        if len(left) != len(right):
            yield f"{path} (length {len(left)} and {len(right)})"
        for index, (a, b) in enumerate(zip(left, right)):
            yield from differences(a, b, f"{path}[{index}]")
    elif left != right or type(left) is not type(right):
        yield path


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    release_name, grade_name, period_ps = sys.argv[1], sys.argv[2], float(sys.argv[3])
    with open(release_name) as handle:
        release = json.load(handle)
    with open(grade_name) as handle:
        grade = json.load(handle)

    period_ns = round(period_ps / 1000.0, 6)
    clock = core_clock(grade, grade_name)
    failed = False
    for key in ("period_ns", "target_ns"):
        if clock.get(key) != period_ns:
            print(f"grade_design: FAIL core_clk {key} is {clock.get(key)}, not {period_ns}")
            failed = True

    # The release's core clock figures are set aside; all else must match.
    core_clock(release, release_name)
    masked_release = json.loads(json.dumps(release))
    masked_grade = json.loads(json.dumps(grade))
    for description in (masked_release, masked_grade):
        for entry in description["clocks"]:
            if entry.get("port") == "core_clk":
                entry.pop("period_ns", None)
                entry.pop("target_ns", None)
    found = list(differences(masked_release, masked_grade))
    for path in found:
        print(f"grade_design: FAIL {grade_name} differs from {release_name} at {path}")
    if found or failed:
        sys.exit(1)
    print(f"grade_design: pass, {grade_name} equals {release_name} but for core_clk at {period_ns} ns")


if __name__ == "__main__":
    main()
