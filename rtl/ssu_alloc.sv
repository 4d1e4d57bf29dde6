// Allocation loop. Stage D (ssu_depend) works out what follows from the group alone and
// registers it with the table reads. Stage A corrects those reads for the group committed one
// edge earlier, settles outside targets and claims, places the leaders on the valid picks
// (ssu_place) and loads the steer register. The group's table write follows one edge later in
// stage W, so that the placement ends at local registers, and stage D takes that write by
// register match. The free list, the picks, the send hold-off and the replay are kept here too.
module ssu_alloc
  import ssu_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          test_enable,

  input  logic                          group_valid,
  output logic                          group_ready,
  input  uop_t      [SLOTS-1:0]         group_uops,

  input  logic                          flush,
  input  logic                          recovering,

  output logic                          steer_valid,
  input  logic                          steer_ready,
  output steered_t  [SLOTS-1:0]         steer_slots,

  input  logic      [CHAINS-1:0]        cl_empty,
  input  logic      [CHAINS-1:0]        inflight_chains,
  input  logic      [CHAINS-1:0]        sent_chains,
  input  logic      [2:0]               holdoff,

  output logic                          ckpt_write,
  output logic      [5:0]               ckpt_tag,
  output logic      [CKPT_USED_W-1:0]   ckpt_word,

  input  logic                          restore_load,
  input  logic      [CKPT_USED_W-1:0]   restore_word,
  input  logic      [2:0]               restore_slot,
  input  logic                          replay,

  output logic                          event_pick_wait
);

  localparam int PICKS = CLUSTERS * PICKS_PER_CLUSTER;

  // Tables
  strand_entry_t [ARCH_REGS-1:0] strand;
  strand_entry_t [ARCH_REGS-1:0] strand_view;
  strand_entry_t [ARCH_REGS-1:0] strand_partial;
  logic          [SLOTS-1:0]     written;
  logic          [SLOTS-1:0][5:0] written_dest;
  strand_entry_t [SLOTS-1:0]     written_entries;
  logic          [CHAINS-1:0]    busy;
  logic          [CHAINS-1:0]    busy_view;

  // Picks, one register of two per cluster
  logic [PICKS-1:0]              pick_valid;
  logic [PICKS-1:0][QUEUE_W-1:0] pick_queue;
  logic [PICKS-1:0][CHAIN_W-1:0] pick_chain;

  for (genvar k = 0; k < PICKS; k++) begin : g_pick_chain
    assign pick_chain[k] = make_chain(2'(k / PICKS_PER_CLUSTER), pick_queue[k]);
  end

  logic commit;

  // ---------------------------------------------------------------------------
  // Stage D

  logic                                      a_valid;
  uop_t          [SLOTS-1:0]                 a_uops;
  logic          [SLOTS-1:0]                 a_last_writer;
  logic          [SLOTS-1:0][5:0]            a_dest;

  logic          [SLOTS-1:0]                 d_ingroup_extend;
  logic          [SLOTS-1:0][1:0]            d_outside_target;
  logic          [SLOTS-1:0][1:0]            d_outside_read;
  logic          [SLOTS-1:0][1:0][SLOTS-1:0] d_producer_root;
  logic          [SLOTS-1:0][SLOTS-1:0]      d_root;
  logic          [SLOTS-1:0]                 d_last_in_chain;
  logic          [SLOTS-1:0]                 d_last_writer;
  logic          [SLOTS-1:0][1:0][SLOTS-1:0][1:0] d_same_register;
  strand_entry_t [SLOTS-1:0][1:0]            d_source_entries;
  logic          [SLOTS-1:0][1:0]            d_source_live;
  logic          [SLOTS-1:0][1:0][SLOTS-1:0] d_ahead_hit;
  logic          [SLOTS-1:0][3:0]            d_root_size;
  logic                                      d_has_branch;
  logic          [5:0]                       d_branch_tag;

  always_comb begin
    for (int j = 0; j < SLOTS; j++)
      a_dest[j] = a_uops[j].dest;
  end

  ssu_depend u_depend (
    .group_uops          (group_uops),
    .strand_entries      (strand_partial),
    .busy                (busy_view),
    .written             (written),
    .written_dest        (written_dest),
    .written_entries     (written_entries),
    .ahead_dest          (a_dest),
    .ahead_last_writer   (a_last_writer),
    .ingroup_extend      (d_ingroup_extend),
    .outside_target      (d_outside_target),
    .outside_read        (d_outside_read),
    .producer_root       (d_producer_root),
    .root                (d_root),
    .last_in_chain       (d_last_in_chain),
    .last_writer         (d_last_writer),
    .same_register       (d_same_register),
    .source_entries      (d_source_entries),
    .source_live         (d_source_live),
    .ahead_hit           (d_ahead_hit),
    .root_size           (d_root_size),
    .has_branch          (d_has_branch),
    .branch_tag          (d_branch_tag)
  );

  // ---------------------------------------------------------------------------
  // D-to-A register

  logic load_a;
  logic a_gated_clk;

  assign group_ready = ~a_valid | commit;
  assign load_a = group_valid & group_ready;

  always_ff @(posedge clk) begin
    if (reset | flush)
      a_valid <= 1'b0;
    else if (load_a)
      a_valid <= 1'b1;
    else if (commit)
      a_valid <= 1'b0;
  end

  // A load while the register is full means its group commits at this edge, so the
  // new group has to be corrected by that group's write record (a_hit).
  ssu_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (load_a),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (a_gated_clk)
  );

  logic          [SLOTS-1:0][1:0]            a_hit;
  logic          [SLOTS-1:0]                 a_ingroup_extend;
  logic          [SLOTS-1:0][1:0]            a_outside_target;
  logic          [SLOTS-1:0][1:0]            a_outside_read;
  logic          [SLOTS-1:0][1:0][SLOTS-1:0] a_producer_root;
  logic          [SLOTS-1:0][SLOTS-1:0]      a_root;
  logic          [SLOTS-1:0]                 a_last_in_chain;
  logic          [SLOTS-1:0][1:0][SLOTS-1:0][1:0] a_same_register;
  strand_entry_t [SLOTS-1:0][1:0]            a_source_entries;
  logic          [SLOTS-1:0][1:0][SLOTS-1:0] a_ahead_hit;
  logic          [SLOTS-1:0][3:0]            a_root_size;
  logic                                      a_has_branch;
  logic          [5:0]                       a_branch_tag;

  logic [SLOTS-1:0][1:0] d_hit;

  always_comb begin
    for (int j = 0; j < SLOTS; j++)
      for (int a = 0; a < 2; a++)
        d_hit[j][a] = a_valid & (|d_ahead_hit[j][a]);
  end

  always_ff @(posedge a_gated_clk) begin
    a_hit <= d_hit;
    a_uops <= group_uops;
    a_ingroup_extend <= d_ingroup_extend;
    a_outside_target <= d_outside_target;
    a_outside_read <= d_outside_read;
    a_producer_root <= d_producer_root;
    a_root <= d_root;
    a_last_in_chain <= d_last_in_chain;
    a_last_writer <= d_last_writer;
    a_same_register <= d_same_register;
    a_source_entries <= d_source_entries;
    a_ahead_hit <= d_ahead_hit;
    a_root_size <= d_root_size;
    a_has_branch <= d_has_branch;
    a_branch_tag <= d_branch_tag;
  end

  // ---------------------------------------------------------------------------
  // Stage A: correction and outside targets

  logic [SLOTS-1:0][1:0]         target_select;
  logic [SLOTS-1:0]              outside_extend;
  logic [SLOTS-1:0][CHAIN_W-1:0] target_chain;
  logic [SLOTS-1:0]              leader;
  logic [SLOTS-1:0][CHAIN_W-1:0] record_chain;
  logic [SLOTS-1:0][1:0]         candidate;
  logic [CHAINS-1:0]             chain_free;
  logic [CHAINS-1:0]             chain_settled;
  logic [ARCH_REGS-1:0]          tail_clear;

  // Candidates are registered. A source is a candidate when it names an outside target
  // whose tail is still live, and its next value is worked out here for each way the
  // edge can go, so that stage A starts from a flop instead of the live bits. A source
  // loses its tail when its chain frees, or when the group committing at the load edge
  // extends its chain (a busy chain is never restarted). A load into a full register
  // means that its group commits, so a_valid stands in for the late commit there.
  // Between loads the value matters only while a_valid is set.
  logic [SLOTS-1:0][1:0][SLOTS-1:0] extended_by;

  always_comb begin
    for (int j = 0; j < SLOTS; j++)
      for (int a = 0; a < 2; a++)
        for (int k = 0; k < SLOTS; k++)
          extended_by[j][a][k] = outside_extend[k] & (d_source_entries[j][a].chain == target_chain[k]);
  end

  logic [SLOTS-1:0][1:0][CHAIN_W-1:0] source_chain;

  // cl_empty comes straight from the port and settles last. The early terms of each next value
  // are formed here, and the free test and the final select are a unit of their own
  // (ssu_candidate_next), which synthesis keeps apart, so that the port's late bits meet a
  // balanced select and a gate or two, instead of being folded deep into the table reads.
  logic [SLOTS-1:0][1:0][CHAIN_W-1:0] load_chain;
  logic [SLOTS-1:0][1:0]              commit_kept;
  logic [SLOTS-1:0][1:0]              commit_freeable;
  logic [SLOTS-1:0][1:0]              load_kept;
  logic [SLOTS-1:0][1:0]              candidate_next;

  always_comb begin
    for (int j = 0; j < SLOTS; j++)
      for (int a = 0; a < 2; a++) begin
        logic hit_live;
        hit_live = 1'b0;
        for (int p = 0; p < SLOTS; p++)
          hit_live |= d_ahead_hit[j][a][p] & a_last_in_chain[p];
        load_chain[j][a] = d_source_entries[j][a].chain;

        // New group behind a committing one, which is the record the hit reads. A hit's chain
        // is the committing group's, which does not free at this edge.
        commit_kept[j][a] = d_outside_target[j][a]
          & (d_hit[j][a] ? hit_live : d_source_live[j][a] & ~(|extended_by[j][a]));
        commit_freeable[j][a] = ~d_hit[j][a];

        // New group into an empty register
        load_kept[j][a] = d_outside_target[j][a] & d_source_live[j][a];
      end
  end

  ssu_candidate_next u_candidate_next (
    .cl_empty        (cl_empty),
    .settled         (chain_settled),
    .commit          (commit),
    .waiting         (a_valid),
    .load_chain      (load_chain),
    .hold_chain      (source_chain),
    .commit_kept     (commit_kept),
    .commit_freeable (commit_freeable),
    .load_kept       (load_kept),
    .candidate       (candidate),
    .candidate_next  (candidate_next)
  );

  always_ff @(posedge clk) begin
    candidate <= candidate_next;
  end

  always_comb begin
    for (int j = 0; j < SLOTS; j++)
      for (int a = 0; a < 2; a++) begin
        logic               hit;
        logic [CHAIN_W-1:0] hit_chain;
        hit = a_hit[j][a];
        hit_chain = '0;
        for (int p = 0; p < SLOTS; p++)
          hit_chain |= {CHAIN_W{a_ahead_hit[j][a][p]}} & record_chain[p];
        source_chain[j][a] = hit ? hit_chain : a_source_entries[j][a].chain;
      end
  end

  // Claims between outside targets. The tail of a chain is a single register, so two
  // slots aim at the same chain exactly when they name the same register. Both sources
  // of such a pair see the same entry and candidate bit, so the older slot's source 0 is
  // all the claim needs to look at.
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      logic [1:0] blocked;
      target_select[j][0] = candidate[j][0];
      target_select[j][1] = ~candidate[j][0] & candidate[j][1];
      target_chain[j] = candidate[j][0] ? source_chain[j][0] : source_chain[j][1];
      blocked = '0;
      for (int k = 0; k < j; k++)
        for (int a = 0; a < 2; a++)
          for (int b = 0; b < 2; b++)
            blocked[b] |= a_same_register[j][b][k][a] & ((a == 0) | ~candidate[k][0]);
      outside_extend[j] = candidate[j][0] ? ~blocked[0] : candidate[j][1] & ~blocked[1];
      leader[j] = a_uops[j].valid & ~a_ingroup_extend[j] & ~outside_extend[j];
    end
  end

  // ---------------------------------------------------------------------------
  // New-chain placement
  //
  // The load of a cluster is what the group's outside extensions send there, each with its
  // followers. A group waits only while it has more leaders than valid picks.

  logic [CLUSTERS-1:0][2:0]      extension_load;
  logic [SLOTS-1:0][PICKS-1:0]   take;
  logic [SLOTS-1:0][SLOTS-1:0]   rank_is;
  logic [PICKS-1:0][SLOTS-1:0]   taken_by;
  logic [PICKS-1:0]              pick_taken;
  logic                          picks_fit;

  // Clusters of the outside targets, one-hot. A hit takes its cluster from the write record,
  // which keeps the chain numbers off the way into the loads.
  logic [SLOTS-1:0][CLUSTERS-1:0]      record_cluster;
  logic [SLOTS-1:0][1:0][CLUSTERS-1:0] source_cluster;
  logic [SLOTS-1:0][CLUSTERS-1:0]      target_cluster;

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      for (int a = 0; a < 2; a++) begin
        logic [CLUSTERS-1:0] hit_cluster;
        hit_cluster = '0;
        for (int p = 0; p < SLOTS; p++)
          hit_cluster |= {CLUSTERS{a_ahead_hit[j][a][p]}} & record_cluster[p];
        source_cluster[j][a] = a_hit[j][a] ? hit_cluster
                                           : CLUSTERS'(1 << chain_cluster(a_source_entries[j][a].chain));
      end
      target_cluster[j] = candidate[j][0] ? source_cluster[j][0] : source_cluster[j][1];
    end
  end

  // Loads count the micro-ops whose root extends a chain of the cluster. Loads over 4 leave
  // no room, and the placement holds them at 4.
  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      logic [SLOTS-1:0] joins;
      logic [3:0]       count;
      for (int i = 0; i < SLOTS; i++) begin
        joins[i] = 1'b0;
        for (int k = 0; k <= i; k++)
          joins[i] |= a_root[i][k] & outside_extend[k] & target_cluster[k][c];
      end
      count = 4'($countones(joins));
      extension_load[c] = (count > 4'd4) ? 3'd4 : count[2:0];
    end
  end

  ssu_place u_place (
    .leader     (leader),
    .size       (a_root_size),
    .load       (extension_load),
    .pick_valid (pick_valid),
    .rank_is    (rank_is),
    .taken_by   (taken_by),
    .take       (take)
  );

  // A pick is taken when its event has a leader of that rank, which the ranks give early
  logic [SLOTS-1:0] rank_held;

  always_comb begin
    rank_held = '0;
    for (int j = 0; j < SLOTS; j++)
      rank_held |= rank_is[j];
    for (int k = 0; k < PICKS; k++)
      pick_taken[k] = |(taken_by[k] & rank_held);
    picks_fit = $countones(leader) <= $countones(pick_valid);
  end

  assign event_pick_wait = a_valid & ~picks_fit;

  logic steer_free;
  assign steer_free = ~steer_valid | steer_ready;
  assign commit = a_valid & picks_fit & steer_free;

  // ---------------------------------------------------------------------------
  // Stage A: chains, clusters and copies

  logic [SLOTS-1:0][CHAIN_W-1:0]  slot_chain;
  logic [SLOTS-1:0][CLUSTERS-1:0] slot_cluster;
  logic [SLOTS-1:0][1:0]          copy_needed;
  logic [SLOTS-1:0][1:0][1:0]     copy_from;

  // Each slot finds the pick of its root through the root's rank, which settles early, so
  // that the chain and cluster follow the event positions by one select each. The cluster of
  // each event is formed once, and every slot and in-group producer selects it by the rank of
  // its root, so that the copies do not wait for the slot clusters.
  logic [SLOTS-1:0][CLUSTERS-1:0]      event_cluster;
  logic [SLOTS-1:0][SLOTS-1:0]         root_rank;
  logic [SLOTS-1:0]                    root_extends;
  logic [SLOTS-1:0][CLUSTERS-1:0]      root_cluster;

  always_comb begin
    for (int r = 0; r < SLOTS; r++)
      for (int c = 0; c < CLUSTERS; c++)
        event_cluster[r][c] = taken_by[2 * c][r] | taken_by[2 * c + 1][r];
  end

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      logic [CHAIN_W-1:0]  root_chain;
      logic [PICKS-1:0]    slot_pick;
      root_rank[j] = '0;
      root_extends[j] = 1'b0;
      root_chain = '0;
      root_cluster[j] = '0;
      for (int k = 0; k <= j; k++) begin
        root_rank[j] |= {SLOTS{a_root[j][k]}} & rank_is[k];
        root_extends[j] |= a_root[j][k] & outside_extend[k];
        root_chain |= {CHAIN_W{a_root[j][k]}} & target_chain[k];
        root_cluster[j] |= {CLUSTERS{a_root[j][k]}} & target_cluster[k];
      end
      for (int k = 0; k < PICKS; k++)
        slot_pick[k] = |(root_rank[j] & taken_by[k]);
      slot_chain[j] = root_extends[j] ? root_chain : '0;
      for (int k = 0; k < PICKS; k++)
        slot_chain[j] |= {CHAIN_W{slot_pick[k]}} & pick_chain[k];
      slot_cluster[j] = root_extends[j] ? root_cluster[j] : '0;
      for (int r = 0; r < SLOTS; r++)
        slot_cluster[j] |= {CLUSTERS{root_rank[j][r]}} & event_cluster[r];
    end
    for (int j = 0; j < SLOTS; j++)
      for (int a = 0; a < 2; a++) begin
        logic [SLOTS-1:0]    producer_rank;
        logic [CLUSTERS-1:0] producer_cluster;
        logic [CLUSTERS-1:0] held;
        logic [CLUSTERS-1:0] from;
        producer_rank = '0;
        producer_cluster = '0;
        for (int k = 0; k < j; k++) begin
          producer_rank |= {SLOTS{a_producer_root[j][a][k]}} & rank_is[k];
          producer_cluster |= {CLUSTERS{a_producer_root[j][a][k] & outside_extend[k]}} & target_cluster[k];
        end
        for (int r = 0; r < SLOTS; r++)
          producer_cluster |= {CLUSTERS{producer_rank[r]}} & event_cluster[r];
        if (!a_outside_read[j][a])
          held = producer_cluster;
        else if (a_hit[j][a])
          held = source_cluster[j][a];
        else
          held = a_source_entries[j][a].held;
        from = a_outside_read[j][a] ? source_cluster[j][a] : producer_cluster;
        copy_needed[j][a] = (a_outside_read[j][a] | (|a_producer_root[j][a])) & ~(|(held & slot_cluster[j]));
        copy_from[j][a] = {from[3] | from[2], from[3] | from[1]};
      end
  end

  // ---------------------------------------------------------------------------
  // Stage W register: what the table write needs beyond the steer register, which holds the
  // committed group's micro-ops and chains for exactly this cycle

  logic                   w_valid;
  logic [SLOTS-1:0]       w_last_writer;
  logic [SLOTS-1:0]       w_last_in_chain;
  logic [SLOTS-1:0]       w_leader;
  logic [SLOTS-1:0][1:0]  w_extend_source;
  logic [SLOTS-1:0][1:0]  w_outside_read;
  logic [CHAINS-1:0]      w_busy_before;
  logic                   w_has_branch;
  logic [5:0]             w_branch_tag;
  logic                   record_gated_clk;

  // A group that commits at the edge of a recovery request is discarded, so it writes nothing
  always_ff @(posedge clk) begin
    if (reset | flush)
      w_valid <= 1'b0;
    else
      w_valid <= commit;
  end

  always_ff @(posedge record_gated_clk) begin
    w_last_writer <= a_last_writer;
    w_last_in_chain <= a_last_in_chain;
    w_leader <= leader;
    w_outside_read <= a_outside_read;
    w_busy_before <= busy_view;
    w_has_branch <= a_has_branch;
    w_branch_tag <= a_branch_tag;
    for (int j = 0; j < SLOTS; j++)
      for (int a = 0; a < 2; a++)
        w_extend_source[j][a] <= target_select[j][a] & outside_extend[j];
  end

  // ---------------------------------------------------------------------------
  // Table writes, shared by stage W and a replay (which never meet)
  //
  // Source k is slot k of the group in W or replay record k. Only the last writer of a
  // register and the last slot of a chain write, so every register and chain has at most one
  // source and the selects can simply be ORed.

  record_t [SLOTS-1:0] replay_records;
  logic    [2:0]       replay_slot;
  logic    [SLOTS-1:0] replay_apply;
  logic    [SLOTS-1:0] replay_last_writer;
  logic    [SLOTS-1:0] replay_last_of_chain;

  always_comb begin
    for (int i = 0; i < SLOTS; i++)
      replay_apply[i] = replay_records[i].valid & (3'(i) <= replay_slot);
    for (int i = 0; i < SLOTS; i++) begin
      replay_last_writer[i] = replay_apply[i] & replay_records[i].dest_valid;
      replay_last_of_chain[i] = replay_apply[i];
      for (int n = i + 1; n < SLOTS; n++) begin
        if (replay_apply[n] && replay_records[n].dest_valid && replay_records[n].dest == replay_records[i].dest)
          replay_last_writer[i] = 1'b0;
        if (replay_apply[n] && replay_records[n].chain == replay_records[i].chain)
          replay_last_of_chain[i] = 1'b0;
      end
    end
  end

  logic                          table_update;
  logic [SLOTS-1:0]              restart_valid;
  logic [SLOTS-1:0][CHAIN_W-1:0] restart_chain;
  logic [SLOTS-1:0]              touch_valid;

  assign table_update = w_valid | replay;

  // Chains that the replay marks busy, or that the group in W starts. The chains that a group
  // extends are busy already and are touched at its commit.
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      if (replay) begin
        touch_valid[k] = replay_last_of_chain[k];
        restart_valid[k] = replay_apply[k];
        restart_chain[k] = replay_records[k].chain;
      end else begin
        touch_valid[k] = w_valid & w_leader[k];
        restart_valid[k] = w_valid & w_leader[k];
        restart_chain[k] = steer_slots[k].chain;
      end
    end
  end

  // A restarted chain loses the tail bit of every register that still names it; a freed
  // chain keeps its last tail register marked until then. A register extended from
  // outside loses its tail bit too.
  logic          [ARCH_REGS-1:0]               strand_write;
  strand_entry_t [ARCH_REGS-1:0]               strand_write_entry;
  logic          [ARCH_REGS-1:0][CLUSTERS-1:0] held_add;

  for (genvar r = 0; r < ARCH_REGS; r++) begin : g_register
    logic [SLOTS-1:0]    write_select;
    logic [SLOTS-1:0]    replay_select;
    logic [CHAIN_W-1:0]  chain;
    logic                tail;
    logic                clear;
    logic [CLUSTERS-1:0] add;

    always_comb begin
      chain = '0;
      tail = 1'b0;
      clear = 1'b0;
      add = '0;
      for (int k = 0; k < SLOTS; k++) begin
        write_select[k] = w_valid & w_last_writer[k] & (steer_slots[k].uop.dest == 6'(r));
        replay_select[k] = replay_last_writer[k] & (replay_records[k].dest == 6'(r));
        clear |= restart_valid[k] & (strand[r].chain == restart_chain[k]);
        if (replay) begin
          chain |= {CHAIN_W{replay_select[k]}} & replay_records[k].chain;
          tail |= replay_select[k] & replay_last_of_chain[k];
        end else begin
          chain |= {CHAIN_W{write_select[k]}} & steer_slots[k].chain;
          tail |= write_select[k] & w_last_in_chain[k];
        end
      end
      for (int j = 0; j < SLOTS; j++)
        for (int a = 0; a < 2; a++) begin
          logic [5:0] source;
          source = (a == 0) ? steer_slots[j].uop.src0 : steer_slots[j].uop.src1;
          if (source == 6'(r)) begin
            clear |= ~replay & w_extend_source[j][a];
            add |= {CLUSTERS{~replay & w_outside_read[j][a]}} & CLUSTERS'(1 << chain_cluster(steer_slots[j].chain));
          end
        end
    end

    assign strand_write[r] = replay ? (|replay_select) : (|write_select);
    assign strand_write_entry[r] = {chain, tail, CLUSTERS'(1 << chain_cluster(chain))};
    assign tail_clear[r] = table_update & clear;
    assign held_add[r] = {CLUSTERS{table_update}} & add;
    assign strand_partial[r] = {strand[r].chain, strand[r].tail & ~tail_clear[r], strand[r].held | held_add[r]};
  end

  // The group in W as stage D sees it: its last writers of each register
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      written[k] = w_valid & w_last_writer[k];
      written_dest[k] = steer_slots[k].uop.dest;
      written_entries[k] = {steer_slots[k].chain, w_last_in_chain[k],
                            CLUSTERS'(1 << chain_cluster(steer_slots[k].chain))};
    end
  end

  // ---------------------------------------------------------------------------
  // Strand table

  strand_entry_t [ARCH_REGS-1:0] restore_strand;

  always_comb begin
    for (int r = 0; r < ARCH_REGS; r++)
      restore_strand[r] = restore_word[CKPT_STRAND_LSB + r * STRAND_ENTRY_W +: STRAND_ENTRY_W];
  end

  ssu_strand_table u_strand_table (
    .clk           (clk),
    .reset         (reset),
    .load          (restore_load),
    .load_entries  (restore_strand),
    .write         (strand_write),
    .write_entries (strand_write_entry),
    .tail_clear    (tail_clear),
    .held_add      (held_add),
    .entries       (strand),
    .next_entries  (strand_view)
  );

  // Slot records of the restored checkpoint, held for the replay
  logic replay_gated_clk;

  ssu_clock_gate u_replay_gate (
    .clk         (clk),
    .enable      (restore_load),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (replay_gated_clk)
  );

  always_ff @(posedge replay_gated_clk) begin
    replay_slot <= restore_slot;
    for (int i = 0; i < SLOTS; i++)
      replay_records[i] <= restore_word[CKPT_RECORD_LSB + i * RECORD_W +: RECORD_W];
  end

  // ---------------------------------------------------------------------------
  // Chain table, free list and send hold-off

  logic [CHAINS-1:0]      steer_chains;
  logic [CHAINS-1:0]      holdoff_done;
  logic [CHAINS-1:0]      chain_touch;
  logic [CHAINS-1:0]      restart_touch;
  logic [CHAINS-1:0]      extend_touch;
  logic [CHAINS-1:0][2:0] holdoff_count;

  assign chain_free = busy & ~inflight_chains & ~steer_chains & cl_empty & holdoff_done;

  for (genvar x = 0; x < CHAINS; x++) begin : g_chain
    chain_entry_t restored;
    logic [SLOTS-1:0] select;
    logic [SLOTS-1:0] extend_select;

    assign restored = restore_word[CKPT_CHAIN_LSB + x * CHAIN_ENTRY_W +: CHAIN_ENTRY_W];
    assign holdoff_done[x] = (holdoff_count[x] == 3'd0);

    always_comb begin
      for (int k = 0; k < SLOTS; k++) begin
        select[k] = touch_valid[k] & (restart_chain[k] == CHAIN_W'(x));
        extend_select[k] = outside_extend[k] & (target_chain[k] == CHAIN_W'(x));
      end
    end

    assign restart_touch[x] = table_update & (|select);
    assign extend_touch[x] = commit & (|extend_select);
    assign chain_touch[x] = restart_touch[x] | extend_touch[x];

    // The extension wins over a free at the same edge
    always_ff @(posedge clk) begin
      if (reset)
        busy[x] <= 1'b0;
      else if (restore_load)
        busy[x] <= restored.busy;
      else if (chain_touch[x])
        busy[x] <= 1'b1;
      else if (chain_free[x])
        busy[x] <= 1'b0;
    end
  end

  // Stage D reads the chains that the write of this cycle starts as busy already
  assign busy_view = busy | restart_touch;

  // Free test without the queue's empty bit, for the candidates
  assign chain_settled = busy & ~inflight_chains & ~steer_chains & holdoff_done;

  // Hold-off counters; a setting of 0 acts as 1
  logic       holdoff_gated_clk;
  logic [2:0] holdoff_load;

  assign holdoff_load = (holdoff == 3'd0) ? 3'd1 : holdoff;

  // The gate opens for every chain in flight, a superset of the chains sent
  // this cycle. The sent vector is cut by the recovery request straight from
  // its port, too late for the gate's enable.
  ssu_clock_gate u_holdoff_gate (
    .clk         (clk),
    .enable      ((|inflight_chains) | ~(&holdoff_done)),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (holdoff_gated_clk)
  );

  always_ff @(posedge holdoff_gated_clk) begin
    for (int x = 0; x < CHAINS; x++) begin
      if (reset)
        holdoff_count[x] <= '0;
      else if (sent_chains[x])
        holdoff_count[x] <= holdoff_load;
      else if (!holdoff_done[x])
        holdoff_count[x] <= holdoff_count[x] - 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Picks: a pick stays until a leader takes it, and an empty or taken pick is refilled
  // with the lowest free queue of its cluster that is not picked already. Chains that the
  // table write of this cycle starts are kept out as well.

  logic [CHAINS-1:0] pick_exclude;

  always_comb begin
    pick_exclude = busy_view;
    for (int k = 0; k < PICKS; k++)
      if (pick_valid[k])
        pick_exclude[pick_chain[k]] = 1'b1;
  end

  logic [PICKS-1:0]              refill_found;
  logic [PICKS-1:0][QUEUE_W-1:0] refill_queue;

  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      logic [CHAINS_PER_CLUSTER-1:0] open;
      open = ~pick_exclude[c * CHAINS_PER_CLUSTER +: CHAINS_PER_CLUSTER];
      for (int n = 0; n < PICKS_PER_CLUSTER; n++) begin
        logic [CHAINS_PER_CLUSTER-1:0] lowest;
        logic                          seen;
        seen = 1'b0;
        for (int q = 0; q < CHAINS_PER_CLUSTER; q++) begin
          lowest[q] = open[q] & ~seen;
          seen |= open[q];
        end
        refill_found[c * PICKS_PER_CLUSTER + n] = |open;
        refill_queue[c * PICKS_PER_CLUSTER + n] = '0;
        for (int q = 0; q < CHAINS_PER_CLUSTER; q++)
          refill_queue[c * PICKS_PER_CLUSTER + n] |= {QUEUE_W{lowest[q]}} & QUEUE_W'(q);
        open &= ~lowest;
      end
    end
  end

  logic [PICKS-1:0] pick_keep;

  assign pick_keep = pick_valid & ~({PICKS{commit}} & pick_taken);

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLUSTERS; c++) begin
      logic first_kept;
      first_kept = pick_keep[c * PICKS_PER_CLUSTER];
      if (reset | flush | recovering | restore_load) begin
        pick_valid[c * PICKS_PER_CLUSTER] <= 1'b0;
        pick_valid[c * PICKS_PER_CLUSTER + 1] <= 1'b0;
      end else begin
        pick_valid[c * PICKS_PER_CLUSTER] <= first_kept | refill_found[c * PICKS_PER_CLUSTER];
        pick_valid[c * PICKS_PER_CLUSTER + 1] <= pick_keep[c * PICKS_PER_CLUSTER + 1]
          | (first_kept ? refill_found[c * PICKS_PER_CLUSTER] : refill_found[c * PICKS_PER_CLUSTER + 1]);
      end
      if (!first_kept)
        pick_queue[c * PICKS_PER_CLUSTER] <= refill_queue[c * PICKS_PER_CLUSTER];
      if (!pick_keep[c * PICKS_PER_CLUSTER + 1])
        pick_queue[c * PICKS_PER_CLUSTER + 1] <= first_kept ? refill_queue[c * PICKS_PER_CLUSTER]
                                                            : refill_queue[c * PICKS_PER_CLUSTER + 1];
    end
  end

  // ---------------------------------------------------------------------------
  // Write record for the next group's correction

  ssu_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (commit),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (record_gated_clk)
  );

  always_ff @(posedge record_gated_clk) begin
    record_chain <= slot_chain;
    record_cluster <= slot_cluster;
  end

  // ---------------------------------------------------------------------------
  // Steer register

  logic steer_gated_clk;

  always_ff @(posedge clk) begin
    if (reset | flush)
      steer_valid <= 1'b0;
    else if (commit)
      steer_valid <= 1'b1;
    else if (steer_ready)
      steer_valid <= 1'b0;
  end

  ssu_clock_gate u_steer_gate (
    .clk         (clk),
    .enable      (commit),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (steer_gated_clk)
  );

  always_ff @(posedge steer_gated_clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      steer_slots[j].uop <= a_uops[j];
      steer_slots[j].chain <= slot_chain[j];
      steer_slots[j].copy_valid <= copy_needed[j];
      steer_slots[j].copy0_from <= copy_from[j][0];
      steer_slots[j].copy1_from <= copy_from[j][1];
    end
  end

  always_comb begin
    steer_chains = '0;
    for (int j = 0; j < SLOTS; j++)
      steer_chains |= {CHAINS{steer_valid & steer_slots[j].uop.valid}} & (CHAINS'(1) << steer_slots[j].chain);
  end

  // ---------------------------------------------------------------------------
  // Checkpoint

  // Formed in stage W, where the strand table still holds the state before the group. The
  // chain table has taken the frees of the commit edge by then, so its state before the group
  // was kept at that edge.
  assign ckpt_write = w_valid & w_has_branch;
  assign ckpt_tag = w_branch_tag;

  always_comb begin
    ckpt_word = '0;
    for (int r = 0; r < ARCH_REGS; r++)
      ckpt_word[CKPT_STRAND_LSB + r * STRAND_ENTRY_W +: STRAND_ENTRY_W] = strand[r];
    for (int x = 0; x < CHAINS; x++)
      ckpt_word[CKPT_CHAIN_LSB + x * CHAIN_ENTRY_W +: CHAIN_ENTRY_W] = w_busy_before[x];
    for (int j = 0; j < SLOTS; j++)
      ckpt_word[CKPT_RECORD_LSB + j * RECORD_W +: RECORD_W] =
        {steer_slots[j].uop.valid, steer_slots[j].uop.dest_valid, w_leader[j], steer_slots[j].uop.dest,
         steer_slots[j].chain};
  end

endmodule
