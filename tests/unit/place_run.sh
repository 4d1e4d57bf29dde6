#!/bin/sh
# Build and run the placement unit bench: ssu_place against the placement rule
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${OUT_DIR:-$root/build/place}
mkdir -p "$out"
verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH -Wno-UNUSED --top-module place_tb -Mdir "$out" \
  "$rtl/ssu_pkg.sv" "$rtl/ssu_place.sv" "$root/tests/unit/place_tb.sv" > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }
"$out/Vplace_tb" > "$out/run.log"
grep -E "^place_tb:|^PASS|^FAIL" "$out/run.log"
grep -q "^PASS place_tb" "$out/run.log"
