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
# The copy is made beside the folder and then moved in file by file, and
# only files whose content changed are replaced, so that make sees a new
# date on those alone.
next="$out.next"
rm -rf "$next"
mkdir -p "$next"
cp -r rtl tb constraints design.json "$next/"

# PATCHES
for patch in "${patches[@]}"; do
    patch -p1 --no-backup-if-mismatch --batch -d "$next" < "$patch" > /dev/null \
        || { echo "eco_source: $patch does not apply" >&2; exit 1; }
done

# DESIGN DESCRIPTION
# Paths in the description count from the project root, so the copied RTL,
# bench and constraints are named by their place in the copy.
python3 - "$out" "$next" <<'PY'
import json, sys
out = sys.argv[1]
path = f"{sys.argv[2]}/design.json"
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

# UPDATE
python3 - "$next" "$out" <<'PY'
import filecmp, os, shutil, sys
source, target = sys.argv[1], sys.argv[2]
kept = set()
for folder, _, names in os.walk(source):
    for name in names:
        relative = os.path.relpath(os.path.join(folder, name), source)
        kept.add(relative)
        new, old = os.path.join(source, relative), os.path.join(target, relative)
        if not os.path.exists(old) or not filecmp.cmp(new, old, shallow=False):
            os.makedirs(os.path.dirname(old), exist_ok=True)
            shutil.copyfile(new, old)
for folder, _, names in os.walk(target):
    for name in names:
        relative = os.path.relpath(os.path.join(folder, name), target)
        if relative not in kept:
            os.remove(os.path.join(target, relative))
PY
rm -rf "$next"
