#!/bin/sh
# Build and run the unit testbenches of stages I, P and O with Verilator
cd "$(dirname "$0")/../.." || exit 1
build=build/pack
flags="--binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-WIDTH -Wno-UNUSED -Wno-LATCH -Wno-SYMRSVDWORD"
common="rtl/ssu_pkg.sv tb/models/ICGx1_ASAP7_75t_L.sv rtl/ssu_clock_gate.sv"
pack_rtl=${PACK_RTL:-rtl/ssu_pack.sv}
rename_rtl=${RENAME_IN_RTL:-rtl/ssu_rename_in.sv}
mkdir -p $build

status=0
for bench in pack_tb rename_in_tb; do
  case $bench in
    pack_tb) sources="$common $pack_rtl tests/unit/pack_tb.sv" ;;
    rename_in_tb) sources="$common $rename_rtl tests/unit/rename_in_tb.sv" ;;
  esac
  rm -f $build/$bench.log
  if verilator $flags --top-module $bench -Mdir $build/$bench $sources > $build/$bench.build.log 2>&1; then
    timeout 60 $build/$bench/V$bench "$@" > $build/$bench.log 2>&1
  fi
  if grep -q "^PASS $bench" $build/$bench.log 2>/dev/null; then
    grep -E "^$bench:|^PASS" $build/$bench.log
  else
    grep -E "^$bench:|^FAIL" $build/$bench.log 2>/dev/null
    echo "FAIL $bench: see $build/$bench.log and $build/$bench.build.log"
    status=1
  fi
done
exit $status
