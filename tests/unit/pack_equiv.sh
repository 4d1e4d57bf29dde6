#!/bin/sh
# Prove ssu_pack equal to its copy at an earlier commit (REFERENCE, default HEAD)
# with Yosys equivalence checking; pass PACK_RTL to prove another copy
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
pack=${PACK_RTL:-$root/rtl/ssu_pack.sv}
reference=${REFERENCE:-HEAD}
out=${OUT_DIR:-$root/build/pack/equiv}
mkdir -p "$out"
git -C "$root" show "$reference:rtl/ssu_pack.sv" > "$out/ssu_pack_reference.sv"
common="$root/rtl/ssu_pkg.sv $root/tb/models/ICGx1_ASAP7_75t_L.sv $root/rtl/ssu_clock_gate.sv"
cat > "$out/equiv.ys" <<SCRIPT
read_slang $common $out/ssu_pack_reference.sv --top ssu_pack
proc
flatten
opt_clean
async2sync
rename ssu_pack gold
design -stash gold
read_slang $common $pack --top ssu_pack
proc
flatten
opt_clean
async2sync
rename ssu_pack gate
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
