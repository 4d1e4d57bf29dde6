#!/usr/bin/env bash
# Each fault must stop the flow before global placement, in the hook that guards it.
# Every case reruns one step on a copy of the flow's own results.
set -u
results=$1
work=$2/flow_faults
variant=$(basename "$results")
status=0

# Copy the inputs of one step into a scratch work area
seed() {
  local name=$1
  shift
  local target=$work/$name/results/asap7/ssu/$variant
  rm -rf "$work/$name"
  mkdir -p "$target"
  for file in "$@"; do
    cp "$results/$file" "$target/"
  done
}

expect_stop() {
  local name=$1 pattern=$2
  shift 2
  local log=$work/$name.log
  make --no-print-directory -f flow/flow.mk FLOW_WORK="$work/$name" FLOW_VARIANT="$variant" "$@" >"$log" 2>&1
  local rc=$?
  if [[ $rc -eq 0 ]] || ! grep -q -- "$pattern" "$log"; then
    echo "FAIL $name: exit $rc, expected a stop with '$pattern' (see $log)"
    status=1
  else
    echo "ok   $name: $(grep -m1 -- "$pattern" "$log")"
  fi
}

mkdir -p "$work"

# Unconstrained endpoint: pt_out loses its output delays
seed unconstrained 1_2_yosys.v
grep -v 'pt_out' constraints/ssu_func.sdc >"$work/unconstrained/results/asap7/ssu/$variant/1_2_yosys.sdc"
expect_stop unconstrained "FLW-0902" orfs-do-1_synth

# A constraint that matches nothing
seed unmatched 1_2_yosys.v
{ cat constraints/ssu_func.sdc; echo 'set_false_path -to [get_pins no_such_register/D]'; } \
  >"$work/unmatched/results/asap7/ssu/$variant/1_2_yosys.sdc"
expect_stop unmatched "FLW-0901" orfs-do-1_synth

# Illegal macro: a 1 um channel puts the inner columns in the outer macros' halo
seed illegal_macro 2_1_floorplan.odb 2_1_floorplan.sdc
expect_stop illegal_macro "FLW-0944" orfs-do-2_2_floorplan_macro MACRO_CHANNEL=1

# Unconnected supply: ground reaches only the cells that synthesis named
seed unconnected_supply 2_3_floorplan_tapcell.odb 2_1_floorplan.sdc
sed 's/-inst_pattern {\.\*} -pin_pattern {^VSS\$}/-inst_pattern {^_.*} -pin_pattern {^VSS$}/' flow/pdn.tcl >"$work/pdn_partial_ground.tcl"
expect_stop unconnected_supply "FLW-0930" orfs-do-2_4_floorplan_pdn PDN_TCL="$work/pdn_partial_ground.tcl"

exit $status
