#!/usr/bin/env python3
# ============================================================================
# ir_table.py
# Static drop per rail from a sign-off run's voltage files
# ============================================================================
"""ir_table.py SIGNOFF_DIR [VOLTS]

Reads SIGNOFF_DIR/ir/VDD.voltage.csv and VSS.voltage.csv, which sign-off's
static analysis writes, and prints for each rail the worst drop at an SRAM,
at a standard cell, the mean over all nodes, and the share of 2% of the
supply left to the level above. Fails on a missing or empty file.
"""

import csv
import re
import sys

# The macro of a transpose SRAM, or of one of its depth banks
SRAM = re.compile(r"u_sram\.(g_bank\\?\[\d\\?\]\.)?u_mem")


def rail(path, net, volts):
    worst_sram = worst_cell = 0.0
    where_cell = ""
    total = 0.0
    count = 0
    with open(path) as handle:
        for row in csv.DictReader(handle):
            value = float(row["Voltage"])
            drop = volts - value if net == "VDD" else value
            total += drop
            count += 1
            if SRAM.search(row["Instance"]):
                worst_sram = max(worst_sram, drop)
            elif drop > worst_cell:
                worst_cell = drop
                where_cell = f'{row["Instance"]} ({float(row["X location"]):.1f}, {float(row["Y location"]):.1f})'
    if count == 0:
        sys.exit(f"ir_table: FAIL {path} holds no node")
    return worst_sram, worst_cell, where_cell, total / count


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    folder = sys.argv[1]
    volts = float(sys.argv[2]) if len(sys.argv) == 3 else 0.7
    budget = 0.02 * volts
    results = {}
    for net in ("VDD", "VSS"):
        try:
            results[net] = rail(f"{folder}/ir/{net}.voltage.csv", net, volts)
        except (OSError, KeyError, ValueError) as error:
            sys.exit(f"ir_table: FAIL {net}: {error}")
    pct = lambda v: f"{1000 * v:.2f} mV ({100 * v / volts:.2f}%)"
    print(f"{'figure':26s} {'VDD':22s} VSS")
    print(f"{'worst, at an SRAM':26s} {pct(results['VDD'][0]):22s} {pct(results['VSS'][0])}")
    print(f"{'worst standard cell':26s} {pct(results['VDD'][1]):22s} {pct(results['VSS'][1])}")
    print(f"{'mean':26s} {1000 * results['VDD'][3]:.2f} mV{'':14s} {1000 * results['VSS'][3]:.2f} mV")
    left = {net: budget - max(results[net][0], results[net][1]) for net in results}
    print(f"{'left to the level above':26s} {pct(left['VDD']):22s} {pct(left['VSS'])}")
    for net in ("VDD", "VSS"):
        print(f"worst cell {net}: {results[net][2]}")


if __name__ == "__main__":
    main()
