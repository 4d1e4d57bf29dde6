// ssu_alloc against an earlier revision of itself, cycle by cycle on random inputs
`timescale 1ns/1ps

module alloc_equiv_tb;
  import ssu_pkg::*;

  int cycles = 2000000;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic                        reset;
  logic                        group_valid;
  uop_t      [SLOTS-1:0]       group_uops;
  logic                        flush;
  logic                        recovering;
  logic                        steer_ready;
  logic      [CHAINS-1:0]      cl_empty;
  logic      [CHAINS-1:0]      inflight_chains;
  logic      [CHAINS-1:0]      sent_chains;
  logic      [2:0]             holdoff;
  logic                        restore_load;
  logic      [CKPT_USED_W-1:0] restore_word;
  logic      [2:0]             restore_slot;
  logic                        replay;

  // Outputs of both copies
  logic                        group_ready     [2];
  logic                        steer_valid     [2];
  steered_t  [SLOTS-1:0]       steer_slots     [2];
  logic                        ckpt_write      [2];
  logic      [5:0]             ckpt_tag        [2];
  logic      [CKPT_USED_W-1:0] ckpt_word       [2];
  logic                        event_pick_wait [2];

  ssu_alloc u_design (
    .clk (clk), .reset (reset), .test_enable (1'b0),
    .group_valid (group_valid), .group_ready (group_ready[0]), .group_uops (group_uops),
    .flush (flush), .recovering (recovering),
    .steer_valid (steer_valid[0]), .steer_ready (steer_ready), .steer_slots (steer_slots[0]),
    .cl_empty (cl_empty), .inflight_chains (inflight_chains), .sent_chains (sent_chains),
    .holdoff (holdoff),
    .ckpt_write (ckpt_write[0]), .ckpt_tag (ckpt_tag[0]), .ckpt_word (ckpt_word[0]),
    .restore_load (restore_load), .restore_word (restore_word), .restore_slot (restore_slot),
    .replay (replay), .event_pick_wait (event_pick_wait[0])
  );

  ssu_alloc_reference u_reference (
    .clk (clk), .reset (reset), .test_enable (1'b0),
    .group_valid (group_valid), .group_ready (group_ready[1]), .group_uops (group_uops),
    .flush (flush), .recovering (recovering),
    .steer_valid (steer_valid[1]), .steer_ready (steer_ready), .steer_slots (steer_slots[1]),
    .cl_empty (cl_empty), .inflight_chains (inflight_chains), .sent_chains (sent_chains),
    .holdoff (holdoff),
    .ckpt_write (ckpt_write[1]), .ckpt_tag (ckpt_tag[1]), .ckpt_word (ckpt_word[1]),
    .restore_load (restore_load), .restore_word (restore_word), .restore_slot (restore_slot),
    .replay (replay), .event_pick_wait (event_pick_wait[1])
  );

  // Random inputs
  int unsigned register_range;
  int unsigned empty_rate;

  function automatic uop_t random_uop();
    uop_t uop;
    uop = uop_t'({$urandom, $urandom});
    uop.valid = ($urandom_range(0, 9) != 0);
    uop.dest = 6'($urandom_range(0, register_range));
    uop.src0 = 6'($urandom_range(0, register_range));
    uop.src1 = 6'($urandom_range(0, register_range));
    uop.branch = ($urandom_range(0, 15) == 0);
    return uop;
  endfunction

  task automatic drive();
    if ($urandom_range(0, 999) == 0)
      register_range = $urandom_range(3, 63);
    if ($urandom_range(0, 999) == 0)
      empty_rate = $urandom_range(0, 100);
    reset <= ($urandom_range(0, 19999) == 0);
    group_valid <= ($urandom_range(0, 9) != 0);
    for (int j = 0; j < SLOTS; j++)
      group_uops[j] <= random_uop();
    flush <= ($urandom_range(0, 499) == 0);
    recovering <= ($urandom_range(0, 199) == 0);
    steer_ready <= ($urandom_range(0, 3) != 0);
    for (int x = 0; x < CHAINS; x++) begin
      cl_empty[x] <= ($urandom_range(0, 99) < empty_rate);
      inflight_chains[x] <= ($urandom_range(0, 19) == 0);
      sent_chains[x] <= ($urandom_range(0, 19) == 0);
    end
    holdoff <= 3'($urandom_range(0, 7));
    restore_load <= ($urandom_range(0, 299) == 0);
    for (int w = 0; w < CKPT_USED_W; w += 32)
      restore_word[w +: 32] <= $urandom;
    restore_slot <= 3'($urandom_range(0, 7));
    replay <= ($urandom_range(0, 299) == 0);
  endtask

  // Compare
  int errors = 0;
  int commits = 0;
  int waits = 0;

  task automatic compare(input int cycle);
    logic same;
    same = (group_ready[0] == group_ready[1]) && (steer_valid[0] == steer_valid[1])
           && (ckpt_write[0] == ckpt_write[1]) && (event_pick_wait[0] == event_pick_wait[1]);
    // The steer register is read only while it is valid
    if (steer_valid[0] && steer_valid[1])
      same &= (steer_slots[0] == steer_slots[1]);
    // The checkpoint word is read only at a write
    if (ckpt_write[0] && ckpt_write[1])
      same &= (ckpt_word[0] == ckpt_word[1]) && (ckpt_tag[0] == ckpt_tag[1]);
    if (!same) begin
      errors++;
      if (errors <= 10)
        $display("ERROR cycle %0d: outputs differ (ready %b/%b steer_valid %b/%b ckpt_write %b/%b wait %b/%b slots %b word %b)",
                 cycle, group_ready[0], group_ready[1], steer_valid[0], steer_valid[1],
                 ckpt_write[0], ckpt_write[1], event_pick_wait[0], event_pick_wait[1],
                 steer_slots[0] == steer_slots[1], ckpt_word[0] == ckpt_word[1]);
    end
  endtask

  initial begin
    register_range = 63;
    empty_rate = 20;
    void'($value$plusargs("cycles=%d", cycles));
    reset = 1'b1;
    group_valid = 1'b0;
    group_uops = '0;
    flush = 1'b0;
    recovering = 1'b0;
    steer_ready = 1'b1;
    cl_empty = '0;
    inflight_chains = '0;
    sent_chains = '0;
    holdoff = '0;
    restore_load = 1'b0;
    restore_word = '0;
    restore_slot = '0;
    replay = 1'b0;
    repeat (4) @(negedge clk);
    reset <= 1'b0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      // Inputs change away from the clock edge, so the gated clocks see them settled
      @(negedge clk);
      compare(cycle);
      commits += int'(steer_valid[0] && steer_ready);
      waits += int'(event_pick_wait[0]);
      drive();
    end
    $display("%0d cycles, %0d steer transfers, %0d pick waits, %0d mismatches", cycles, commits, waits, errors);
    if (errors == 0 && commits > cycles / 10 && waits > cycles / 1000)
      $display("PASS alloc_equiv_tb");
    else
      $display("FAIL alloc_equiv_tb");
    $finish;
  end

endmodule
