#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:?usage: scripts/lp_tree.sh OUT_DIR [PATCH_DIR...]}
shift
# The folders whose patches apply, in order: release 2.0 by default, release
# 3.0 with g1200 after them, release 4.0 with area.
patch_dirs=${*:-eco lp}

# COPY
# Releases 2.0 and 3.0 are built by the project's own make rules and flow
# scripts in a copy of the project, with the patches of the earlier releases
# and their own applied to its RTL, bench and constraints. Only files whose
# content changed are replaced, and the copy's build folder is left alone.
next="$out.next"
rm -rf "$next"
mkdir -p "$next"
cp -r Makefile design.json flow tools scripts constraints rtl tb tests signoff eco lp g1200 area "$next/"
for patch in $(for dir in $patch_dirs; do ls "$dir"/*.patch; done); do
    patch -p1 --no-backup-if-mismatch --batch -d "$next" < "$patch" > /dev/null \
        || { echo "lp_tree: $patch does not apply" >&2; exit 1; }
done

# DESIGN DESCRIPTION FOR SIGN-OFF
# The sign-off command runs from the project root, so its description names
# the copy's sources by their place from there.
python3 - "$out" "$next" <<'PY'
import json, sys
out, next_dir = sys.argv[1], sys.argv[2]
design = json.load(open(f"{next_dir}/design.json"))
copied = ("rtl/", "tb/", "constraints/")
def moved(name):
    return f"{out}/{name}" if name.startswith(copied) else name
design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["flow"]["sdc"] = [moved(name) for name in design["flow"]["sdc"]]
with open(f"{next_dir}/signoff_design.json", "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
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
            shutil.copymode(new, old)
for folder, folders, names in os.walk(target):
    if folder == target and "build" in folders:
        folders.remove("build")
    for name in names:
        relative = os.path.relpath(os.path.join(folder, name), target)
        if relative not in kept:
            os.remove(os.path.join(target, relative))
PY
rm -rf "$next"
