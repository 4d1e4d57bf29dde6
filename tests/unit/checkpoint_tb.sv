// Unit testbench for ssu_checkpoint against a cycle model of recovery
`timescale 1ps/1ps

module checkpoint_tb;
  import ssu_pkg::*;

  localparam int PERIOD = 1250;

  logic                   clk = 1'b0;
  logic                   reset;
  logic                   reset_request;
  logic                   rob_recover_valid;
  logic [5:0]             rob_recover_tag;
  logic [2:0]             rob_recover_slot;
  logic                   ckpt_write;
  logic [5:0]             ckpt_tag;
  logic [CKPT_USED_W-1:0] ckpt_word;
  logic                   restore_load;
  logic [CKPT_USED_W-1:0] restore_word;
  logic [2:0]             restore_slot;
  logic                   replay;
  logic                   recovering;
  logic                   event_recovery;
  logic                   event_checkpoint;

  always #(PERIOD / 2) clk = ~clk;

  // Reset comes from a register in the unit, so it is early in the cycle
  always @(posedge clk)
    reset <= reset_request;

  ssu_checkpoint dut (
    .clk               (clk),
    .reset             (reset),
    .test_enable       (1'b0),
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

  // Model state
  logic [CKPT_USED_W-1:0] model_memory [64];
  logic                   model_pending;
  logic [5:0]             model_pending_tag;
  logic [CKPT_USED_W-1:0] model_pending_word;
  int                     model_phase;
  logic [5:0]             model_tag;
  logic [2:0]             model_slot;
  logic [CKPT_USED_W-1:0] model_read;

  int errors = 0;
  int checks = 0;
  int restores_checked = 0;
  int writes_dropped = 0;
  int writes_done = 0;
  int staged_in_r1 = 0;
  int restarts [5];
  int resets_in_sequence = 0;

  task automatic expect_equal(input string what, input logic [CKPT_USED_W-1:0] got, input logic [CKPT_USED_W-1:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      if (errors <= 10)
        $display("ERROR %0t: %s got %0h expected %0h", $time, what, got, want);
    end
  endtask

  // Check the cycle's outputs just before the edge, then step the model over it
  task automatic step();
    #(PERIOD - 700 - 50);
    expect_equal("recovering", CKPT_USED_W'(recovering), CKPT_USED_W'(model_phase == 2 || model_phase == 3));
    expect_equal("restore_load", CKPT_USED_W'(restore_load), CKPT_USED_W'(model_phase == 3));
    expect_equal("replay", CKPT_USED_W'(replay), CKPT_USED_W'(model_phase == 4));
    expect_equal("event_recovery", CKPT_USED_W'(event_recovery), CKPT_USED_W'(model_phase == 2));
    expect_equal("event_checkpoint", CKPT_USED_W'(event_checkpoint), CKPT_USED_W'(model_pending));
    if (model_phase == 3 || model_phase == 4)
      expect_equal("restore_slot", CKPT_USED_W'(restore_slot), CKPT_USED_W'(model_slot));
    if (model_phase == 3) begin
      expect_equal("restore_word", restore_word, model_read);
      restores_checked++;
    end

    // Coverage of the cases that matter
    if (rob_recover_valid && model_phase >= 2)
      restarts[model_phase]++;
    if (rob_recover_valid && model_pending && !reset)
      staged_in_r1++;
    if (rob_recover_valid && ckpt_write && !reset)
      writes_dropped++;
    if (reset && model_phase != 0)
      resets_in_sequence++;

    // Macro operations at this edge
    if (!reset && model_phase == 2)
      model_read = model_memory[model_tag];
    if (!reset && model_pending) begin
      model_memory[model_pending_tag] = model_pending_word;
      writes_done++;
    end

    model_pending = ckpt_write && !rob_recover_valid && !reset;
    model_pending_tag = ckpt_tag;
    model_pending_word = ckpt_word;
    if (rob_recover_valid) begin
      model_tag = rob_recover_tag;
      model_slot = rob_recover_slot;
    end
    if (reset)
      model_phase = 0;
    else if (rob_recover_valid)
      model_phase = 2;
    else if (model_phase == 2 || model_phase == 3)
      model_phase = model_phase + 1;
    else
      model_phase = 0;

    @(posedge clk);
    #700;
  endtask

  function automatic logic [CKPT_USED_W-1:0] random_word();
    logic [CKPT_USED_W-1:0] word;
    for (int i = 0; i < CKPT_USED_W; i += 32)
      word[i +: 32] = $urandom;
    return word;
  endfunction

  task automatic idle_inputs();
    reset_request = 1'b0;
    rob_recover_valid = 1'b0;
    ckpt_write = 1'b0;
    ckpt_tag = 6'($urandom);
    ckpt_word = random_word();
    rob_recover_tag = 6'($urandom);
    rob_recover_slot = 3'($urandom);
  endtask

  task automatic write(input logic [5:0] tag, input logic [CKPT_USED_W-1:0] word);
    idle_inputs();
    ckpt_write = 1'b1;
    ckpt_tag = tag;
    ckpt_word = word;
    step();
  endtask

  task automatic request(input logic [5:0] tag, input logic [2:0] slot);
    idle_inputs();
    rob_recover_valid = 1'b1;
    rob_recover_tag = tag;
    rob_recover_slot = slot;
    step();
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      idle_inputs();
      step();
    end
  endtask

  // Word bit i lives in macro i % 8 at bit i / 8, and the bits above the used width read zero
  task automatic check_macros(input logic [5:0] tag);
    logic [CKPT_W-1:0] stored;
    logic [CKPT_W-1:0] want;
    logic [CKPT_W-1:0] word;
    stored[0 +: 256] = dut.g_ram[0].u_ram.u_macro.memory[tag];
    stored[256 +: 256] = dut.g_ram[1].u_ram.u_macro.memory[tag];
    stored[512 +: 256] = dut.g_ram[2].u_ram.u_macro.memory[tag];
    stored[768 +: 256] = dut.g_ram[3].u_ram.u_macro.memory[tag];
    stored[1024 +: 256] = dut.g_ram[4].u_ram.u_macro.memory[tag];
    stored[1280 +: 256] = dut.g_ram[5].u_ram.u_macro.memory[tag];
    stored[1536 +: 256] = dut.g_ram[6].u_ram.u_macro.memory[tag];
    stored[1792 +: 256] = dut.g_ram[7].u_ram.u_macro.memory[tag];
    word = {{(CKPT_W - CKPT_USED_W){1'b0}}, model_memory[tag]};
    for (int i = 0; i < CKPT_W; i++)
      want[RAM_W * (i % RAMS) + i / RAMS] = word[i];
    checks++;
    if (stored !== want) begin
      errors++;
      $display("ERROR %0t: macro contents at tag %0d differ", $time, tag);
      for (int m = 0; m < RAMS; m++)
        if (stored[RAM_W*m +: RAM_W] !== want[RAM_W*m +: RAM_W])
          $display("  macro %0d got %0h expected %0h", m, stored[RAM_W*m +: RAM_W], want[RAM_W*m +: RAM_W]);
    end
  endtask

  initial begin
    #(50_000_000);
    $display("FAIL checkpoint_tb: watchdog expired");
    $finish;
  end

  initial begin
    logic [CKPT_USED_W-1:0] old_word;
    logic [CKPT_USED_W-1:0] pattern;

    model_phase = 0;
    model_pending = 1'b0;
    foreach (restarts[i])
      restarts[i] = 0;

    // Reset, then fill every tag back to back
    // Macros start dirty so that the zero fill is visible
    for (int t = 0; t < 64; t++) begin
      dut.g_ram[0].u_ram.u_macro.memory[t] = '1;
      dut.g_ram[1].u_ram.u_macro.memory[t] = '1;
      dut.g_ram[2].u_ram.u_macro.memory[t] = '1;
      dut.g_ram[3].u_ram.u_macro.memory[t] = '1;
      dut.g_ram[4].u_ram.u_macro.memory[t] = '1;
      dut.g_ram[5].u_ram.u_macro.memory[t] = '1;
      dut.g_ram[6].u_ram.u_macro.memory[t] = '1;
      dut.g_ram[7].u_ram.u_macro.memory[t] = '1;
      model_memory[t] = '1;
    end

    // Reset, then fill every tag back to back
    idle_inputs();
    reset_request = 1'b1;
    @(posedge clk);
    #700;
    repeat (4)
      step();
    for (int t = 0; t < 64; t++)
      write(6'(t), random_word());
    idle(2);

    // One word through all eight macros, one bit pattern per macro
    for (int i = 0; i < CKPT_USED_W; i++)
      pattern[i] = ((i % 256) % (i / 256 + 2)) == 0;
    write(6'd21, pattern);
    write(6'd22, ~pattern);
    idle(1);
    check_macros(6'd21);
    check_macros(6'd22);
    request(6'd21, 3'd5);
    idle(4);
    request(6'd22, 3'd0);
    idle(4);

    // Plain restores at every slot
    for (int s = 0; s < 8; s++) begin
      request(6'($urandom), 3'(s));
      idle(3 + s % 2);
    end

    // A write staged before R1 completes and is read back
    write(6'd9, random_word());
    request(6'd9, 3'd2);
    idle(4);

    // A write captured at the edge that ends R1 is dropped
    old_word = model_memory[12];
    write(6'd30, random_word());
    idle_inputs();
    rob_recover_valid = 1'b1;
    rob_recover_tag = 6'd12;
    rob_recover_slot = 3'd7;
    ckpt_write = 1'b1;
    ckpt_tag = 6'd12;
    step();
    idle(4);
    check_macros(6'd12);
    expect_equal("dropped write left the old word", model_memory[12], old_word);
    request(6'd12, 3'd1);
    idle(4);

    // Writes during R2 to R4 go ahead
    request(6'd40, 3'd3);
    write(6'd41, random_word());
    write(6'd42, random_word());
    write(6'd40, random_word());
    idle(2);
    check_macros(6'd41);
    request(6'd40, 3'd4);
    idle(4);

    // A second request in R2, R3 or R4 restarts the sequence
    for (int phase = 1; phase <= 3; phase++) begin
      request(6'd50, 3'd1);
      idle(phase - 1);
      request(6'd51, 3'd6);
      idle(4);
    end
    request(6'd52, 3'd2);
    request(6'd53, 3'd3);
    request(6'd54, 3'd4);
    idle(4);

    // Reset in the middle of a restore and over a pending write
    for (int phase = 1; phase <= 3; phase++) begin
      idle_inputs();
      rob_recover_valid = 1'b1;
      rob_recover_tag = 6'd60;
      reset_request = phase == 1;
      step();
      idle_inputs();
      reset_request = phase == 2;
      step();
      idle_inputs();
      reset_request = phase == 3;
      step();
      idle(3);
    end
    old_word = model_memory[61];
    idle_inputs();
    ckpt_write = 1'b1;
    ckpt_tag = 6'd61;
    reset_request = 1'b1;
    step();
    idle(3);
    check_macros(6'd61);
    expect_equal("reset cleared the pending write", model_memory[61], old_word);
    request(6'd61, 3'd0);
    idle(4);

    // Random traffic
    for (int n = 0; n < 4000; n++) begin
      idle_inputs();
      ckpt_write = ($urandom % 2) == 0;
      rob_recover_valid = ($urandom % 8) == 0;
      reset_request = ($urandom % 200) == 0;
      step();
    end
    idle(4);
    for (int t = 0; t < 64; t++)
      check_macros(6'(t));

    checks++;
    if (restores_checked < 100 || writes_dropped == 0 || staged_in_r1 == 0 || resets_in_sequence == 0 ||
        restarts[2] == 0 || restarts[3] == 0 || restarts[4] == 0) begin
      errors++;
      $display("ERROR: coverage short");
    end

    $display("checkpoint_tb: %0d checks, %0d restores, %0d writes, %0d dropped, %0d staged in R1, restarts R2/R3/R4 %0d/%0d/%0d",
             checks, restores_checked, writes_done, writes_dropped, staged_in_r1, restarts[2], restarts[3], restarts[4]);
    if (errors == 0)
      $display("PASS checkpoint_tb");
    else
      $display("FAIL checkpoint_tb: %0d errors", errors);
    $finish;
  end

endmodule
