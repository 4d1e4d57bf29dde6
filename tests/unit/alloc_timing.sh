#!/bin/sh
# Synthesis and setup timing of ssu_alloc at SS; fails when the allocation loop misses the cycle
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
mkdir -p build/alloc/synth
yosys -q -l build/alloc/synth/yosys.log -c tests/unit/alloc_synth.tcl > /dev/null
sta -no_init -exit tests/unit/alloc_sta.tcl > build/alloc/synth/sta.log 2>&1 || status=$?
grep -E "^(LEVELS|SLVT|PASS|FAIL) " build/alloc/synth/sta.log || true
[ -z "$status" ] && grep -q "^PASS alloc_sta" build/alloc/synth/sta.log
