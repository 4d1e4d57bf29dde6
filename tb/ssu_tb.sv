// Self-checking top-level testbench of the strand steering unit
module ssu_tb;
  import ssu_pkg::*;
  import ssu_model::*;

  // Traffic kinds
  localparam int GEN_IDLE = 0;
  localparam int GEN_RANDOM = 1;
  localparam int GEN_STRANDS = 2;
  localparam int GEN_ALL_NEW = 3;
  localparam int GEN_ONE_CHAIN = 4;
  localparam int GEN_LEADER = 5;
  localparam int GEN_R6 = 6;
  localparam int GEN_SIXTEEN = 7;
  localparam int GEN_BRANCHY = 8;
  localparam int GEN_CUT_READERS = 9;
  localparam int GEN_SCRIPT = 10;
  localparam int GEN_SWEEP = 11;

  // Recovery phases
  localparam int RECOVER_OFF = 0;
  localparam int RECOVER_ANY = 1;
  localparam int RECOVER_ACCEPT = 2;
  localparam int RECOVER_CUT = 3;
  localparam int RECOVER_OUTPUT = 4;
  localparam int RECOVER_PENDING = 5;
  localparam int RECOVER_RESTORE = 6;
  localparam int RECOVER_HELD = 7;
  localparam int RECOVER_SLOTS = 8;
  localparam int RECOVER_BACK = 9;

  // Run setup
  string test_name = "workload";
  real core_period = 1.25;
  real ring_period = 10.0;
  real ring_phase;
  int seed = 1;
  longint unsigned random_state;

  // Ports
  logic                         core_clk = 1'b0;
  logic                         ring_clk = 1'b0;
  logic                         rst_core_n = 1'b0;
  logic                         rst_ring_n = 1'b0;
  logic                         rn_valid = 1'b0;
  logic                         rn_ready;
  logic [SLOTS*UOP_W-1:0]       rn_uop = '0;
  logic [PT_W-1:0]              pt_in = '0;
  logic [PT_W-1:0]              pt_out;
  logic [UOP_LANES-1:0]         cl_uop_valid;
  logic [UOP_LANES*LANE_W-1:0]  cl_uop;
  logic [COPY_LANES-1:0]        cl_copy_valid;
  logic [COPY_LANES*COPY_W-1:0] cl_copy;
  logic [CLUSTERS*3-1:0]        cl_uop_credit = '0;
  logic [CLUSTERS*2-1:0]        cl_copy_credit = '0;
  logic [CHAINS-1:0]            cl_empty = '1;
  logic                         rob_recover_valid = 1'b0;
  logic [5:0]                   rob_recover_tag = '0;
  logic [2:0]                   rob_recover_slot = '0;
  logic                         ring_in_valid = 1'b0;
  logic [7:0]                   ring_in_data = '0;
  logic                         ring_out_valid;
  logic [7:0]                   ring_out_data;
  logic                         scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]       scan_in = '0;
  logic [SCAN_CHAINS-1:0]       scan_out;

  ssu dut (
    .core_clk          (core_clk),
    .ring_clk          (ring_clk),
    .rst_core_n        (rst_core_n),
    .rst_ring_n        (rst_ring_n),
    .rn_valid          (rn_valid),
    .rn_ready          (rn_ready),
    .rn_uop            (rn_uop),
    .pt_in             (pt_in),
    .pt_out            (pt_out),
    .cl_uop_valid      (cl_uop_valid),
    .cl_uop            (cl_uop),
    .cl_copy_valid     (cl_copy_valid),
    .cl_copy           (cl_copy),
    .cl_uop_credit     (cl_uop_credit),
    .cl_copy_credit    (cl_copy_credit),
    .cl_empty          (cl_empty),
    .rob_recover_valid (rob_recover_valid),
    .rob_recover_tag   (rob_recover_tag),
    .rob_recover_slot  (rob_recover_slot),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Random numbers (xorshift, so runs repeat on any simulator)
  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  // Bench state
  scoreboard board;
  longint step = 0;
  bit core_in_reset = 1'b1;
  longint reset_fall_step = 0;
  int group_id = 0;
  int payload_counter = 0;
  int tag_counter = 0;
  int tag_owner[64];
  group_record offered;
  group_record offered_next;

  int generator = GEN_IDLE;
  int offer_percent = 100;
  int hole_percent = 10;
  int branch_percent = 20;
  bit dense_branches = 0;
  int register_span = 16;
  int group_counter = 0;
  int parity[16];
  int chosen_strands[4];
  logic [SLOTS*UOP_W-1:0] script[$];

  // Recovery scheduling
  int recover_phase = RECOVER_OFF;
  int recover_percent = 0;
  int restore_offset = 1;
  int next_slot_target = 0;
  int slot_hits[SLOTS];
  longint follow_up_step = -1;
  int first_target_group = -1;
  int first_target_slot = 0;
  longint recoveries_taken = 0;
  longint last_request_step = -1;
  bit awaiting_first_accept = 1'b0;
  bit offered_throughout = 1'b0;
  int max_recovery_cycles = -1;
  int phase_hits[RECOVER_BACK + 1];
  longint last_branch_accept = -100;
  int follow_ups = 0;

  // Directed request, made in the cycle that group directed_trigger first reaches the ports
  int directed_trigger = -1;
  int directed_group = -1;
  int directed_slot = 0;

  // Counters as the bench sees them, since the last core reset or clear
  bit counters_on = 1'b1;
  longint count_groups = 0;
  longint uops_mark = 0;
  longint copies_mark = 0;
  longint splits_mark = 0;
  longint branches_mark = 0;

  // Throughput window
  bit window_open = 1'b0;
  longint window_cycles = 0;
  longint window_groups = 0;
  longint accepted_total = 0;
  longint stall_cycles = 0;
  longint idle_deliveries = 0;
  longint last_delivery_step = 0;
  int full_pool_seen = 0;
  int full_copy_pool_seen = 0;
  int single_queue_pool = 0;

  // Pass-through
  logic [PT_W-1:0] pt_previous;
  bit pt_armed = 1'b0;
  longint pt_checked = 0;

  // Credits from outside the bench model, for the STATUS overflow bit
  int rogue_credit = 0;

  // Edges of the last core reset pulse
  realtime core_reset_fall = 0.0;
  realtime core_reset_rise = 0.0;

  // Group construction
  function automatic uop_t make_uop(bit dest_valid, int dest, bit src0_valid, int src0,
                                    bit src1_valid, int src1, bit branch);
    uop_t uop;
    uop = '0;
    uop.valid = 1'b1;
    uop.dest_valid = dest_valid;
    uop.dest = 6'(dest);
    uop.src0_valid = src0_valid;
    uop.src0 = 6'(src0);
    uop.src1_valid = src1_valid;
    uop.src1 = 6'(src1);
    uop.branch = branch;
    return uop;
  endfunction

  function automatic int sink_register();
    return 32 + below(32);
  endfunction

  function automatic int constant_register();
    return below(8);
  endfunction

  // Rename hands tags out as 0, 32, 1, 33 and so on, so that neighbouring checkpoints
  // differ in the top address bit only
  function automatic int tag_at(int position);
    return (position >> 1) | ((position & 1) << 5);
  endfunction

  function automatic int tag_position(int tag);
    return ((tag & 31) << 1) | (tag >> 5);
  endfunction

  function automatic group_record make_group();
    group_record group;
    uop_t uops[SLOTS];
    bit branch_seen;

    foreach (uops[s])
      uops[s] = '0;

    case (generator)
      GEN_RANDOM: begin
        foreach (uops[s]) begin
          int dest;
          int sources[2];
          if (chance(hole_percent))
            continue;
          dest = 8 + below(register_span);
          foreach (sources[n])
            sources[n] = chance(75) ? 8 + below(register_span) : constant_register();
          uops[s] = make_uop(chance(85), dest, chance(80), sources[0], chance(60), sources[1], chance(branch_percent));
        end
      end

      // Four long strands, two readers of their previous values, a leader and a branch
      GEN_STRANDS: begin
        int now_parity;
        now_parity = group_counter % 2;
        for (int i = 0; i < 4; i++)
          uops[i] = make_uop(1, 8 + 2 * i + now_parity, 1, 8 + 2 * i + 1 - now_parity, 1, constant_register(), 0);
        uops[4] = make_uop(1, sink_register(), 1, 8 + 2 * (group_counter % 4) + 1 - now_parity, 1, constant_register(), 0);
        uops[5] = make_uop(1, sink_register(), 1, 8 + 2 * ((group_counter + 1) % 4) + 1 - now_parity, 0, 0, 0);
        uops[6] = make_uop(1, sink_register(), 1, constant_register(), 1, constant_register(), 0);
        uops[7] = make_uop(0, 0, 1, constant_register(), 0, 0, 1);
      end

      GEN_ALL_NEW: begin
        for (int s = 0; s < SLOTS - 1; s++)
          uops[s] = make_uop(1, sink_register(), 1, constant_register(), chance(50), constant_register(),
                             dense_branches && chance(50));
        uops[SLOTS - 1] = make_uop(0, 0, 1, constant_register(), 0, 0, chance(branch_percent));
      end

      // r30 = r30 + r0 in every slot
      GEN_ONE_CHAIN: begin
        foreach (uops[s])
          uops[s] = make_uop(1, 30, 1, 30, 1, 0, 0);
      end

      // Leader with three followers, then four independent slots
      GEN_LEADER: begin
        int first;
        first = 40 + 4 * (group_counter % 4);
        uops[0] = make_uop(1, first, 1, constant_register(), 0, 0, 0);
        for (int s = 1; s < 4; s++)
          uops[s] = make_uop(1, first + s, 1, first + s - 1, 1, constant_register(), 0);
        for (int s = 4; s < SLOTS; s++)
          uops[s] = make_uop(1, 56 + s, 1, constant_register(), 0, 0, s == SLOTS - 1 && chance(branch_percent));
      end

      // Four extensions in one cluster and four new chains
      GEN_R6: begin
        for (int i = 0; i < 4; i++)
          uops[i] = make_uop(1, chosen_strands[i], 1, chosen_strands[i], 1, constant_register(), 0);
        for (int s = 4; s < SLOTS; s++)
          uops[s] = make_uop(1, sink_register(), 1, constant_register(), 0, 0, 0);
      end

      // Sixteen strands r8..r23, half of them extended each cycle
      GEN_SIXTEEN: begin
        int base;
        base = 8 + 8 * (group_counter % 2);
        foreach (uops[s])
          uops[s] = make_uop(1, base + s, 1, base + s, 1, constant_register(), 0);
      end

      // Eight strands on register pairs, with several branches per group
      GEN_BRANCHY: begin
        bit all_branches;
        all_branches = chance(50);
        foreach (uops[s]) begin
          int pair;
          pair = 8 + 2 * s;
          uops[s] = make_uop(1, pair + 1 - parity[s], 1, pair + parity[s], 1, constant_register(),
                             all_branches || chance(30));
          parity[s] = 1 - parity[s];
        end
      end

      // Groups that are cut, then groups that read what they wrote
      GEN_CUT_READERS: begin
        if (group_counter % 2 == 0) begin
          uops[0] = make_uop(1, 20, 1, constant_register(), 1, constant_register(), chance(branch_percent));
          if (chance(50)) begin
            for (int s = 1; s < SLOTS; s++)
              uops[s] = make_uop(1, 20 + s, 1, 20 + s - 1, 1, constant_register(), 0);
          end else begin
            for (int s = 1; s < SLOTS; s++)
              uops[s] = make_uop(1, 20 + s, 1, 20, 1, constant_register(), 0);
          end
        end else begin
          foreach (uops[s])
            uops[s] = make_uop(1, 40 + s, 1, 20 + below(8), chance(50), 20 + below(8), chance(branch_percent / 2));
        end
      end

      // Window moving over all 64 registers: writes at its front, reads also behind it
      GEN_SWEEP: begin
        int front;
        front = 2 * (group_counter / 6);
        foreach (uops[s]) begin
          if (chance(hole_percent))
            continue;
          uops[s] = make_uop(chance(75), (front + below(8)) % 64,
                             chance(90), (front + 56 + below(16)) % 64,
                             chance(40), (front + 56 + below(16)) % 64, chance(branch_percent));
        end
      end

      GEN_SCRIPT: begin
        if (script.size() > 0) begin
          logic [SLOTS*UOP_W-1:0] bits;
          bits = script.pop_front();
          foreach (uops[s])
            uops[s] = uop_t'(bits[UOP_W * s +: UOP_W]);
        end
      end

      default: ;
    endcase

    group_counter++;
    group = new();
    group.id = group_id++;
    group.started = 0;
    group.split = 0;
    branch_seen = 0;
    foreach (uops[s]) begin
      if (uops[s].valid) begin
        uops[s].payload = 11'(payload_counter);
        payload_counter++;
      end
      if (uops[s].valid && uops[s].branch)
        branch_seen = 1;
    end
    group.has_branch = branch_seen;
    group.tag = tag_at(tag_counter);
    if (branch_seen) begin
      foreach (uops[s])
        if (uops[s].valid && uops[s].branch)
          uops[s].tag = 6'(group.tag);
      tag_counter = (tag_counter + 1) % 64;
    end
    foreach (uops[s]) begin
      group.uops[s] = uops[s];
      group.chains[s] = -1;
      group.delivered[s] = 0;
    end
    return group;
  endfunction

  function automatic logic [SLOTS*UOP_W-1:0] pack_group(group_record group);
    logic [SLOTS*UOP_W-1:0] bits;
    foreach (group.uops[s])
      bits[UOP_W*s +: UOP_W] = group.uops[s];
    return bits;
  endfunction

  // Branches that can still be recovered to, youngest first
  function automatic bit pick_target(input int oldest_group, input int youngest_group, input int youngest_slot,
                                     input int wanted_slot, output int target_group, output int target_slot);
    int choices_group[$];
    int choices_slot[$];
    for (int g = youngest_group; g >= oldest_group && g >= 0; g--) begin
      group_record group;
      if (!board.groups.exists(g))
        continue;
      group = board.groups[g];
      if (!group.started || !group.has_branch || tag_owner[group.tag] != g)
        continue;
      foreach (group.uops[s])
        if (group.uops[s].valid && group.uops[s].branch && group.delivered[s] &&
            (g < youngest_group || s <= youngest_slot) && (wanted_slot < 0 || s == wanted_slot)) begin
          choices_group.push_back(g);
          choices_slot.push_back(s);
        end
    end
    if (choices_group.size() == 0)
      return 0;
    begin
      int n;
      n = below(choices_group.size() < 6 ? choices_group.size() : 6);
      target_group = choices_group[n];
      target_slot = choices_slot[n];
    end
    return 1;
  endfunction

  // Recovery: model, tags and rename side
  function automatic void take_recovery(int target_group, int target_slot);
    group_record group;
    group = board.groups[target_group];
    board.recover(target_group, target_slot);
    for (int g = target_group + 1; g < group_id; g++)
      if (board.groups.exists(g)) begin
        if (board.groups[g].has_branch && tag_owner[board.groups[g].tag] == g)
          tag_owner[board.groups[g].tag] = -1;
        board.groups.delete(g);
      end
    tag_counter = (tag_position(group.tag) + 1) % 64;
    rob_recover_valid = 1'b1;
    rob_recover_tag = 6'(group.tag);
    rob_recover_slot = 3'(target_slot);
    recoveries_taken++;
    last_request_step = step;
    awaiting_first_accept = 1'b1;
    offered_throughout = 1'b1;
    if (group.uops[target_slot].branch == 1'b0)
      fail("bench: recovery target is not a branch");

    // Strand pairs follow the restored tails
    for (int s = 0; s < SLOTS; s++)
      parity[s] = is_tail(board.state, 8 + 2 * s + 1) ? 1 : 0;
  endfunction

  function automatic bit phase_matches(bit accepting, bit delivering, bit cut_now, bit offering, bit ready);
    case (recover_phase)
      RECOVER_ANY: return 1;
      RECOVER_ACCEPT: return accepting;
      RECOVER_CUT: return cut_now;
      RECOVER_OUTPUT: return delivering;
      RECOVER_PENDING: return step >= last_branch_accept + 2 && step <= last_branch_accept + 4;
      RECOVER_BACK: return delivering;
      RECOVER_RESTORE: return delivering;
      RECOVER_HELD: return offering && !ready;
      RECOVER_SLOTS: return delivering;
      default: return 0;
    endcase
  endfunction

  // One core cycle: sample, check, drive
  function automatic void core_step();
    uop_lane_t uop_lanes[$];
    copy_lane_t copy_lanes[$];
    int uop_credits[CLUSTERS];
    int copy_credits[CLUSTERS];
    logic [CHAINS-1:0] empty;
    longint returned_before[CLUSTERS];
    longint copies_returned_before[CLUSTERS];
    bit accepting;
    bit fire;
    bit delivering;
    bit cut_now;
    bit offering;
    longint splits_before;
    logic ready;

    step++;
    now = step;
    ready = rn_ready;

    // Pass-through
    if (pt_armed && pt_out !== pt_previous)
      fail("passthru: pt_out differs from pt_in of the previous cycle");
    if (pt_armed)
      pt_checked++;
    for (int w = 0; w < PT_W / 32; w++)
      pt_previous[32 * w +: 32] = random32();
    pt_in = pt_previous;
    pt_armed = 1'b1;

    rob_recover_valid = 1'b0;

    // Core reset: outputs must go quiet once the synchronizer has passed it on
    if (!rst_core_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        reset_fall_step = step;
      end
      if (step >= reset_fall_step + 4) begin
        if (ready !== 1'b0)
          fail("reset: rn_ready high during core reset");
        if (cl_uop_valid !== '0 || cl_copy_valid !== '0)
          fail("reset: cluster valids high during core reset");
      end
      board.reset();
      offered = null;
      rn_valid = 1'b0;
      cl_empty = '1;
      cl_uop_credit = '0;
      cl_copy_credit = '0;
      count_groups = 0;
      uops_mark = 0;
      copies_mark = 0;
      splits_mark = 0;
      branches_mark = 0;
      counters_on = 1'b1;
      tag_counter = 0;
      foreach (tag_owner[t])
        tag_owner[t] = -1;
      awaiting_first_accept = 1'b0;
      follow_up_step = -1;
      foreach (parity[s])
        parity[s] = 0;
      return;
    end
    if (core_in_reset) begin
      core_in_reset = 1'b0;
      board.last_disturbance = step + 4;
    end

    // Clusters take the previous cycle, issue and give credits back
    board.absorb(step);
    for (int k = 0; k < CLUSTERS; k++) begin
      empty[k * CHAINS_PER_CLUSTER +: CHAINS_PER_CLUSTER] = board.clusters[k].empty_bits();
      returned_before[k] = board.clusters[k].uops_returned;
      copies_returned_before[k] = board.clusters[k].copies_returned;
      board.clusters[k].issue(step, uop_credits[k], copy_credits[k]);
    end
    board.track_free(step, empty);

    // With most chains busy a group may wait for picks unseen, so its latency is not counted
    begin
      int busy_chains;
      int free_in_cluster[CLUSTERS];
      busy_chains = 0;
      foreach (free_in_cluster[k])
        free_in_cluster[k] = 0;
      foreach (board.free_from[c])
        if (board.free_from[c] == NEVER || board.free_from[c] > step - 3)
          busy_chains++;
        else
          free_in_cluster[c / CHAINS_PER_CLUSTER]++;
      if (busy_chains > CHAINS - 3 * SLOTS)
        board.last_disturbance = step;
      foreach (free_in_cluster[k])
        if (free_in_cluster[k] < 2 * PICKS_PER_CLUSTER)
          board.last_disturbance = step;
    end

    // Lanes: fill from the lowest, no gaps
    for (int k = 0; k < CLUSTERS; k++) begin
      bit gap;
      gap = 0;
      for (int i = 0; i < UOPS_PER_CLUSTER; i++) begin
        int lane;
        lane = UOPS_PER_CLUSTER * k + i;
        if (cl_uop_valid[lane] === 1'b1) begin
          uop_lane_t item;
          if (gap)
            fail($sformatf("lanes: cluster %0d micro-op lane %0d valid above an idle lane", k, lane));
          item.lane = lane;
          item.cluster = k;
          item.uop = uop_t'(cl_uop[LANE_W * lane +: UOP_W]);
          item.queue = int'(cl_uop[LANE_W * lane + UOP_W +: QUEUE_W]);
          if (item.queue >= CHAINS_PER_CLUSTER)
            fail($sformatf("lanes: lane %0d queue index %0d out of range", lane, item.queue));
          uop_lanes.push_back(item);
        end else begin
          if (cl_uop_valid[lane] !== 1'b0)
            fail($sformatf("lanes: cl_uop_valid[%0d] unknown", lane));
          gap = 1;
        end
      end
      gap = 0;
      for (int i = 0; i < COPIES_PER_CLUSTER; i++) begin
        int lane;
        lane = COPIES_PER_CLUSTER * k + i;
        if (cl_copy_valid[lane] === 1'b1) begin
          copy_lane_t item;
          if (gap)
            fail($sformatf("lanes: cluster %0d copy lane %0d valid above an idle lane", k, lane));
          item.lane = lane;
          item.cluster = k;
          item.copy = copy_t'(cl_copy[COPY_W * lane +: COPY_W]);
          item.used = 0;
          item.group = -1;
          item.slot = -1;
          copy_lanes.push_back(item);
        end else begin
          if (cl_copy_valid[lane] !== 1'b0)
            fail($sformatf("lanes: cl_copy_valid[%0d] unknown", lane));
          gap = 1;
        end
      end
    end

    splits_before = board.split_cycles;
    delivering = uop_lanes.size() > 0;
    board.count_credits(step, uop_lanes, copy_lanes);
    board.deliver(step, uop_lanes, copy_lanes);
    cut_now = board.split_cycles != splits_before;
    if (delivering)
      last_delivery_step = step;

    // Credits by the clusters' own count
    for (int k = 0; k < CLUSTERS; k++) begin
      longint held_uops;
      longint held_copies;
      held_uops = board.clusters[k].uops_taken - returned_before[k];
      held_copies = board.clusters[k].copies_taken - copies_returned_before[k];
      if (held_uops > UOP_CREDITS)
        fail($sformatf("credits: cluster %0d holds %0d micro-ops, pool is %0d", k, held_uops, UOP_CREDITS));
      if (held_copies > COPY_CREDITS)
        fail($sformatf("credits: cluster %0d holds %0d copies, pool is %0d", k, held_copies, COPY_CREDITS));
      if (held_uops == UOP_CREDITS)
        full_pool_seen++;
      if (held_copies == COPY_CREDITS)
        full_copy_pool_seen++;
      if (held_uops > UOP_CREDITS - 8 || held_copies > COPY_CREDITS - 3)
        board.last_disturbance = step;
      foreach (board.clusters[k].queues[q])
        if (board.clusters[k].queues[q].size() == UOP_CREDITS)
          single_queue_pool++;
    end

    // Rename side
    if (offered == null && generator != GEN_IDLE && (generator != GEN_SCRIPT || script.size() > 0))
      offered = make_group();
    offering = offered != null && (chance(offer_percent) || awaiting_first_accept);
    rn_valid = offering;
    if (offering)
      rn_uop = pack_group(offered);
    else begin
      for (int w = 0; w < SLOTS * UOP_W / 32; w++)
        rn_uop[32 * w +: 32] = random32();
      if (awaiting_first_accept)
        offered_throughout = 1'b0;
    end
    accepting = offering && ready === 1'b1;
    if (offering && !accepting) begin
      stall_cycles++;
      board.last_disturbance = step;
    end

    // Recovery request
    fire = 0;
    if (directed_trigger >= 0 && board.groups.exists(directed_trigger) && board.groups[directed_trigger].started &&
        board.groups[directed_trigger].first_step == step) begin
      take_recovery(directed_group, directed_slot);
      fire = 1;
      directed_trigger = -1;
    end else if (follow_up_step == step) begin
      int target_group;
      int target_slot;
      follow_up_step = -1;
      if (pick_target(0, first_target_group, first_target_slot, -1, target_group, target_slot)) begin
        take_recovery(target_group, target_slot);
        fire = 1;
        follow_ups++;
      end
    end else if (recover_phase != RECOVER_OFF && follow_up_step < 0 && chance(recover_percent) &&
                 phase_matches(accepting, delivering, cut_now, offering, ready === 1'b1)) begin
      int target_group;
      int target_slot;
      int wanted;
      wanted = recover_phase == RECOVER_SLOTS ? next_slot_target : -1;
      if (pick_target(group_id - 12, group_id - 1, SLOTS - 1, wanted, target_group, target_slot)) begin
        take_recovery(target_group, target_slot);
        fire = 1;
        phase_hits[recover_phase]++;
        if (recover_phase == RECOVER_SLOTS) begin
          slot_hits[target_slot]++;
          next_slot_target = (next_slot_target + 1) % SLOTS;
        end
        if (recover_phase == RECOVER_RESTORE) begin
          follow_up_step = step + restore_offset;
          first_target_group = target_group;
          first_target_slot = target_slot;
          restore_offset = restore_offset % 3 + 1;
        end
        if (recover_phase == RECOVER_BACK) begin
          follow_up_step = step + 1;
          first_target_group = target_group;
          first_target_slot = target_slot;
        end
      end
    end

    // Acceptance
    if (accepting && counters_on)
      count_groups++;
    if (accepting && !fire) begin
      offered.accept_step = step;
      board.add_group(offered);
      if (offered.has_branch) begin
        tag_owner[offered.tag] = offered.id;
        last_branch_accept = step;
      end
      accepted_total++;
      if (window_open)
        window_groups++;
      if (awaiting_first_accept) begin
        awaiting_first_accept = 1'b0;
        if (offered_throughout && int'(step - last_request_step) > max_recovery_cycles)
          max_recovery_cycles = int'(step - last_request_step);
      end
    end
    if (accepting || fire)
      offered = null;
    if (window_open)
      window_cycles++;

    // Cluster inputs for this cycle
    for (int k = 0; k < CLUSTERS; k++) begin
      int credit;
      credit = uop_credits[k];
      if (rogue_credit > 0 && k == 0 && credit < 7) begin
        credit++;
        rogue_credit--;
      end
      cl_uop_credit[3 * k +: 3] = 3'(credit);
      cl_copy_credit[2 * k +: 2] = 2'(copy_credits[k]);
      uop_credits[k] = credit;
    end
    board.note_returns(uop_credits, copy_credits);
    cl_empty = empty;
  endfunction


  always @(posedge core_clk) begin
    #(core_period * 0.2);
    core_step();
  end

  // Ring side: bytes to send, forwarded bytes due back, responses collected
  typedef struct {
    bit valid;
    logic [7:0] data;
    bit forward;
    bit late_allowed;
    bit open_ended;
    bit zero_idle;
    logic [7:0] forward_data;
  } ring_item_t;

  typedef struct {
    longint earliest;
    longint latest;
    logic [7:0] data;
  } ring_due_t;

  ring_item_t ring_send_queue[$];
  ring_due_t ring_due[$];
  logic [7:0] ring_bytes[$];
  logic [39:0] ring_frames[$];
  longint ring_cycle = 0;
  bit ring_in_reset = 1'b1;
  longint ring_fall_cycle = 0;
  longint ring_release_cycle = 0;
  int ring_resets = 0;
  longint ring_last_byte = -100;
  realtime ring_edge_time = 0.0;
  realtime ring_last_taken = 0.0;
  longint ring_forwarded = 0;
  bit ring_trace = 1'b0;

  // Idle cycles ahead of the next frame, and whether its bytes may have gaps
  int ring_lead = 0;
  bit ring_gaps = 1'b1;

  // Raw output, and the edges that take each input byte, while frames overlap an access
  bit ring_capture = 1'b0;
  longint ring_capture_edges[$];
  logic [7:0] ring_capture_bytes[$];
  longint ring_capture_taken[$];

  function automatic void ring_step();
    ring_cycle++;
    if (ring_in_valid)
      ring_last_taken = ring_edge_time;

    if (!rst_ring_n) begin
      if (!ring_in_reset) begin
        ring_in_reset = 1'b1;
        ring_fall_cycle = ring_cycle;
        ring_resets++;
      end
      if (ring_cycle >= ring_fall_cycle + 3 && ring_out_valid !== 1'b0)
        fail("ring: ring_out_valid high during ring reset");
      ring_bytes.delete();
      ring_due.delete();
      ring_send_queue.delete();
      ring_in_valid = 1'b0;
      return;
    end
    if (ring_in_reset) begin
      ring_in_reset = 1'b0;
      ring_release_cycle = ring_cycle;
    end

    if (ring_trace && (ring_out_valid === 1'b1 || ring_in_valid))
      $display("[ring %0d] in %b %h out %b %h", ring_cycle, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data);

    // Output
    if (ring_capture) begin
      if (ring_out_valid === 1'b1) begin
        ring_capture_edges.push_back(ring_cycle);
        ring_capture_bytes.push_back(ring_out_data);
      end else if (ring_out_valid !== 1'b0)
        fail("ring: ring_out_valid unknown");
    end else if (ring_out_valid === 1'b1) begin
      if (ring_due.size() > 0 && ring_due[0].earliest <= ring_cycle) begin
        if (ring_out_data !== ring_due[0].data)
          fail($sformatf("ring: forwarded byte %h, expected %h", ring_out_data, ring_due[0].data));
        void'(ring_due.pop_front());
        ring_forwarded++;
      end else if (ring_due.size() > 0)
        fail($sformatf("ring: byte %h out before the byte it forwards came in", ring_out_data));
      else if (ring_bytes.size() == 0 && ring_out_data !== 8'd3)
        fail($sformatf("ring: byte %h came out ahead of a response", ring_out_data));
      else begin
        ring_bytes.push_back(ring_out_data);
        if (ring_bytes.size() == 5) begin
          ring_frames.push_back({ring_bytes[4], ring_bytes[3], ring_bytes[2], ring_bytes[1], ring_bytes[0]});
          ring_bytes.delete();
        end
      end
    end else if (ring_out_valid !== 1'b0 && ring_cycle > ring_release_cycle + 3)
      fail("ring: ring_out_valid unknown");
    if (ring_due.size() > 0 && ring_due[0].latest < ring_cycle) begin
      fail($sformatf("ring: forwarded byte %h late", ring_due[0].data));
      void'(ring_due.pop_front());
    end

    // Input
    if (ring_send_queue.size() > 0) begin
      ring_item_t item;
      item = ring_send_queue.pop_front();
      ring_in_valid = item.valid;
      ring_in_data = item.valid ? item.data : item.zero_idle ? 8'd0 : 8'(random32());
      if (item.valid && ring_capture)
        ring_capture_taken.push_back(ring_cycle + 1);
      if (item.valid) begin
        ring_last_byte = ring_cycle;
        if (item.forward) begin
          ring_due_t due;
          // The hop count decides whether a read or write is for us, so its command byte may wait for it
          if (ring_due.size() > 0 && ring_due[ring_due.size() - 1].latest == NEVER)
            ring_due[ring_due.size() - 1].latest = ring_cycle + 2;
          due.earliest = ring_cycle + 1;
          due.latest = item.open_ended ? NEVER : item.late_allowed ? ring_cycle + 2 : ring_cycle + 1;
          due.data = item.forward_data;
          ring_due.push_back(due);
        end
      end
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 8'(random32());
    end
  endfunction

  always @(posedge ring_clk) begin
    ring_edge_time = $realtime;
    #(1.0);
    ring_step();
  end

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // One frame; got is clear when no response came (a ring reset may eat it)
  task automatic ring_frame_now(input logic [7:0] command, input logic [7:0] hop, input logic [7:0] address,
                                input logic [7:0] data, output logic [39:0] response, output bit got);
    logic [7:0] bytes[5];
    bit forward;
    int resets_before;

    bytes[0] = command;
    bytes[1] = hop;
    bytes[2] = address;
    bytes[3] = data;
    bytes[4] = 8'd0;
    forward = !((command == 8'd1 || command == 8'd2) && hop == 8'd0);
    got = 0;
    response = '0;

    while (ring_cycle < ring_last_byte + 17 || ring_in_reset || ring_cycle < ring_release_cycle + 1)
      @(posedge ring_clk);
    resets_before = ring_resets;
    if (ring_bytes.size() > 0 || ring_frames.size() > 0)
      fail($sformatf("ring: %0d stray bytes and %0d stray frames came out", ring_bytes.size(), ring_frames.size()));
    ring_bytes.delete();
    ring_frames.delete();
    foreach (bytes[b]) begin
      ring_item_t item;
      int gap;
      gap = ring_gaps && chance(30) ? below(3) : 0;
      if (b == 0)
        gap += ring_lead;
      repeat (gap) begin
        item.valid = 1'b0;
        item.data = 8'd0;
        item.forward = 1'b0;
        item.late_allowed = 1'b0;
        item.open_ended = 1'b0;
        item.forward_data = 8'd0;
        ring_send_queue.push_back(item);
      end
      item.valid = 1'b1;
      item.data = bytes[b];
      item.forward = forward;
      item.late_allowed = command == 8'd1 || command == 8'd2;
      item.open_ended = item.late_allowed && b == 0;
      item.forward_data = (b == 1 && (command == 8'd1 || command == 8'd2)) ? bytes[b] - 8'd1 : bytes[b];
      ring_send_queue.push_back(item);
    end
    while (ring_send_queue.size() > 0 && ring_resets == resets_before)
      @(posedge ring_clk);

    if (forward) begin
      while (ring_due.size() > 0 && ring_resets == resets_before)
        @(posedge ring_clk);
      ring_cycles(2);
      got = ring_resets == resets_before;
      return;
    end

    for (int n = 0; n < 600; n++) begin
      if (ring_frames.size() > 0) begin
        response = ring_frames.pop_front();
        got = 1;
        break;
      end
      if (ring_resets != resets_before)
        break;
      @(posedge ring_clk);
    end
    if (!got && ring_resets == resets_before)
      fail($sformatf("ring: no response to command %0d address %h", command, address));
    if (got && (response[7:0] !== 8'd3 || response[15:8] !== hop || response[23:16] !== address))
      fail($sformatf("ring: response header %h for command %0d address %h", response, command, address));
  endtask

  // Every frame goes through one master process. Verilator expands a task with delays at each
  // of its calls, and the frame task at all of them added about 8 MB of C++ to the bench.
  logic [7:0] master_command;
  logic [7:0] master_hop;
  logic [7:0] master_address;
  logic [7:0] master_data;
  logic [39:0] master_response;
  bit master_got;
  bit master_busy = 1'b0;

  initial
    forever begin
      wait (master_busy);
      ring_frame_now(master_command, master_hop, master_address, master_data, master_response, master_got);
      master_busy = 1'b0;
    end

  task automatic ring_frame(input logic [7:0] command, input logic [7:0] hop, input logic [7:0] address,
                            input logic [7:0] data, output logic [39:0] response, output bit got);
    wait (!master_busy);
    master_command = command;
    master_hop = hop;
    master_address = address;
    master_data = data;
    master_busy = 1'b1;
    wait (!master_busy);
    response = master_response;
    got = master_got;
  endtask

  task automatic ring_read(input int address, output int data, output int status);
    logic [39:0] response;
    logic [7:0] sent;
    bit got;
    sent = 8'(random32());
    ring_frame(8'd1, 8'd0, 8'(address), sent, response, got);
    data = got ? int'(response[31:24]) : -1;
    status = got ? int'(response[39:32]) : -1;
    if (status == 2 && data != int'(sent))
      fail($sformatf("ring: not-ready read of %h changed the data to %h", address, data));
  endtask

  task automatic ring_write(input int address, input int data, output int status);
    logic [39:0] response;
    bit got;
    ring_frame(8'd2, 8'd0, 8'(address), 8'(data), response, got);
    status = got ? int'(response[39:32]) : -1;
  endtask

  task automatic expect_read(input int address, input int value, input int mask, input int status_wanted);
    int data;
    int status;
    ring_read(address, data, status);
    if (status != status_wanted || ((data ^ value) & mask) != 0)
      fail($sformatf("ring: read %h gave %h status %0d, expected %h status %0d", address, data, status, value, status_wanted));
  endtask

  task automatic expect_write(input int address, input int value, input int status_wanted);
    int status;
    ring_write(address, value, status);
    if (status != status_wanted)
      fail($sformatf("ring: write %h to %h gave status %0d, expected %0d", value, address, status, status_wanted));
  endtask

  // Counters: the lowest byte takes the snapshot
  task automatic read_counter(input int base, output longint value, output bit good);
    int data;
    int status;
    value = 0;
    good = 1;
    for (int b = 0; b < 4; b++) begin
      ring_read(base + b, data, status);
      if (status != 1)
        good = 0;
      value |= longint'(data & 255) << (8 * b);
    end
  endtask

  task automatic expect_counter(input int base, input longint wanted, input string name);
    longint value;
    bit good;
    read_counter(base, value, good);
    if (!good || value != wanted)
      fail($sformatf("ring: %s reads %0d, expected %0d", name, value, wanted));
  endtask

  // Output of a frame for the node and a second frame behind it, for an answer at edge
  // `answer` and, when the second frame is for the node too, its own answer at `second_answer`.
  // A not-ready answer keeps the frame's data byte. A later response starts at its own answer
  // and takes over the output from whatever the earlier one still had to send.
  function automatic void overlap_output(input longint taken[2][5], input logic [7:0] first[5],
                                         input logic [7:0] second[5], input logic [7:0] first_read,
                                         input logic [7:0] second_data, input longint answer,
                                         input longint second_answer, input logic [7:0] first_status,
                                         input logic [7:0] second_status, ref logic [7:0] expected[longint]);
    bit read_or_write;
    bit for_node;
    bit write_flag;
    longint leave;

    read_or_write = second[0] == 8'd1 || second[0] == 8'd2;
    for_node = read_or_write && second[1] == 8'd0;
    expected.delete();
    if (!for_node)
      for (int k = 0; k < 5; k++) begin
        if (!read_or_write)
          leave = taken[1][k];
        else if (k == 0)
          leave = taken[1][1];
        else
          leave = taken[1][k] > leave + 1 ? taken[1][k] : leave + 1;
        expected[leave] = (k == 1 && read_or_write) ? second[1] - 8'd1 : second[k];
      end

    write_flag = (for_node && taken[1][1] < answer) ? second[0] == 8'd2 : first[0] == 8'd2;
    expected[answer] = 8'd3;
    expected[answer + 1] = 8'd0;
    expected[answer + 2] = (for_node && taken[1][2] <= answer + 1) ? second[2] : first[2];
    if (for_node && taken[1][3] <= answer + 2)
      expected[answer + 3] = second[3];
    else
      expected[answer + 3] = (write_flag || first_status != 8'd1) ? first[3] : first_read;
    expected[answer + 4] = first_status;
    if (for_node) begin
      expected[second_answer] = 8'd3;
      expected[second_answer + 1] = 8'd0;
      expected[second_answer + 2] = second[2];
      expected[second_answer + 3] = second_status == 8'd1 ? second_data : second[3];
      expected[second_answer + 4] = second_status;
    end
  endfunction

  // A second frame `offset` cycles behind a frame for the node, with `hold` idle cycles of
  // zero data after its command byte. A zero there must not turn the first access's answer
  // into that of the second frame's command.
  task automatic ring_overlap(input logic [7:0] first[5], input logic [7:0] second[5], input int offset,
                              input int hold, input logic [7:0] first_read, input logic [7:0] second_data);
    ring_item_t items[$];
    longint taken[2][5];
    logic [7:0] expected[longint];
    bit for_node;
    bit matched;
    longint last;
    string seen;

    for_node = (second[0] == 8'd1 || second[0] == 8'd2) && second[1] == 8'd0;
    for (int k = 0; k < 5 + offset - 1 + 5 + hold; k++) begin
      ring_item_t item;
      item.valid = 1'b0;
      item.data = 8'd0;
      item.forward = 1'b0;
      item.late_allowed = 1'b0;
      item.open_ended = 1'b0;
      item.zero_idle = 1'b1;
      item.forward_data = 8'd0;
      items.push_back(item);
    end
    for (int k = 0; k < 5; k++) begin
      items[k].valid = 1'b1;
      items[k].data = first[k];
    end
    items[4 + offset].valid = 1'b1;
    items[4 + offset].data = second[0];
    for (int k = 1; k < 5; k++) begin
      items[4 + offset + hold + k].valid = 1'b1;
      items[4 + offset + hold + k].data = second[k];
    end

    while (ring_cycle < ring_last_byte + 17 || ring_in_reset || ring_cycle < ring_release_cycle + 1)
      @(posedge ring_clk);
    ring_capture_edges.delete();
    ring_capture_bytes.delete();
    ring_capture_taken.delete();
    ring_capture = 1'b1;
    foreach (items[n])
      ring_send_queue.push_back(items[n]);
    while (ring_send_queue.size() > 0)
      @(posedge ring_clk);
    ring_cycles(24);
    ring_capture = 1'b0;

    if (ring_capture_taken.size() != 10) begin
      fail($sformatf("ring: overlap sent %0d bytes, expected 10", ring_capture_taken.size()));
      return;
    end
    foreach (ring_capture_taken[n])
      taken[n / 5][n % 5] = ring_capture_taken[n];
    last = taken[0][4];

    // The handshake takes 3 or 4 ring cycles, for each frame on its own
    matched = 0;
    for (int first_wait = 3; first_wait <= 4 && !matched; first_wait++)
      for (int second_wait = 3; second_wait <= (for_node ? 4 : 3) && !matched; second_wait++) begin
        bit same;
        overlap_output(taken, first, second, first_read, second_data, last + first_wait, taken[1][4] + second_wait,
                       8'd1, 8'd1, expected);
        same = ring_capture_edges.size() == expected.num();
        foreach (ring_capture_edges[n])
          if (!expected.exists(ring_capture_edges[n]) || expected[ring_capture_edges[n]] !== ring_capture_bytes[n])
            same = 0;
        matched = same;
      end
    if (!matched) begin
      seen = "";
      foreach (ring_capture_edges[n])
        seen = {seen, $sformatf(" %0d:%h", ring_capture_edges[n] - last, ring_capture_bytes[n])};
      fail($sformatf("ring: frame %h %h %h %h at %0d cycles behind %h %h %h %h came out as%s (cycles after the first frame's last byte)",
                     second[0], second[1], second[2], second[3], offset, first[0], first[1], first[2], first[3], seen));
    end
  endtask

  // A read of ID and a read of CTRL for the node back to back, with a core reset whose fall is
  // swept across them. A not-ready answer comes at once, so it can start while the first
  // response is still leaving.
  task automatic overlap_across_core_reset();
    logic [7:0] first[5];
    logic [7:0] second[5];
    int cut_after[6];

    first = '{8'd1, 8'd0, 8'h00, 8'h3C, 8'd0};
    second = '{8'd1, 8'd0, 8'h01, 8'h5A, 8'd0};
    foreach (cut_after[n])
      cut_after[n] = 0;
    for (int fall = -3; fall <= 7; fall++) begin
      longint taken[2][5];
      longint last;
      longint fall_edge;
      longint acting;
      longint first_answers[$];
      longint first_statuses[$];
      longint second_answers[$];
      longint second_statuses[$];
      logic [7:0] expected[longint];
      bit matched;
      longint gap;
      string seen;

      while (ring_cycle < ring_last_byte + 17 || ring_in_reset || ring_cycle < ring_release_cycle + 1)
        @(posedge ring_clk);
      #(2.0);
      ring_capture_edges.delete();
      ring_capture_bytes.delete();
      ring_capture_taken.delete();
      ring_capture = 1'b1;
      last = ring_cycle + 6;
      for (int k = 0; k < 10; k++) begin
        ring_item_t item;
        item.valid = 1'b1;
        item.data = k < 5 ? first[k] : second[k - 5];
        item.forward = 1'b0;
        item.late_allowed = 1'b0;
        item.open_ended = 1'b0;
        item.zero_idle = 1'b1;
        item.forward_data = 8'd0;
        ring_send_queue.push_back(item);
      end

      // Fall 5 ns after edge last + fall. The ring half acts on the reset from the third edge after it.
      while (ring_cycle < last + fall) begin
        @(posedge ring_clk);
        #(2.0);
      end
      #(3.0);
      rst_core_n = 1'b0;
      core_reset_fall = $realtime;
      fall_edge = ring_cycle;
      acting = fall_edge + 3;
      #(80.0);
      rst_core_n = 1'b1;
      core_reset_rise = $realtime;
      ring_cycles(24);
      ring_capture = 1'b0;

      if (ring_capture_taken.size() != 10 || ring_capture_taken[4] != last) begin
        fail($sformatf("ring: frames across a core reset sent %0d bytes, the first frame's last at %0d, expected 10 and %0d",
                       ring_capture_taken.size(), ring_capture_taken.size() > 4 ? ring_capture_taken[4] : -1, last));
        continue;
      end
      foreach (ring_capture_taken[n])
        taken[n / 5][n % 5] = ring_capture_taken[n];

      // Answers the interface allows: at once in reset, after a handshake of 3 or 4 cycles, or
      // not ready at the first edge that acts on the reset while the handshake is still open
      if (acting <= taken[0][4]) begin
        first_answers.push_back(taken[0][4]);
        first_statuses.push_back(2);
      end else begin
        for (int wait_cycles = 3; wait_cycles <= 4; wait_cycles++)
          if (taken[0][4] + wait_cycles < acting) begin
            first_answers.push_back(taken[0][4] + wait_cycles);
            first_statuses.push_back(1);
          end
        if (acting <= taken[0][4] + 4) begin
          first_answers.push_back(acting);
          first_statuses.push_back(2);
        end
      end
      if (acting <= taken[1][4]) begin
        second_answers.push_back(taken[1][4]);
        second_statuses.push_back(2);
      end else begin
        for (int wait_cycles = 3; wait_cycles <= 4; wait_cycles++)
          if (taken[1][4] + wait_cycles < acting) begin
            second_answers.push_back(taken[1][4] + wait_cycles);
            second_statuses.push_back(1);
          end
        second_answers.push_back(acting);
        second_statuses.push_back(2);
      end

      matched = 0;
      gap = -1;
      foreach (first_answers[a])
        foreach (second_answers[b])
          if (!matched) begin
            bit same;
            overlap_output(taken, first, second, 8'hD5, 8'h01, first_answers[a], second_answers[b],
                           8'(first_statuses[a]), 8'(second_statuses[b]), expected);
            same = ring_capture_edges.size() == expected.num();
            foreach (ring_capture_edges[n])
              if (!expected.exists(ring_capture_edges[n]) || expected[ring_capture_edges[n]] !== ring_capture_bytes[n])
                same = 0;
            if (same) begin
              matched = 1;
              gap = second_answers[b] - first_answers[a];
            end
          end
      if (!matched) begin
        seen = "";
        foreach (ring_capture_edges[n])
          seen = {seen, $sformatf(" %0d:%h", ring_capture_edges[n] - last, ring_capture_bytes[n])};
        fail($sformatf("ring: a response cut by a not-ready answer: two reads with the core reset falling %0d cycles after the first one's last byte came out as%s (cycles after that byte)",
                       fall_edge - last, seen));
      end else
        cut_after[gap < 0 ? 0 : gap > 5 ? 5 : gap]++;
      cycles(70);
    end
    if (cut_after[1] + cut_after[2] + cut_after[3] == 0)
      fail("ring: no not-ready answer started while a response was still leaving");
    $display("[%0d] ring: two reads across a core reset: second response %0d, %0d, %0d, %0d and %0d or more cycles after the first",
             step, cut_after[1], cut_after[2], cut_after[3], cut_after[4], cut_after[5]);
  endtask

  // Cluster behaviour
  function automatic void set_clusters(int delay, int width, bit frozen);
    foreach (board.clusters[k]) begin
      board.clusters[k].issue_delay = delay;
      board.clusters[k].issue_width = width;
      board.clusters[k].frozen = frozen;
      board.clusters[k].parked = '0;
    end
  endfunction

  // Stop offering and wait for everything accepted to come out
  task automatic drain();
    int waited;
    generator = GEN_IDLE;
    recover_phase = RECOVER_OFF;
    foreach (board.clusters[k]) begin
      board.clusters[k].frozen = 0;
      board.clusters[k].parked = '0;
    end
    waited = 0;
    while ((offered != null || board.expected.size() > 0) && waited < 600) begin
      if (offered != null && board.expected.size() == 0 && waited > 20)
        offered = null;
      cycles(1);
      waited++;
    end
    if (board.expected.size() > 0)
      fail($sformatf("drain: %0d accepted micro-ops never came out", board.expected.size()));
    cycles(40);
    foreach (board.clusters[k])
      if (board.clusters[k].uops_outstanding() != 0 || board.clusters[k].copies_outstanding() != 0)
        fail($sformatf("drain: cluster %0d still holds %0d micro-ops and %0d copies", k,
                       board.clusters[k].uops_outstanding(), board.clusters[k].copies_outstanding()));
    if (trace)
      foreach (board.clusters[k])
        foreach (board.clusters[k].queues[q])
          if (board.clusters[k].queues[q].size() > 0)
            $display("  cluster %0d queue %0d holds %0d, head ready %0d", k, q, board.clusters[k].queues[q].size(), board.clusters[k].queues[q][0].ready);
  endtask

  // Credit conservation: one chain into frozen clusters must fill its pool exactly. Every
  // micro-op reads only the chain's own register, so only the first can need a copy, wherever
  // the other registers are held. A second source held in another cluster would need a copy
  // in every group and could use up that cluster's copy pool first.
  task automatic credit_conservation();
    uop_t uops[SLOTS];
    int cluster;
    longint start_count;
    drain();
    foreach (board.clusters[k])
      board.clusters[k].frozen = 1;
    foreach (uops[s])
      uops[s] = make_uop(1, 30, 1, 30, 0, 0, 0);
    repeat (2 * UOP_CREDITS / SLOTS)
      script_group(uops);
    generator = GEN_SCRIPT;
    start_count = board.uops_delivered;
    for (int n = 0; n < 200 && board.uops_delivered - start_count < 8; n++)
      cycles(1);
    cycles(120);
    cluster = cluster_of(int'(board.state.chain[30]));
    if (board.clusters[cluster].uops_outstanding() != UOP_CREDITS)
      fail($sformatf("credits: frozen cluster %0d took %0d micro-ops until the unit stopped, pool is %0d",
                     cluster, board.clusters[cluster].uops_outstanding(), UOP_CREDITS));
    else
      $display("[%0d] credit conservation: cluster %0d filled to %0d", step, cluster, UOP_CREDITS);
    script.delete();
    drain();
  endtask

  // A frozen cluster gives back the credit of its oldest micro-op or copy, as if it had issued it
  function automatic void give_back(int cluster, bit copy);
    if (copy) begin
      void'(board.clusters[cluster].copies.pop_front());
      board.clusters[cluster].copy_backlog++;
      return;
    end
    foreach (board.clusters[cluster].queues[q])
      if (board.clusters[cluster].queues[q].size() > 1) begin
        void'(board.clusters[cluster].queues[q].pop_front());
        board.clusters[cluster].uop_backlog++;
        return;
      end
  endfunction

  // Credits returned in a cycle serve the load at the next edge. Cluster 2 is frozen behind a
  // chain of its own until its micro-op pool is out, or its copy pool with copies of its tail
  // into cluster 0, and a group waits in the cut buffer. Then it gives one credit back.
  task automatic credit_next_cycle();
    int tails[CLUSTERS];
    int tail_of[CLUSTERS];
    uop_t uops[SLOTS];
    bit ok;

    tails = '{56, 57, 58, 59};
    for (int copy = 0; copy < 2; copy++) begin
      string kind;
      longint taken;
      longint returned;
      longint seen;
      int idle;

      kind = copy ? "copy" : "micro-op";
      drain();
      set_clusters(0, 7, 0);
      start_four_chains(tails, tail_of, ok);
      board.clusters[2].frozen = 1;
      if (!ok) begin
        fail("stalls: the four chains of the credit case did not start in four clusters");
        continue;
      end

      foreach (uops[s])
        uops[s] = '0;
      if (copy) begin
        uops[0] = make_uop(1, tail_of[0], 1, tail_of[0], 1, tail_of[2], 0);
        uops[1] = make_uop(1, tail_of[2], 1, tail_of[2], 0, 0, 0);
        repeat (COPY_CREDITS + 2)
          script_group(uops);
      end else begin
        for (int s = 0; s < 4; s++)
          uops[s] = make_uop(1, tail_of[2], 1, tail_of[2], 0, 0, 0);
        repeat (UOP_CREDITS / 4 + 2)
          script_group(uops);
      end

      // Until nothing more goes to cluster 2
      idle = 0;
      for (int n = 0; n < 300 && (idle < 12 || script.size() > 0); n++) begin
        taken = copy ? board.clusters[2].copies_taken : board.clusters[2].uops_taken;
        cycles(1);
        idle = (copy ? board.clusters[2].copies_taken : board.clusters[2].uops_taken) == taken ? idle + 1 : 0;
      end
      if ((copy ? board.clusters[2].copies_outstanding() : board.clusters[2].uops_outstanding()) !=
          (copy ? COPY_CREDITS : UOP_CREDITS) || board.expected.size() == 0) begin
        fail($sformatf("bench: cluster 2 stopped with %0d micro-ops and %0d copies out and %0d micro-ops left, not on an empty %s pool",
                       board.clusters[2].uops_outstanding(), board.clusters[2].copies_outstanding(),
                       board.expected.size(), kind));
        script.delete();
        continue;
      end

      // The next core step returns it in the cycle that ends at edge returned + 1
      taken = copy ? board.clusters[2].copies_taken : board.clusters[2].uops_taken;
      give_back(2, copy);
      returned = step + 1;
      seen = -1;
      for (int n = 0; n < 10 && seen < 0; n++) begin
        cycles(1);
        if ((copy ? board.clusters[2].copies_taken : board.clusters[2].uops_taken) != taken)
          seen = step;
      end
      if (seen != returned + 2)
        fail($sformatf("stalls: cluster 2 returned a %s credit in the cycle that ends at edge %0d, and the waiting %s was loaded at edge %0d, expected %0d",
                       kind, returned + 1, kind, seen, returned + 2));
      script.delete();
    end
    drain();
  endtask

  // Reset pulse of exactly the minimum length from a random point
  task automatic pulse_reset(bit core, bit ring);
    #(real'(below(10000)) / 1000.0);
    if (core) begin
      rst_core_n = 1'b0;
      core_reset_fall = $realtime;
    end
    if (ring)
      rst_ring_n = 1'b0;
    #(80.0);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    if (core)
      core_reset_rise = $realtime;
  endtask

  // Tests

  task automatic test_workload();
    set_clusters(0, 7, 0);
    generator = GEN_STRANDS;
    cycles(40);
    window_open = 1;
    board.quiet = 1;
    cycles(1600);
    generator = GEN_ALL_NEW;
    branch_percent = 100;
    cycles(1200);

    // A leader with three followers beside four new chains, then branches in half the slots
    generator = GEN_LEADER;
    cycles(400);
    generator = GEN_ALL_NEW;
    dense_branches = 1;
    cycles(600);
    dense_branches = 0;
    window_open = 0;
    board.quiet = 0;
    if (board.split_cycles != 0)
      fail($sformatf("workload: %0d cycles with a cut group", board.split_cycles));
    if (board.copies_delivered < 200)
      fail($sformatf("workload: only %0d copies", board.copies_delivered));
    $display("FIGURE groups_per_cycle %0.2f", real'(window_groups) / real'(window_cycles));
  endtask

  task automatic test_stalls();
    credit_next_cycle();
    set_clusters(0, 7, 0);
    generator = GEN_CUT_READERS;
    branch_percent = 20;
    cycles(1500);
    set_clusters(2, 1, 0);
    cycles(1500);
    set_clusters(0, 2, 0);
    generator = GEN_RANDOM;
    register_span = 8;
    hole_percent = 5;
    cycles(1200);
    set_clusters(1, 1, 0);
    generator = GEN_ONE_CHAIN;
    cycles(600);
    generator = GEN_CUT_READERS;
    set_clusters(0, 3, 0);
    cycles(1000);
    branch_percent = 0;
    sweep_registers(8);
    credit_conservation();
    if (board.split_cycles < 100)
      fail($sformatf("stalls: only %0d cut cycles", board.split_cycles));
    if (full_pool_seen == 0)
      fail("stalls: no cluster ever ran out of credits");
    if (board.copies_delivered < 200)
      fail($sformatf("stalls: only %0d copies", board.copies_delivered));
  endtask

  task automatic script_group(input uop_t uops[SLOTS]);
    logic [SLOTS*UOP_W-1:0] bits;
    foreach (uops[s])
      bits[UOP_W * s +: UOP_W] = uops[s];
    script.push_back(bits);
  endtask

  // Every chain takes one parked micro-op with no register, then the queues outside `busy`
  // are let go, so their chains free and take each later micro-op and empty at once
  task automatic hold_chains(input logic [CHAINS-1:0] busy);
    uop_t uops[SLOTS];
    int missing;

    drain();
    set_clusters(0, 7, 0);
    foreach (board.clusters[k])
      board.clusters[k].parked = '1;
    generator = GEN_SCRIPT;
    foreach (uops[s])
      uops[s] = make_uop(0, 0, 0, 0, 0, 0, 0);
    repeat (CHAINS / SLOTS)
      script_group(uops);
    for (int n = 0; n < 200 && (script.size() > 0 || offered != null || board.expected.size() > 0); n++)
      cycles(1);
    cycles(2);
    missing = 0;
    foreach (board.clusters[k])
      foreach (board.clusters[k].queues[q])
        if (board.clusters[k].queues[q].size() != 1)
          missing++;
    if (missing > 0)
      fail($sformatf("bench: %0d queues do not hold exactly one micro-op after one new chain per queue", missing));
    foreach (board.clusters[k])
      board.clusters[k].parked = busy[k * CHAINS_PER_CLUSTER +: CHAINS_PER_CLUSTER];
    cycles(10);
  endtask

  task automatic await_group(input int id);
    for (int n = 0; n < 100 && !(board.groups.exists(id) && board.groups[id].started && !board.pending(id)); n++)
      cycles(1);
  endtask

  task automatic test_chains();
    longint start_count;
    uop_t uops[SLOTS];

    nearly_full_cluster();
    two_full_clusters();
    waits_only_for_picks();

    // Exhaustion: nothing drains, so chains run out and groups wait for picks
    set_clusters(0, 7, 1);
    generator = GEN_ALL_NEW;
    branch_percent = 10;
    cycles(200);
    start_count = accepted_total;
    cycles(60);
    if (accepted_total != start_count)
      fail("chains: groups still accepted with every chain busy");
    set_clusters(0, 7, 0);
    cycles(300);

    // Few chains free
    set_clusters(9, 7, 0);
    cycles(400);
    drain();

    // A reader arrives as its chain drains, at every distance
    set_clusters(2, 7, 0);
    generator = GEN_SCRIPT;
    for (int distance = 0; distance < 14; distance++)
      for (int round = 0; round < 6; round++) begin
        foreach (uops[s])
          uops[s] = '0;
        uops[0] = make_uop(1, 28, 1, 0, 1, 1, 0);
        script_group(uops);
        for (int n = 0; n < distance; n++) begin
          foreach (uops[s])
            uops[s] = make_uop(1, 32 + below(24), 1, constant_register(), 0, 0, 0);
          script_group(uops);
        end
        foreach (uops[s])
          uops[s] = make_uop(1, 32 + below(24), 1, constant_register(), 0, 0, 0);
        uops[0] = make_uop(1, 29, 1, 28, 1, 2, 0);
        script_group(uops);
      end
    while (script.size() > 0)
      cycles(10);
    drain();
    picks_after_free();
    held_bits_sweep();
    tail_kept_sweep();
    kept_tail_slot_sweep();
    extended_tail_sweep();

    // One long chain against a shared pool
    set_clusters(0, 1, 0);
    generator = GEN_ONE_CHAIN;
    cycles(400);
    credit_conservation();
    if (single_queue_pool == 0)
      fail("chains: no queue ever held the whole pool");

    branch_percent = 0;
    sweep_registers(10);
    drain();
  endtask

  // Picks trail a free by one edge. Every chain holds one micro-op in a parked queue, and a
  // group waits in stage A for a pick with slot 0 on the tail of one chain. That chain and the
  // same queue of the next cluster drain in one cycle, so the group needs both picks.
  task automatic picks_after_free();
    uop_t uops[SLOTS];
    int checked;
    bit stop;

    set_clusters(0, 7, 0);
    foreach (board.clusters[k])
      board.clusters[k].parked = '1;
    generator = GEN_SCRIPT;
    for (int n = 0; n < CHAINS; n++) begin
      foreach (uops[s])
        uops[s] = '0;
      uops[0] = make_uop(1, n, 0, 0, 0, 0, 0);
      script_group(uops);
    end
    for (int n = 0; n < CHAINS + 100 && (script.size() > 0 || board.expected.size() > 0); n++)
      cycles(1);
    cycles(10);

    checked = 0;
    stop = 0;
    for (int k = 0; k < CLUSTERS && !stop; k++)
      for (int q = 0; q < CHAINS_PER_CLUSTER; q++) begin
        int chains[2];
        int registers[2];
        longint edges[2];
        longint release_step;
        int id;

        chains[0] = chain_of(k, q);
        chains[1] = chain_of((k + 1) % CLUSTERS, q);
        registers = '{-1, -1};
        for (int r = 0; r < ARCH_REGS; r++)
          foreach (chains[n])
            if (is_tail(board.state, r) && int'(board.state.chain[r]) == chains[n])
              registers[n] = r;
        if (registers[0] < 0 || registers[1] < 0)
          continue;

        foreach (uops[s])
          uops[s] = '0;
        uops[0] = make_uop(1, registers[0], 1, registers[0], 0, 0, 0);
        uops[1] = make_uop(1, registers[1], 0, 0, 0, 0, 0);
        script_group(uops);
        cycles(8);
        id = board.last_accepted;
        if (!board.groups.exists(id) || board.groups[id].started || board.expected.size() != 2) begin
          fail($sformatf("chains: group on chain %0d did not wait for picks with every chain busy", chains[0]));
          stop = 1;
        end
        if (stop)
          break;

        // Both queues drain in one cycle
        release_step = step + 1;
        foreach (chains[n])
          board.clusters[cluster_of(chains[n])].parked[chains[n] & ((1 << QUEUE_W) - 1)] = 1'b0;
        cycles(1);
        foreach (board.clusters[c])
          board.clusters[c].parked = '1;
        cycles(2);
        foreach (chains[n])
          edges[n] = board.free_edge[flat_chain(chains[n])];
        if (edges[0] != release_step + 2 || edges[1] != release_step + 2)
          fail($sformatf("bench: chains %0d and %0d free at edges %0d and %0d, expected %0d", chains[0], chains[1],
                         edges[0], edges[1], release_step + 2));

        // The waiting group reaches the ports at the fourth edge after the free that gives it
        // its last pick
        for (int n = 0; n < 20 && !board.groups[id].started; n++)
          cycles(1);
        if (board.groups[id].first_step != edges[0] + 4 || board.groups[id].split)
          fail($sformatf("chains: group %0d waiting for picks came out at %0d%s; chains %0d and %0d freed at edge %0d, so it is due at %0d",
                         id, board.groups[id].first_step, board.groups[id].split ? string'(" cut") : string'(""), chains[0], chains[1],
                         edges[0], edges[0] + 4));
        checked++;
      end
    if (checked < CHAINS / 2)
      fail($sformatf("chains: only %0d of %0d rounds of picks after a free came about", checked, CHAINS));
    drain();
  endtask

  // Rename offers the scripted groups one a cycle. None of them may wait, so the window takes
  // a group every cycle and each one reaches the ports at the fifth edge after its accept.
  task automatic full_rate(input string label, input int window);
    int first;
    int late;
    int late_id;
    longint groups;
    longint start;
    longint taken;

    offer_percent = 100;
    generator = GEN_SCRIPT;
    first = group_id;
    cycles(10);
    groups = accepted_total;
    start = step;
    cycles(window);
    taken = accepted_total - groups;
    script.delete();
    for (int n = 0; n < 100 && (offered != null || board.expected.size() > 0); n++)
      cycles(1);

    late = 0;
    late_id = -1;
    for (int id = first; id <= board.last_accepted; id++) begin
      if (!board.groups.exists(id))
        continue;
      if (board.groups[id].started && board.groups[id].first_step == board.groups[id].accept_step + 5 &&
          !board.groups[id].split)
        continue;
      late++;
      if (late_id < 0)
        late_id = id;
    end
    if (taken != window || late > 0)
      fail($sformatf("chains: %s took %0d groups in %0d cycles, expected one a cycle; %0d of %0d groups late or cut%s",
                     label, taken, window, late, board.last_accepted - first + 1,
                     late_id < 0 ? string'("") :
                     $sformatf(", first group %0d, accepted at edge %0d, on the ports at edge %0d, expected %0d", late_id,
                               board.groups[late_id].accept_step + 1, board.groups[late_id].first_step,
                               board.groups[late_id].accept_step + 5)));
  endtask

  // One cluster has a single queue that issues at once, the others all of theirs. A leader
  // alone or with three followers needs one pick, and there are seven.
  task automatic nearly_full_cluster();
    logic [CHAINS-1:0] busy;
    uop_t uops[SLOTS];

    for (int full = 0; full < CLUSTERS; full++) begin
      busy = '0;
      busy[full * CHAINS_PER_CLUSTER +: CHAINS_PER_CLUSTER - 1] = '1;
      hold_chains(busy);
      repeat (260) begin
        foreach (uops[s])
          uops[s] = '0;
        uops[0] = make_uop(1, 40, 0, 0, 0, 0, 0);
        if (chance(50))
          for (int s = 1; s < 4; s++)
            uops[s] = make_uop(1, 40 + s, 1, 39 + s, 0, 0, 0);
        script_group(uops);
      end
      full_rate($sformatf("one leader a group with one free queue in cluster %0d", full), 240);
    end
    drain();
  endtask

  // Two clusters have every chain busy and the other two issue at once. Groups of two to four
  // leaders fit the four picks of the free clusters with room, and so does one leader alone.
  task automatic two_full_clusters();
    logic [CHAINS-1:0] busy;
    uop_t uops[SLOTS];

    for (int first = 0; first < CLUSTERS; first++)
      for (int second = first + 1; second < CLUSTERS; second++) begin
        busy = '0;
        busy[first * CHAINS_PER_CLUSTER +: CHAINS_PER_CLUSTER] = '1;
        busy[second * CHAINS_PER_CLUSTER +: CHAINS_PER_CLUSTER] = '1;
        hold_chains(busy);
        repeat (150) begin
          int size;
          size = 2 + below(3);
          foreach (uops[s])
            uops[s] = s < size ? make_uop(1, 48 + s, 0, 0, 0, 0, 0) : '0;
          script_group(uops);
        end
        full_rate($sformatf("two to four leaders a group with clusters %0d and %0d full", first, second), 120);
        if (first == 0) begin
          foreach (uops[s])
            uops[s] = '0;
          uops[0] = make_uop(1, 48, 0, 0, 0, 0, 0);
          repeat (110)
            script_group(uops);
          full_rate($sformatf("one leader a group with clusters %0d and %0d full", first, second), 80);
        end
      end
    drain();
  endtask

  // Clusters 1 and 2 keep two chains free and clusters 0 and 3 twelve. A group that was in
  // stage D when the group ahead committed at edge t commits at t+1, unless it needs more new
  // chains than there are valid picks.
  //
  // First a group ahead fills clusters 0 and 3 to three micro-ops each and sends a leader with
  // a follower, which only clusters 1 and 2 have room for, and a group of three leaders comes
  // right behind it. Clusters 0 and 3 hold two valid picks each throughout.
  //
  // Then random groups come every cycle. We count the picks only from chains that were free in
  // both cycles before t, less those the group ahead took, so a chain freed an edge early or
  // late never adds one. Busy history is kept for a few stretches per chain, so each group is
  // checked as soon as it is out.
  task automatic waits_only_for_picks();
    logic [CHAINS-1:0] busy;
    uop_t uops[SLOTS];
    int tails[CLUSTERS];
    int first;
    int next;
    int checked;
    int situations;
    int late;

    busy = '0;
    for (int k = 0; k < CLUSTERS; k++)
      for (int q = 0; q < CHAINS_PER_CLUSTER; q++)
        busy[k * CHAINS_PER_CLUSTER + q] = (k == 1 || k == 2) ? q < CHAINS_PER_CLUSTER - 2 : q >= CHAINS_PER_CLUSTER - 4;
    hold_chains(busy);

    // Eight chains from nothing, two in each cluster; those in clusters 0 and 3 stay busy
    board.clusters[0].parked = '1;
    board.clusters[3].parked = '1;
    foreach (uops[s])
      uops[s] = make_uop(1, 24 + s, 0, 0, 0, 0, 0);
    first = group_id + script.size();
    script_group(uops);
    await_group(first);
    tails = '{-1, -1, -1, -1};
    for (int r = 24; r < 32; r++)
      if (is_tail(board.state, r))
        tails[cluster_of(int'(board.state.chain[r]))] = r;
    cycles(12);

    situations = 0;
    for (int round = 0; round < 4 && tails[0] >= 0 && tails[3] >= 0; round++) begin
      int ahead;
      int id;
      foreach (uops[s])
        uops[s] = make_uop(1, tails[s < 3 ? 0 : 3], 1, tails[s < 3 ? 0 : 3], 0, 0, 0);
      uops[6] = make_uop(1, 40, 0, 0, 0, 0, 0);
      uops[7] = make_uop(1, 41, 1, 40, 0, 0, 0);
      ahead = group_id + script.size();
      script_group(uops);
      foreach (uops[s])
        uops[s] = s < 3 ? make_uop(1, 42 + s, 0, 0, 0, 0, 0) : '0;
      id = ahead + 1;
      script_group(uops);
      await_group(id);
      cycles(12);
      if (!board.groups.exists(id) || !board.groups[id].started || board.groups[ahead].split ||
          board.groups[ahead].accept_step + 1 != board.groups[id].accept_step ||
          cluster_of(board.groups[ahead].chains[6]) == 0 || cluster_of(board.groups[ahead].chains[6]) == 3) begin
        fail($sformatf("bench: round %0d of three leaders behind a leader in cluster 1 or 2 did not come about", round));
        continue;
      end
      situations++;
      if (board.groups[id].split || board.groups[id].first_step != board.groups[ahead].first_step + 1)
        fail($sformatf("chains: group %0d of three leaders, with two valid picks in each of clusters 0 and 3, reached the ports at edge %0d%s; group %0d ahead of it took a pick of cluster %0d and committed at edge %0d, so it commits at %0d and is due at %0d",
                       id, board.groups[id].first_step, board.groups[id].split ? string'(" and was cut") : string'(""),
                       ahead, cluster_of(board.groups[ahead].chains[6]), board.groups[ahead].first_step - 2,
                       board.groups[ahead].first_step - 1, board.groups[ahead].first_step + 1));
    end
    if (situations == 0)
      fail("bench: no group of three leaders followed one that took a pick of cluster 1 or 2");

    foreach (board.clusters[k])
      board.clusters[k].parked = busy[k * CHAINS_PER_CLUSTER +: CHAINS_PER_CLUSTER];
    generator = GEN_RANDOM;
    register_span = 16;
    hole_percent = 40;
    branch_percent = 0;
    offer_percent = 100;
    first = group_id;
    next = first + 2;
    checked = 0;
    late = 0;

    for (int n = 0; n < 500; n++) begin
      if (n == 400)
        generator = GEN_IDLE;
      cycles(1);
      while (board.groups.exists(next) && board.groups[next].started && !board.pending(next)) begin
        group_record group;
        group_record ahead;
        int picks;
        int leaders;
        int open[CLUSTERS];
        longint commit;
        group = board.groups[next];
        next++;
        if (!board.groups.exists(group.previous) || !board.groups.exists(board.groups[group.previous].previous))
          continue;
        ahead = board.groups[group.previous];
        if (!ahead.started || ahead.split || board.groups[ahead.previous].split)
          continue;
        commit = ahead.first_step - 2;
        if (group.accept_step + 2 > commit)
          continue;

        picks = 0;
        leaders = 0;
        foreach (open[k]) begin
          int left;
          open[k] = 0;
          for (int q = 0; q < CHAINS_PER_CLUSTER; q++)
            if (!board.busy_in(k * CHAINS_PER_CLUSTER + q, commit - 1) && !board.busy_in(k * CHAINS_PER_CLUSTER + q, commit - 2))
              open[k]++;
          left = open[k] - ahead.new_in_cluster[k];
          picks += left < 0 ? 0 : left > PICKS_PER_CLUSTER ? PICKS_PER_CLUSTER : left;
          leaders += group.new_in_cluster[k];
        end
        if (leaders > picks)
          continue;
        checked++;
        if (group.first_step != commit + 3) begin
          late++;
          if (late == 1)
            fail($sformatf("chains: group %0d with %0d new chains against %0d valid picks or more reached the ports at edge %0d; group %0d ahead of it committed at edge %0d, so it commits at %0d and is due at %0d",
                           group.id, leaders, picks, group.first_step, ahead.id, commit, commit + 1, commit + 3));
        end
      end
    end
    if (late > 1)
      fail($sformatf("chains: %0d of %0d random groups with picks enough came out late", late, checked));
    if (checked < 40)
      fail($sformatf("chains: only %0d random groups could be timed against the group ahead", checked));
    $display("[%0d] chains: %0d random groups timed against the group ahead", step, checked);
    offer_percent = 100;
    drain();
  endtask

  // Four chains, one per cluster, with their tails in the given registers: one group starts
  // them and twelve more extend all four. Gives the tail register of each cluster.
  task automatic start_four_chains(input int tails[CLUSTERS], output int tail_of[CLUSTERS], output bit ok);
    uop_t uops[SLOTS];
    bit seen[CLUSTERS];
    int first;

    generator = GEN_SCRIPT;
    foreach (uops[s])
      uops[s] = '0;
    for (int c = 0; c < CLUSTERS; c++)
      uops[c] = make_uop(1, tails[c], 0, 0, 0, 0, 0);
    first = group_id + script.size();
    script_group(uops);
    for (int c = 0; c < CLUSTERS; c++)
      uops[c] = make_uop(1, tails[c], 1, tails[c], 0, 0, 0);
    repeat (12)
      script_group(uops);
    for (int n = 0; n < 100 && !(board.groups.exists(first) && board.groups[first].started); n++)
      cycles(1);

    ok = board.groups.exists(first) && board.groups[first].started;
    foreach (seen[c])
      seen[c] = 0;
    for (int c = 0; c < CLUSTERS && ok; c++) begin
      int cluster;
      cluster = cluster_of(board.groups[first].chains[c]);
      if (seen[cluster])
        ok = 0;
      seen[cluster] = 1;
      tail_of[cluster] = tails[c];
    end
  endtask

  // Every cluster's micro-op pool is whole: four chains, one in each frozen cluster, must each
  // take exactly the pool
  task automatic pools_whole();
    uop_t uops[SLOTS];
    int tails[CLUSTERS];
    int tail_of[CLUSTERS];
    bit ok;

    drain();
    set_clusters(0, 7, 1);
    tails = '{60, 61, 62, 63};
    start_four_chains(tails, tail_of, ok);
    if (!ok)
      fail("credits: the four chains for the pool check did not start in four clusters");
    foreach (uops[s])
      uops[s] = '0;
    for (int c = 0; c < CLUSTERS; c++)
      uops[c] = make_uop(1, tails[c], 1, tails[c], 0, 0, 0);
    repeat (UOP_CREDITS + 8)
      script_group(uops);
    cycles(2 * UOP_CREDITS + 120);
    foreach (board.clusters[k])
      if (ok && board.clusters[k].uops_outstanding() != UOP_CREDITS)
        fail($sformatf("credits: frozen cluster %0d took %0d micro-ops of its own chain, pool is %0d", k,
                       board.clusters[k].uops_outstanding(), UOP_CREDITS));
    script.delete();
    drain();
  endtask

  // Held bits: a register that a slot reads from outside its cluster is held there from the
  // next group but one. Four chains, one per cluster, are extended in every group, so a slot
  // that extends one of them goes to its cluster. For every register, slot and cluster, the
  // register is written in another cluster, read by that slot alone in this one, and read
  // there again two groups later, when it must need no copy. Either source can set the held
  // bit, so the sweep is made twice, reading through src1 and then through src0, with the
  // chain's tail on the other source.
  task automatic held_bits_sweep();
    int tails[CLUSTERS];
    int tail_of[CLUSTERS];
    int slots_read[$];
    int clusters_read[$];
    int clusters_written[$];
    int first;
    int checked;
    bit ok;

    for (int pass = 0; pass < 4; pass++) begin
      uop_t uops[SLOTS];
      bit low_half;
      bit through_src0;
      low_half = pass % 2 == 0;
      through_src0 = pass >= 2;
      drain();
      set_clusters(6, 7, 0);
      tails = low_half ? '{60, 61, 62, 63} : '{0, 1, 2, 3};
      start_four_chains(tails, tail_of, ok);
      if (!ok) begin
        fail("chains: the four chains for the held-bit sweep did not start in four clusters");
        continue;
      end

      first = group_id + script.size();
      slots_read.delete();
      clusters_read.delete();
      clusters_written.delete();
      for (int r = (low_half ? 0 : 60); r < (low_half ? 60 : 64); r++)
        for (int j = 0; j < SLOTS; j++)
          for (int k = 0; k < CLUSTERS; k++) begin
            uop_t reader;
            int m;
            int n;
            m = (k + 1) % CLUSTERS;
            reader = through_src0 ? make_uop(1, tail_of[k], 1, r, 1, tail_of[k], 0)
                                  : make_uop(1, tail_of[k], 1, tail_of[k], 1, r, 0);

            // Written in cluster m, whose chain gets its tail back in the same group
            foreach (uops[s])
              uops[s] = '0;
            uops[0] = make_uop(1, r, 1, tail_of[m], 0, 0, 0);
            uops[1] = make_uop(1, tail_of[m], 1, r, 0, 0, 0);
            n = 2;
            for (int x = 0; x < CLUSTERS; x++)
              if (x != m)
                uops[n++] = make_uop(1, tail_of[x], 1, tail_of[x], 0, 0, 0);
            script_group(uops);

            // Read by slot j alone, in cluster k
            foreach (uops[s])
              uops[s] = '0;
            uops[j] = reader;
            n = 0;
            for (int x = 0; x < CLUSTERS; x++)
              if (x != k) begin
                if (n == j)
                  n++;
                uops[n++] = make_uop(1, tail_of[x], 1, tail_of[x], 0, 0, 0);
              end
            script_group(uops);

            // One group between, then the second read in cluster k
            foreach (uops[s])
              uops[s] = '0;
            for (int x = 0; x < CLUSTERS; x++)
              uops[x] = make_uop(1, tail_of[x], 1, tail_of[x], 0, 0, 0);
            script_group(uops);
            uops[k] = reader;
            script_group(uops);

            slots_read.push_back(j);
            clusters_read.push_back(k);
            clusters_written.push_back(m);
          end
      while (script.size() > 0)
        cycles(10);
      drain();

      // The sweep counts only where every slot went to the cluster it was meant for
      checked = 0;
      foreach (slots_read[t]) begin
        int id;
        id = first + 4 * t;
        if (board.groups.exists(id + 3) && board.groups[id + 3].started &&
            cluster_of(board.groups[id].chains[0]) == clusters_written[t] &&
            cluster_of(board.groups[id + 1].chains[slots_read[t]]) == clusters_read[t] &&
            cluster_of(board.groups[id + 3].chains[clusters_read[t]]) == clusters_read[t])
          checked++;
      end
      if (checked != slots_read.size())
        fail($sformatf("chains: %0d of %0d held-bit reads went to their clusters in pass %0d", checked,
                       slots_read.size(), pass));
    end
  endtask

  // A register keeps its tail bit when a slot names it without extending its chain. For every
  // register x, one group starts two chains with tails x and y. In the next group a slot names
  // x on src1 behind y on src0, so it extends y's chain (variant 0), or it does so after an
  // older slot has claimed y's chain and starts a new one (variant 1). A slot that reads x
  // alone must then still extend x's chain. In variant 2 an older slot claims x's chain itself,
  // so that reader must start a new chain. Up to two empty groups go before the reader, so that
  // it reads the table both before and after the middle group's table write. Slow clusters keep
  // both chains busy throughout, so the model judges every reader against a known busy bit.
  task automatic tail_kept_sweep();
    int first[$];
    int registers[$];
    int variants[$];
    int distances[$];
    int checked;
    longint start_time;

    drain();
    start_time = step;
    set_clusters(10, 7, 0);
    generator = GEN_SCRIPT;
    for (int x = 0; x < ARCH_REGS; x++)
      for (int variant = 0; variant < 3; variant++)
        for (int distance = 0; distance < 3; distance++) begin
          uop_t uops[SLOTS];
          int y;
          int spare0;
          int spare1;
          y = (x + 21) % ARCH_REGS;
          spare0 = (x + 42) % ARCH_REGS;
          spare1 = (x + 43) % ARCH_REGS;
          first.push_back(group_id + script.size());
          registers.push_back(x);
          variants.push_back(variant);
          distances.push_back(distance);

          // Chains with tails x and y
          foreach (uops[s])
            uops[s] = '0;
          uops[0] = make_uop(1, x, 0, 0, 0, 0, 0);
          uops[1] = make_uop(1, y, 0, 0, 0, 0, 0);
          script_group(uops);

          // x named by a slot that extends or loses y's chain, or claimed by an older slot
          foreach (uops[s])
            uops[s] = '0;
          case (variant)
            0: uops[0] = make_uop(1, y, 1, y, 1, x, 0);
            1: begin
              uops[0] = make_uop(1, spare0, 1, y, 0, 0, 0);
              uops[1] = make_uop(1, spare1, 1, y, 1, x, 0);
            end
            default: begin
              uops[0] = make_uop(1, spare0, 1, x, 0, 0, 0);
              uops[1] = make_uop(1, spare1, 1, x, 0, 0, 0);
            end
          endcase
          script_group(uops);

          // Reader of x alone
          foreach (uops[s])
            uops[s] = '0;
          repeat (distance)
            script_group(uops);
          uops[0] = make_uop(1, x, 1, x, 0, 0, 0);
          script_group(uops);
        end
    while (script.size() > 0)
      cycles(10);
    drain();

    // A round counts once both chains were busy for the model where they were read
    checked = 0;
    foreach (first[t]) begin
      int reader;
      int x_chain;
      int y_chain;
      bit joined;
      reader = first[t] + 2 + distances[t];
      if (!(board.groups.exists(reader) && board.groups[reader].started && board.groups[first[t] + 1].started))
        continue;
      x_chain = board.groups[first[t]].chains[0];
      y_chain = board.groups[first[t]].chains[1];
      if (!board.groups[first[t] + 1].surely_busy[flat_chain(y_chain)] ||
          !board.groups[reader].surely_busy[flat_chain(x_chain)])
        continue;
      joined = board.groups[reader].chains[0] == x_chain;
      if (joined != (variants[t] != 2))
        fail($sformatf("chains: group %0d slot 0 reads r%0d alone and went to chain %0d, but should %s chain %0d (variant %0d, %0d empty groups ahead)",
                       reader, registers[t], board.groups[reader].chains[0], variants[t] != 2 ? "extend" : "leave",
                       x_chain, variants[t], distances[t]));
      checked++;
    end
    if (checked != first.size())
      fail($sformatf("chains: only %0d of %0d kept-tail rounds read busy chains", checked, first.size()));
    $display("[%0d] chains: %0d kept-tail rounds in %0d cycles", step, checked, step - start_time);
  endtask

  // The table write clears a tail for each slot and source on its own, so the kept tail is
  // swept over every slot and source as well. Each round names eight registers x, one per slot
  // j, on source a of a middle group whose slot j targets another chain. On src1 that is a live
  // outside tail y on src0, started in a second group. On src0 it is the destination of an
  // older slot of the middle group, in two in-group chains of four. Slot 0 has no older slot,
  // and a valid src0 with a live tail would be its target, so it keeps x in the src0 field with
  // the valid bit clear. Readers of each x alone follow zero, one or two empty groups later, so
  // they see the middle group through the write record, through stage D's register match and
  // in the table.
  task automatic kept_tail_slot_sweep();
    int first[$];
    int starts[$];
    int sources[$];
    int distances[$];
    int checked;
    int wanted;
    longint start_time;

    drain();
    start_time = step;
    set_clusters(10, 7, 0);
    generator = GEN_SCRIPT;
    for (int b = 0; b < ARCH_REGS; b++)
      for (int a = 0; a < 2; a++)
        for (int distance = 0; distance < 3; distance++) begin
          uop_t uops[SLOTS];
          int x[SLOTS];
          int y[SLOTS];
          int z[SLOTS];
          foreach (x[s]) begin
            x[s] = (b + 8 * s) % ARCH_REGS;
            y[s] = (x[s] + 1) % ARCH_REGS;
            z[s] = (x[s] + 2) % ARCH_REGS;
          end
          first.push_back(group_id + script.size());
          starts.push_back(a == 1 ? 2 : 1);
          sources.push_back(a);
          distances.push_back(distance);

          // One chain per slot with its tail in x, and for src1 one more with its tail in y
          foreach (uops[s])
            uops[s] = make_uop(1, x[s], 0, 0, 0, 0, 0);
          script_group(uops);
          if (a == 1) begin
            foreach (uops[s])
              uops[s] = make_uop(1, y[s], 0, 0, 0, 0, 0);
            script_group(uops);
          end

          // Slot j names x on source a and joins another target
          foreach (uops[s])
            if (a == 1)
              uops[s] = make_uop(1, z[s], 1, y[s], 1, x[s], 0);
            else if (s == 0)
              uops[s] = make_uop(1, z[s], 0, x[s], 0, 0, 0);
            else
              uops[s] = make_uop(1, z[s], 1, x[s], 1, z[s == 4 ? 0 : s - 1], 0);
          script_group(uops);

          // Readers of each x alone
          foreach (uops[s])
            uops[s] = '0;
          repeat (distance)
            script_group(uops);
          foreach (uops[s])
            uops[s] = make_uop(1, x[s], 1, x[s], 0, 0, 0);
          script_group(uops);
        end
    while (script.size() > 0)
      cycles(10);
    drain();

    // A slot counts once its chains were busy for the model at the middle group and the reader
    checked = 0;
    wanted = 0;
    foreach (first[t])
      for (int j = 0; j < SLOTS; j++) begin
        int middle;
        int reader;
        int x_chain;
        bit busy;
        wanted++;
        middle = first[t] + starts[t];
        reader = middle + 1 + distances[t];
        if (!(board.groups.exists(reader) && board.groups[reader].started && board.groups[middle].started &&
              board.groups[first[t]].started && board.groups[middle - 1].started))
          continue;
        x_chain = board.groups[first[t]].chains[j];
        busy = board.groups[middle].surely_busy[flat_chain(x_chain)] &&
               board.groups[reader].surely_busy[flat_chain(x_chain)];
        if (sources[t] == 1)
          busy &= board.groups[middle].surely_busy[flat_chain(board.groups[first[t] + 1].chains[j])];
        if (!busy)
          continue;
        if (board.groups[reader].chains[j] != x_chain)
          fail($sformatf("chains: group %0d slot %0d reads r%0d alone and went to chain %0d, but should extend chain %0d, which group %0d slot %0d named through src%0d without extending it (%0d empty groups ahead)",
                         reader, j, board.groups[first[t]].uops[j].dest, board.groups[reader].chains[j], x_chain,
                         middle, j, sources[t], distances[t]));
        checked++;
      end
    if (checked != wanted)
      fail($sformatf("chains: only %0d of %0d kept tails named by every slot were read on busy chains", checked, wanted));
    $display("[%0d] chains: %0d kept tails named by every slot and source in %0d cycles", step, checked, step - start_time);
  endtask

  // A register loses its tail bit when a slot extends its chain from outside, since the
  // slot's destination becomes the tail. Each round starts eight chains, one per slot, and the
  // next group extends each of them in the same slot through one source, into a register that
  // the round does not read. One empty group later, and once more one group after that, a slot
  // that reads the old tail alone must start a new chain. Over the rounds every register is
  // extended from every slot through each source. The table write selects each slot and source
  // on its own, so a fault in one of them shows only where that slot extends.
  task automatic extended_tail_sweep();
    int first[$];
    int sources[$];
    int checked;
    int wanted;
    longint start_time;

    drain();
    start_time = step;
    set_clusters(10, 7, 0);
    generator = GEN_SCRIPT;
    for (int a = 0; a < 2; a++)
      for (int b = 0; b < ARCH_REGS; b++) begin
        uop_t uops[SLOTS];
        first.push_back(group_id + script.size());
        sources.push_back(a);

        // One chain per slot, with its tail in the slot's old_tail
        foreach (uops[s])
          uops[s] = make_uop(1, (b + 8 * s) % ARCH_REGS, 0, 0, 0, 0, 0);
        script_group(uops);

        // Each chain extended in its own slot through source a
        foreach (uops[s]) begin
          int x;
          x = (b + 8 * s) % ARCH_REGS;
          uops[s] = a == 0 ? make_uop(1, (x + 1) % ARCH_REGS, 1, x, 0, 0, 0)
                           : make_uop(1, (x + 1) % ARCH_REGS, 0, 0, 1, x, 0);
        end
        script_group(uops);

        // Readers of each old tail alone, after one and after two groups
        foreach (uops[s])
          uops[s] = '0;
        script_group(uops);
        for (int n = 2; n < 4; n++) begin
          foreach (uops[s])
            uops[s] = make_uop(1, (b + 8 * s + n) % ARCH_REGS, 1, (b + 8 * s) % ARCH_REGS, 0, 0, 0);
          script_group(uops);
        end
      end
    while (script.size() > 0)
      cycles(10);
    drain();

    // A slot counts once its chain was busy for the model at the extension and at both readers
    checked = 0;
    wanted = 0;
    foreach (first[t])
      for (int s = 0; s < SLOTS; s++) begin
        int old_chain;
        int old_tail;
        bit busy;
        wanted++;
        if (!(board.groups.exists(first[t] + 4) && board.groups[first[t] + 4].started &&
              board.groups[first[t]].started && board.groups[first[t] + 1].started &&
              board.groups[first[t] + 3].started))
          continue;
        old_chain = board.groups[first[t]].chains[s];
        old_tail = board.groups[first[t]].uops[s].dest;
        busy = board.groups[first[t] + 1].surely_busy[flat_chain(old_chain)];
        for (int n = 3; n < 5; n++)
          busy &= board.groups[first[t] + n].surely_busy[flat_chain(old_chain)];
        if (!busy)
          continue;
        if (board.groups[first[t] + 1].chains[s] != old_chain)
          fail($sformatf("chains: group %0d slot %0d reads r%0d through src%0d and went to chain %0d, but should extend chain %0d",
                         first[t] + 1, s, old_tail, sources[t], board.groups[first[t] + 1].chains[s], old_chain));
        for (int n = 3; n < 5; n++)
          if (board.groups[first[t] + n].chains[s] == old_chain)
            fail($sformatf("chains: group %0d slot %0d reads r%0d alone and extended chain %0d, whose tail moved to r%0d in group %0d slot %0d through src%0d",
                           first[t] + n, s, old_tail, old_chain, (old_tail + 1) % ARCH_REGS, first[t] + 1, s,
                           sources[t]));
        checked++;
      end
    if (checked != wanted)
      fail($sformatf("chains: only %0d of %0d extended tails were read on busy chains", checked, wanted));
    $display("[%0d] chains: %0d extended tails read twice in %0d cycles", step, checked, step - start_time);
  endtask

  // Every register written and read from every slot, behind clusters slow enough to keep chains busy
  task automatic sweep_registers(input int rounds);
    generator = GEN_SWEEP;
    hole_percent = 5;
    for (int n = 0; n < rounds; n++) begin
      set_clusters(2 + below(9), 1 + below(7), 0);
      cycles(200);
    end
  endtask

  task automatic test_branches();
    set_clusters(6, 7, 0);
    generator = GEN_BRANCHY;
    recover_phase = RECOVER_SLOTS;
    recover_percent = 10;
    for (int n = 0; n < 60; n++) begin
      bit done;
      cycles(50);
      done = 1;
      foreach (slot_hits[s])
        if (slot_hits[s] < 4)
          done = 0;
      if (done)
        break;
    end
    foreach (slot_hits[s])
      if (slot_hits[s] < 4)
        fail($sformatf("branches: recovery to slot %0d taken %0d times", s, slot_hits[s]));
    drain();
  endtask

  // Every chain but two in each cluster is held busy in a parked queue, and those eight drain
  // and free with the tail bits of their registers left set. A group takes all eight, slots 0
  // to 3 with the branch in slot 3 and slots 4 to 7 on the wrong path, and the request comes
  // while it is on the ports. The restore frees the chains of slots 4 to 7 while their queues
  // take the flushed micro-ops, which the clusters keep as long as they may, and the replay
  // starts the chains of slots 0 to 3 again. The next group reads the registers whose stale
  // tails named those chains, so its four slots lead, and the only chains left for them are
  // those of the flushed slots.
  task automatic restore_over_flushed_queues();
    uop_t uops[SLOTS];
    int readers;
    int reused;

    readers = 0;
    reused = 0;
    for (int round = 0; round < 4; round++) begin
      int target;
      int next;
      int stale[4];
      longint requests_before;
      longint request_step;
      group_record group;

      // Every chain busy with one micro-op that writes a register of its own
      drain();
      set_clusters(0, 7, 1);
      generator = GEN_SCRIPT;
      for (int g = 0; g < CHAINS / SLOTS; g++) begin
        foreach (uops[s])
          uops[s] = make_uop(1, SLOTS * g + s, 0, 0, 0, 0, 0);
        script_group(uops);
      end
      for (int n = 0; n < 300 && (script.size() > 0 || board.expected.size() > 0); n++)
        cycles(1);

      // Queues `round` and `round` + 8 of every cluster drain
      foreach (board.clusters[k]) begin
        board.clusters[k].frozen = 0;
        board.clusters[k].parked = '1;
        board.clusters[k].parked[round] = 1'b0;
        board.clusters[k].parked[round + 8] = 1'b0;
      end
      cycles(20);
      foreach (board.clusters[k]) begin
        board.clusters[k].parked = '1;
        board.clusters[k].flush_hold = FLUSH_LIMIT;
      end

      // The branch group, recovered to slot 3 while it is on the ports
      foreach (uops[s])
        uops[s] = make_uop(0, 0, 0, 0, 0, 0, s == 3);
      target = group_id + script.size();
      directed_trigger = target;
      directed_group = target;
      directed_slot = 3;
      requests_before = recoveries_taken;
      script_group(uops);
      for (int n = 0; n < 100 && recoveries_taken == requests_before; n++)
        cycles(1);
      directed_trigger = -1;
      if (recoveries_taken == requests_before || !board.groups.exists(target)) begin
        fail($sformatf("recovery: round %0d of the stale-tail case made no request", round));
        continue;
      end
      request_step = last_request_step;
      group = board.groups[target];

      // Readers of the registers whose tails named the replayed chains
      foreach (uops[s])
        uops[s] = '0;
      for (int i = 0; i < 4; i++) begin
        stale[i] = -1;
        for (int r = 0; r < ARCH_REGS; r++)
          if (group.delivered[i] && is_tail(group.prior, r) && int'(group.prior.chain[r]) == group.chains[i])
            stale[i] = r;
        if (stale[i] >= 0)
          uops[i] = make_uop(0, 0, 1, stale[i], 0, 0, 0);
      end
      next = group_id + script.size();
      script_group(uops);
      for (int n = 0; n < 40 && !(board.groups.exists(next) && board.groups[next].started && !board.pending(next)); n++)
        cycles(1);
      cycles(2);

      if (!board.groups.exists(next) || !board.groups[next].started) begin
        fail($sformatf("recovery: the readers after the request in round %0d never reached the ports", round));
        continue;
      end
      for (int i = 0; i < 4; i++) begin
        if (stale[i] < 0)
          continue;
        readers++;
        if (board.groups[next].chains[i] == group.chains[i])
          fail($sformatf("recovery: the replay started chain %0d again, and slot %0d of the next group, a reader of r%0d, whose tail bit had named it, joined it",
                         group.chains[i], i, stale[i]));
        for (int j = 4; j < SLOTS; j++)
          if (group.delivered[j] && board.groups[next].chains[i] == group.chains[j] &&
              board.groups[next].first_step == request_step + 9)
            reused++;
      end
      foreach (board.clusters[k])
        board.clusters[k].flush_hold = 0;
      set_clusters(0, 7, 0);
    end
    drain();
    if (readers == 0)
      fail("recovery: no reader of a stale tail followed a replay");
    if (reused == 0)
      fail("recovery: no micro-op sent in R10 took a chain whose queue had a flushed micro-op");
    $display("[%0d] recovery: %0d readers of stale tails after a replay, %0d micro-ops in R10 on chains of flushed slots",
             step, readers, reused);
  endtask

  task automatic test_recovery();
    int phases[8];
    phases = '{RECOVER_ANY, RECOVER_ACCEPT, RECOVER_CUT, RECOVER_OUTPUT, RECOVER_PENDING,
               RECOVER_RESTORE, RECOVER_HELD, RECOVER_BACK};
    branch_percent = 30;
    register_span = 16;
    foreach (phases[n]) begin
      recover_phase = phases[n];
      recover_percent = phases[n] == RECOVER_PENDING ? 40 : 12;
      generator = phases[n] == RECOVER_CUT ? GEN_CUT_READERS : GEN_RANDOM;
      if (phases[n] == RECOVER_HELD)
        set_clusters(3, 1, 0);
      else
        set_clusters(below(3), 7, 0);
      cycles(600);
    end

    // Recoveries into sweep traffic over all registers
    recover_phase = RECOVER_ANY;
    recover_percent = 6;
    sweep_registers(8);
    drain();
    credit_conservation();
    restore_over_flushed_queues();
    for (int p = RECOVER_ANY; p <= RECOVER_BACK; p++)
      if (p != RECOVER_SLOTS && phase_hits[p] < 3)
        fail($sformatf("recovery: phase %0d hit %0d times", p, phase_hits[p]));
    if (follow_ups < 3)
      fail("recovery: too few second requests");
  endtask

  // The cluster order of new chains depends on which clusters the group extends, so the four
  // extensions go into each cluster in turn
  task automatic test_balance();
    int per_cluster[CLUSTERS][$];
    int patterns[6];
    int extended[6];
    int covered;
    patterns = '{GEN_LEADER, GEN_ALL_NEW, GEN_R6, GEN_R6, GEN_R6, GEN_R6};
    extended = '{-1, -1, 0, 1, 2, 3};
    set_clusters(0, 7, 0);
    branch_percent = 0;
    covered = 0;
    foreach (patterns[n]) begin
      longint splits;
      longint groups;
      longint start;
      if (patterns[n] == GEN_R6) begin
        // Four strands in this round's cluster
        generator = GEN_SIXTEEN;
        cycles(30);
        foreach (per_cluster[k])
          per_cluster[k].delete();
        for (int r = 8; r < 24; r++)
          if (is_tail(board.state, r))
            per_cluster[cluster_of(int'(board.state.chain[r]))].push_back(r);
        if (per_cluster[extended[n]].size() < 4) begin
          $display("[%0d] balance: cluster %0d holds %0d of the sixteen strands, too few for four extensions",
                   step, extended[n], per_cluster[extended[n]].size());
          drain();
          continue;
        end
        for (int i = 0; i < 4; i++)
          chosen_strands[i] = per_cluster[extended[n]][i];
        covered++;
      end

      generator = patterns[n];
      cycles(30);
      splits = board.split_cycles;
      groups = accepted_total;
      start = step;
      board.quiet = 1;
      cycles(300);
      board.quiet = 0;
      if (board.split_cycles != splits || accepted_total - groups != step - start)
        fail($sformatf("balance: pattern %0d%s took %0d groups in %0d cycles with %0d cuts", patterns[n],
                       extended[n] < 0 ? "" : $sformatf(" extending cluster %0d", extended[n]),
                       accepted_total - groups, step - start, board.split_cycles - splits));
      drain();

      // A unit that no longer accepts groups would hold the drained reader's script until the watchdog
      if (accepted_total == groups)
        return;
    end
    if (covered == 0)
      fail("balance: sixteen strands but no cluster holds four");
    drained_reader();
    room_for_followers(0);
    room_for_followers(1);
  endtask

  // A reader of a drained chain's tail starts a new chain, so it must not become the fifth
  // micro-op of the full cluster that holds the drained chain. The two groups of eight new
  // chains after a drain normally reach queue 0 of each cluster; two strands then send four
  // micro-ops a cycle each, one into the cluster of queue 0 and one into another cluster.
  task automatic drained_reader();
    uop_t uops[SLOTS];
    uop_t stream[SLOTS];
    int first;
    int second;
    int reader;
    int target_chain;
    int found;
    longint free_before;
    bit checked;

    set_clusters(0, 7, 0);
    offer_percent = 100;
    drain();
    generator = GEN_SCRIPT;
    for (int n = 0; n < 2; n++) begin
      foreach (uops[s])
        uops[s] = make_uop(1, 48 + 8 * n + s, 0, 0, 0, 0, 0);
      script_group(uops);
    end
    first = 63;
    second = 58;
    for (int s = 0; s < SLOTS; s++)
      stream[s] = make_uop(1, s < 4 ? first : second, 1, s < 4 ? first : second, 0, 0, 0);
    repeat (16)
      script_group(stream);

    // Pick the register left as the tail of queue 0 in the first strand's cluster
    while (script.size() > 9)
      cycles(1);
    target_chain = chain_of(cluster_of(int'(board.state.chain[first])), 0);
    reader = -1;
    for (int r = 48; r < 64; r++)
      if (r != first && r != second && is_tail(board.state, r) && int'(board.state.chain[r]) == target_chain)
        reader = r;
    uops = stream;
    if (reader >= 0)
      uops[4] = make_uop(1, 40, 1, reader, 0, 0, 0);
    script_group(uops);
    repeat (4)
      script_group(stream);

    // Free state of the drained chain as the reader's group reaches the ports
    found = -1;
    free_before = NEVER;
    for (int n = 0; n < 100 && found < 0 && reader >= 0; n++) begin
      free_before = board.free_from[flat_chain(target_chain)];
      cycles(1);
      for (int g = group_id - 1; g >= 0 && g >= group_id - 40; g--)
        if (board.groups.exists(g) && board.groups[g].started && board.groups[g].uops[4].src0_valid &&
            board.groups[g].uops[4].src0 == 6'(reader) && board.groups[g].uops[4].dest == 6'd40)
          found = g;
    end
    drain();

    // The reader's group, if the setup came about
    checked = 0;
    if (found >= 0 && cluster_of(int'(board.state.chain[second])) != cluster_of(target_chain) &&
        cluster_of(board.groups[found].chains[0]) == cluster_of(target_chain) &&
        free_before != NEVER && free_before <= board.groups[found].first_step - 10) begin
      group_record group;
      group = board.groups[found];
      checked = 1;
      if (group.split || cluster_of(group.chains[4]) == cluster_of(target_chain))
        fail($sformatf("balance: reader of r%0d, whose chain %0d had drained, went to chain %0d in a full cluster (group %0d%s)",
                       reader, target_chain, group.chains[4], group.id, group.split ? ", cut" : ""));
    end
    if (!checked)
      $display("[%0d] balance: no reader of a drained chain in a full cluster came about", step);
  endtask

  // Room counts every micro-op whose cluster is fixed before a leader is placed. Clusters 1
  // and 2 have every chain busy and clusters 0 and 3 all but two. A group starts four parked
  // chains from nothing, two in each of clusters 0 and 3, and the group under test extends
  // the two in cluster 3 and adds a follower, so cluster 3 has room for one more micro-op.
  // With `back_to_back` the extensions come in a group of their own just ahead, and the group
  // under test extends the tails that group has only just written.
  task automatic room_for_followers(input bit back_to_back);
    logic [CHAINS-1:0] busy;
    uop_t uops[SLOTS];
    int tails[$];
    int first;
    int ahead;
    int id;
    int count[CLUSTERS];
    int leaders[CLUSTERS];
    string placed;
    string label;
    group_record group;

    label = back_to_back ? "extensions of fresh tails" : "leader with three followers";
    busy = '1;
    busy[0 +: CHAINS_PER_CLUSTER - 2] = '0;
    busy[3 * CHAINS_PER_CLUSTER +: CHAINS_PER_CLUSTER - 2] = '0;
    hold_chains(busy);

    // New chains keep their micro-ops from here on
    foreach (board.clusters[k])
      board.clusters[k].parked = '1;

    // r30 to r33 from nothing, and the two of them that went to cluster 3
    foreach (uops[s])
      uops[s] = '0;
    for (int i = 0; i < 4; i++)
      uops[i] = make_uop(1, 30 + i, 0, 0, 0, 0, 0);
    first = group_id + script.size();
    script_group(uops);
    await_group(first);
    for (int r = 30; r < 34; r++)
      if (is_tail(board.state, r) && cluster_of(int'(board.state.chain[r])) == 3)
        tails.push_back(r);
    if (tails.size() != 2) begin
      fail($sformatf("balance: %s: r30 to r33 from nothing left %0d tails in cluster 3, the case needs two",
                     label, tails.size()));
      drain();
      return;
    end
    cycles(4);

    foreach (uops[s])
      uops[s] = '0;
    if (back_to_back) begin
      uops[0] = make_uop(1, 40, 1, tails[0], 0, 0, 0);
      uops[1] = make_uop(1, 41, 1, tails[1], 0, 0, 0);
      ahead = group_id + script.size();
      script_group(uops);
      foreach (uops[s])
        uops[s] = '0;
      uops[0] = make_uop(1, 42, 1, 40, 0, 0, 0);
      uops[1] = make_uop(1, 43, 1, 41, 0, 0, 0);
      uops[2] = make_uop(1, 44, 1, 42, 0, 0, 0);
      for (int s = 3; s < 6; s++)
        uops[s] = make_uop(1, 42 + s, 0, 0, 0, 0, 0);
    end else begin
      uops[0] = make_uop(1, 40, 1, tails[0], 0, 0, 0);
      uops[1] = make_uop(1, 41, 1, tails[1], 0, 0, 0);
      uops[2] = make_uop(1, 42, 1, 40, 0, 0, 0);
      uops[3] = make_uop(1, 43, 0, 0, 0, 0, 0);
      for (int s = 4; s < 7; s++)
        uops[s] = make_uop(1, 40 + s, 1, 39 + s, 0, 0, 0);
      uops[7] = make_uop(1, 47, 0, 0, 0, 0, 0);
    end
    id = group_id + script.size();
    script_group(uops);
    await_group(id);
    if (!board.groups.exists(id) || !board.groups[id].started || board.pending(id)) begin
      fail($sformatf("balance: %s: group %0d never came out whole", label, id));
      drain();
      return;
    end

    // Placement as sent
    group = board.groups[id];
    foreach (count[k]) begin
      count[k] = 0;
      leaders[k] = 0;
    end
    placed = "";
    foreach (group.uops[s])
      if (group.uops[s].valid) begin
        count[cluster_of(group.chains[s])]++;
        placed = {placed, $sformatf(" %0d", cluster_of(group.chains[s]))};
      end
    for (int s = 0; s < 3; s++)
      if (cluster_of(group.chains[s]) != 3)
        fail($sformatf("balance: %s: slot %0d of group %0d went to cluster %0d, but it extends a chain of cluster 3 (clusters by slot:%s)",
                       label, s, id, cluster_of(group.chains[s]), placed));
    foreach (count[k])
      if (count[k] > UOPS_PER_CLUSTER)
        fail($sformatf("balance: %s: group %0d sent %0d micro-ops to cluster %0d (clusters by slot:%s)",
                       label, id, count[k], k, placed));
    if (group.split)
      fail($sformatf("balance: %s: group %0d was cut, from edge %0d to %0d (clusters by slot:%s)",
                     label, id, group.first_step, group.last_step, placed));

    if (!back_to_back) begin
      // Slot 3 and its followers have room only in cluster 0, slot 7 then only in cluster 3
      for (int s = 3; s < 7; s++)
        if (cluster_of(group.chains[s]) != 0)
          fail($sformatf("balance: %s: slot %0d of group %0d went to cluster %0d, expected cluster 0 (clusters by slot:%s)",
                         label, s, id, cluster_of(group.chains[s]), placed));
      if (cluster_of(group.chains[7]) != 3)
        fail($sformatf("balance: %s: slot 7 of group %0d went to cluster %0d, expected cluster 3 (clusters by slot:%s)",
                       label, id, cluster_of(group.chains[7]), placed));
    end else begin
      // Three leaders against two picks in each of clusters 0 and 3, where cluster 3 has room for one
      for (int s = 3; s < 6; s++)
        leaders[cluster_of(group.chains[s])]++;
      if (leaders[0] != 2 || leaders[3] != 1)
        fail($sformatf("balance: %s: group %0d placed its leaders %0d, %0d, %0d and %0d in clusters 0 to 3, expected two in cluster 0 and one in cluster 3 (clusters by slot:%s)",
                       label, id, leaders[0], leaders[1], leaders[2], leaders[3], placed));
      if (board.groups[ahead].accept_step + 1 != group.accept_step)
        fail($sformatf("bench: %s: groups %0d and %0d were accepted at edges %0d and %0d, not back to back",
                       label, ahead, id, board.groups[ahead].accept_step + 1, group.accept_step + 1));
      else if (group.first_step != board.groups[ahead].first_step + 1)
        fail($sformatf("balance: %s: group %0d reached the ports at edge %0d, expected %0d, the edge after group %0d ahead of it",
                       label, id, group.first_step, board.groups[ahead].first_step + 1, ahead));
    end
    drain();
  endtask

  task automatic test_passthru();
    set_clusters(1, 2, 0);
    generator = GEN_RANDOM;
    branch_percent = 30;
    recover_phase = RECOVER_ANY;
    recover_percent = 5;
    cycles(2000);
    fork
      pulse_reset(1, 0);
      cycles(200);
    join
    cycles(200);
    fork
      pulse_reset(0, 1);
      cycles(200);
    join
    drain();
    if (pt_checked < 1000)
      fail("passthru: too few cycles checked");
  endtask

  task automatic test_random();
    int kinds[6];
    kinds = '{GEN_RANDOM, GEN_STRANDS, GEN_CUT_READERS, GEN_BRANCHY, GEN_ALL_NEW, GEN_LEADER};
    for (int n = 0; n < 60; n++) begin
      generator = kinds[below(6)];
      register_span = 6 + below(40);
      hole_percent = below(40);
      branch_percent = below(50);
      offer_percent = 50 + below(51);
      set_clusters(below(8), 1 + below(7), 0);
      recover_phase = chance(60) ? RECOVER_ANY + below(RECOVER_BACK) : RECOVER_OFF;
      if (recover_phase == RECOVER_SLOTS)
        recover_phase = RECOVER_ANY;
      recover_percent = 2 + below(10);
      cycles(300);
    end
    offer_percent = 100;
    drain();
  endtask

  task automatic read_all_counters(input longint recoveries_wanted);
    expect_counter(8'h10, count_groups, "GROUPS");
    expect_counter(8'h14, board.uops_delivered - uops_mark, "UOPS");
    expect_counter(8'h18, board.copies_delivered - copies_mark, "COPIES");
    expect_counter(8'h24, recoveries_wanted, "RECOVERIES");
  endtask

  function automatic void mark_counters();
    count_groups = 0;
    uops_mark = board.uops_delivered;
    copies_mark = board.copies_delivered;
    splits_mark = board.split_cycles;
    branches_mark = board.branch_groups_delivered;
  endfunction

  longint recoveries_mark = 0;

  // Counter value the bench expects, -1 where it cannot know it
  function automatic longint counter_expected(int base);
    case (base)
      8'h10: return count_groups;
      8'h14: return board.uops_delivered - uops_mark;
      8'h18: return board.copies_delivered - copies_mark;
      8'h1C: return board.split_cycles - splits_mark;
      8'h24: return recoveries_taken - recoveries_mark;
      8'h28: return board.branch_groups_delivered - branches_mark;
      default: return -1;
    endcase
  endfunction

  // Read one counter low byte first while it runs, and let it pass another 256 before the upper bytes
  task automatic check_snapshot(input int base, input string name);
    int data;
    int status;
    longint earliest;
    longint latest;
    longint value;
    bit good;

    earliest = counter_expected(base);
    ring_read(base, data, status);
    latest = counter_expected(base);
    good = status == 1;
    value = longint'(data & 255);
    for (int n = 0; n < 4000 && counter_expected(base) < latest + 300; n++)
      cycles(1);
    if (counter_expected(base) < latest + 256)
      fail($sformatf("ring: %s moved only from %0d to %0d, too little for a snapshot check", name, latest,
                     counter_expected(base)));
    for (int b = 1; b < 4; b++) begin
      ring_read(base + b, data, status);
      if (status != 1)
        good = 0;
      value |= longint'(data & 255) << (8 * b);
    end
    if (!good || value < earliest || value > latest)
      fail($sformatf("ring: %s read as %0d, the low-byte read saw %0d..%0d", name, value, earliest, latest));
  endtask

  // Every chain frees once drained; with frozen clusters, one new chain a group must reach each of them
  task automatic use_every_chain(input int setting);
    uop_t uops[SLOTS];
    longint start_count;
    int effective;

    effective = setting == 0 ? 1 : setting;
    drain();
    expect_write(8'h02, setting, 1);
    expect_read(8'h02, effective, 8'h07, 1);
    board.set_holdoff(effective);
    cycles(20);

    // Frozen queues lower cl_empty at the latest legal cycle and keep their micro-ops, so a chain
    // freed too early comes back to a queue that is not empty
    set_clusters(0, 7, 1);
    generator = GEN_SCRIPT;
    for (int n = 0; n < CHAINS + 8; n++) begin
      foreach (uops[s])
        uops[s] = '0;
      uops[0] = make_uop(1, sink_register(), 0, 0, 0, 0, 0);
      script_group(uops);
    end
    start_count = board.uops_delivered;
    cycles(CHAINS + 150);
    if (board.uops_delivered - start_count != CHAINS)
      fail($sformatf("holdoff %0d: %0d new chains into frozen clusters, expected one per chain (%0d)", setting,
                     board.uops_delivered - start_count, CHAINS));
    script.delete();
    drain();

    // Quick reuse behind a short queue wait
    set_clusters(1 + below(3), 7, 0);
    generator = GEN_ALL_NEW;
    branch_percent = 0;
    cycles(200);
    drain();
  endtask

  task automatic test_ring();
    int data;
    int status;
    longint value;
    longint clear_step;
    bit good;
    logic [39:0] response;
    bit got;
    int unknown[6];
    int commands[6];

    // Plain registers
    expect_read(8'h00, 8'hD5, 8'hFF, 1);
    expect_write(8'h00, 8'h12, 3);
    expect_read(8'h00, 8'hD5, 8'hFF, 1);
    expect_read(8'h01, 8'h01, 8'h01, 1);
    expect_read(8'h02, 8'h02, 8'h07, 1);
    expect_write(8'h02, 8'h00, 1);
    expect_read(8'h02, 8'h01, 8'h07, 1);
    expect_write(8'h02, 8'hFD, 1);
    expect_read(8'h02, 8'h05, 8'h07, 1);
    expect_read(8'h03, 8'h00, 8'hFF, 1);
    expect_read(8'h04, 8'h00, 8'h03, 1);

    // Counters past 255 after traffic with cuts, copies and branches, hold-off 5
    board.set_holdoff(5);
    mark_counters();
    set_clusters(0, 7, 0);
    generator = GEN_CUT_READERS;
    branch_percent = 60;
    for (int n = 0; n < 60; n++) begin
      bit unfinished;
      unfinished = 0;
      for (int base = 8'h10; base <= 8'h28; base += 4)
        if (base != 8'h20 && base != 8'h24 && counter_expected(base) < 300)
          unfinished = 1;
      if (!unfinished)
        break;
      cycles(50);
    end
    drain();
    for (int base = 8'h10; base <= 8'h28; base += 4)
      if (base != 8'h20 && base != 8'h24 && counter_expected(base) < 256)
        fail($sformatf("ring: counter %h reached only %0d", base, counter_expected(base)));
    read_all_counters(0);
    expect_counter(8'h1C, board.split_cycles - splits_mark, "CUTS");
    expect_counter(8'h28, board.branch_groups_delivered - branches_mark, "CHECKPOINTS");
    expect_counter(8'h20, 0, "PICK_WAITS");

    // Snapshots while the counters run
    generator = GEN_CUT_READERS;
    cycles(20);
    check_snapshot(8'h10, "GROUPS");
    check_snapshot(8'h14, "UOPS");
    check_snapshot(8'h18, "COPIES");
    check_snapshot(8'h1C, "CUTS");
    check_snapshot(8'h28, "CHECKPOINTS");
    drain();

    // Recoveries counted past 255
    expect_write(8'h03, 8'h01, 1);
    mark_counters();
    recoveries_mark = recoveries_taken;
    generator = GEN_BRANCHY;
    recover_phase = RECOVER_ANY;
    recover_percent = 40;
    for (int n = 0; n < 80 && counter_expected(8'h24) < 300; n++)
      cycles(50);
    drain();
    if (counter_expected(8'h24) < 256)
      fail($sformatf("ring: only %0d recoveries", counter_expected(8'h24)));
    read_all_counters(counter_expected(8'h24));

    // Counting off: no counter moves through traffic with every kind of event, then clear
    expect_write(8'h01, 8'h00, 1);
    counters_on = 0;
    expect_read(8'h01, 8'h00, 8'h01, 1);
    begin
      longint held[7];
      longint recoveries_before;
      longint splits_before;
      longint waits_before;
      longint copies_before;
      longint branches_before;
      for (int n = 0; n < 7; n++) begin
        read_counter(8'h10 + 4 * n, held[n], good);
        if (!good)
          fail($sformatf("ring: counter %h unreadable before counting is off", 8'h10 + 4 * n));
      end
      recoveries_before = recoveries_taken;
      splits_before = board.split_cycles;
      waits_before = board.waits_seen;
      copies_before = board.copies_delivered;
      branches_before = board.branch_groups_delivered;
      generator = GEN_CUT_READERS;
      branch_percent = 60;
      recover_phase = RECOVER_ANY;
      recover_percent = 10;
      cycles(300);
      drain();
      set_clusters(0, 7, 1);
      generator = GEN_ALL_NEW;
      cycles(150);
      drain();
      if (recoveries_taken == recoveries_before || board.split_cycles == splits_before ||
          board.waits_seen == waits_before || board.copies_delivered == copies_before ||
          board.branch_groups_delivered == branches_before)
        fail("ring: the traffic while counting is off missed a kind of event");
      for (int n = 0; n < 7; n++) begin
        read_counter(8'h10 + 4 * n, value, good);
        if (!good || value != held[n])
          fail($sformatf("ring: counter %h moved from %0d to %0d while counting is off", 8'h10 + 4 * n, held[n], value));
      end

      // Clear STATUS, so that the exhaustion below has to set it again
      expect_write(8'h04, 8'h02, 1);
      expect_read(8'h04, 8'h00, 8'h02, 1);
    end
    expect_write(8'h01, 8'h01, 1);
    counters_on = 1;
    expect_write(8'h03, 8'h01, 1);
    mark_counters();
    recoveries_mark = recoveries_taken;
    clear_step = step;
    for (int base = 8'h10; base <= 8'h28; base += 4)
      expect_counter(base, 0, "counter after CLEAR");

    // Chain exhaustion sets STATUS bit 1 and counts pick waits past 255
    set_clusters(0, 7, 1);
    generator = GEN_ALL_NEW;
    cycles(150);
    expect_read(8'h04, 8'h02, 8'h02, 1);
    // Waits go on, so a clear must not stick
    expect_write(8'h04, 8'h02, 1);
    expect_read(8'h04, 8'h02, 8'h02, 1);
    read_counter(8'h20, value, good);
    if (!good || value == 0)
      fail("ring: PICK_WAITS did not count");
    drain();
    begin
      longint settled;
      read_counter(8'h20, settled, good);
      if (!good || settled < 256 || settled < value || settled > step - clear_step)
        fail($sformatf("ring: PICK_WAITS reads %0d after %0d cycles, %0d while waiting", settled,
                       step - clear_step, value));
    end
    expect_write(8'h04, 8'h02, 1);
    expect_read(8'h04, 8'h00, 8'h03, 1);

    // Unknown addresses and writes to read-only registers
    unknown = '{8'h05, 8'h0F, 8'h2C, 8'h40, 8'h80, 8'hFF};
    foreach (unknown[n]) begin
      expect_read(unknown[n], 8'h00, 8'hFF, 3);
      expect_write(unknown[n], 8'h5A, 3);
    end
    expect_write(8'h10, 8'hFF, 3);
    expect_counter(8'h10, count_groups, "GROUPS after a write to it");

    // Frames for other nodes and other commands
    for (int hop = 1; hop < 5; hop++) begin
      ring_frame(8'd1, 8'(hop), 8'h00, 8'h33, response, got);
      ring_frame(8'd2, 8'(hop * 50), 8'h01, 8'h00, response, got);
    end
    commands = '{0, 3, 4, 7, 85, 255};
    foreach (commands[n])
      ring_frame(8'(commands[n]), 8'(below(3)), 8'h01, 8'h00, response, got);
    if (ring_forwarded < 70)
      fail($sformatf("ring: only %0d bytes forwarded", ring_forwarded));

    // Frames that arrive while the node waits on its handshake or answers
    ring_overlap('{8'd2, 8'd0, 8'h02, 8'h06, 8'd0}, '{8'd1, 8'd1, 8'h00, 8'h00, 8'd0}, 1, 1, 8'h05, 8'h00);
    ring_overlap('{8'd1, 8'd0, 8'h00, 8'h3C, 8'd0}, '{8'd2, 8'd3, 8'h00, 8'h00, 8'd0}, 1, 1, 8'hD5, 8'h00);
    ring_overlap('{8'd2, 8'd0, 8'h02, 8'h05, 8'd0}, '{8'd1, 8'd0, 8'h00, 8'h77, 8'd0}, 1, 0, 8'h06, 8'hD5);
    ring_overlap('{8'd1, 8'd0, 8'h01, 8'h00, 8'd0}, '{8'd85, 8'd0, 8'h02, 8'h11, 8'd2}, 2, 0, 8'h01, 8'h00);
    ring_overlap('{8'd2, 8'd0, 8'h01, 8'h01, 8'd0}, '{8'd2, 8'd2, 8'h02, 8'h00, 8'd0}, 3, 0, 8'h01, 8'h00);
    expect_read(8'h01, 8'h01, 8'h01, 1);
    expect_read(8'h02, 8'h05, 8'h07, 1);
    overlap_across_core_reset();
    expect_read(8'h02, 8'h02, 8'h07, 1);

    // Chains free only after the hold-off, at the least safe setting and above
    use_every_chain(1);
    use_every_chain(0);
    use_every_chain(3);
    use_every_chain(7);

    // A credit return above the pool sets STATUS bit 0; the core reset after puts credits right
    rogue_credit = 1;
    cycles(10);
    expect_read(8'h04, 8'h01, 8'h01, 1);
    expect_write(8'h04, 8'h01, 1);
    expect_read(8'h04, 8'h00, 8'h01, 1);
    pulse_reset(1, 0);
    cycles(10);
    expect_read(8'h02, 8'h02, 8'h07, 1);
    generator = GEN_RANDOM;
    cycles(100);
    drain();
  endtask

  // A ring write that meets a core reset stands only when it was answered done with its last
  // byte taken after rst_core_n rose. The core half enters reset before the ring half, which
  // answers not ready for any frame still in its handshake, and the reset undoes whatever the
  // core half carried out before.
  function automatic int after_core_reset(int status, realtime taken, int written);
    return (status == 1 && taken > core_reset_rise) ? written : HOLDOFF_RESET;
  endfunction

  // A HOLDOFF write from an idle core, its last byte swept across both edges of a core reset of
  // the minimum length. The answer must be done more than two ring cycles before the fall and
  // after the rise, and not ready from a ring cycle before the fall until a ring cycle after the
  // rise. Between these the clock phases decide.
  task automatic write_across_core_reset();
    int status;
    int data;
    int seen[4];
    string kinds[4];

    kinds = '{"answered done before the fall", "cut by the reset", "not ready in the reset",
              "answered done after the rise"};
    foreach (seen[n])
      seen[n] = 0;
    drain();
    ring_gaps = 1'b0;
    for (int point = 0; point < 34; point++) begin
      realtime offset;
      realtime taken;
      int wanted;

      offset = -45.0 + 5.0 * point + real'(below(1000)) / 1000.0;
      expect_write(8'h02, 8'h03, 1);
      ring_lead = 14;
      fork
        ring_write(8'h02, 8'h07, status);
        begin
          realtime last_edge;
          // Each ring edge takes one queued item, so the queue gives the edge of the last byte
          do begin
            @(posedge ring_clk);
            #(1.5);
          end while (ring_send_queue.size() == 0);
          last_edge = ring_edge_time + real'(ring_send_queue.size() + 1) * ring_period;
          #(last_edge - offset - $realtime);
          rst_core_n = 1'b0;
          core_reset_fall = $realtime;
          #(80.0);
          rst_core_n = 1'b1;
          core_reset_rise = $realtime;
        end
      join
      ring_lead = 0;
      taken = ring_last_taken;

      if (taken < core_reset_fall) begin
        seen[status == 1 ? 0 : 1]++;
        if (taken < core_reset_fall - 2.0 * ring_period && status != 1)
          fail($sformatf("reset: HOLDOFF write with its last byte %0.1f ns before the core reset fell answered %0d, not 1",
                         core_reset_fall - taken, status));
        if (taken >= core_reset_fall - ring_period && status != 2)
          fail($sformatf("reset: HOLDOFF write with its last byte %0.1f ns before the core reset fell answered %0d, not 2",
                         core_reset_fall - taken, status));
      end else if (taken <= core_reset_rise + ring_period) begin
        seen[2]++;
        if (status != 2)
          fail($sformatf("reset: HOLDOFF write with its last byte %0.1f ns after the core reset fell answered %0d, not 2",
                         taken - core_reset_fall, status));
      end else if (status == 1)
        seen[3]++;
      else if (taken > core_reset_rise + 2.0 * ring_period)
        fail($sformatf("reset: HOLDOFF write with its last byte %0.1f ns after the core reset rose answered %0d",
                       taken - core_reset_rise, status));
      if (status != 1 && status != 2)
        fail($sformatf("reset: HOLDOFF write across a core reset answered %0d", status));

      wanted = after_core_reset(status, taken, 7);
      ring_read(8'h02, data, status);
      if (status != 1 || (data & 7) != wanted)
        fail($sformatf("reset: HOLDOFF reads %h status %0d after a write with its last byte %0.1f ns from the fall, expected %0d",
                       data, status, taken - core_reset_fall, wanted));
      board.set_holdoff(wanted);
    end
    ring_gaps = 1'b1;
    foreach (seen[n])
      if (seen[n] == 0)
        fail($sformatf("reset: no HOLDOFF write in the sweep was %s", kinds[n]));
    $display("[%0d] reset: HOLDOFF writes across a core reset: %0d done before the fall, %0d cut, %0d not ready in the reset, %0d done after the rise",
             step, seen[0], seen[1], seen[2], seen[3]);
  endtask

  // Resets in mid-traffic and mid-access
  task automatic test_reset(bit core, bit ring);
    int data;
    int status;
    longint value;
    bit good;

    // Idle core reset: counters and their snapshots read 0
    generator = GEN_RANDOM;
    set_clusters(0, 7, 0);
    cycles(400);
    drain();
    ring_read(8'h10, data, status);
    expect_write(8'h02, 8'h06, 1);
    pulse_reset(1, 0);
    cycles(70);
    for (int base = 8'h10; base <= 8'h28; base += 4)
      for (int b = 3; b >= 0; b--)
        expect_read(base + b, 8'h00, 8'hFF, 1);
    expect_read(8'h02, 8'h02, 8'h07, 1);

    // Accesses while the core is held in reset: not ready, nothing changes
    if (core) begin
      rst_core_n = 1'b0;
      ring_cycles(4);
      expect_read(8'h00, 8'h00, 8'h00, 2);
      expect_write(8'h02, 8'h07, 2);
      #(real'(below(10000)) / 1000.0);
      rst_core_n = 1'b1;
      cycles(70);
      expect_read(8'h02, 8'h02, 8'h07, 1);
    end

    // Core reset swept across the last byte of a read of ID; the read before leaves other data behind
    if (core) begin
      int not_ready;
      not_ready = 0;
      for (int delay = 0; delay < 10; delay++) begin
        expect_read(8'h02, 8'h02, 8'h07, 1);
        fork
          ring_read(8'h00, data, status);
          begin
            do begin
              @(posedge ring_clk);
              #(1.5);
            end while (ring_send_queue.size() == 0);
            do begin
              @(posedge ring_clk);
              #(1.5);
            end while (ring_send_queue.size() > 0);
            #(real'(delay));
            rst_core_n = 1'b0;
            #(80.0);
            rst_core_n = 1'b1;
          end
        join
        if (status == 2)
          not_ready++;
        else if (status != 1 || data != 8'hD5)
          fail($sformatf("reset: read of ID with the core reset at sweep step %0d gave %h status %0d",
                         delay, data, status));
        cycles(70);
      end
      if (not_ready == 0)
        fail("reset: no read in the sweep met the core reset");
      write_across_core_reset();
    end

    for (int iteration = 0; iteration < 8; iteration++) begin
      int interrupted_status;
      realtime write_taken;
      int kind;
      int offset;
      longint groups_before;
      kind = iteration % 3;
      offset = 3 * iteration + below(4);

      // Known configuration
      expect_write(8'h02, 8'h04 + (iteration % 3), 1);
      board.set_holdoff(4 + iteration % 3);
      expect_write(8'h01, 8'h01, 1);

      // Kind 2 clears the counters from an idle core, so a repeated clear shows. Kind 0 starts
      // from an idle core too and sends nothing until HOLDOFF has been read back, because the
      // core cycle in which a ring write lands is not fixed.
      if (kind != 1)
        drain();
      groups_before = count_groups;
      if (kind == 1) begin
        set_clusters(3, 1, 0);
        generator = GEN_RANDOM;
        branch_percent = 20;
        recover_phase = chance(50) ? RECOVER_ANY : RECOVER_OFF;
        recover_percent = 5;
      end

      fork
        begin
          if (kind == 0) begin
            ring_write(8'h02, 8'h07, interrupted_status);
            write_taken = ring_last_taken;
          end else if (kind == 1)
            ring_read(8'h10, data, interrupted_status);
          else
            ring_write(8'h03, 8'h01, interrupted_status);
        end
        begin
          ring_cycles(offset);
          pulse_reset(core, ring);
        end
      join

      // A frame right after the reset
      ring_read(8'h00, data, status);
      if (!(status == 1 && data == 8'hD5) && !(status == 2))
        fail($sformatf("reset: first read after reset gave %h status %0d", data, status));

      // The raced HOLDOFF write. A ring reset alone that cuts the response leaves either value.
      if (kind == 0) begin
        int wanted;
        bit either;
        either = 0;
        if (core)
          wanted = after_core_reset(interrupted_status, write_taken, 7);
        else begin
          wanted = interrupted_status == 1 ? 7 : 4 + (iteration % 3);
          either = interrupted_status != 1;
        end
        ring_read(8'h02, data, status);
        if (status != 1 || ((data & 7) != wanted && !(either && (data & 7) == 7)))
          fail($sformatf("reset: HOLDOFF reads %h status %0d after the write answered %0d met the reset, expected %0d%s",
                         data, status, interrupted_status, wanted, either ? " or 7" : ""));
        board.set_holdoff(data & 7);
      end

      // Traffic
      generator = GEN_RANDOM;
      recover_phase = RECOVER_OFF;
      cycles(300);
      drain();

      if (core) begin
        expect_read(8'h01, 8'h01, 8'h01, 1);
        if (kind != 0)
          expect_read(8'h02, 8'h02, 8'h07, 1);
        expect_counter(8'h10, count_groups, "GROUPS after core reset");

        // Kind 1 took the reset with credits out in every cluster
        pools_whole();
      end else begin
        expect_read(8'h01, 8'h01, 8'h01, 1);
        if (kind != 0)
          expect_read(8'h02, 8'h04 + (iteration % 3), 8'h07, 1);
        read_counter(8'h10, value, good);
        if (kind == 2) begin
          // Cleared once or not at all, never again after the reset
          if (!good || (value != count_groups && value != count_groups - groups_before))
            fail($sformatf("reset: GROUPS %0d after a clear cut by a ring reset (%0d or %0d)",
                           value, count_groups, count_groups - groups_before));
          count_groups = value;
        end else if (!good || value != count_groups)
          fail($sformatf("reset: GROUPS %0d after a ring reset, expected %0d", value, count_groups));
      end
      set_clusters(0, 7, 0);
    end
  endtask

  // A ring reset alone after a CLEAR must not repeat the clear
  task automatic clear_then_ring_reset();
    for (int round = 0; round < 2; round++) begin
      expect_write(8'h03, 8'h01, 1);
      mark_counters();
      generator = GEN_RANDOM;
      set_clusters(0, 7, 0);
      cycles(200);
      drain();
      pulse_reset(0, 1);
      cycles(100);
      expect_counter(8'h10, count_groups, "GROUPS after a ring reset behind a clear");
    end
  endtask

  // Watchdog
  initial begin
    #(400000.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Main
  initial begin
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("period_ns=%f", core_period)) ;
    ring_trace = $test$plusargs("ring_trace");
    trace = $test$plusargs("trace");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 17);
    for (int i = 0; i < test_name.len(); i++)
      random_state = random_state * 31 + longint'(test_name[i]);
    if (random_state == 0)
      random_state = 1;
    void'(random32());
    ring_phase = real'(below(10000)) / 1000.0;
    board = new();
    foreach (tag_owner[t])
      tag_owner[t] = -1;
    $display("ssu_tb: test %s seed %0d core period %0.3f ns ring phase %0.3f ns", test_name, seed, core_period, ring_phase);

    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(ring_phase);
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
      end
    join_none

    // Both resets from time 0, longer than the minimum
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #(100.0);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    cycles(8);

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "chains": test_chains();
      "branches": test_branches();
      "recovery": test_recovery();
      "reset_core": test_reset(1, 0);
      "reset_ring": begin
        test_reset(0, 1);
        clear_then_ring_reset();
      end
      "reset_both": test_reset(1, 1);
      "ring": test_ring();
      "passthru": test_passthru();
      "balance": test_balance();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // A quiet stretch, so every run measures the latency of unstalled groups
    drain();
    set_clusters(0, 7, 0);
    offer_percent = 100;
    generator = GEN_STRANDS;
    cycles(20);
    board.quiet = 1;
    cycles(40);
    drain();
    if (board.max_latency < 0)
      fail("no group went through without a stall, so the latency was never measured");
    $display("FIGURE port_latency_cycles %0d", board.max_latency);
    if (recoveries_taken > 0) begin
      if (max_recovery_cycles < 0)
        fail("recoveries taken but no recovery time measured");
      $display("FIGURE recovery_cycles %0d", max_recovery_cycles);
    end
    $display("ssu_tb: %0d groups, %0d micro-ops, %0d copies, %0d cut cycles, %0d recoveries, %0d new chains, %0d extensions, %0d doubtful chains, views up to %0d",
             accepted_total, board.uops_delivered, board.copies_delivered, board.split_cycles, recoveries_taken,
             board.new_chains, board.extensions, board.maybe_free_seen, board.max_states);
    $display("ssu_tb: %0d cycles of waiting in stage A, %0d groups later and %0d earlier than the specification",
             board.waits_seen, late_groups, early_groups);
    $display("ssu_tb: %0d leaders placed (%0d with no cluster of room), %0d groups with their placement in doubt, %0d rests after a cut",
             board.leaders_placed, board.leaders_crowded, board.placements_unknown, board.rests_checked);
    timing_figures();
    if (error_count == 0 && late_groups + early_groups == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, %0d groups late and %0d early", error_count, late_groups, early_groups);
    $finish;
  end

endmodule
