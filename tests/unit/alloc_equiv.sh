#!/bin/sh
# Prove ssu_alloc, with the units inside it, equal to its copy at an earlier commit (REFERENCE, default HEAD)
# with Yosys equivalence checking; pass ALLOC_RTL to prove another copy
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
alloc=${ALLOC_RTL:-$root/rtl/ssu_alloc.sv}
reference=${REFERENCE:-HEAD}
out=${OUT_DIR:-$root/build/alloc/equiv_proof}
mkdir -p "$out"
# The reference side takes the unit and the units inside it from the reference commit
mkdir -p "$out/reference"
rm -f "$out"/reference/*.sv
reference_units=""
for unit in ssu_strand_table ssu_depend ssu_place ssu_candidate_next; do
  if git -C "$root" cat-file -e "$reference:rtl/$unit.sv" 2>/dev/null; then
    git -C "$root" show "$reference:rtl/$unit.sv" > "$out/reference/$unit.sv"
    reference_units="$reference_units $out/reference/$unit.sv"
  fi
done
git -C "$root" show "$reference:rtl/ssu_alloc.sv" > "$out/reference/ssu_alloc.sv"
common="$root/rtl/ssu_pkg.sv $root/tb/models/ICGx1_ASAP7_75t_L.sv $root/rtl/ssu_clock_gate.sv"
units="$root/rtl/ssu_strand_table.sv $root/rtl/ssu_depend.sv $root/rtl/ssu_place.sv $root/rtl/ssu_candidate_next.sv"
cat > "$out/equiv.ys" <<SCRIPT
read_slang $common $reference_units $out/reference/ssu_alloc.sv --top ssu_alloc
proc
flatten
opt_clean
async2sync
rename ssu_alloc gold
design -stash gold
read_slang $common $units $alloc --top ssu_alloc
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
