#!/bin/sh
# Prove ssu_alloc equal to its copy at an earlier commit (REFERENCE, default HEAD)
# with Yosys equivalence checking; pass ALLOC_RTL to prove another copy
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
alloc=${ALLOC_RTL:-$root/rtl/ssu_alloc.sv}
reference=${REFERENCE:-HEAD}
out=${OUT_DIR:-$root/build/alloc/equiv_proof}
mkdir -p "$out"
git -C "$root" show "$reference:rtl/ssu_alloc.sv" > "$out/ssu_alloc_reference.sv"
common="$root/rtl/ssu_pkg.sv $root/tb/models/ICGx1_ASAP7_75t_L.sv $root/rtl/ssu_clock_gate.sv"
common="$common $root/rtl/ssu_strand_table.sv $root/rtl/ssu_depend.sv $root/rtl/ssu_place.sv"
cat > "$out/equiv.ys" <<SCRIPT
read_slang $common $out/ssu_alloc_reference.sv --top ssu_alloc
proc
flatten
opt_clean
async2sync
rename ssu_alloc gold
design -stash gold
read_slang $common $alloc --top ssu_alloc
proc
flatten
opt_clean
async2sync
rename ssu_alloc gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
SCRIPT
yosys -q -l "$out/equiv.log" "$out/equiv.ys" > /dev/null
grep "Equivalence successfully proven" "$out/equiv.log"
