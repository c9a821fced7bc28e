#!/bin/sh
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/unit/shrink}
mkdir -p "$build"

rtl=$root/rtl
status=0

# the shared unit's core (three register sets, 16-bit windows) and a level-one core (one set, 14 bits)
for config in "shared 3 16" "level_one 1 14"; do
  set -- $config
  name=$1
  mkdir -p "$build/$name"
  if [ "$name" = level_one ]; then
    python3 "$here/gen_vectors.py" "$build/$name/vectors.txt" --seed "${SEED:-1}" --width "$3" --level-one
  else
    python3 "$here/gen_vectors.py" "$build/$name/vectors.txt" --seed "${SEED:-1}" --width "$3"
  fi
  verilator --binary --timing --assert -j 2 -Wno-fatal \
    --top-module tb_shrink_core -GSETS="$2" -GWIDTH="$3" -Mdir "$build/$name/obj" \
    "$rtl/wdn_delay.sv" "$rtl/wdn_valid_delay.sv" "$rtl/wdn_square.sv" \
    "$rtl/wdn_multiply.sv" "$rtl/wdn_normalize.sv" "$rtl/wdn_isqrt.sv" \
    "$rtl/wdn_divide.sv" "$rtl/wdn_window.sv" "$rtl/wdn_shrink_params.sv" \
    "$rtl/wdn_shrink_core.sv" "$here/tb_shrink_core.sv" > "$build/$name/build.log" 2>&1 \
    || { tail -20 "$build/$name/build.log"; exit 1; }
  "$build/$name/obj/Vtb_shrink_core" +vectors="$build/$name/vectors.txt" || status=1
done

exit $status
