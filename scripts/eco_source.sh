#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:?usage: scripts/eco_source.sh OUT_DIR [PATCH...]}
shift
patches=("$@")
if [ ${#patches[@]} -eq 0 ]; then
    patches=(eco/*.patch)
fi

# COPY
rm -rf "$out"
mkdir -p "$out"
cp -r rtl tb constraints design.json "$out/"

# PATCHES
for patch in "${patches[@]}"; do
    patch -p1 --no-backup-if-mismatch --batch -d "$out" < "$patch" > /dev/null \
        || { echo "eco_source: $patch does not apply" >&2; exit 1; }
done

# DESIGN DESCRIPTION
# Paths in the description count from the project root, so the copied RTL,
# bench and constraints are named by their place in the copy.
python3 - "$out" <<'PY'
import json, sys
out = sys.argv[1]
path = f"{out}/design.json"
design = json.load(open(path))
copied = ("rtl/", "tb/", "constraints/")
def moved(name):
    return f"{out}/{name}" if name.startswith(copied) else name
design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["flow"]["sdc"] = [moved(name) for name in design["flow"]["sdc"]]
json.dump(design, open(path, "w"), indent=2)
open(path, "a").write("\n")
PY
