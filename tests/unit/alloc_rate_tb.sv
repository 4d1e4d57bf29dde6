// ssu_alloc rate with one cluster nearly full and a stream of one-leader groups
`timescale 1ns/1ps

module alloc_rate_tb;
  import ssu_pkg::*;

  localparam int PICKS = CLUSTERS * PICKS_PER_CLUSTER;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic                        reset;
  logic                        group_valid;
  logic                        group_ready;
  uop_t      [SLOTS-1:0]       group_uops;
  logic                        steer_valid;
  logic                        steer_ready;
  steered_t  [SLOTS-1:0]       steer_slots;
  logic      [CHAINS-1:0]      cl_empty;
  logic      [CHAINS-1:0]      inflight_chains;
  logic      [CHAINS-1:0]      sent_chains;
  logic                        ckpt_write;
  logic      [5:0]             ckpt_tag;
  logic      [CKPT_USED_W-1:0] ckpt_word;
  logic                        event_pick_wait;

  ssu_alloc dut (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (1'b0),
    .group_valid     (group_valid),
    .group_ready     (group_ready),
    .group_uops      (group_uops),
    .flush           (1'b0),
    .recovering      (1'b0),
    .steer_valid     (steer_valid),
    .steer_ready     (steer_ready),
    .steer_slots     (steer_slots),
    .cl_empty        (cl_empty),
    .inflight_chains (inflight_chains),
    .sent_chains     (sent_chains),
    .holdoff         (3'd2),
    .ckpt_write      (ckpt_write),
    .ckpt_tag        (ckpt_tag),
    .ckpt_word       (ckpt_word),
    .restore_load    (1'b0),
    .restore_word    ('0),
    .restore_slot    ('0),
    .replay          (1'b0),
    .event_pick_wait (event_pick_wait)
  );

  int errors = 0;
  int cycle = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Cluster model: a held queue never reports empty, the others issue one micro-op a cycle
  logic [CHAINS-1:0] held;
  int                queue_count [CHAINS];
  int                queue_wait [CHAINS];
  int                residence;
  int                trace_cycles;
  logic [CHAINS-1:0] arriving;
  int                arriving_count [CHAINS];

  // Values just before the coming edge
  logic                 before_accept;
  logic                 before_take;
  logic                 before_commit;
  logic                 before_wait;
  steered_t [SLOTS-1:0] before_steer;
  logic     [SLOTS-1:0] before_leader;
  logic     [PICKS-1:0] before_take0;
  logic     [PICKS-1:0] before_pick_valid;
  logic     [CHAIN_W-1:0] before_chain0;
  logic                 before_free_empty;
  logic                 before_free_busy;

  // Group source
  uop_t [SLOTS-1:0] stream [$];
  logic             streaming;

  function automatic uop_t make_uop(input int dest, input int src0);
    uop_t uop;
    uop = '0;
    uop.valid = 1'b1;
    uop.dest_valid = (dest >= 0);
    uop.dest = (dest >= 0) ? 6'(dest) : '0;
    uop.src0_valid = (src0 >= 0);
    uop.src0 = (src0 >= 0) ? 6'(src0) : '0;
    return uop;
  endfunction

  // Statistics of the measured window
  logic measuring;
  int   accepts;
  int   commits;
  int   wait_cycles;
  int   leaders_in_full;
  int   waited_groups;
  int   window_cycles;
  logic group_has_waited;
  int   full_cluster;
  int   free_chain;
  int   chain_of [ARCH_REGS];
  int   cluster_load [CLUSTERS];

  // One cycle: effects of the edge just passed, new inputs, capture before the next edge
  task automatic tick();
    @(negedge clk);
    cycle++;

    if (before_accept && stream.size() > 0)
      void'(stream.pop_front());

    // Stage P: a taken steer register is sent in the next cycle and reaches the queues after it
    sent_chains = '0;
    for (int x = 0; x < CHAINS; x++)
      if (arriving[x]) begin
        queue_count[x] += arriving_count[x];
        queue_wait[x] = residence - 1;
        arriving[x] = 1'b0;
        arriving_count[x] = 0;
      end else if (queue_wait[x] > 0) begin
        queue_wait[x]--;
      end else if (queue_count[x] > 0) begin
        queue_count[x]--;
      end
    if (before_take)
      for (int j = 0; j < SLOTS; j++)
        if (before_steer[j].uop.valid) begin
          sent_chains[before_steer[j].chain] = 1'b1;
          arriving[before_steer[j].chain] = 1'b1;
          arriving_count[before_steer[j].chain]++;
          if (before_steer[j].uop.dest_valid)
            chain_of[before_steer[j].uop.dest] = int'(before_steer[j].chain);
        end
    inflight_chains = sent_chains;
    for (int x = 0; x < CHAINS; x++)
      cl_empty[x] = ~held[x] & (queue_count[x] == 0);

    // Shape and port limits of every committed group in the window
    if (before_commit && measuring) begin
      commits++;
      if (group_has_waited)
        waited_groups++;
      group_has_waited = 1'b0;
      if (before_leader != 8'b0000_0001)
        fail($sformatf("group committed with leaders %b, expected slot 0 alone", before_leader));
    end
    if (before_take && measuring) begin
      for (int c = 0; c < CLUSTERS; c++)
        cluster_load[c] = 0;
      for (int j = 0; j < SLOTS; j++) begin
        cluster_load[chain_cluster(before_steer[j].chain)]++;
        if (|before_steer[j].copy_valid)
          fail($sformatf("slot %0d sends a copy", j));
      end
      for (int c = 0; c < CLUSTERS; c++)
        if (cluster_load[c] > UOPS_PER_CLUSTER)
          fail($sformatf("cluster %0d gets %0d micro-ops", c, cluster_load[c]));
      if (chain_cluster(before_steer[0].chain) == 2'(full_cluster))
        leaders_in_full++;
    end
    if (measuring && window_cycles < trace_cycles)
      $display("trace %0d: accept %0d commit %0d wait %0d picks %b slot 0 pick %b chain %0d, free chain empty %0d busy %0d",
               window_cycles, before_accept, before_commit, before_wait, before_pick_valid, before_take0,
               before_chain0, before_free_empty, before_free_busy);
    if (measuring) begin
      window_cycles++;
      if (before_accept)
        accepts++;
      if (before_wait) begin
        wait_cycles++;
        group_has_waited = 1'b1;
      end
    end

    group_valid = stream.size() > 0;
    if (stream.size() > 0)
      group_uops = stream[0];

    #1;
    before_accept = group_valid & group_ready;
    before_take = steer_valid & steer_ready;
    before_commit = dut.commit;
    before_wait = event_pick_wait;
    before_steer = steer_slots;
    before_leader = dut.leader;
    before_take0 = dut.take[0];
    before_pick_valid = dut.pick_valid;
    before_chain0 = dut.new_chain[0];
    before_free_empty = cl_empty[free_chain];
    before_free_busy = dut.busy[free_chain];
  endtask

  initial begin
    uop_t [SLOTS-1:0] group;
    string shape;
    int warmup;
    int window;
    int extra_leaders;
    int kept_free;
    int strands [$];
    int leader_registers [$];
    int per_cluster [CLUSTERS];
    int wanted [CLUSTERS];
    logic [CHAINS-1:0] strand_chains;

    full_cluster = 3;
    shape = "others";
    warmup = 200;
    window = 4000;
    extra_leaders = 0;
    void'($value$plusargs("full=%d", full_cluster));
    void'($value$plusargs("shape=%s", shape));
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("extra_leaders=%d", extra_leaders));
    residence = 1;
    trace_cycles = 0;
    void'($value$plusargs("residence=%d", residence));
    void'($value$plusargs("trace=%d", trace_cycles));

    reset = 1'b1;
    group_valid = 1'b0;
    group_uops = '0;
    steer_ready = 1'b1;
    cl_empty = '1;
    inflight_chains = '0;
    sent_chains = '0;
    held = '1;
    arriving = '0;
    measuring = 1'b0;
    group_has_waited = 1'b0;
    {accepts, commits, wait_cycles, leaders_in_full, waited_groups, window_cycles} = '0;
    for (int x = 0; x < CHAINS; x++) begin
      queue_count[x] = 0;
      queue_wait[x] = 0;
      arriving_count[x] = 0;
    end
    for (int r = 0; r < ARCH_REGS; r++)
      chain_of[r] = -1;
    repeat (4) @(negedge clk);
    reset = 1'b0;

    // Fill: eight groups of eight writers give every chain one register while all queues are held
    for (int n = 0; n < 8; n++) begin
      for (int j = 0; j < SLOTS; j++)
        group[j] = make_uop(8 * n + j, -1);
      stream.push_back(group);
    end
    while (stream.size() > 0)
      tick();
    repeat (20) tick();
    if (dut.busy != '1)
      fail($sformatf("fill left chains free: busy %h", dut.busy));
    for (int r = 0; r < ARCH_REGS; r++)
      if (chain_of[r] < 0)
        fail($sformatf("r%0d was not steered during the fill", r));

    // Strands that every group extends
    wanted = '{default: 0};
    if (shape == "others") begin
      int given;
      given = 0;
      for (int c = 0; c < CLUSTERS; c++)
        if (c != full_cluster) begin
          wanted[c] = (given == 0) ? 3 : 2;
          given++;
        end
    end else if (shape == "all") begin
      for (int c = 0; c < CLUSTERS; c++)
        wanted[c] = (c == full_cluster) ? 1 : 2;
    end else begin
      fail($sformatf("unknown shape %s", shape));
    end
    per_cluster = '{default: 0};
    strand_chains = '0;
    for (int r = 0; r < ARCH_REGS; r++) begin
      int c;
      c = int'(chain_cluster(CHAIN_W'(chain_of[r])));
      if (per_cluster[c] < wanted[c]) begin
        strands.push_back(r);
        strand_chains[chain_of[r]] = 1'b1;
        per_cluster[c]++;
      end
    end
    if (strands.size() != SLOTS - 1)
      fail($sformatf("found %0d strands, expected %0d", strands.size(), SLOTS - 1));

    // Holds: strand chains and 15 queues of the full cluster. The full cluster's last queue
    // is taken from a register that no strand uses.
    kept_free = -1;
    held = '0;
    for (int x = 0; x < CHAINS; x++)
      if (strand_chains[x])
        held[x] = 1'b1;
    for (int q = CHAINS_PER_CLUSTER - 1; q >= 0; q--) begin
      int x;
      x = full_cluster * CHAINS_PER_CLUSTER + q;
      if (kept_free < 0 && !strand_chains[x])
        kept_free = x;
      else
        held[x] = 1'b1;
    end
    for (int r = 0; r < ARCH_REGS && leader_registers.size() < 8; r++)
      if (!held[chain_of[r]])
        leader_registers.push_back(r);
    free_chain = kept_free;
    $display("rate: full cluster %0d, free chain %0d, shape %s, strands %p, leader registers %p",
             full_cluster, kept_free, shape, strands, leader_registers);
    foreach (strands[i])
      $display("rate: strand r%0d on chain %0d (cluster %0d)", strands[i], chain_of[strands[i]],
               chain_cluster(CHAIN_W'(chain_of[strands[i]])));
    repeat (30) tick();
    for (int c = 0; c < CLUSTERS; c++)
      $display("rate: cluster %0d has %0d busy chains before the stream", c,
               $countones(dut.busy[c * CHAINS_PER_CLUSTER +: CHAINS_PER_CLUSTER]));

    // Stream of one-leader groups: slot 0 writes a register no one reads, slots 1 to 7
    // each extend one strand. extra_leaders turns that many strand slots into leaders.
    for (int n = 0; n < (warmup + window) * 2; n++) begin
      group[0] = make_uop(leader_registers[n % 8], -1);
      for (int j = 1; j < SLOTS; j++)
        group[j] = (j <= extra_leaders) ? make_uop(leader_registers[(n + j) % 8], -1)
                                        : make_uop(strands[j - 1], strands[j - 1]);
      stream.push_back(group);
    end
    repeat (warmup) tick();
    measuring = 1'b1;
    repeat (window) tick();
    measuring = 1'b0;

    $display("rate: %0d cycles, %0d groups accepted, %0d committed, %0d pick-wait cycles, %0d groups waited",
             window_cycles, accepts, commits, wait_cycles, waited_groups);
    $display("rate: %0d leaders placed in the nearly full cluster %0d", leaders_in_full, full_cluster);
    $display("rate: %.3f groups a cycle (accepted), %.3f (committed)",
             real'(accepts) / real'(window_cycles), real'(commits) / real'(window_cycles));
    if (commits == 0)
      fail("no group committed in the window");
    // One leader against seven valid picks never waits by the specification's rule
    if (commits < window_cycles)
      fail($sformatf("%0d groups committed in %0d cycles, one a cycle expected", commits, window_cycles));
    if (errors == 0)
      $display("RATE PASS");
    else
      $display("RATE FAIL: %0d errors", errors);
    $finish;
  end

endmodule
