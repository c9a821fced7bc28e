#!/bin/sh
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/unit/lifting}
[ $# -gt 0 ] && shift
mkdir -p "$build"

width=${WIDTH:-1024}
height=${HEIGHT:-32}
frames=${FRAMES:-4}
python3 "$here/vectors.py" "$build/vectors" --width "$width" --height "$height" --frames "$frames" "$@"

cd "$root"
verilator --binary --timing --assert -j 2 -Wno-fatal \
  --top-module tb_lifting -Mdir "$build/obj" -f "$here/files.f" \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

"$build/obj/Vtb_lifting" +vectors="$build/vectors" +width="$width" +height="$height" +frames="$frames"
