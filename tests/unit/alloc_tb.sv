// Unit testbench for ssu_alloc against a reference model of the steering rules
`timescale 1ns/1ps

module alloc_tb;
  import ssu_pkg::*;

  localparam int CYCLE_LIMIT = 20000;
  localparam int WATCHDOG = 200;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic                        reset;
  logic                        group_valid;
  logic                        group_ready;
  uop_t      [SLOTS-1:0]       group_uops;
  logic                        flush;
  logic                        recovering;
  logic                        steer_valid;
  logic                        steer_ready;
  steered_t  [SLOTS-1:0]       steer_slots;
  logic      [CHAINS-1:0]      cl_empty;
  logic      [CHAINS-1:0]      inflight_chains;
  logic      [CHAINS-1:0]      sent_chains;
  logic      [2:0]             holdoff;
  logic                        ckpt_write;
  logic      [5:0]             ckpt_tag;
  logic      [CKPT_USED_W-1:0] ckpt_word;
  logic                        restore_load;
  logic      [CKPT_USED_W-1:0] restore_word;
  logic      [2:0]             restore_slot;
  logic                        replay;
  logic                        event_pick_wait;

  ssu_alloc dut (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (1'b0),
    .group_valid     (group_valid),
    .group_ready     (group_ready),
    .group_uops      (group_uops),
    .flush           (flush),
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

  // ---------------------------------------------------------------------------
  // Reference tables

  logic [CHAIN_W-1:0]  ref_chain [ARCH_REGS];
  logic                ref_tail  [ARCH_REGS];
  logic [CLUSTERS-1:0] ref_held  [ARCH_REGS];
  logic                ref_busy  [CHAINS];
  int                  ref_holdoff [CHAINS];

  int errors = 0;
  int commits = 0;
  int new_chains = 0;
  int extensions = 0;
  int claims = 0;
  int copies = 0;
  int redundant_copies = 0;
  int pick_waits = 0;
  int recoveries = 0;
  int replayed = 0;
  int cycle = 0;
  int extended_while_freeing = 0;
  int balance_passed = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 12)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void ref_reset();
    for (int r = 0; r < ARCH_REGS; r++) begin
      ref_chain[r] = '0;
      ref_tail[r] = 1'b0;
      ref_held[r] = '1;
    end
    for (int x = 0; x < CHAINS; x++) begin
      ref_busy[x] = 1'b0;
      ref_holdoff[x] = 0;
    end
  endfunction

  // A slot joins chain x and becomes its tail
  function automatic void ref_join(input logic [CHAIN_W-1:0] x, input logic dest_valid, input logic [5:0] dest);
    for (int r = 0; r < ARCH_REGS; r++)
      if (ref_chain[r] == x)
        ref_tail[r] = 1'b0;
    if (dest_valid) begin
      ref_chain[dest] = x;
      ref_tail[dest] = 1'b1;
      ref_held[dest] = CLUSTERS'(1 << chain_cluster(x));
    end
    ref_busy[x] = 1'b1;
    commit_joined[x] = 1'b1;
  endfunction

  function automatic logic [CKPT_CHAIN_LSB + CHAINS * CHAIN_ENTRY_W - 1:0] ref_tables();
    logic [CKPT_CHAIN_LSB + CHAINS * CHAIN_ENTRY_W - 1:0] word;
    for (int r = 0; r < ARCH_REGS; r++)
      word[r * STRAND_ENTRY_W +: STRAND_ENTRY_W] = {ref_chain[r], ref_tail[r], ref_held[r]};
    for (int x = 0; x < CHAINS; x++)
      word[CKPT_CHAIN_LSB + x * CHAIN_ENTRY_W +: CHAIN_ENTRY_W] = ref_busy[x];
    return word;
  endfunction

  // First strand entry and first chain where two table images differ
  function automatic string describe_tables(input logic [CKPT_RECORD_LSB-1:0] actual,
                                            input logic [CKPT_RECORD_LSB-1:0] expected);
    string text;
    text = "";
    for (int r = 0; r < ARCH_REGS; r++)
      if (actual[r * STRAND_ENTRY_W +: STRAND_ENTRY_W] != expected[r * STRAND_ENTRY_W +: STRAND_ENTRY_W]) begin
        text = $sformatf("strand entry r%0d is %h, expected %h ", r, actual[r * STRAND_ENTRY_W +: STRAND_ENTRY_W],
                         expected[r * STRAND_ENTRY_W +: STRAND_ENTRY_W]);
        break;
      end
    for (int x = 0; x < CHAINS; x++)
      if (actual[CKPT_CHAIN_LSB + x * CHAIN_ENTRY_W +: CHAIN_ENTRY_W]
          != expected[CKPT_CHAIN_LSB + x * CHAIN_ENTRY_W +: CHAIN_ENTRY_W]) begin
        text = {text, $sformatf("chain %0d is %h, expected %h", x, actual[CKPT_CHAIN_LSB + x * CHAIN_ENTRY_W +: CHAIN_ENTRY_W],
                                expected[CKPT_CHAIN_LSB + x * CHAIN_ENTRY_W +: CHAIN_ENTRY_W])};
        break;
      end
    return text;
  endfunction

  // ---------------------------------------------------------------------------
  // Reference steering of one committed group, checked against the steer register

  logic [CHAINS-1:0] commit_extended;
  logic [CHAINS-1:0] commit_joined;
  int                group_per_cluster [CLUSTERS];
  int                copies_per_cluster [CLUSTERS];
  record_t [SLOTS-1:0] ref_records;

  function automatic int producer_of(input uop_t [SLOTS-1:0] group, input int j, input logic source_valid,
                                     input logic [5:0] source);
    producer_of = -1;
    if (source_valid)
      for (int p = 0; p < j; p++)
        if (group[p].valid && group[p].dest_valid && group[p].dest == source)
          producer_of = p;
  endfunction

  function automatic void ref_commit(input uop_t [SLOTS-1:0] group, input steered_t [SLOTS-1:0] steered);
    int                 kind [SLOTS];
    int                 target [SLOTS];
    int                 producer [SLOTS][2];
    logic [CHAIN_W-1:0] chain [SLOTS];
    logic               fresh [SLOTS];
    logic [CHAIN_W-1:0] pre_chain [ARCH_REGS];
    logic               pre_tail [ARCH_REGS];
    logic [CLUSTERS-1:0] pre_held [ARCH_REGS];
    logic               pre_busy [CHAINS];
    int                 picks_taken [CLUSTERS];
    logic [CHAINS-1:0]  started;

    for (int r = 0; r < ARCH_REGS; r++) begin
      pre_chain[r] = ref_chain[r];
      pre_tail[r] = ref_tail[r];
      pre_held[r] = ref_held[r];
    end
    for (int x = 0; x < CHAINS; x++)
      pre_busy[x] = ref_busy[x];
    for (int c = 0; c < CLUSTERS; c++) begin
      picks_taken[c] = 0;
      group_per_cluster[c] = 0;
      copies_per_cluster[c] = 0;
    end
    started = '0;
    commit_extended = '0;
    commits++;

    // Targets: kind 1 is an in-group slot, kind 2 an outside chain
    for (int j = 0; j < SLOTS; j++) begin
      kind[j] = 0;
      target[j] = 0;
      fresh[j] = 1'b0;
      chain[j] = '0;
      producer[j][0] = producer_of(group, j, group[j].src0_valid, group[j].src0);
      producer[j][1] = producer_of(group, j, group[j].src1_valid, group[j].src1);
      if (steered[j].uop != group[j])
        fail($sformatf("slot %0d micro-op changed on its way", j));
      if (!group[j].valid)
        continue;
      if (producer[j][0] >= 0) begin
        kind[j] = 1;
        target[j] = producer[j][0];
      end else if (producer[j][1] >= 0) begin
        kind[j] = 1;
        target[j] = producer[j][1];
      end else if (group[j].src0_valid && pre_tail[group[j].src0] && pre_busy[pre_chain[group[j].src0]]) begin
        kind[j] = 2;
        target[j] = pre_chain[group[j].src0];
      end else if (group[j].src1_valid && pre_tail[group[j].src1] && pre_busy[pre_chain[group[j].src1]]) begin
        kind[j] = 2;
        target[j] = pre_chain[group[j].src1];
      end
      fresh[j] = (kind[j] == 0);
      for (int k = 0; k < j; k++)
        if (group[k].valid && kind[k] != 0 && kind[k] == kind[j] && target[k] == target[j]) begin
          if (!fresh[j])
            claims++;
          fresh[j] = 1'b1;
        end

      if (fresh[j]) begin
        chain[j] = steered[j].chain;
        new_chains++;
        if (pre_busy[chain[j]])
          fail($sformatf("slot %0d got busy chain %0d as a new chain", j, chain[j]));
        if (started[chain[j]])
          fail($sformatf("slot %0d got chain %0d twice in one group", j, chain[j]));
        started[chain[j]] = 1'b1;
        picks_taken[chain_cluster(chain[j])]++;
      end else if (kind[j] == 1) begin
        chain[j] = chain[target[j]];
        extensions++;
      end else begin
        chain[j] = CHAIN_W'(target[j]);
        extensions++;
        commit_extended[chain[j]] = 1'b1;
      end
      if (steered[j].chain != chain[j])
        fail($sformatf("slot %0d steered to chain %0d, expected %0d (kind %0d)", j, steered[j].chain, chain[j], kind[j]));
      group_per_cluster[chain_cluster(chain[j])]++;
    end
    for (int c = 0; c < CLUSTERS; c++)
      if (picks_taken[c] > PICKS_PER_CLUSTER)
        fail($sformatf("cluster %0d got %0d new chains", c, picks_taken[c]));
    for (int j = 0; j < SLOTS; j++)
      if (fresh[j] && commit_extended[chain[j]])
        fail($sformatf("slot %0d restarted chain %0d that the group extends", j, chain[j]));

    // Copies
    for (int j = 0; j < SLOTS; j++) begin
      if (!group[j].valid)
        continue;
      for (int a = 0; a < 2; a++) begin
        logic       source_valid;
        logic [5:0] source;
        logic       needed;
        logic [1:0] from;
        logic       sent;
        source_valid = (a == 0) ? group[j].src0_valid : group[j].src1_valid;
        source = (a == 0) ? group[j].src0 : group[j].src1;
        sent = steered[j].copy_valid[a];
        from = (a == 0) ? steered[j].copy0_from : steered[j].copy1_from;
        if (!source_valid) begin
          if (sent)
            fail($sformatf("slot %0d copies an unused source %0d", j, a));
          continue;
        end
        if (producer[j][a] >= 0) begin
          needed = chain_cluster(chain[producer[j][a]]) != chain_cluster(chain[j]);
          if (sent && from != chain_cluster(chain[producer[j][a]]))
            fail($sformatf("slot %0d source %0d copied from cluster %0d, not the producer's", j, a, from));
        end else begin
          needed = !pre_held[source][chain_cluster(chain[j])];
          if (sent && !pre_held[source][from])
            fail($sformatf("slot %0d source %0d copied from cluster %0d, which does not hold r%0d", j, a, from, source));
        end
        if (needed && !sent)
          fail($sformatf("slot %0d source %0d (r%0d) needs a copy into cluster %0d", j, a, source, chain_cluster(chain[j])));
        if (sent && !needed)
          redundant_copies++;
        if (sent) begin
          copies++;
          copies_per_cluster[from]++;
        end
      end
    end

    // Records for the checkpoint
    for (int j = 0; j < SLOTS; j++)
      ref_records[j] = {group[j].valid, group[j].dest_valid, fresh[j], group[j].dest, chain[j]};

    // Table update in slot order
    for (int j = 0; j < SLOTS; j++) begin
      if (!group[j].valid)
        continue;
      for (int a = 0; a < 2; a++) begin
        logic       source_valid;
        logic [5:0] source;
        source_valid = (a == 0) ? group[j].src0_valid : group[j].src1_valid;
        source = (a == 0) ? group[j].src0 : group[j].src1;
        if (source_valid && producer[j][a] < 0)
          ref_held[source] |= CLUSTERS'(1 << chain_cluster(chain[j]));
      end
      ref_join(chain[j], group[j].dest_valid, group[j].dest);
    end
  endfunction

  // Replay of checkpoint records, as a commit of those slots would do
  function automatic void ref_replay(input record_t [SLOTS-1:0] records, input int last_slot);
    for (int i = 0; i <= last_slot; i++)
      if (records[i].valid) begin
        ref_join(records[i].chain, records[i].dest_valid, records[i].dest);
        replayed++;
      end
  endfunction

  // ---------------------------------------------------------------------------
  // Stage P and cluster models

  int  pending_chain [$];
  int  pending_due [$];
  int  queue_count [CHAINS];
  int  arrival_due [$];
  int  arrival_chain [$];
  logic [CHAINS-1:0] queue_hold;
  int  drain_percent;
  int  ready_percent;
  int  offer_percent;

  // ---------------------------------------------------------------------------
  // Group source

  uop_t [SLOTS-1:0] group_fifo [$];
  uop_t [SLOTS-1:0] next_group;
  logic              next_group_set;
  int                register_span;
  int                branch_percent;

  function automatic uop_t [SLOTS-1:0] random_group();
    uop_t [SLOTS-1:0] group;
    for (int j = 0; j < SLOTS; j++) begin
      group[j] = '0;
      group[j].valid = ($urandom_range(99) < 92);
      group[j].dest_valid = ($urandom_range(99) < 80);
      group[j].dest = 6'($urandom_range(register_span - 1));
      group[j].src0_valid = ($urandom_range(99) < 75);
      group[j].src0 = 6'($urandom_range(register_span - 1));
      group[j].src1_valid = ($urandom_range(99) < 50);
      group[j].src1 = 6'($urandom_range(register_span - 1));
      group[j].branch = ($urandom_range(99) < branch_percent);
      group[j].tag = 6'($urandom_range(63));
      group[j].payload = 11'($urandom);
    end
    return group;
  endfunction

  function automatic uop_t make_uop(input int dest, input int src0, input int src1);
    uop_t uop;
    uop = '0;
    uop.valid = 1'b1;
    uop.dest_valid = (dest >= 0);
    uop.dest = (dest >= 0) ? 6'(dest) : '0;
    uop.src0_valid = (src0 >= 0);
    uop.src0 = (src0 >= 0) ? 6'(src0) : '0;
    uop.src1_valid = (src1 >= 0);
    uop.src1 = (src1 >= 0) ? 6'(src1) : '0;
    uop.payload = 11'($urandom);
    return uop;
  endfunction

  // ---------------------------------------------------------------------------
  // Checkpoints written by the unit, kept for restores

  logic [CKPT_USED_W-1:0] saved_word [$];
  logic                   expect_ckpt;
  logic                   expect_ckpt_tables;
  logic [5:0]             expect_ckpt_tag;
  logic [CKPT_USED_W-1:0] expect_ckpt_word;
  int                     checkpoints = 0;
  int                     flushed_branch_commits = 0;

  record_t  [SLOTS-1:0] restored_records;
  int                   restored_slot;
  uop_t     [SLOTS-1:0] group_uops_before;
  steered_t [SLOTS-1:0] steer_before;
  logic                 before_accept_now;
  logic                 waiting_allowed;

  // ---------------------------------------------------------------------------
  // Cycle loop: inputs change at the falling edge; the values just before the rising
  // edge are captured one step later and drive the reference update for that edge.

  logic              before_steer_valid;
  logic              before_steer_ready;
  logic              before_accept;
  logic              before_flush;
  logic              before_restore;
  logic [CHAINS-1:0] before_cl_empty;
  logic [CHAINS-1:0] before_inflight;
  logic [CHAINS-1:0] before_sent;
  logic [CHAINS-1:0] before_steer_chains;
  logic [2:0]        before_holdoff;
  logic [2:0]        before_slot;
  logic [CKPT_USED_W-1:0] before_restore_word;
  logic              compare_tables;
  logic [2:0]        next_holdoff;
  int                recovery_phase;
  int                balance_check;
  logic              check_balance;
  logic              saw_pick_wait;
  logic              edge_committed;
  logic [CHAINS-1:0] edge_freeing;
  logic [CHAINS-1:0] replay_joined;

  task automatic step();
    @(negedge clk);
    cycle++;
  endtask

  // Everything that happened at the rising edge just passed
  task automatic settle_edge();
    logic [CKPT_RECORD_LSB-1:0] tables_before;
    edge_committed = steer_valid & (~before_steer_valid | before_steer_ready) & ~before_flush;
    tables_before = ref_tables();

    for (int x = 0; x < CHAINS; x++)
      edge_freeing[x] = ref_busy[x] && !before_inflight[x] && !before_steer_chains[x] && before_cl_empty[x]
                        && ref_holdoff[x] == 0;

    commit_extended = '0;
    commit_joined = '0;
    expect_ckpt = 1'b0;
    if (edge_committed) begin
      if (group_fifo.size() == 0) begin
        fail("commit with no group inside the unit");
      end else begin
        uop_t [SLOTS-1:0] group;
        group = group_fifo.pop_front();
        ref_commit(group, steer_slots);
        if (check_balance) begin
          logic cut;
          cut = 1'b0;
          for (int c = 0; c < CLUSTERS; c++)
            if (group_per_cluster[c] > UOPS_PER_CLUSTER || copies_per_cluster[c] > COPIES_PER_CLUSTER) begin
              fail($sformatf("balance group %0d would be cut: cluster %0d has %0d micro-ops, %0d copies",
                             balance_check, c, group_per_cluster[c], copies_per_cluster[c]));
              cut = 1'b1;
            end
          $display("balance group %0d: micro-ops per cluster %0d %0d %0d %0d", balance_check,
                   group_per_cluster[0], group_per_cluster[1], group_per_cluster[2], group_per_cluster[3]);
          if (!cut)
            balance_passed++;
          check_balance = 1'b0;
        end

        // Checkpoint due in the next cycle, tagged by the oldest branch
        for (int j = SLOTS - 1; j >= 0; j--)
          if (group[j].valid && group[j].branch) begin
            expect_ckpt = 1'b1;
            expect_ckpt_tag = group[j].tag;
          end
        expect_ckpt_word = {ref_records, tables_before};
        expect_ckpt_tables = compare_tables;
      end
    end

    // Free list and hold-off at this edge. An extension at the same edge wins, and so does
    // a replay, whose chains the reference marked busy in the cycle before the edge.
    for (int x = 0; x < CHAINS; x++) begin
      if (edge_freeing[x] && commit_extended[x])
        extended_while_freeing++;
      if (edge_freeing[x] && !commit_extended[x] && !replay_joined[x])
        ref_busy[x] = 1'b0;
      if (before_sent[x])
        ref_holdoff[x] = (before_holdoff == 0) ? 1 : int'(before_holdoff);
      else if (ref_holdoff[x] > 0)
        ref_holdoff[x]--;
    end
    replay_joined = '0;

    if (before_accept && !before_flush)
      group_fifo.push_back(group_uops_before);

    if (before_flush) begin
      group_fifo.delete();
      compare_tables = 1'b0;
    end
    if (before_restore) begin
      logic [CKPT_USED_W-1:0] word;
      word = before_restore_word;
      for (int r = 0; r < ARCH_REGS; r++)
        {ref_chain[r], ref_tail[r], ref_held[r]} = word[CKPT_STRAND_LSB + r * STRAND_ENTRY_W +: STRAND_ENTRY_W];
      for (int x = 0; x < CHAINS; x++)
        ref_busy[x] = word[CKPT_CHAIN_LSB + x * CHAIN_ENTRY_W +: CHAIN_ENTRY_W];
      restored_records = word[CKPT_USED_W-1:CKPT_RECORD_LSB];
      restored_slot = int'(before_slot);
      compare_tables = 1'b1;
    end

    // Stage P model: a taken steer register sends its micro-ops within three cycles
    if (before_steer_valid && before_steer_ready && !before_flush)
      for (int j = 0; j < SLOTS; j++)
        if (steer_before[j].uop.valid) begin
          pending_chain.push_back(int'(steer_before[j].chain));
          pending_due.push_back(cycle + int'($urandom_range(2)));
        end
    for (int x = 0; x < CHAINS; x++)
      if (before_sent[x]) begin
        arrival_chain.push_back(x);
        arrival_due.push_back(cycle + 1);
      end
    if (before_flush) begin
      pending_chain.delete();
      pending_due.delete();
    end
  endtask

  // Stage D reads the tables as they stand after the write of this cycle. A group's write
  // lands one edge after its commit and a replay's at the end of its own cycle, so the
  // reference takes a group at its commit edge and a replay in the replay cycle itself.
  task automatic compare_views();
    strand_entry_t [ARCH_REGS-1:0] strand_view;
    logic          [CHAINS-1:0]    busy_view;
    logic                          differs;
    strand_view = dut.strand_view;
    busy_view = dut.busy_view;
    differs = 1'b0;

    for (int r = 0; r < ARCH_REGS; r++)
      if (strand_view[r] != {ref_chain[r], ref_tail[r], ref_held[r]}) begin
        if (!differs)
          fail($sformatf("strand entry r%0d is %h, expected %h", r, strand_view[r],
                         {ref_chain[r], ref_tail[r], ref_held[r]}));
        differs = 1'b1;
      end
    for (int x = 0; x < CHAINS; x++)
      if (busy_view[x] != ref_busy[x]) begin
        fail($sformatf("chain %0d is %h, expected %h (inflight %0d steer %0d empty %0d holdoff %0d sent %0d extended %0d restore %0d replay %0d flush %0d) joined %0d freeing %0d steer_now %0d",
                       x, busy_view[x], ref_busy[x], before_inflight[x], before_steer_chains[x],
                       before_cl_empty[x], ref_holdoff[x], before_sent[x], commit_extended[x], before_restore, replay,
                       before_flush, commit_joined[x], edge_freeing[x], edge_committed));
        differs = 1'b1;
        break;
      end

    // Resynchronize so that one fault is not reported on every cycle
    if (differs) begin
      for (int r = 0; r < ARCH_REGS; r++)
        {ref_chain[r], ref_tail[r], ref_held[r]} = strand_view[r];
      for (int x = 0; x < CHAINS; x++)
        ref_busy[x] = busy_view[x];
    end
  endtask

  // Drive the inputs for the coming cycle
  task automatic drive();
    holdoff = next_holdoff;
    flush = (recovery_phase == 1);
    recovering = (recovery_phase == 2) || (recovery_phase == 3);
    restore_load = (recovery_phase == 3);
    replay = (recovery_phase == 4);
    if (recovery_phase == 1)
      group_valid = 1'b0;
    if (recovery_phase == 3) begin
      if (saved_word.size() > 0)
        restore_word = saved_word[$urandom_range(saved_word.size() - 1)];
      else
        restore_word = {{(CKPT_USED_W - CKPT_RECORD_LSB){1'b0}}, ref_tables()};
      restore_slot = 3'($urandom_range(7));
    end

    // Cluster queues
    for (int n = arrival_due.size() - 1; n >= 0; n--)
      if (arrival_due[n] <= cycle) begin
        queue_count[arrival_chain[n]]++;
        arrival_due.delete(n);
        arrival_chain.delete(n);
      end
    for (int x = 0; x < CHAINS; x++) begin
      if (queue_count[x] > 0 && !queue_hold[x] && $urandom_range(99) < drain_percent)
        queue_count[x]--;
      cl_empty[x] = (queue_count[x] == 0);
    end

    // Stage P
    sent_chains = '0;
    inflight_chains = '0;
    for (int n = pending_chain.size() - 1; n >= 0; n--) begin
      inflight_chains[pending_chain[n]] = 1'b1;
      if (pending_due[n] <= cycle && !flush) begin
        sent_chains[pending_chain[n]] = 1'b1;
        pending_chain.delete(n);
        pending_due.delete(n);
      end
    end
    steer_ready = ($urandom_range(99) < ready_percent);

    // Group offer, held until accepted
    if (group_valid && before_accept_now)
      group_valid = 1'b0;
    if (!group_valid && recovery_phase == 0) begin
      if (next_group_set) begin
        group_uops = next_group;
        group_valid = 1'b1;
        next_group_set = 1'b0;
      end else if (offer_percent > 0 && $urandom_range(99) < offer_percent) begin
        group_uops = random_group();
        group_valid = 1'b1;
      end
    end
  endtask

  task automatic capture();
    #1;
    before_steer_valid = steer_valid;
    before_steer_ready = steer_ready;
    before_accept = group_valid & group_ready;
    before_accept_now = before_accept;
    before_flush = flush;
    before_restore = restore_load;
    before_cl_empty = cl_empty;
    before_inflight = inflight_chains;
    before_sent = sent_chains;
    before_holdoff = holdoff;
    before_slot = restore_slot;
    before_restore_word = restore_word;
    group_uops_before = group_uops;
    steer_before = steer_slots;
    before_steer_chains = '0;
    for (int j = 0; j < SLOTS; j++)
      if (steer_valid && steer_slots[j].uop.valid)
        before_steer_chains[steer_slots[j].chain] = 1'b1;

    if (replay) begin
      commit_joined = '0;
      ref_replay(restored_records, restored_slot);
      replay_joined = commit_joined;
    end
    if (compare_tables)
      compare_views();

    // Checkpoint of the group committed at the edge just passed. A group that commits at
    // the edge of a flush is not counted as committed, so it must write none.
    if (ckpt_write && !expect_ckpt)
      fail("checkpoint write without a commit one cycle earlier");
    if (expect_ckpt && !ckpt_write)
      fail("no checkpoint write after a commit with a branch");
    if (ckpt_write && expect_ckpt) begin
      checkpoints++;
      if (ckpt_tag != expect_ckpt_tag)
        fail($sformatf("checkpoint tag is %0d, not the oldest branch's %0d", ckpt_tag, expect_ckpt_tag));
      if (expect_ckpt_tables && ckpt_word[CKPT_RECORD_LSB-1:0] != expect_ckpt_word[CKPT_RECORD_LSB-1:0])
        fail({"checkpoint tables are not the state before the group: ",
              describe_tables(ckpt_word[CKPT_RECORD_LSB-1:0], expect_ckpt_word[CKPT_RECORD_LSB-1:0])});
      if (ckpt_word[CKPT_USED_W-1:CKPT_RECORD_LSB] != expect_ckpt_word[CKPT_USED_W-1:CKPT_RECORD_LSB])
        fail($sformatf("checkpoint slot records are %h, expected %h", ckpt_word[CKPT_USED_W-1:CKPT_RECORD_LSB],
                       expect_ckpt_word[CKPT_USED_W-1:CKPT_RECORD_LSB]));

      // The checkpoint store drops a write in the cycle of a recovery request
      if (!flush) begin
        saved_word.push_back(ckpt_word);
        if (saved_word.size() > 8)
          void'(saved_word.pop_front());
      end
    end
    if (flush && dut.commit && dut.a_has_branch)
      flushed_branch_commits++;

    if (event_pick_wait) begin
      pick_waits++;
      saw_pick_wait = 1'b1;
    end
  endtask

  // One full cycle: settle the last edge, drive, capture
  task automatic tick();
    step();
    settle_edge();
    drive();
    capture();
  endtask

  // Watchdog on commits
  int last_commit_cycle;
  int last_commit_count;

  always @(negedge clk) begin
    if (commits != last_commit_count) begin
      last_commit_count = commits;
      last_commit_cycle = cycle;
    end else if ((group_fifo.size() > 0 || group_valid) && recovery_phase == 0 && !waiting_allowed
                 && cycle - last_commit_cycle > WATCHDOG) begin
      fail("watchdog: no commit for too long");
      last_commit_cycle = cycle;
    end
    if (cycle > CYCLE_LIMIT) begin
      $display("FAIL alloc_tb: cycle limit reached");
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Scenarios

  task automatic run_idle(input int count);
    int saved_offer;
    saved_offer = offer_percent;
    offer_percent = 0;
    for (int n = 0; n < count; n++)
      tick();
    offer_percent = saved_offer;
  endtask

  task automatic send_group(input uop_t [SLOTS-1:0] group);
    next_group = group;
    next_group_set = 1'b1;
    do tick(); while (next_group_set || group_valid);
  endtask

  task automatic drain_all();
    int saved_ready;
    saved_ready = ready_percent;
    ready_percent = 100;
    queue_hold = '0;
    drain_percent = 100;
    run_idle(30);
    ready_percent = saved_ready;
  endtask

  task automatic recover();
    recoveries++;
    for (int phase = 1; phase <= 4; phase++) begin
      recovery_phase = phase;
      tick();
    end
    recovery_phase = 0;
  endtask

  task automatic balance_group(input int which, input uop_t [SLOTS-1:0] group);
    balance_check = which;
    check_balance = 1'b1;
    send_group(group);
    while (check_balance)
      tick();
  endtask

  initial begin
    uop_t [SLOTS-1:0] group;
    int stall;

    reset = 1'b1;
    group_valid = 1'b0;
    group_uops = '0;
    flush = 1'b0;
    recovering = 1'b0;
    steer_ready = 1'b1;
    cl_empty = '1;
    inflight_chains = '0;
    sent_chains = '0;
    holdoff = 3'd2;
    next_holdoff = 3'd2;
    restore_load = 1'b0;
    restore_word = '0;
    restore_slot = '0;
    replay = 1'b0;
    next_group_set = 1'b0;
    queue_hold = '0;
    drain_percent = 40;
    ready_percent = 100;
    offer_percent = 0;
    register_span = 16;
    branch_percent = 0;
    compare_tables = 1'b1;
    recovery_phase = 0;
    check_balance = 1'b0;
    waiting_allowed = 1'b0;
    saw_pick_wait = 1'b0;
    before_accept_now = 1'b0;
    expect_ckpt = 1'b0;
    edge_committed = 1'b0;
    edge_freeing = '0;
    replay_joined = '0;
    for (int x = 0; x < CHAINS; x++)
      queue_count[x] = 0;
    ref_reset();
    repeat (4) @(negedge clk);
    reset = 1'b0;
    capture();

    // Balance: eight independent micro-ops
    for (int j = 0; j < SLOTS; j++)
      group[j] = make_uop(j, -1, -1);
    balance_group(0, group);

    // Balance: slot 0 new, slots 1 to 3 chained on it, slots 4 to 7 independent
    drain_all();
    group[0] = make_uop(20, -1, -1);
    for (int j = 1; j < 4; j++)
      group[j] = make_uop(20 + j, 20 + j - 1, -1);
    for (int j = 4; j < SLOTS; j++)
      group[j] = make_uop(20 + j, -1, -1);
    balance_group(1, group);

    // Balance: pairs
    drain_all();
    for (int j = 0; j < SLOTS; j += 2) begin
      group[j] = make_uop(30 + j, -1, -1);
      group[j + 1] = make_uop(30 + j + 1, 30 + j, -1);
    end
    balance_group(2, group);

    // Balance: four extensions of one cluster, four independent. Two groups of eight
    // singles leave four held chains in every cluster; we read the four tails of one.
    drain_all();
    queue_hold = '1;
    for (int n = 0; n < 2; n++) begin
      for (int j = 0; j < SLOTS; j++)
        group[j] = make_uop(40 + 8 * n + j, -1, -1);
      send_group(group);
      run_idle(6);
    end
    begin
      int tails [$];
      for (int r = 40; r < 56; r++)
        if (chain_cluster(ref_chain[r]) == chain_cluster(ref_chain[40]) && ref_tail[r] && ref_busy[ref_chain[r]])
          tails.push_back(r);
      if (tails.size() < 4) begin
        fail("setup did not leave four tails in one cluster");
        for (int n = tails.size(); n < 4; n++)
          tails.push_back(40);
      end
      for (int j = 0; j < 4; j++)
        group[j] = make_uop(-1, tails[j], -1);
      for (int j = 4; j < SLOTS; j++)
        group[j] = make_uop(56 + j, -1, -1);
      balance_group(3, group);
      for (int j = 0; j < 4; j++)
        if (steer_slots[j].chain != ref_chain[tails[j]])
          fail("one-cluster case did not extend the held chains");
    end
    drain_all();

    // Chain freeing at the edge that extends it: the extension wins
    begin
      logic [CHAIN_W-1:0] held_chain;
      group = '0;
      group[0] = make_uop(60, -1, -1);
      queue_hold = '1;
      send_group(group);
      run_idle(6);
      held_chain = ref_chain[60];
      // Fill the steer register and keep it, so that the reader waits in stage A
      ready_percent = 0;
      group = '0;
      group[0] = make_uop(61, -1, -1);
      send_group(group);
      group = '0;
      group[0] = make_uop(62, 60, -1);
      next_group = group;
      next_group_set = 1'b1;
      tick();
      tick();
      tick();
      // Now let the queue empty and the steer register go at the same edge
      queue_hold[held_chain] = 1'b0;
      queue_count[held_chain] = 0;
      ready_percent = 100;
      tick();
      tick();
      if (ref_chain[62] != held_chain)
        fail("reader did not extend the chain that was freeing");
      if (!ref_busy[held_chain])
        fail("extended chain was freed");
      drain_all();
    end

    // Pick starvation: hold every queue, send independent groups until picks run out
    queue_hold = '1;
    waiting_allowed = 1'b1;
    for (int n = 0; n < 12; n++) begin
      for (int j = 0; j < SLOTS; j++)
        group[j] = make_uop(j, -1, -1);
      next_group = group;
      next_group_set = 1'b1;
      stall = 0;
      do begin
        tick();
        stall++;
      end while ((next_group_set || group_valid) && stall < 40);
    end
    run_idle(10);
    if (!saw_pick_wait)
      fail("no pick wait while every queue was held");
    queue_hold = '0;
    drain_all();
    run_idle(20);
    waiting_allowed = 1'b0;
    if (group_fifo.size() != 0)
      fail("groups left inside after the picks came back");

    // Random traffic with recoveries
    register_span = 24;
    branch_percent = 15;
    ready_percent = 75;
    offer_percent = 85;
    drain_percent = 45;
    for (int n = 0; n < 2500; n++) begin
      if (n % 250 == 0)
        next_holdoff = 3'($urandom_range(3));
      if (n % 400 == 0)
        register_span = (register_span == 24) ? 64 : 24;
      if (n > 200 && $urandom_range(99) < 2)
        recover();
      else
        tick();
    end
    offer_percent = 0;
    drain_all();

    $display("alloc_tb: %0d commits, %0d new chains, %0d extensions, %0d claims, %0d copies (%0d redundant)",
             commits, new_chains, extensions, claims, copies, redundant_copies);
    $display("alloc_tb: %0d pick-wait cycles, %0d recoveries, %0d replayed records, %0d cycles",
             pick_waits, recoveries, replayed, cycle);
    $display("alloc_tb: %0d balance groups kept whole, %0d extensions of a freeing chain",
             balance_passed, extended_while_freeing);
    $display("alloc_tb: %0d checkpoints, %0d branch groups committed at a flush edge",
             checkpoints, flushed_branch_commits);
    if (errors == 0 && commits > 500 && recoveries > 5 && replayed > 0 && balance_passed == 4
        && extended_while_freeing > 0 && pick_waits > 0 && checkpoints > 0 && flushed_branch_commits > 0)
      $display("PASS alloc_tb");
    else
      $display("FAIL alloc_tb: %0d errors", errors);
    $finish;
  end

endmodule
