#!/bin/bash
# ============================================================================
# stamp.sh
# Content stamp of a flow stage's inputs
# ============================================================================

# stamp.sh STAMP FILE... rewrites STAMP only when the hash of the files'
# contents, or of STAMP_VALUES, differs from the one it holds, so make redoes
# a stage on changed content and not on changed dates.
set -euo pipefail

stamp=$1
shift
digest=$( { sha256sum -- "$@"; printf '%s\n' "${STAMP_VALUES:-}"; } | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    exit 0
fi
mkdir -p "$(dirname "$stamp")"
printf '%s\n' "$digest" > "$stamp"
