#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "${BASH_SOURCE[0]}")/.."

fail() {
  echo "ECO COPY FAIL $*" >&2
  exit 1
}

[ $# -eq 1 ] || { echo "usage: scripts/eco_copy.sh NAME" >&2; exit 2; }
name="$1"
patches="eco/$name"
out="build/$name/src"
[ -d "$patches" ] || fail "no folder $patches"

# PATCHED COPY
# rtl/, model/ and tb/ are copied and every patch of the ECO is applied to the copy. Files whose
# content is unchanged keep their dates, so that later steps are not made again.
mkdir -p "build/$name"
work="$(mktemp -d "build/$name/copy.XXXXXX")"
trap 'rm -rf "$work"' EXIT
cp -r rtl model tb "$work/"
for patch in "$patches"/*.patch; do
  [ -f "$patch" ] || fail "no patch in $patches"
  patch -p1 -s -N --no-backup-if-mismatch -r - -d "$work" < "$patch" || fail "$patch does not apply"
done

# DESIGN DESCRIPTION
# The copy's design.json names the patched files from the project's root, where sign-off runs
python3 - "$work" "$out" << 'PYTHON'
import json
import sys

work, out = sys.argv[1:]
design = json.load(open("design.json"))
patched = lambda path: f"{out}/{path}" if path.split("/")[0] in ("rtl", "model", "tb") else path
design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
design["model"] = patched(design["model"])
with open(f"{work}/design.json", "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
PYTHON

mkdir -p "$out"
rsync -rc --delete --exclude "copy.*" "$work/" "$out/"
echo "ECO COPY $name: $(ls "$patches"/*.patch | wc -l) patches applied in $out"
