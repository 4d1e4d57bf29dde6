#!/usr/bin/env bash
# check_floorplan must pass the flow's own results and fail each single fault by name
set -u
results=$1
work=$2
mkdir -p "$work"
status=0

expect() {
  local label=$1 want_rc=$2 pattern=$3 log=$4
  shift 4
  "$@" >"$log" 2>&1
  local rc=$?
  if [[ $rc -ne $want_rc ]] || ! grep -q -- "$pattern" "$log"; then
    echo "FAIL $label: exit $rc, expected $want_rc with '$pattern' (see $log)"
    status=1
  else
    echo "ok   $label: $(grep -m1 -- "$pattern" "$log")"
  fi
}

check() {
  CHECK_RESULTS=$results openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
}

# Baseline
expect baseline 0 "check_floorplan: PASS" "$work/baseline.log" check

# Database fault: one macro turned
FAULT_INPUT=$results/3_place.odb FAULT_OUTPUT=$work/turned_macro.odb \
  openroad -exit -no_init -no_splash tests/cases/floorplan_fault/make_fault.tcl >"$work/make_fault.log" 2>&1 \
  || { echo "FAIL fault generator (see $work/make_fault.log)"; exit 1; }
expect turned_macro 1 "FAIL macro_orientation" "$work/turned_macro.log" \
  env CHECK_PLACED="$work/turned_macro.odb" CHECK_RESULTS="$results" \
  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# Database fault: the heads of a core_clk chain and the ring_clk chain swapped
FAULT_INPUT=$results/3_place.odb FAULT_OUTPUT=$work/cross_chains.odb \
  openroad -exit -no_init -no_splash tests/cases/floorplan_fault/cross_chains.tcl >"$work/cross_chains_make.log" 2>&1 \
  || { echo "FAIL fault generator (see $work/cross_chains_make.log)"; exit 1; }
expect cross_chains 1 "FAIL scan_chains" "$work/cross_chains.log" \
  env CHECK_PLACED="$work/cross_chains.odb" CHECK_RESULTS="$results" \
  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# Database fault: a scan input also drives a functional pin
FAULT_INPUT=$results/3_place.odb FAULT_OUTPUT=$work/scan_in_functional.odb \
  openroad -exit -no_init -no_splash tests/cases/floorplan_fault/scan_in_functional.tcl >"$work/scan_in_functional_make.log" 2>&1 \
  || { echo "FAIL fault generator (see $work/scan_in_functional_make.log)"; exit 1; }
expect scan_in_functional 1 "reaches .*/D, not only its chain head's SI" "$work/scan_in_functional.log" \
  env CHECK_PLACED="$work/scan_in_functional.odb" CHECK_RESULTS="$results" \
  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# Settings fault: signals allowed onto M8
sed 's/^\(export MAX_ROUTING_LAYER *=\).*/\1 M8/' flow/config.mk >"$work/config_m8.mk"
expect routing_layer 1 "FAIL max_routing_layer" "$work/routing_layer.log" \
  env CHECK_CONFIG="$work/config_m8.mk" CHECK_RESULTS="$results" \
  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# A missing database must fail too
expect missing_database 1 "" "$work/missing.log" \
  env CHECK_PLACED="$work/none.odb" CHECK_RESULTS="$results" \
  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

exit $status
