#!/bin/bash
# ============================================================================
# handoff_manifest.sh
# File list of the hand-off folder, with its commit
# ============================================================================

# handoff_manifest.sh DIR DESIGN FILE... prints the manifest of the listed
# files in DIR, and fails if one is missing. MANIFEST_TITLE, if set, names
# the release in the title line.
set -euo pipefail

dir=$1
design=$2
shift 2

commit=$(git rev-parse HEAD)
if [ -n "$(git status --porcelain)" ]; then
    commit="$commit-dirty"
fi

corner_of() {
    local lib=$dir/${design}_$1.lib
    local voltage temperature
    voltage=$(sed -n 's/^ *nom_voltage *: *\([0-9.]*\) *;.*/\1/p' "$lib" | head -1)
    temperature=$(sed -n 's/^ *nom_temperature *: *\([-0-9.]*\) *;.*/\1/p' "$lib" | head -1)
    printf '%s V %s C' "$voltage" "${temperature%.0}"
}

describe() {
    case $1 in
        "$design.gds")          echo "layout with the standard cells merged, SRAM cells empty" ;;
        "$design.lef")          echo "abstract, keep-out open, L-shaped OVERLAP outline" ;;
        "${design}_slow.lib")   echo "timing view, func mode, slow corner ($(corner_of slow))" ;;
        "${design}_fast.lib")   echo "timing view, func mode, fast corner ($(corner_of fast))" ;;
        "$design.v")            echo "netlist with scan and clock tree" ;;
        "${design}_slow.spef")  echo "parasitics, slow corner" ;;
        "${design}_fast.spef")  echo "parasitics, fast corner" ;;
        "${design}"_*_*.sdc)
            local stem=${1#"${design}"_}
            stem=${stem%.sdc}
            echo "constraints of the ${stem%_*} mode, resolved at the ${stem#*_} corner" ;;
        scan_chains.tsv)        echo "chain order, one flop a line" ;;
        *)                      echo "unknown file $1" >&2; return 1 ;;
    esac
}

for file in "$@"; do
    if [ ! -s "$dir/$file" ]; then
        echo "handoff_manifest: $dir/$file is missing or empty" >&2
        exit 1
    fi
done

echo "$design hand-off views${MANIFEST_TITLE:+, $MANIFEST_TITLE}"
echo
echo "Built from commit $commit."
echo
printf '%-26s %s\n' "File" "Contents"
printf '%-26s %s\n' "--------------------------" "--------------------------------------------------------"
for file in "$@"; do
    printf '%-26s %s\n' "$file" "$(describe "$file")"
done
cat <<EOF

Each SDC file is resolved at one corner. Its port budgets count from the
clock arrival at one register (-reference_pin), the one nearest the mean
arrival at that corner, so a file is used with its own corner's SPEF and
libraries. The files of one mode differ only in that register.

The timing views hold the block's arcs without derates. The top level
applies the block's derates (5% early and late, cells and nets) to the
instance, as sign-off does inside the block. The views model the func mode.
Their recovery arcs from the resets hold the clock latency, so the reset
bound of the SDC (set_max_delay -ignore_clock_latency) has no equal in them.

With scan_en held at 1, the kit's clock gate passes no rising edge in the
open timer, because the condition of its falling-only arc CLK to GCLK
disables the default arc too. The shift mode is timed with a copy of the
kit's sequential Liberty without that condition, as sign-off does.

The OVERLAP obstruction needs a layer of TYPE OVERLAP in the technology LEF.
The kit's file has it commented out, and without it the L-shaped outline is
dropped with a warning, leaving the full rectangle to the placer.

Both SPEF files hold the same parasitics, because the kit has one set of
extraction rules.

sha256
EOF
(cd "$dir" && sha256sum -- "$@")
