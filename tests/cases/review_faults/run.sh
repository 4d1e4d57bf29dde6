#!/usr/bin/env bash
# Each patch here takes one review fix back out of the RTL. The bench runs named in its
# "Runs:" line must fail on the patched copy and pass on the unpatched design.
# Usage: tests/cases/review_faults/run.sh [row ...]
set -u
cd "$(dirname "$0")/../../.."
root=$PWD
cases=tests/cases/review_faults
work=build/review_faults
parallel=${REVIEW_PARALLEL:-3}

# Run time limit per bench run (seconds); the slowest run takes under 2 s
run_limit=120

mkdir -p "$work"

if [[ $# -gt 0 ]]; then
  rows=("$@")
else
  rows=()
  for patch_file in "$cases"/*.patch; do
    rows+=("$(basename "$patch_file" .patch)")
  done
fi

runs_of() {
  sed -n 's/^Runs: *//p' "$cases/$1.patch" | head -n 1
}

# The bench's main initial block becomes a single function of about 40 MB of C++, which
# takes gcc over ten minutes at -O1. Files that large move to the slow classes, which
# are compiled without optimization; the bench runs barely notice.
slow_down_long_files() {
  local obj=$1 file base
  for file in $(find "$obj" -maxdepth 1 -name '*.cpp' -size +8M); do
    base=$(basename "$file" .cpp)
    sed -i "/^  $base \\\\\$/d" "$obj"/*_classes.mk
    echo "VM_CLASSES_SLOW += $base" >>"$(echo "$obj"/*_classes.mk)"
  done
}

# Copy of rtl/, patched for a row, built into the row's folder
build() {
  local name=$1 patch_file=$2
  local dir=$work/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r rtl "$dir/rtl"
  if [[ -n $patch_file ]] && ! patch -s -p1 -d "$dir" <"$patch_file" >"$dir/patch.log" 2>&1; then
    echo "patch does not apply (see $dir/patch.log)" >"$dir/build.error"
    return 1
  fi

  local sources=()
  local file
  for file in $(jq -r '.files[]' design.json); do
    sources+=("$root/$dir/${file}")
  done
  sources+=("$root/tb/models/ICGx1_ASAP7_75t_L.sv" "$root/tb/models/fakeram7_64x256.sv"
            "$root/tb/ssu_model.sv" "$root/tb/ssu_tb.sv")

  if ! (cd "$dir" && verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
          --cc --main --exe --top-module ssu_tb -o bench --x-initial unique --x-assign unique \
          --output-groups 4 --output-split-cfuncs 1000 --Mdir obj "${sources[@]}" \
        && slow_down_long_files obj \
        && make -s -C obj -f Vssu_tb.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1) >"$dir/build.log" 2>&1; then
    echo "build failed (see $dir/build.log)" >"$dir/build.error"
    return 1
  fi
}

# First reason a run counts as failed, empty when it passed. The figures are held to
# the sign-off goals, since the bench prints them without judging them.
verdict() {
  local log=$1
  local line
  line=$(grep -m 1 -E 'ERROR|BENCH FAIL' "$log")
  if [[ -n $line ]]; then
    echo "$line"
    return
  fi
  if ! grep -q '^BENCH PASS' "$log"; then
    echo "no BENCH PASS line (exit $(cat "$log.rc"))"
    return
  fi
  awk '
    $1 == "FIGURE" && $2 == "groups_per_cycle" && $3 + 0 < 1.0 { print "FIGURE groups_per_cycle " $3 " below 1.0"; exit }
    $1 == "FIGURE" && $2 == "port_latency_cycles" && $3 + 0 > 6 { print "FIGURE port_latency_cycles " $3 " above 6"; exit }
    $1 == "FIGURE" && $2 == "recovery_cycles" && $3 + 0 > 5 { print "FIGURE recovery_cycles " $3 " above 5"; exit }
  ' "$log"
}

run_bench() {
  local name=$1 test=$2
  local log=$work/$name/run.$test.log
  (cd "$work/$name" && timeout "$run_limit" obj/bench +test="$test" +period_ns=1.25) >"$log" 2>&1
  echo $? >"$log.rc"
}

# Build and run one row, leaving its report line in the row's folder
check_row() {
  local row=$1
  local dir=$work/$row
  local runs failed=() reasons=() test reason
  runs=$(runs_of "$row")
  if [[ -z $runs ]]; then
    echo "FAIL $row: the patch names no runs" >"$work/$row.result"
    return
  fi
  if ! build "$row" "$cases/$row.patch"; then
    echo "FAIL $row: $(cat "$dir/build.error")" >"$work/$row.result"
    return
  fi
  for test in $runs; do
    run_bench "$row" "$test"
    reason=$(verdict "$dir/run.$test.log")
    if [[ -n $reason ]]; then
      failed+=("$test")
      reasons+=("$reason")
    fi
  done
  if [[ ${#failed[@]} -gt 0 ]]; then
    echo "ok   $row: test=${failed[0]} fails: ${reasons[0]}" >"$work/$row.result"
    local n
    for ((n = 1; n < ${#failed[@]}; n++)); do
      echo "       also test=${failed[n]} fails: ${reasons[n]}" >>"$work/$row.result"
    done
  else
    echo "FAIL $row: the bench passes test=${runs// /, test=} on the faulty design" >"$work/$row.result"
  fi
}

# Baseline: the unpatched design passes every run that the rows name
check_baseline() {
  local runs test reason bad=0
  runs=$(for row in "${rows[@]}"; do runs_of "$row"; done | tr ' ' '\n' | sed '/^$/d' | sort -u)
  if ! build baseline ""; then
    echo "FAIL baseline: $(cat "$work/baseline/build.error")" >"$work/baseline.result"
    return
  fi
  : >"$work/baseline.result"
  for test in $runs; do
    run_bench baseline "$test"
    reason=$(verdict "$work/baseline/run.$test.log")
    if [[ -n $reason ]]; then
      echo "FAIL baseline: test=$test fails: $reason" >>"$work/baseline.result"
      bad=1
    fi
  done
  if [[ $bad -eq 0 ]]; then
    echo "ok   baseline: $(echo $runs | wc -w) runs pass on the unpatched design" >"$work/baseline.result"
  fi
}

rm -f "$work"/*.result

# Builds three at a time
check_baseline &
for row in "${rows[@]}"; do
  while [[ $(jobs -rp | wc -l) -ge $parallel ]]; do
    wait -n
  done
  check_row "$row" &
done
wait

status=0
for name in baseline "${rows[@]}"; do
  if [[ ! -s $work/$name.result ]]; then
    echo "FAIL $name: no result"
    status=1
    continue
  fi
  cat "$work/$name.result"
  if grep -q '^FAIL' "$work/$name.result"; then
    status=1
  fi
done
exit $status
