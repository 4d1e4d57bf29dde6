#!/bin/sh
# ssu_alloc with one cluster nearly full and one-leader groups: the rate must be one group a cycle.
# RTL_DIR tests another copy; REFERENCE=ideal also runs the edge study's in-cycle plan, which meets it.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT_DIR:-$root/build/alloc/rate}
mkdir -p "$out"

build() {
  mkdir -p "$2"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module alloc_rate_tb -Mdir "$2" \
    "$1/ssu_pkg.sv" "$root/tb/models/ICGx1_ASAP7_75t_L.sv" "$1/ssu_clock_gate.sv" \
    "$1/ssu_strand_table.sv" "$1/ssu_depend.sv" "$1/ssu_place.sv" "$1/ssu_candidate_next.sv" "$1/ssu_alloc.sv" \
    "$root/tests/unit/alloc_rate_tb.sv" > "$2/build.log" 2>&1 || { tail -30 "$2/build.log"; exit 1; }
}

designs="rtl"
build "${RTL_DIR:-$root/rtl}" "$out/rtl"
if [ "${REFERENCE:-}" = ideal ]; then
  rm -rf "$out/ideal_rtl"
  cp -r "$root/rtl" "$out/ideal_rtl"
  patch -s -d "$out/ideal_rtl" -p1 < "$root/runs/edge-study/ideal_alloc.patch"
  build "$out/ideal_rtl" "$out/ideal"
  designs="rtl ideal"
fi

status=0
for design in $designs; do
  for case in "+full=3 +shape=others +residence=1" "+full=0 +shape=others +residence=1" "+full=3 +shape=all +residence=20"; do
    log="$out/$design.$(echo $case | tr -d '+ =').log"
    "$out/$design/Valloc_rate_tb" $case > "$log"
    echo "$design $case: $(grep -h '^rate: [0-9.]* groups' "$log") $(grep -h '^RATE' "$log")"
    grep -q "^RATE PASS" "$log" || status=1
  done
done
exit $status
