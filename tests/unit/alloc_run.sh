#!/bin/sh
# Build and run the ssu_alloc unit testbench; pass RTL_DIR to test another copy of the RTL
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${OUT_DIR:-$root/build/alloc/tb}
mkdir -p "$out"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module alloc_tb -Mdir "$out" \
  "$rtl/ssu_pkg.sv" "$root/tb/models/ICGx1_ASAP7_75t_L.sv" "$rtl/ssu_clock_gate.sv" \
  "$rtl/ssu_strand_table.sv" "$rtl/ssu_depend.sv" "$rtl/ssu_place.sv" "$rtl/ssu_candidate_next.sv" "$rtl/ssu_alloc.sv" \
  "$root/tests/unit/alloc_tb.sv" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
"$out/Valloc_tb" | tee "$out/run.log"
grep -q "^PASS alloc_tb" "$out/run.log"
