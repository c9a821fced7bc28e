#!/bin/sh
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/unit/store}
mkdir -p "$build"
cd "$root"

for level in 1 2 3; do
  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_detail_store -GLEVEL=$level -Mdir "$build/level$level" \
    -f tests/unit/store/files.f > "$build/build$level.log" 2>&1 \
    || { tail -20 "$build/build$level.log"; exit 1; }
done

for width in 1024 2048; do
  for seed in 1 2 3; do
    "$build/level1/Vtb_detail_store" +width=$width +seed=$seed +rounds=48 | tee "$build/level1_w${width}_s$seed.log"
    grep -q "PASS store level 1" "$build/level1_w${width}_s$seed.log"
    "$build/level2/Vtb_detail_store" +width=$width +seed=$seed +rounds=40 | tee "$build/level2_w${width}_s$seed.log"
    grep -q "PASS store level 2" "$build/level2_w${width}_s$seed.log"
    "$build/level3/Vtb_detail_store" +width=$width +seed=$seed +rounds=24 | tee "$build/level3_w${width}_s$seed.log"
    grep -q "PASS store level 3" "$build/level3_w${width}_s$seed.log"
  done
done

for level in 1 2 3; do
  "$build/level$level/Vtb_detail_store" +width=2048 +seed=1 +rounds=20 +trail | tee "$build/level${level}_trail.log"
  grep -q "PASS store level $level" "$build/level${level}_trail.log"
done

# expected failure: a row read after its ring position was taken by a newer row
if "$build/level1/Vtb_detail_store" +overwrite +rounds=8 > "$build/overwrite.log" 2>&1; then
  echo "overwrite case passed, but the store must flag the overwritten row"
  exit 1
fi
grep "read asks for" "$build/overwrite.log" || { tail -5 "$build/overwrite.log"; exit 1; }
echo "overwrite case failed on the live-row assertion, as it must"
