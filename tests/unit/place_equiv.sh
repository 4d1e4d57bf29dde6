#!/bin/sh
# Prove ssu_place equal to its copy at an earlier commit (REFERENCE, default HEAD) with a SAT
# miter in Yosys, over every input with the loads held at 4 as stage A holds them
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
reference=${REFERENCE:-HEAD}
out=${OUT_DIR:-$root/build/place/equiv_proof}
mkdir -p "$out"
git -C "$root" show "$reference:rtl/ssu_place.sv" \
  | sed 's/^module ssu_place$/module ssu_place_reference/' > "$out/ssu_place_reference.sv"
grep -q "^module ssu_place_reference" "$out/ssu_place_reference.sv"

cat > "$out/place_miter.sv" <<'VERILOG'
module place_miter
  import ssu_pkg::*;
(
  input  logic [SLOTS-1:0]                          leader,
  input  logic [SLOTS-1:0][3:0]                     size,
  input  logic [CLUSTERS-1:0][2:0]                  load_free,
  input  logic [CLUSTERS*PICKS_PER_CLUSTER-1:0]     pick_valid,
  output logic                                      differ
);
  localparam int PICKS = CLUSTERS * PICKS_PER_CLUSTER;

  logic [CLUSTERS-1:0][2:0] load;

  always_comb begin
    for (int c = 0; c < CLUSTERS; c++)
      load[c] = (load_free[c] > 3'd4) ? 3'd4 : load_free[c];
  end

  logic [SLOTS-1:0][SLOTS-1:0] rank_is_reference;
  logic [SLOTS-1:0][SLOTS-1:0] rank_is;
  logic [PICKS-1:0][SLOTS-1:0] taken_by_reference;
  logic [PICKS-1:0][SLOTS-1:0] taken_by;
  logic [SLOTS-1:0][PICKS-1:0] take_reference;
  logic [SLOTS-1:0][PICKS-1:0] take;

  ssu_place_reference u_reference (
    .leader, .size, .load, .pick_valid,
    .rank_is (rank_is_reference), .taken_by (taken_by_reference), .take (take_reference)
  );

  ssu_place u_place (
    .leader, .size, .load, .pick_valid, .rank_is, .taken_by, .take
  );

  assign differ = (rank_is != rank_is_reference) | (taken_by != taken_by_reference) | (take != take_reference);
endmodule
VERILOG

cat > "$out/equiv.ys" <<SCRIPT
read_slang $root/rtl/ssu_pkg.sv $out/ssu_place_reference.sv $root/rtl/ssu_place.sv $out/place_miter.sv --top place_miter
hierarchy -top place_miter
proc
flatten
opt
sat -verify -prove differ 0 -show-ports place_miter
SCRIPT
yosys -q -l "$out/equiv.log" "$out/equiv.ys" > /dev/null || { grep -A30 "model found" "$out/equiv.log" | head -40; exit 1; }
grep "SAT proof finished - no model found: SUCCESS" "$out/equiv.log"
