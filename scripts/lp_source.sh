#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:?usage: scripts/lp_source.sh OUT_DIR [LP_PATCH]}
lp_patch=${2:-lp/rtl.patch}
[ -f "$lp_patch" ] || { echo "lp_source: no patch $lp_patch" >&2; exit 1; }

# The release 2.0 copy is the release 1.1 copy with the low-power patch on
# top, made by the same script, so that only changed files get a new date.
scripts/eco_source.sh "$out" eco/*.patch "$lp_patch"
