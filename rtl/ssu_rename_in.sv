// Stage I: input register and skid register at the north edge.
// A group accepted while D stalls lands in the skid register, and rn_ready
// falls at the same edge, so nothing offered is ever overwritten. The main
// register always holds the oldest group, which D sees on group_uops; the skid
// group moves into it when D takes the main one. A flush empties both.
module ssu_rename_in
  import ssu_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,

  input  logic                   rn_valid,
  output logic                   rn_ready,
  input  logic [SLOTS*UOP_W-1:0] rn_uop,

  input  logic                   flush,
  input  logic                   hold,

  output logic                   group_valid,
  input  logic                   group_ready,
  output uop_t [SLOTS-1:0]       group_uops
);

  logic accept;
  logic main_free;
  logic main_load;
  logic skid_valid;
  logic skid_load;
  logic main_valid_next;
  logic skid_valid_next;

  uop_t [SLOTS-1:0] skid_uops;

  assign accept = rn_valid & rn_ready;

  // Occupancy
  // group_ready comes late from stage A, so it only selects between next
  // states that are ready early.
  assign main_free = ~group_valid | group_ready;
  assign main_load = main_free & (skid_valid | accept);
  assign skid_load = accept & ~main_free;

  assign main_valid_next = ~flush & (~main_free | skid_valid | accept);
  assign skid_valid_next = ~flush & (skid_valid ? ~group_ready : skid_load);

  always_ff @(posedge clk) begin
    if (reset) begin
      group_valid <= 1'b0;
      skid_valid <= 1'b0;
      rn_ready <= 1'b0;
    end else begin
      group_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      rn_ready <= ~skid_valid_next & ~flush & ~hold;
    end
  end

  // Data banks
  logic main_clk;
  logic skid_clk;

  ssu_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (main_clk)
  );

  ssu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    group_uops <= skid_valid ? skid_uops : rn_uop;
  end

  always_ff @(posedge skid_clk) begin
    skid_uops <= rn_uop;
  end

endmodule
