// Strand steering unit, top level: wiring only
module ssu
  import ssu_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               ring_clk,
  input  logic                               rst_core_n,
  input  logic                               rst_ring_n,

  input  logic                               rn_valid,
  output logic                               rn_ready,
  input  logic [SLOTS*UOP_W-1:0]             rn_uop,

  input  logic [PT_W-1:0]                    pt_in,
  output logic [PT_W-1:0]                    pt_out,

  output logic [UOP_LANES-1:0]               cl_uop_valid,
  output logic [UOP_LANES*LANE_W-1:0]        cl_uop,
  output logic [COPY_LANES-1:0]              cl_copy_valid,
  output logic [COPY_LANES*COPY_W-1:0]       cl_copy,
  input  logic [CLUSTERS*3-1:0]              cl_uop_credit,
  input  logic [CLUSTERS*2-1:0]              cl_copy_credit,
  input  logic [CHAINS-1:0]                  cl_empty,

  input  logic                               rob_recover_valid,
  input  logic [5:0]                         rob_recover_tag,
  input  logic [2:0]                         rob_recover_slot,

  input  logic                               ring_in_valid,
  input  logic [7:0]                         ring_in_data,
  output logic                               ring_out_valid,
  output logic [7:0]                         ring_out_data,

  input  logic                               scan_en,
  input  logic [SCAN_CHAINS-1:0]             scan_in,
  output logic [SCAN_CHAINS-1:0]             scan_out
);

  // Reset synchronizers, each reset into both domains
  logic core_reset_n_core;
  logic ring_reset_n_core;
  logic core_reset_n_ring;
  logic ring_reset_n_ring;

  ssu_sync u_sync_core_reset_core (.clk(core_clk), .async_in(rst_core_n), .sync_out(core_reset_n_core));
  ssu_sync u_sync_ring_reset_core (.clk(core_clk), .async_in(rst_ring_n), .sync_out(ring_reset_n_core));
  ssu_sync u_sync_core_reset_ring (.clk(ring_clk), .async_in(rst_core_n), .sync_out(core_reset_n_ring));
  ssu_sync u_sync_ring_reset_ring (.clk(ring_clk), .async_in(rst_ring_n), .sync_out(ring_reset_n_ring));

  logic core_reset;
  assign core_reset = ~core_reset_n_core;

  // Stage I to D
  logic             group_valid;
  logic             group_ready;
  uop_t [SLOTS-1:0] group_uops;

  // Stage A to P
  logic                 steer_valid;
  logic                 steer_ready;
  steered_t [SLOTS-1:0] steer_slots;
  logic [CHAINS-1:0]    inflight_chains;
  logic [CHAINS-1:0]    sent_chains;

  // Checkpoint write and restore
  logic                   ckpt_write;
  logic [5:0]             ckpt_tag;
  logic [CKPT_USED_W-1:0] ckpt_word;
  logic                   restore_load;
  logic [CKPT_USED_W-1:0] restore_word;
  logic [2:0]             restore_slot;
  logic                   replay;
  logic                   recovering;

  // Configuration and events
  logic [2:0] holdoff;
  logic       event_pick_wait;
  logic       event_cut;
  logic [4:0] event_uops;
  logic [3:0] event_copies;
  logic       event_credit_overflow;
  logic       event_recovery;
  logic       event_checkpoint;

  ssu_rename_in u_rename_in (
    .clk         (core_clk),
    .reset       (core_reset),
    .test_enable (scan_en),
    .rn_valid    (rn_valid),
    .rn_ready    (rn_ready),
    .rn_uop      (rn_uop),
    .flush       (rob_recover_valid),
    .hold        (recovering),
    .group_valid (group_valid),
    .group_ready (group_ready),
    .group_uops  (group_uops)
  );

  ssu_alloc u_alloc (
    .clk             (core_clk),
    .reset           (core_reset),
    .test_enable     (scan_en),
    .group_valid     (group_valid),
    .group_ready     (group_ready),
    .group_uops      (group_uops),
    .flush           (rob_recover_valid),
    .recovering      (recovering),
    .steer_valid     (steer_valid),
    .steer_ready     (steer_ready),
    .steer_slots     (steer_slots),
    .cl_empty        (cl_empty),
    .inflight_chains (inflight_chains),
    .sent_chains     (sent_chains),
    .holdoff         (holdoff),
    .ckpt_write      (ckpt_write),
    .ckpt_tag        (ckpt_tag),
    .ckpt_word       (ckpt_word),
    .restore_load    (restore_load),
    .restore_word    (restore_word),
    .restore_slot    (restore_slot),
    .replay          (replay),
    .event_pick_wait (event_pick_wait)
  );

  ssu_pack u_pack (
    .clk                   (core_clk),
    .reset                 (core_reset),
    .test_enable           (scan_en),
    .flush                 (rob_recover_valid),
    .steer_valid           (steer_valid),
    .steer_ready           (steer_ready),
    .steer_slots           (steer_slots),
    .cl_uop_credit         (cl_uop_credit),
    .cl_copy_credit        (cl_copy_credit),
    .cl_uop_valid          (cl_uop_valid),
    .cl_uop                (cl_uop),
    .cl_copy_valid         (cl_copy_valid),
    .cl_copy               (cl_copy),
    .inflight_chains       (inflight_chains),
    .sent_chains           (sent_chains),
    .event_cut             (event_cut),
    .event_uops            (event_uops),
    .event_copies          (event_copies),
    .event_credit_overflow (event_credit_overflow)
  );

  ssu_checkpoint u_checkpoint (
    .clk               (core_clk),
    .reset             (core_reset),
    .test_enable       (scan_en),
    .rob_recover_valid (rob_recover_valid),
    .rob_recover_tag   (rob_recover_tag),
    .rob_recover_slot  (rob_recover_slot),
    .ckpt_write        (ckpt_write),
    .ckpt_tag          (ckpt_tag),
    .ckpt_word         (ckpt_word),
    .restore_load      (restore_load),
    .restore_word      (restore_word),
    .restore_slot      (restore_slot),
    .replay            (replay),
    .recovering        (recovering),
    .event_recovery    (event_recovery),
    .event_checkpoint  (event_checkpoint)
  );

  ssu_passthru u_passthru (
    .clk    (core_clk),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

  ssu_ring u_ring (
    .core_clk              (core_clk),
    .ring_clk              (ring_clk),
    .test_enable           (scan_en),
    .core_reset_n_core     (core_reset_n_core),
    .ring_reset_n_core     (ring_reset_n_core),
    .core_reset_n_ring     (core_reset_n_ring),
    .ring_reset_n_ring     (ring_reset_n_ring),
    .ring_in_valid         (ring_in_valid),
    .ring_in_data          (ring_in_data),
    .ring_out_valid        (ring_out_valid),
    .ring_out_data         (ring_out_data),
    .event_group           (rn_valid & rn_ready),
    .event_uops            (event_uops),
    .event_copies          (event_copies),
    .event_cut             (event_cut),
    .event_pick_wait       (event_pick_wait),
    .event_recovery        (event_recovery),
    .event_checkpoint      (event_checkpoint),
    .event_credit_overflow (event_credit_overflow),
    .holdoff               (holdoff)
  );

  // Scan outputs stay low until the chains are stitched
  assign scan_out = '0;

endmodule
