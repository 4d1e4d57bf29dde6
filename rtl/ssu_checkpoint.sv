// Checkpoint store. Eight 64x256 macros share one address and hold one word
// per tag. A checkpoint is captured at the edge after its group's commit
// (stage W), then launched from falling-edge registers beside the macros in
// the next cycle, so the macros write one edge after the capture, whether or
// not stage P still holds the group, with half a cycle of hold margin. A
// recovery request reads the word at its tag and steps the allocator through
// restore and replay.
module ssu_checkpoint
  import ssu_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,
  input  logic                   rob_recover_valid,
  input  logic [5:0]             rob_recover_tag,
  input  logic [2:0]             rob_recover_slot,
  input  logic                   ckpt_write,
  input  logic [5:0]             ckpt_tag,
  input  logic [CKPT_USED_W-1:0] ckpt_word,
  output logic                   restore_load,
  output logic [CKPT_USED_W-1:0] restore_word,
  output logic [2:0]             restore_slot,
  output logic                   replay,
  output logic                   recovering,
  output logic                   event_recovery,
  output logic                   event_checkpoint
);

  // Checkpoint register
  logic                   checkpoint_clock;
  logic [5:0]             staged_tag;
  logic [CKPT_USED_W-1:0] staged_word;

  ssu_clock_gate u_checkpoint_gate (
    .clk         (clk),
    .enable      (ckpt_write),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (checkpoint_clock)
  );

  always_ff @(posedge checkpoint_clock) begin
    staged_tag <= ckpt_tag;
    staged_word <= ckpt_word;
  end

  // A write captured at the edge that ends R1 belongs to a group the recovery
  // discards, and its macro slot is taken by the read in R2, so we drop it here.
  logic write_pending;

  always_ff @(posedge clk) begin
    if (reset)
      write_pending <= 1'b0;
    else
      write_pending <= ckpt_write & ~rob_recover_valid;
  end

  // Recovery sequence
  logic [5:0] recover_tag;
  logic       read_phase;
  logic       load_phase;
  logic       replay_phase;

  always_ff @(posedge clk) begin
    if (rob_recover_valid) begin
      recover_tag <= rob_recover_tag;
      restore_slot <= rob_recover_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_phase <= 1'b0;
      load_phase <= 1'b0;
      replay_phase <= 1'b0;
    end else begin
      read_phase <= rob_recover_valid;
      load_phase <= read_phase & ~rob_recover_valid;
      replay_phase <= load_phase & ~rob_recover_valid;
    end
  end

  assign recovering = read_phase | load_phase;
  assign restore_load = load_phase;
  assign replay = replay_phase;
  assign event_recovery = read_phase;
  assign event_checkpoint = write_pending;

  // Macro launch on the falling edge. A pending write and the read phase never
  // meet, because the write captured at the edge that starts R2 was dropped.
  logic                   launch_enable;
  logic                   launch_write;
  logic [5:0]             launch_address;
  logic [CKPT_USED_W-1:0] launch_word;

  always_ff @(negedge clk) begin
    launch_enable <= (write_pending | read_phase) & ~reset;
    launch_write <= write_pending;
    launch_address <= read_phase ? recover_tag : staged_tag;
  end

  // The gated clock falls only in the cycle after a capture, which is exactly
  // when the staged word has to move to the macro pins.
  always_ff @(negedge checkpoint_clock) begin
    launch_word <= staged_word;
  end

  // Macros, word bit i in macro i % 8 at bit i / 8
  logic [CKPT_W-1:0] padded_word;
  logic [CKPT_W-1:0] macro_write_word;
  logic [CKPT_W-1:0] macro_read_word;
  logic [CKPT_W-1:0] read_word;

  assign padded_word = {{(CKPT_W - CKPT_USED_W){1'b0}}, launch_word};

  for (genvar bit_index = 0; bit_index < CKPT_W; bit_index++) begin : g_interleave
    assign macro_write_word[RAM_W * (bit_index % RAMS) + bit_index / RAMS] = padded_word[bit_index];
    assign read_word[bit_index] = macro_read_word[RAM_W * (bit_index % RAMS) + bit_index / RAMS];
  end

  for (genvar i = 0; i < RAMS; i++) begin : g_ram
    ssu_ram_64x256 u_ram (
      .clk        (clk),
      .ce         (launch_enable),
      .we         (launch_write),
      .address    (launch_address),
      .write_data (macro_write_word[RAM_W*i +: RAM_W]),
      .read_data  (macro_read_word[RAM_W*i +: RAM_W])
    );
  end

  assign restore_word = read_word[CKPT_USED_W-1:0];

endmodule
