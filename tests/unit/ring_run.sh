#!/bin/sh
# Build and run the ring node testbench with Verilator; RING_RTL swaps in another ssu_ring
set -e
cd "$(dirname "$0")/../.."
build=build/ckring
mkdir -p $build
# Verilator 5.046 leaves a fork's sync variable undeclared when it splits the
# testbench's long functions, so they stay whole
flags="--binary --timing --timescale 1ns/1ps -j 2 --output-split-cfuncs 0 -Wno-fatal -Wno-lint -Wno-style"
ring_rtl=${RING_RTL:-rtl/ssu_ring.sv}

verilator $flags --top-module ring_tb -Mdir $build/ring_tb rtl/ssu_pkg.sv rtl/ssu_sync.sv rtl/ssu_clock_gate.sv \
  tb/models/ICGx1_ASAP7_75t_L.sv $ring_rtl tests/unit/ring_tb.sv > $build/ring_tb.build.log 2>&1

$build/ring_tb/Vring_tb "$@" > $build/ring_tb.log 2>&1 || true
grep -E "^(PASS|FAIL)|^ring_tb:" $build/ring_tb.log || echo "FAIL ring_tb: no result line"
grep -q "^PASS ring_tb" $build/ring_tb.log
