#!/bin/sh
# Build and run the checkpoint store testbench with Verilator; CHECKPOINT_RTL swaps in another ssu_checkpoint
set -e
cd "$(dirname "$0")/../.."
build=build/ckring
mkdir -p $build
flags="--binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style"
checkpoint_rtl=${CHECKPOINT_RTL:-rtl/ssu_checkpoint.sv}

verilator $flags --top-module checkpoint_tb -Mdir $build/checkpoint_tb rtl/ssu_pkg.sv rtl/ssu_clock_gate.sv \
  tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram7_64x256.sv rtl/ssu_ram_64x256.sv $checkpoint_rtl \
  tests/unit/checkpoint_tb.sv > $build/checkpoint_tb.build.log 2>&1

$build/checkpoint_tb/Vcheckpoint_tb "$@" > $build/checkpoint_tb.log 2>&1 || true
grep -E "^(PASS|FAIL)|^checkpoint_tb:" $build/checkpoint_tb.log || echo "FAIL checkpoint_tb: no result line"
grep -q "^PASS checkpoint_tb" $build/checkpoint_tb.log
