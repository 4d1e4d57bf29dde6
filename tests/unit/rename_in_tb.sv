// Unit testbench for ssu_rename_in
module rename_in_tb;
  import ssu_pkg::*;

  localparam int CYCLES_RANDOM = 20000;
  localparam int WATCHDOG_CYCLES = 40000;

  logic clk = 1'b0;
  logic reset;
  logic rn_valid;
  logic rn_ready;
  logic [SLOTS*UOP_W-1:0] rn_uop;
  logic flush;
  logic hold;
  logic group_valid;
  logic group_ready;
  uop_t [SLOTS-1:0] group_uops;

  ssu_rename_in dut (
    .clk         (clk),
    .reset       (reset),
    .test_enable (1'b0),
    .rn_valid    (rn_valid),
    .rn_ready    (rn_ready),
    .rn_uop      (rn_uop),
    .flush       (flush),
    .hold        (hold),
    .group_valid (group_valid),
    .group_ready (group_ready),
    .group_uops  (group_uops)
  );

  always #5 clk = ~clk;

  int errors = 0;
  int cycle = 0;

  function automatic void fail(input string what);
    errors++;
    if (errors <= 20)
      $display("[%0d] ERROR %s", cycle, what);
  endfunction

  initial begin
    #(WATCHDOG_CYCLES * 10);
    $display("FAIL rename_in_tb: watchdog expired at cycle %0d", cycle);
    $finish;
  end

  // Groups held by stage I, oldest first
  logic [SLOTS*UOP_W-1:0] held [$];

  // Inputs of the current cycle and outputs sampled before its edge
  bit                     drive_valid;
  logic [SLOTS*UOP_W-1:0] drive_uop;
  bit                     drive_ready;
  bit                     drive_flush;
  bit                     drive_hold;
  bit                     sample_rn_ready;
  bit                     sample_group_valid;

  // Stimulus knobs
  int offer_rate = 100;
  int ready_rate = 100;
  int flush_rate = 0;
  bit force_flush = 0;
  int hold_cycles = 0;

  int accepted = 0;
  int delivered = 0;
  int discarded = 0;
  int flushes = 0;
  int full_cycles = 0;
  int recovery_edges = -1;

  function automatic logic [SLOTS*UOP_W-1:0] new_group();
    logic [SLOTS*UOP_W-1:0] group;
    for (int w = 0; w < SLOTS * UOP_W / 32; w++)
      group[32*w +: 32] = $urandom();
    return group;
  endfunction

  // Checks and model update for the edge that just passed
  task automatic after_edge();
    bit accept;
    bit transfer;
    bit expected_ready;

    accept = drive_valid && sample_rn_ready;
    transfer = sample_group_valid && drive_ready;

    // D discards a group it takes at the flush edge
    accepted += int'(accept);
    if (drive_flush) begin
      flushes++;
      discarded += held.size() + int'(accept);
      held.delete();
    end else begin
      if (transfer) begin
        void'(held.pop_front());
        delivered++;
      end
      if (accept)
        held.push_back(drive_uop);
    end
    if (accept)
      drive_valid = 0;

    if (held.size() > 2)
      fail($sformatf("%0d groups held by a two-group stage", held.size()));
    if (held.size() == 2)
      full_cycles++;

    expected_ready = !drive_flush && !drive_hold && held.size() < 2;
    if (rn_ready !== expected_ready)
      fail($sformatf("rn_ready %0b, expected %0b with %0d held", rn_ready, expected_ready, held.size()));
    if (group_valid !== (held.size() > 0))
      fail($sformatf("group_valid %0b with %0d held", group_valid, held.size()));
    else if (group_valid && group_uops !== held[0])
      fail("group_uops is not the oldest group held");
  endtask

  // Inputs for the next cycle
  task automatic drive_inputs();
    if (drive_flush)
      drive_valid = 0;
    if (!drive_valid && $urandom_range(0, 99) < offer_rate) begin
      drive_valid = 1;
      drive_uop = new_group();
    end
    drive_ready = $urandom_range(0, 99) < ready_rate;
    drive_flush = force_flush || ($urandom_range(0, 999) < flush_rate);
    force_flush = 0;
    drive_hold = hold_cycles > 0;
    if (hold_cycles > 0)
      hold_cycles--;

    rn_valid = drive_valid;
    rn_uop = drive_valid ? drive_uop : new_group();
    group_ready = drive_ready;
    flush = drive_flush;
    hold = drive_hold;
  endtask

  task automatic step();
    bit ready_before;
    @(negedge clk);
    cycle++;
    after_edge();
    ready_before = rn_ready;
    drive_inputs();
    #1;
    if (rn_ready != ready_before)
      fail("rn_ready changed inside a cycle");
    sample_rn_ready = rn_ready;
    sample_group_valid = group_valid;
  endtask

  task automatic run(input int count);
    repeat (count)
      step();
  endtask

  initial begin
    int accepted_before;

    reset = 1'b1;
    rn_valid = 1'b0;
    rn_uop = '0;
    flush = 1'b0;
    hold = 1'b0;
    group_ready = 1'b0;

    // Reset with a group offered
    repeat (6) begin
      @(negedge clk);
      if (rn_ready !== 1'b0 || group_valid !== 1'b0)
        fail("rn_ready or group_valid high during reset");
      rn_valid = 1'b1;
      rn_uop = new_group();
      group_ready = 1'($urandom());
    end
    @(negedge clk);
    rn_valid = 1'b0;
    reset = 1'b0;
    drive_valid = 0;
    drive_ready = 0;
    drive_flush = 0;
    drive_hold = 0;
    #1;
    sample_rn_ready = rn_ready;
    sample_group_valid = group_valid;
    run(2);

    // Full rate with D always ready: one group a cycle, seen by D the cycle after
    offer_rate = 100;
    ready_rate = 100;
    accepted_before = accepted;
    run(200);
    if (accepted - accepted_before < 199)
      fail($sformatf("only %0d groups accepted in 200 cycles at full rate", accepted - accepted_before));

    // D stalls in the cycle a group is accepted
    ready_rate = 0;
    run(4);
    ready_rate = 100;
    run(4);

    // Flush in the cycle a group is accepted
    force_flush = 1;
    step();
    if (!(drive_valid && sample_rn_ready))
      fail("no group accepted in the flush cycle");
    step();
    if (group_valid || rn_ready)
      fail("flush did not empty the stage and lower rn_ready");

    // Recovery: flush in R1, hold in R2 and R3, rn_ready back for R5
    run(6);
    force_flush = 1;
    step();
    hold_cycles = 2;
    recovery_edges = 0;
    do begin
      step();
      recovery_edges++;
    end while (!(drive_valid && rn_ready) && recovery_edges < 10);
    if (recovery_edges != 4)
      fail($sformatf("next group accepted %0d edges after the end of R1, expected 4", recovery_edges));

    // Flush with both registers full
    ready_rate = 0;
    run(4);
    if (held.size() != 2)
      fail("stage did not fill while D stalled");
    force_flush = 1;
    step();
    ready_rate = 100;
    run(3);

    // Random: D ready toggling at full input rate
    ready_rate = 50;
    run(CYCLES_RANDOM / 2);

    // Random: gaps, flushes and holds
    offer_rate = 60;
    ready_rate = 40;
    flush_rate = 20;
    for (int i = 0; i < CYCLES_RANDOM / 2; i++) begin
      if (drive_flush && $urandom_range(0, 1) == 1)
        hold_cycles = 2;
      step();
    end

    // Drain
    flush_rate = 0;
    offer_rate = 0;
    ready_rate = 100;
    hold_cycles = 0;
    run(5);

    if (held.size() != 0)
      fail("stage did not drain");
    if (accepted != delivered + discarded)
      fail($sformatf("accepted %0d, delivered %0d, discarded %0d", accepted, delivered, discarded));
    if (flushes < 20 || full_cycles < 100)
      fail("stimulus too weak");

    $display("rename_in_tb: %0d cycles, %0d groups accepted, %0d delivered, %0d discarded, %0d flushes, %0d cycles full, recovery %0d edges",
             cycle, accepted, delivered, discarded, flushes, full_cycles, recovery_edges);
    if (errors == 0)
      $display("PASS rename_in_tb");
    else
      $display("FAIL rename_in_tb: %0d errors", errors);
    $finish;
  end

endmodule
