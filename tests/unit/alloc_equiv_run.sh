#!/bin/sh
# Run ssu_alloc beside its copy at an earlier commit (REFERENCE, default HEAD) on random
# inputs and compare the outputs every cycle; pass RTL_DIR to test another copy of the RTL
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
reference=${REFERENCE:-HEAD}
out=${OUT_DIR:-$root/build/alloc/equiv}
mkdir -p "$out"
# The reference copy takes the units inside ssu_alloc from the reference commit as well, each
# renamed with the suffix _reference, where that commit has them
mkdir -p "$out/reference"
rm -f "$out"/reference/*.sv
names=""
for unit in ssu_strand_table ssu_depend ssu_place ssu_candidate_next ssu_alloc; do
  if git -C "$root" cat-file -e "$reference:rtl/$unit.sv" 2>/dev/null; then
    git -C "$root" show "$reference:rtl/$unit.sv" > "$out/reference/$unit.sv"
    names="$names $unit"
  fi
done
: > "$out/rename.sed"
for unit in $names ssu_candidate_next; do
  printf 's/^module %s$/module %s_reference/\n' "$unit" "$unit" >> "$out/rename.sed"
  printf 's/^\\([[:space:]]*\\)%s u_/\\1%s_reference u_/\n' "$unit" "$unit" >> "$out/rename.sed"
done
cat "$out"/reference/*.sv | sed -f "$out/rename.sed" > "$out/ssu_alloc_reference.sv"
grep -q "^module ssu_alloc_reference" "$out/ssu_alloc_reference.sv"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module alloc_equiv_tb -Mdir "$out" \
  "$rtl/ssu_pkg.sv" "$root/tb/models/ICGx1_ASAP7_75t_L.sv" "$rtl/ssu_clock_gate.sv" \
  "$rtl/ssu_strand_table.sv" "$rtl/ssu_depend.sv" "$rtl/ssu_place.sv" "$rtl/ssu_candidate_next.sv" "$rtl/ssu_alloc.sv" "$out/ssu_alloc_reference.sv" \
  "$root/tests/unit/alloc_equiv_tb.sv" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
"$out/Valloc_equiv_tb" ${CYCLES:+"+cycles=$CYCLES"} | tee "$out/run.log"
grep -q "^PASS alloc_equiv_tb" "$out/run.log"
