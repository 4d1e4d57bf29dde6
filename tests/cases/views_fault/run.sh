#!/usr/bin/env bash
# The LEF check and the views' trial against sign-off must pass the views and fail on a bad one
set -u
database=${1:?usage: run.sh DATABASE VIEWS SIGNOFF WORK}
views=${2:?usage: run.sh DATABASE VIEWS SIGNOFF WORK}
signoff=${3:?usage: run.sh DATABASE VIEWS SIGNOFF WORK}
work=${4:?usage: run.sh DATABASE VIEWS SIGNOFF WORK}
libraries=${VIEW_LIBS_SS:?the SS libraries, as make views-faults sets them}
cases=tests/cases/views_fault
openroad="openroad -exit -no_init -no_splash -threads 2"
mkdir -p "$work"
status=0

# expect LABEL EXIT LOG PATTERN -- COMMAND...
expect() {
  local label=$1 want_rc=$2 log=$3 pattern=$4
  shift 5
  "$@" >"$log" 2>&1
  local rc=$?
  if [[ $rc -ne $want_rc ]] || ! grep -qE -- "$pattern" "$log"; then
    echo "FAIL $label: exit $rc, expected $want_rc and '$pattern' (see $log)"
    status=1
  else
    echo "ok   $label: $(grep -m1 -E -- "$pattern" "$log")"
  fi
}

make_fault() {
  "$@" >>"$work/make_fault.log" 2>&1 || { echo "FAIL fault generator: $* (see $work/make_fault.log)"; exit 1; }
}

# lef_fault NAME AWK: the good abstract with one edit
lef_fault() {
  awk "$2" "$views/ssu.lef" > "$work/$1.lef" && ! cmp -s "$views/ssu.lef" "$work/$1.lef" \
    || { echo "FAIL fault generator: $1"; exit 1; }
}

check_lef() {
  env VIEW_DB="$database" CHECK_LEF="$1" $openroad scripts/check_lef.tcl
}

rm -f "$work/make_fault.log"

# Abstract
expect lef_baseline 0 "$work/lef_baseline.log" "LEF supply_pins 2 of 2 PASS" -- check_lef "$views/ssu.lef"

lef_fault supply_m9_only '/^  PIN (VDD|VSS)$/ { supply = 1 } /^  END (VDD|VSS)$/ { supply = 0 }
  supply && /LAYER M8 ;/ { skip = 1; next } skip && /LAYER|END/ { skip = 0 } !skip { print }'
expect lef_supply_m9_only 1 "$work/lef_supply_m9_only.log" "LEF supply_pins 2 of 2 FAIL" -- check_lef "$work/supply_m9_only.lef"

lef_fault pin_layer '!done && /^      LAYER M5 ;$/ { print "      LAYER M6 ;"; done = 1; next } { print }'
expect lef_pin_layer 1 "$work/lef_pin_layer.log" "LEF signal_pins 1 of [0-9]+ FAIL" -- check_lef "$work/pin_layer.lef"

lef_fault open_m7 '/^  OBS$/ { obs = 1 } obs && /^    LAYER M7 ;$/ { getline; next } { print }'
expect lef_open_m7 1 "$work/lef_open_m7.log" "LEF obstructions 1 of 13 FAIL" -- check_lef "$work/open_m7.lef"

make_fault env VIEW_DB="$database" VIEW_OUT="$work/tool_abstract.lef" $openroad $cases/abstract_lef.tcl
expect lef_tool_abstract 1 "$work/lef_tool_abstract.log" "LEF supply_pins 2 of 2 FAIL" -- check_lef "$work/tool_abstract.lef"

# Timing models against sign-off, at SS. Each case is a views folder with one bad file.
fault_views() {
  mkdir -p "$work/$1"
  for file in ssu.lef ssu_func.sdc ssu_ss.lib ssu_ss_early.lib; do
    ln -sf "$(realpath "$views/$file")" "$work/$1/$file"
  done
}

expect no_signoff_figures 1 "$work/no_signoff_figures.log" "TRY views_against_signoff error FAIL" -- \
  python3 scripts/try_views.py "$views" "$work/no_signoff" "$work/no_signoff/try" --corners SS

fault_views late_only
ln -sf "$(realpath "$views/ssu_ss.lib")" "$work/late_only/ssu_ss_early.lib"
expect lib_late_only 1 "$work/lib_late_only.log" "TRY views_against_signoff [0-9]+ of [0-9]+ FAIL" -- \
  python3 scripts/try_views.py "$work/late_only" "$signoff" "$work/late_only/try" --corners SS

fault_views no_parasitics
make_fault env VIEW_DB="$database" VIEW=lib VIEW_CORNER=SS VIEW_LIBS="$libraries" VIEW_SPEF= \
  VIEW_WORK="$work/no_parasitics/work" VIEW_OUT="$work/no_parasitics/ssu_ss.lib.new" \
  VIEW_OUT_EARLY="$work/no_parasitics/ssu_ss_early.lib.new" $openroad scripts/write_views.tcl
mv -f "$work/no_parasitics/ssu_ss.lib.new" "$work/no_parasitics/ssu_ss.lib"
mv -f "$work/no_parasitics/ssu_ss_early.lib.new" "$work/no_parasitics/ssu_ss_early.lib"
rm -f "$work/no_parasitics/work/"*.sdf
expect lib_no_parasitics 1 "$work/lib_no_parasitics.log" "TRY views_against_signoff [0-9]+ of [0-9]+ FAIL" -- \
  python3 scripts/try_views.py "$work/no_parasitics" "$signoff" "$work/no_parasitics/try" --corners SS

exit $status
