// Reference model for the ssu testbench: steering state, clusters and scoreboard
package ssu_model;
  import ssu_pkg::*;

  localparam int NEVER = 32'h3fff_ffff;
  localparam int MAX_STATES = 256;

  // A cluster may keep flushed entries in its queues through R9, so they leave this many
  // cycles after the request at the latest
  localparam int FLUSH_LIMIT = 9;

  // Error reporting
  int error_count = 0;
  bit trace = 0;
  longint now = 0;

  // Groups that reach the ports at another edge than the specification's. They stay out of the
  // error budget, so that the steering errors that follow a late commit cannot end the run before
  // its own end checks. The run still fails at its end if any group missed its edge.
  longint late_groups = 0;
  longint early_groups = 0;
  int timing_lines = 0;

  function automatic void timing_figures();
    $display("FIGURE late_groups %0d", late_groups);
    $display("FIGURE early_groups %0d", early_groups);
  endfunction

  function automatic void timing_miss(bit late, string message);
    if (late)
      late_groups++;
    else
      early_groups++;
    timing_lines++;

    // Only the first misses are printed
    if (timing_lines <= 40)
      $display("timing: [%0d] %s", now, message);
    else if (timing_lines == 41)
      $display("timing: [%0d] further misses are counted only", now);
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("[%0d] ERROR %s", now, message);
    if (error_count == 20) begin
      timing_figures();
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  // Steering state as the unit sees it between groups
  typedef struct packed {
    logic [ARCH_REGS-1:0][CHAIN_W-1:0]  chain;
    logic [ARCH_REGS-1:0][CLUSTERS-1:0] held;
    logic [ARCH_REGS-1:0][CLUSTERS-1:0] loose;
    logic [CHAINS-1:0]                  tail_valid;
    logic [CHAINS-1:0][5:0]             tail_register;
  } steer_state_t;

  // One way the unit could have seen the busy bits of doubtful chains
  typedef struct packed {
    logic [CHAINS-1:0] known;
    logic [CHAINS-1:0] busy;
    logic [CHAINS-1:0] chain_claims;
    logic [SLOTS-1:0]  slot_claims;
  } view_t;

  function automatic steer_state_t reset_state();
    steer_state_t state;
    state = '0;
    for (int r = 0; r < ARCH_REGS; r++)
      state.held[r] = '1;
    return state;
  endfunction

  function automatic int chain_of(int cluster, int queue);
    return cluster * (1 << QUEUE_W) + queue;
  endfunction

  function automatic int cluster_of(int chain);
    return chain >> QUEUE_W;
  endfunction

  function automatic int flat_chain(int chain);
    return cluster_of(chain) * CHAINS_PER_CLUSTER + (chain & ((1 << QUEUE_W) - 1));
  endfunction

  function automatic bit is_tail(steer_state_t state, int register);
    int chain;
    chain = int'(state.chain[register]);
    return state.tail_valid[flat_chain(chain)] && state.tail_register[flat_chain(chain)] == 6'(register);
  endfunction

  // Join a chain: shared by normal delivery and replay
  function automatic void join_chain(ref steer_state_t state, input uop_t uop, input int chain);
    int flat;
    flat = flat_chain(chain);
    state.tail_valid[flat] = uop.dest_valid;
    state.tail_register[flat] = uop.dest;
    if (uop.dest_valid) begin
      state.chain[uop.dest] = CHAIN_W'(chain);
      state.held[uop.dest] = CLUSTERS'(1) << cluster_of(chain);
      state.loose[uop.dest] = '0;
    end
  endfunction

  // Group as rename offered it and as it came out
  class group_record;
    int id;
    uop_t uops[SLOTS];
    longint accept_step;
    longint first_step;
    longint last_step;
    bit has_branch;
    int tag;
    int chains[SLOTS];
    bit delivered[SLOTS];
    bit started;
    bit split;
    steer_state_t prior;
    view_t views[$];
    logic [CHAINS-1:0] used;
    logic [CHAINS-1:0] free_at_start;
    logic [CHAINS-1:0] surely_busy;
    logic [CHAINS-1:0] surely_free;
    int previous;

    // Edges through the front of the pipeline: into the input register, into stage A, the
    // commit and the edge at which stage P takes the group from the steer register
    longint main_edge;
    longint a_load;
    longint commit;
    longint take;
    bit timed;
    int ahead;
    int leaders;
    int picks;
    bit placed;

    // Chains whose busy bit the model cannot know after a recovery, in the cycle before the
    // commit (tail test) and in the cycle before that (picks)
    logic [CHAINS-1:0] lead_doubt;
    logic [CHAINS-1:0] pick_doubt;
    int new_in_cluster[CLUSTERS];
    logic [ARCH_REGS-1:0][CLUSTERS-1:0] copied;
    logic [ARCH_REGS-1:0][CLUSTERS-1:0] lag;

    function int valid_count();
      int count = 0;
      foreach (uops[s])
        if (uops[s].valid)
          count++;
      return count;
    endfunction
  endclass

  // Micro-op or copy entry held by a cluster; a flushed one waits for its drop cycle
  typedef struct {
    int group;
    int slot;
    int queue;
    longint ready;
    longint drop;
  } entry_t;

  // Cluster: one FIFO per queue over a shared entry pool
  class cluster_model;
    int index;
    int issue_delay = 0;
    int issue_width = 7;
    bit frozen = 0;
    logic [CHAINS_PER_CLUSTER-1:0] parked = '0;
    entry_t queues[CHAINS_PER_CLUSTER][$];
    entry_t copies[$];
    int uop_backlog = 0;
    int copy_backlog = 0;
    longint uops_taken = 0;
    longint uops_returned = 0;
    longint copies_taken = 0;
    longint copies_returned = 0;
    int round_robin = 0;

    // Cycles that flushed entries stay in the queues; 0 drops them at the request
    int flush_hold = 0;
    longint flush_step = -100;
    longint drops_until = -100;

    function new(int index);
      this.index = index;
    endfunction

    function void reset();
      foreach (queues[q])
        queues[q].delete();
      copies.delete();
      uop_backlog = 0;
      copy_backlog = 0;
      uops_taken = 0;
      uops_returned = 0;
      copies_taken = 0;
      copies_returned = 0;
      flush_step = -100;
      drops_until = -100;
    endfunction

    function int uops_outstanding();
      return int'(uops_taken - uops_returned);
    endfunction

    function int copies_outstanding();
      return int'(copies_taken - copies_returned);
    endfunction

    function int flushed_entries(int queue);
      int count = 0;
      foreach (queues[queue][n])
        if (queues[queue][n].drop != NEVER)
          count++;
      return count;
    endfunction

    function int live_entries(int queue);
      return queues[queue].size() - flushed_entries(queue);
    endfunction

    // A micro-op sent after a recovery must not queue up behind a flushed one
    function void take_uop(int group, int slot, int queue, longint step, longint drop);
      entry_t entry;
      if (drop == NEVER && flushed_entries(queue) > 0)
        fail($sformatf("clusters: group %0d slot %0d, on the ports in R%0d of the recovery, reached cluster %0d queue %0d behind %0d flushed micro-ops",
                       group, slot, step - flush_step, index, queue, flushed_entries(queue)));
      entry.group = group;
      entry.slot = slot;
      entry.queue = queue;
      entry.ready = step + issue_delay;
      entry.drop = drop;
      queues[queue].push_back(entry);
    endfunction

    function void take_copy(int group, int slot, longint step, longint drop);
      entry_t entry;
      entry.group = group;
      entry.slot = slot;
      entry.queue = 0;
      entry.ready = step + issue_delay;
      entry.drop = drop;
      copies.push_back(entry);
    endfunction

    // Flushed entries leave at their drop cycle and give their credits back
    function void drop_flushed(longint step);
      foreach (queues[q]) begin
        entry_t kept[$];
        foreach (queues[q][n])
          if (queues[q][n].drop <= step)
            uop_backlog++;
          else
            kept.push_back(queues[q][n]);
        queues[q] = kept;
      end
      begin
        entry_t kept[$];
        foreach (copies[n])
          if (copies[n].drop <= step)
            copy_backlog++;
          else
            kept.push_back(copies[n]);
        copies = kept;
      end
    endfunction

    function logic [CHAINS_PER_CLUSTER-1:0] empty_bits();
      logic [CHAINS_PER_CLUSTER-1:0] bits;
      foreach (queues[q])
        bits[q] = queues[q].size() == 0;
      return bits;
    endfunction

    // Issue for this cycle and return the credit counts to drive
    function void issue(longint step, output int uop_credits, output int copy_credits);
      int budget;
      int issued;
      bit progress;

      if (step <= drops_until)
        drop_flushed(step);
      uop_credits = (uop_backlog > 7) ? 7 : uop_backlog;
      uop_backlog -= uop_credits;
      copy_credits = (copy_backlog > 3) ? 3 : copy_backlog;
      copy_backlog -= copy_credits;

      if (!frozen) begin
        budget = 7 - uop_credits;
        if (budget > issue_width)
          budget = issue_width;
        issued = 0;
        do begin
          progress = 0;
          for (int n = 0; n < CHAINS_PER_CLUSTER && issued < budget; n++) begin
            int q;
            q = (round_robin + n) % CHAINS_PER_CLUSTER;
            if (!parked[q] && queues[q].size() > 0 && queues[q][0].ready <= step && queues[q][0].drop == NEVER) begin
              void'(queues[q].pop_front());
              issued++;
              progress = 1;
            end
          end
        end while (progress && issued < budget);
        round_robin = (round_robin + 1) % CHAINS_PER_CLUSTER;
        uop_credits += issued;

        while (copy_credits < 3 && copies.size() > 0 && copies[0].ready <= step && copies[0].drop == NEVER) begin
          void'(copies.pop_front());
          copy_credits++;
        end
      end

      uops_returned += uop_credits;
      copies_returned += copy_credits;
    endfunction

    // Recovery: drop what is younger than the branch and give its credits back, at once or
    // after flush_hold cycles
    function void flush(int group, int slot, longint step);
      flush_step = step;
      if (step + flush_hold > drops_until)
        drops_until = step + flush_hold;
      foreach (queues[q]) begin
        entry_t kept[$];
        foreach (queues[q][n]) begin
          if (queues[q][n].group > group || (queues[q][n].group == group && queues[q][n].slot > slot)) begin
            if (flush_hold == 0)
              uop_backlog++;
            else begin
              if (queues[q][n].drop == NEVER)
                queues[q][n].drop = step + flush_hold;
              kept.push_back(queues[q][n]);
            end
          end else
            kept.push_back(queues[q][n]);
        end
        queues[q] = kept;
      end
      begin
        entry_t kept[$];
        foreach (copies[n]) begin
          if (copies[n].group > group || (copies[n].group == group && copies[n].slot > slot)) begin
            if (flush_hold == 0)
              copy_backlog++;
            else begin
              if (copies[n].drop == NEVER)
                copies[n].drop = step + flush_hold;
              kept.push_back(copies[n]);
            end
          end else
            kept.push_back(copies[n]);
        end
        copies = kept;
      end
    endfunction
  endclass

  // Lane contents of one cycle
  typedef struct {
    int lane;
    int cluster;
    int queue;
    uop_t uop;
  } uop_lane_t;

  typedef struct {
    int lane;
    int cluster;
    copy_t copy;
    bit used;
    int group;
    int slot;
  } copy_lane_t;

  // Expected micro-op in program order
  typedef struct {
    int group;
    int slot;
  } expected_t;

  // Port contents on their way into a cluster
  typedef struct {
    int cluster;
    int group;
    int slot;
    int queue;
    bit is_copy;
    longint drop;
  } arrival_t;

  // A stretch of cycles in which a chain is busy, from the commit that starts it to its free edge
  typedef struct {
    longint from;
    longint to;
  } span_t;

  typedef int cluster_counts_t[CLUSTERS];

  // Scoreboard: order, lanes, steering rule, copies and recovery
  class scoreboard;
    steer_state_t state;
    group_record groups[int];
    expected_t expected[$];
    cluster_model clusters[CLUSTERS];
    arrival_t arrivals[$];
    int holdoff = HOLDOFF_RESET;
    longint last_disturbance = -100;
    bit quiet = 0;
    int max_latency = -1;

    // Per chain: last delivery and first cycle after it that the unit may have freed it
    longint last_delivery[CHAINS];
    longint free_from[CHAINS];

    // Per chain: first cycle whose cl_empty may free it, the edge it frees at, and whether a
    // recovery has left its busy bit unknown
    longint holdoff_end[CHAINS];
    longint free_edge[CHAINS];
    bit restored[CHAINS];
    longint restore_floor = -100;

    // Busy history of every chain, for the picks a waiting group could see
    span_t busy_spans[CHAINS][$];

    // Front of the pipeline, timed up to the last group worked out
    bit front_valid = 0;
    int front_id = -1;
    int timed_last = -1;

    // Credit counters as the unit holds them, and the room stage P saw in each cycle
    int uop_credit[CLUSTERS];
    int copy_credit[CLUSTERS];
    int uop_returned[CLUSTERS];
    int copy_returned[CLUSTERS];
    cluster_counts_t uop_room[longint];
    cluster_counts_t copy_room[longint];

    longint waits_seen = 0;

    // Figures and coverage
    longint uops_delivered = 0;
    longint copies_delivered = 0;
    longint split_cycles = 0;
    longint groups_completed = 0;
    longint branch_groups_delivered = 0;
    longint new_chains = 0;
    longint extensions = 0;
    longint maybe_free_seen = 0;
    longint claimed_new = 0;
    longint leaders_placed = 0;
    longint leaders_crowded = 0;
    longint placements_unknown = 0;
    longint rests_checked = 0;
    longint copies_needed = 0;
    longint copies_extra = 0;
    int max_states = 0;

    // Part of a cut group on the ports: its edge and the lanes and copy lanes it used
    int cut_group = -1;
    longint cut_step;
    cluster_counts_t cut_uops;
    cluster_counts_t cut_copies;

    // Held bits that the group before adds, which the next group's table read misses
    logic [ARCH_REGS-1:0][CLUSTERS-1:0] last_adds;
    int last_adds_group = -1;
    int last_accepted = -1;

    function new();
      foreach (clusters[k])
        clusters[k] = new(k);
      reset();
    endfunction

    function void reset();
      state = reset_state();
      groups.delete();
      expected.delete();
      arrivals.delete();
      foreach (clusters[k])
        clusters[k].reset();
      foreach (last_delivery[c]) begin
        last_delivery[c] = -100;
        free_from[c] = -100;
        holdoff_end[c] = -100;
        free_edge[c] = -100;
        restored[c] = 0;
      end
      restore_floor = -100;
      foreach (busy_spans[c])
        busy_spans[c].delete();
      front_valid = 0;
      front_id = -1;
      timed_last = -1;
      foreach (uop_credit[k]) begin
        uop_credit[k] = UOP_CREDITS;
        copy_credit[k] = COPY_CREDITS;
        uop_returned[k] = 0;
        copy_returned[k] = 0;
      end
      uop_room.delete();
      copy_room.delete();
      cut_group = -1;
      holdoff = HOLDOFF_RESET;
      last_adds = '0;
      last_adds_group = -1;
      last_accepted = -1;
    endfunction

    function void set_holdoff(int value);
      holdoff = value;
    endfunction

    function void add_group(group_record group);
      group.previous = last_accepted;
      last_accepted = group.id;
      groups[group.id] = group;
      foreach (group.uops[s])
        if (group.uops[s].valid) begin
          expected_t item;
          item.group = group.id;
          item.slot = s;
          expected.push_back(item);
        end
    endfunction

    function bit pending(int group_id);
      foreach (expected[n])
        if (expected[n].group == group_id)
          return 1;
      return 0;
    endfunction

    // Called once a cycle with the cl_empty bits the clusters drive in it
    function void track_free(longint step, logic [CHAINS-1:0] empty);
      int window;
      window = (holdoff < 2 ? 1 : holdoff) - 1;
      if (window < 1)
        window = 1;
      for (int k = 0; k < CLUSTERS; k++)
        for (int q = 0; q < CHAINS_PER_CLUSTER; q++) begin
          int c;
          bit seen_empty;
          c = chain_of(k, q);

          // Where the bench delays the flush, a chain whose queue holds only flushed entries was
          // free in the checkpoint, so the restore has freed it without waiting for the drop
          seen_empty = empty[k * CHAINS_PER_CLUSTER + q] ||
                       (restored[flat_chain(c)] && clusters[k].flushed_entries(q) > 0 && clusters[k].live_entries(q) == 0);
          if (free_from[flat_chain(c)] == NEVER && empty[k * CHAINS_PER_CLUSTER + q] &&
              step >= last_delivery[flat_chain(c)] + window)
            free_from[flat_chain(c)] = step;
          if (seen_empty && (!restored[flat_chain(c)] || step + 1 >= restore_floor)) begin
            if (free_edge[flat_chain(c)] == NEVER && step >= holdoff_end[flat_chain(c)]) begin
              free_edge[flat_chain(c)] = step + 1;
              if (busy_spans[flat_chain(c)].size() > 0 && busy_spans[flat_chain(c)][$].to == NEVER)
                busy_spans[flat_chain(c)][$].to = step + 1;
            end
          end
        end
    endfunction

    // Busy state of every chain at the tail test, which reads the busy bits in the cycle
    // before the commit edge. A chain that frees at the commit edge itself is still busy.
    // Only a restored chain is left in doubt.
    function void classify_chains(group_record group);
      foreach (free_edge[f]) begin
        group.surely_free[f] = free_edge[f] != NEVER && free_edge[f] < group.commit;
        group.surely_busy[f] = !restored[f] && (free_edge[f] == NEVER || free_edge[f] >= group.commit);
      end
    endfunction

    function bit may_be_free(int chain, longint group_step);
      return free_from[flat_chain(chain)] != NEVER && free_from[flat_chain(chain)] <= group_step - 3;
    endfunction

    // A new chain comes from a pick, which is made at the edge after the free and can be
    // taken by a commit one edge later
    function bit free_for_pick(int chain, group_record group);
      int f;
      f = flat_chain(chain);
      if (restored[f])
        return may_be_free(chain, group.first_step);
      return free_edge[f] != NEVER && free_edge[f] <= group.commit - 2;
    endfunction

    // Busy history: a commit on a chain either carries on its busy stretch (a free recorded
    // at or after the commit never happened, since the chain was extended or in flight) or
    // starts a new one
    function void note_busy(int f, longint commit);
      if (busy_spans[f].size() > 0 && (busy_spans[f][$].to == NEVER || busy_spans[f][$].to >= commit))
        busy_spans[f][$].to = NEVER;
      else begin
        span_t span;
        span.from = commit;
        span.to = NEVER;
        busy_spans[f].push_back(span);
        if (busy_spans[f].size() > 8)
          void'(busy_spans[f].pop_front());
      end
    endfunction

    function bit busy_in(int f, longint cycle);
      foreach (busy_spans[f][n])
        if (busy_spans[f][n].from <= cycle && cycle < busy_spans[f][n].to)
          return 1;
      return 0;
    endfunction

    // Valid picks of a cluster in cycle t: the edge that starts it refills the cluster to two
    // from the chains that were not busy in the cycle before, less those that the group ahead
    // takes at that edge
    function int cluster_picks(int cluster, longint t, int ahead, logic [CHAINS-1:0] doubt, bit count_doubt);
      int open;
      open = 0;
      for (int q = 0; q < CHAINS_PER_CLUSTER; q++) begin
        int f;
        f = cluster * CHAINS_PER_CLUSTER + q;
        if (doubt[f] ? count_doubt : !busy_in(f, t - 1))
          open++;
      end
      if (ahead >= 0 && groups.exists(ahead) && groups[ahead].commit == t)
        open -= groups[ahead].new_in_cluster[cluster];
      return open < 0 ? 0 : open > PICKS_PER_CLUSTER ? PICKS_PER_CLUSTER : open;
    endfunction

    function int picks_in(longint t);
      int total;
      total = 0;
      for (int k = 0; k < CLUSTERS; k++)
        total += cluster_picks(k, t, front_valid ? front_id : -1, '0, 0);
      return total;
    endfunction

    // Slots of a group that start a new chain when its tail test reads the busy bits of cycle t
    function int leaders_in(group_record group, longint t);
      bit slot_claimed[SLOTS];
      logic [CHAINS-1:0] chain_claimed;
      int count;
      count = 0;
      chain_claimed = '0;
      foreach (slot_claimed[s])
        slot_claimed[s] = 0;
      foreach (group.uops[j]) begin
        uop_t uop;
        int in_group;
        int target;
        uop = group.uops[j];
        if (!uop.valid)
          continue;
        in_group = -1;
        if (uop.src0_valid)
          in_group = producer(group, j, uop.src0);
        if (in_group < 0 && uop.src1_valid)
          in_group = producer(group, j, uop.src1);
        if (in_group >= 0) begin
          if (slot_claimed[in_group])
            count++;
          slot_claimed[in_group] = 1;
          continue;
        end
        target = -1;
        if (uop.src0_valid && is_tail(group.prior, uop.src0) && chain_busy_in(int'(group.prior.chain[uop.src0]), t))
          target = int'(group.prior.chain[uop.src0]);
        else if (uop.src1_valid && is_tail(group.prior, uop.src1) && chain_busy_in(int'(group.prior.chain[uop.src1]), t))
          target = int'(group.prior.chain[uop.src1]);
        if (target < 0 || chain_claimed[flat_chain(target)])
          count++;
        else
          chain_claimed[flat_chain(target)] = 1'b1;
      end
      return count;
    endfunction

    // Busy bit of a tail's chain in cycle t; a restored chain not yet seen to free counts as busy
    function bit chain_busy_in(int chain, longint t);
      int f;
      f = flat_chain(chain);
      return free_edge[f] == NEVER || free_edge[f] > t;
    endfunction

    // Edges of a group through the front of the pipeline. It enters the input register at its
    // accept edge or when the group ahead moves on, and stage A a cycle later or when the group
    // ahead commits. It commits at the first edge at which it has a pick for every new chain,
    // both judged in the cycle that the edge ends, and the steer register is free. A chain that
    // frees at edge f is a pick from f+1, so a group waiting for it commits at f+2 and is on the
    // ports at f+4. Stage P takes it once the cut buffer has sent the group ahead.
    function void time_group(group_record group, longint step);
      longint steer_free;
      longint ahead_last;
      group_record ahead;

      group.main_edge = group.accept_step + 1;
      group.a_load = group.main_edge + 1;
      steer_free = -100;
      ahead_last = -100;
      group.ahead = -1;
      if (front_valid && groups.exists(front_id)) begin
        group.ahead = front_id;
        ahead = groups[front_id];
        if (ahead.a_load > group.main_edge)
          group.main_edge = ahead.a_load;
        group.a_load = group.main_edge + 1;
        if (ahead.commit > group.a_load)
          group.a_load = ahead.commit;
        steer_free = ahead.take;
        ahead_last = ahead.last_step;
      end

      group.commit = NEVER;
      for (longint t = group.a_load; t + 1 <= step - 2; t++) begin
        bit fit;
        group.leaders = leaders_in(group, t);
        group.picks = picks_in(t);
        fit = group.leaders <= group.picks;
        if (fit && t + 1 >= steer_free) begin
          group.commit = t + 1;
          break;
        end
        if (!fit)
          waits_seen++;
      end
      group.take = group.commit + 1 > ahead_last ? group.commit + 1 : ahead_last;
      group.timed = 1;
      front_valid = 1;
      front_id = group.id;
      timed_last = group.id;
    endfunction

    // Groups with no valid slot pass through unseen, but they take their turn in stage A and P
    function void time_front(group_record group, longint step);
      int skipped[$];
      for (int id = group.id - 1; id > timed_last && id >= group.id - 64; id--)
        if (groups.exists(id) && groups[id].valid_count() == 0 && !groups[id].timed)
          skipped.push_front(id);
      foreach (skipped[n]) begin
        time_group(groups[skipped[n]], step);
        groups[skipped[n]].last_step = groups[skipped[n]].take + 1;
      end
      time_group(group, step);
    endfunction

    // Credit counters after edge `step` and the room that stage P saw in the cycle before. The
    // room counts the returns of that cycle, which can pay for the load at the edge after it.
    function void count_credits(longint step, uop_lane_t uop_lanes[$], copy_lane_t copy_lanes[$]);
      cluster_counts_t uops_out;
      cluster_counts_t copies_out;
      cluster_counts_t uop_left;
      cluster_counts_t copy_left;
      foreach (uops_out[k]) begin
        uops_out[k] = 0;
        copies_out[k] = 0;
      end
      foreach (uop_lanes[n])
        uops_out[uop_lanes[n].cluster]++;
      foreach (copy_lanes[n])
        copies_out[copy_lanes[n].cluster]++;
      foreach (uop_left[k]) begin
        uop_left[k] = uop_credit[k] - uops_out[k] + uop_returned[k];
        copy_left[k] = copy_credit[k] - copies_out[k] + copy_returned[k];
        uop_credit[k] = uop_left[k] > UOP_CREDITS ? UOP_CREDITS : uop_left[k];
        copy_credit[k] = copy_left[k] > COPY_CREDITS ? COPY_CREDITS : copy_left[k];
        uop_left[k] = uop_credit[k] > UOPS_PER_CLUSTER ? UOPS_PER_CLUSTER : uop_credit[k];
        copy_left[k] = copy_credit[k] > COPIES_PER_CLUSTER ? COPIES_PER_CLUSTER : copy_credit[k];
      end
      uop_room[step - 1] = uop_left;
      copy_room[step - 1] = copy_left;
      if (uop_room.exists(step - 200))
        uop_room.delete(step - 200);
      if (copy_room.exists(step - 200))
        copy_room.delete(step - 200);
    endfunction

    function void note_returns(int uops[CLUSTERS], int copies[CLUSTERS]);
      foreach (uops[k]) begin
        uop_returned[k] = uops[k];
        copy_returned[k] = copies[k];
      end
    endfunction

    // Whether stage P could send a slot in cycle c beside the lanes it already fills
    function bit slot_fits(longint c, int cluster, int copies_from[CLUSTERS], cluster_counts_t uops_before,
                           cluster_counts_t copies_before);
      if (!uop_room.exists(c))
        return 1;
      if (uops_before[cluster] + 1 > uop_room[c][cluster])
        return 0;
      foreach (copies_from[k])
        if (copies_before[k] + copies_from[k] > copy_room[c][k])
          return 0;
      return 1;
    endfunction

    function bit first_slot_fits(longint c, int cluster, int copies_from[CLUSTERS]);
      cluster_counts_t none;
      foreach (none[k])
        none[k] = 0;
      return slot_fits(c, cluster, copies_from, none, none);
    endfunction

    // A cut falls before the first slot that does not fit, and the rest is sent in the first
    // cycle in which its first slot fits
    function void check_rest(group_record group, longint step, int slot, int cluster, copy_lane_t copy_lanes[$]);
      int copies_from[CLUSTERS];
      longint due;
      foreach (copies_from[k])
        copies_from[k] = 0;
      foreach (copy_lanes[m])
        if (copy_lanes[m].copy.slot == 3'(slot))
          copies_from[copy_lanes[m].cluster]++;
      rests_checked++;

      if (slot_fits(cut_step - 2, cluster, copies_from, cut_uops, cut_copies))
        fail($sformatf("cut: group %0d was cut before slot %0d at edge %0d, although the slot fitted beside the %0d micro-ops that cluster %0d took there (room %0d)",
                       group.id, slot, cut_step, cut_uops[cluster], cluster,
                       uop_room.exists(cut_step - 2) ? uop_room[cut_step - 2][cluster] : -1));

      due = cut_step - 1;
      while (due <= step - 3 && !first_slot_fits(due, cluster, copies_from))
        due++;
      due += 2;
      if (step != due)
        fail($sformatf("cut: the rest of group %0d from slot %0d (cluster %0d) reached the ports at edge %0d, the credits let it go at %0d",
                       group.id, slot, cluster, step, due));
    endfunction

    // The first micro-ops of a group reach the ports at the edge after stage P takes it, or
    // later while the credits leave no room for its first slot
    function void check_timing(group_record group, longint step, int slot, int cluster, copy_lane_t copy_lanes[$]);
      int copies_from[CLUSTERS];
      longint due;
      foreach (copies_from[k])
        copies_from[k] = 0;
      foreach (copy_lanes[m])
        if (copy_lanes[m].copy.slot == 3'(slot))
          copies_from[copy_lanes[m].cluster]++;

      due = group.take + 1;
      if (group.commit != NEVER && step > due) begin
        longint c;
        c = group.take - 1;
        while (c <= step - 3 && !first_slot_fits(c, cluster, copies_from))
          c++;
        due = c + 2;
      end
      if (group.commit == NEVER || step != due) begin
        timing_miss(group.commit != NEVER && step > due,
                    $sformatf("group %0d (accepted at edge %0d, stage A from %0d) reached the ports at edge %0d; the specification commits it at %0d with %0d new chains against %0d valid picks and sends it at %0d%s",
                              group.id, group.accept_step + 1, group.a_load, step, group.commit, group.leaders, group.picks, due,
                              due > group.take + 1 ? string'(" once the credits let its first slot go") : string'("")));

        // Carry on from the edges the unit evidently took, so that one miss is reported once
        group.commit = step - 2;
        group.take = step - 1;
      end
    endfunction

    function bit new_chain_legal(group_record group, int chain, longint group_step);
      if (group.used[flat_chain(chain)])
        return 0;
      if (!group.free_at_start[flat_chain(chain)])
        return 0;
      if (clusters[cluster_of(chain)].live_entries(chain & ((1 << QUEUE_W) - 1)) != 0)
        return 0;
      return 1;
    endfunction

    function int producer(group_record group, int slot, int register);
      for (int i = slot - 1; i >= 0; i--)
        if (group.uops[i].valid && group.uops[i].dest_valid && group.uops[i].dest == 6'(register))
          return i;
      return -1;
    endfunction

    // Check one outcome of the steering rule in one view and extend the view
    function bit outcome_fits(group_record group, ref view_t view, input int target_slot,
                              input int target_chain, input int observed);
      if (target_slot >= 0) begin
        if (view.slot_claims[target_slot])
          return new_chain_legal(group, observed, group.first_step);
        view.slot_claims[target_slot] = 1;
        return observed == group.chains[target_slot];
      end
      if (target_chain >= 0) begin
        if (view.chain_claims[flat_chain(target_chain)])
          return new_chain_legal(group, observed, group.first_step);
        view.chain_claims[flat_chain(target_chain)] = 1;
        return observed == target_chain;
      end
      return new_chain_legal(group, observed, group.first_step);
    endfunction

    function void check_steering(group_record group, int slot, int observed);
      uop_t uop;
      view_t next[$];
      int candidates[2];
      int in_group;

      uop = group.uops[slot];
      in_group = -1;
      if (uop.src0_valid)
        in_group = producer(group, slot, uop.src0);
      if (in_group < 0 && uop.src1_valid)
        in_group = producer(group, slot, uop.src1);

      candidates[0] = -1;
      candidates[1] = -1;
      if (in_group < 0) begin
        if (uop.src0_valid && is_tail(group.prior, uop.src0))
          candidates[0] = int'(group.prior.chain[uop.src0]);
        if (uop.src1_valid && is_tail(group.prior, uop.src1))
          candidates[1] = int'(group.prior.chain[uop.src1]);
      end

      foreach (group.views[v]) begin
        if (in_group >= 0) begin
          view_t view;
          view = group.views[v];
          if (outcome_fits(group, view, in_group, -1, observed))
            next.push_back(view);
        end else begin
          view_t walk;
          bit stopped;
          walk = group.views[v];
          stopped = 0;
          for (int n = 0; n < 2 && !stopped; n++) begin
            int c;
            int f;
            c = candidates[n];
            if (c < 0)
              continue;
            f = flat_chain(c);
            if (walk.known[f] && walk.busy[f]) begin
              view_t view;
              view = walk;
              if (outcome_fits(group, view, -1, c, observed))
                next.push_back(view);
              stopped = 1;
            end else if (!walk.known[f]) begin
              view_t view;
              view = walk;
              view.known[f] = 1;
              view.busy[f] = 1;
              if (outcome_fits(group, view, -1, c, observed))
                next.push_back(view);
              walk.known[f] = 1;
              walk.busy[f] = 0;
              maybe_free_seen++;
            end
          end
          if (!stopped) begin
            view_t view;
            view = walk;
            if (outcome_fits(group, view, -1, -1, observed))
              next.push_back(view);
          end
        end
      end

      // Drop repeated views
      group.views.delete();
      foreach (next[n]) begin
        bit seen;
        seen = 0;
        foreach (group.views[m])
          if (group.views[m] == next[n])
            seen = 1;
        if (!seen && group.views.size() < MAX_STATES)
          group.views.push_back(next[n]);
      end
      if (group.views.size() > max_states)
        max_states = group.views.size();

      if (group.views.size() == 0) begin
        int queued;
        queued = clusters[cluster_of(observed)].queues[observed & ((1 << QUEUE_W) - 1)].size();
        fail($sformatf("steering: group %0d slot %0d went to chain %0d (cluster %0d queue %0d), not allowed by the steering rule (src0 %0d/%0b src1 %0d/%0b in-group %0d tails %0d %0d)",
                       group.id, slot, observed, cluster_of(observed), observed & ((1 << QUEUE_W) - 1),
                       uop.src0, uop.src0_valid, uop.src1, uop.src1_valid, in_group, candidates[0], candidates[1]));
        foreach (candidates[n])
          if (candidates[n] >= 0)
            $display("[%0d] steering: chain %0d frees at edge %0d%s, last sent at %0d, group commits at edge %0d",
                     now, candidates[n], free_edge[flat_chain(candidates[n])],
                     restored[flat_chain(candidates[n])] ? string'(" after a recovery") : string'(""),
                     last_delivery[flat_chain(candidates[n])], group.commit);
        if (queued > 0 && !group.used[flat_chain(observed)] && observed != candidates[0] && observed != candidates[1])
          fail($sformatf("clusters: new chain %0d still holds %0d entries of another strand", observed, queued));
      end

      if (in_group < 0 && candidates[0] < 0 && candidates[1] < 0) begin
        new_chains++;
        group.new_in_cluster[cluster_of(observed)]++;
      end else if ((in_group >= 0 && observed == group.chains[in_group]) ||
                   ((observed == candidates[0] || observed == candidates[1]) && chain_busy_in(observed, group.commit - 1)))
        extensions++;
      else begin
        claimed_new++;
        group.new_in_cluster[cluster_of(observed)]++;
      end
    endfunction

    // Chains of a group by the steering rule with the busy bits of the cycle before its commit.
    // Slot s joins the chain that slot root[s] starts or extends, and outside[r] is the chain from
    // before the group that root r extends (-1 for a leader). Returns 0 where a busy bit that
    // decides a target is in doubt.
    function bit chain_roots(group_record group, output int root[SLOTS], output int outside[SLOTS]);
      bit slot_claimed[SLOTS];
      logic [CHAINS-1:0] chain_claimed;
      bit known;
      known = 1;
      chain_claimed = '0;
      foreach (group.uops[j]) begin
        uop_t uop;
        int in_group;
        int target;
        int sources[2];
        bit source_valid[2];
        uop = group.uops[j];
        slot_claimed[j] = 0;
        root[j] = -1;
        outside[j] = -1;
        if (!uop.valid)
          continue;
        in_group = -1;
        if (uop.src0_valid)
          in_group = producer(group, j, uop.src0);
        if (in_group < 0 && uop.src1_valid)
          in_group = producer(group, j, uop.src1);
        if (in_group >= 0) begin
          root[j] = slot_claimed[in_group] ? j : root[in_group];
          slot_claimed[in_group] = 1;
          continue;
        end

        sources = '{int'(uop.src0), int'(uop.src1)};
        source_valid = '{uop.src0_valid, uop.src1_valid};
        target = -1;
        for (int n = 0; n < 2 && target < 0; n++)
          if (source_valid[n] && is_tail(group.prior, sources[n])) begin
            int f;
            f = flat_chain(int'(group.prior.chain[sources[n]]));
            if (group.lead_doubt[f])
              known = 0;
            if (!group.surely_free[f])
              target = int'(group.prior.chain[sources[n]]);
          end
        root[j] = j;
        if (target >= 0 && !chain_claimed[flat_chain(target)]) begin
          chain_claimed[flat_chain(target)] = 1'b1;
          outside[j] = target;
        end
      end
      return known;
    endfunction

    // New-chain placement, checked leader by leader in slot order against the clusters that the
    // older leaders were seen to take
    function void check_placement(group_record group);
      int root[SLOTS];
      int outside[SLOTS];
      int size[SLOTS];
      int fixed[CLUSTERS];
      int picks[CLUSTERS];
      bit known;

      group.placed = 1;
      known = chain_roots(group, root, outside);
      for (int k = 0; k < CLUSTERS; k++) begin
        picks[k] = cluster_picks(k, group.commit - 1, group.ahead, group.pick_doubt, 0);
        if (cluster_picks(k, group.commit - 1, group.ahead, group.pick_doubt, 1) != picks[k])
          known = 0;
      end
      if (!known) begin
        placements_unknown++;
        if (trace)
          $display("[%0d] placement of group %0d not checked: busy bits in doubt after a recovery", now, group.id);
        return;
      end

      foreach (size[s])
        size[s] = 0;
      foreach (root[s])
        if (root[s] >= 0)
          size[root[s]]++;
      foreach (fixed[k])
        fixed[k] = 0;
      foreach (outside[r])
        if (outside[r] >= 0) begin
          int cluster;
          cluster = cluster_of(outside[r]);
          fixed[cluster] += size[r];
        end

      foreach (root[s]) begin
        int cluster;
        int most;
        bit fits;
        string rooms;
        if (root[s] != s || outside[s] >= 0)
          continue;
        if (!group.delivered[s])
          break;

        fits = 0;
        most = -100;
        for (int k = 0; k < CLUSTERS; k++)
          if (picks[k] > 0) begin
            if (UOPS_PER_CLUSTER - fixed[k] >= size[s])
              fits = 1;
            if (UOPS_PER_CLUSTER - fixed[k] > most)
              most = UOPS_PER_CLUSTER - fixed[k];
          end
        rooms = "";
        for (int k = 0; k < CLUSTERS; k++)
          rooms = {rooms, $sformatf(" %0d:%0d/%0d", k, UOPS_PER_CLUSTER - fixed[k], picks[k])};

        if (!fits)
          leaders_crowded++;
        cluster = cluster_of(group.chains[s]);
        if (picks[cluster] <= 0)
          fail($sformatf("placement: group %0d slot %0d, a leader of %0d, took a chain in cluster %0d, which has no pick left (room/picks by cluster%s)",
                         group.id, s, size[s], cluster, rooms));
        else if (fits && UOPS_PER_CLUSTER - fixed[cluster] < size[s])
          fail($sformatf("placement: group %0d slot %0d, a leader of %0d, went to cluster %0d with room %0d while a cluster with a pick had room (room/picks by cluster%s)",
                         group.id, s, size[s], cluster, UOPS_PER_CLUSTER - fixed[cluster], rooms));
        else if (!fits && UOPS_PER_CLUSTER - fixed[cluster] != most)
          fail($sformatf("placement: group %0d slot %0d, a leader of %0d, went to cluster %0d with room %0d, not to one with the most room %0d (room/picks by cluster%s)",
                         group.id, s, size[s], cluster, UOPS_PER_CLUSTER - fixed[cluster], most, rooms));
        fixed[cluster] += size[s];
        picks[cluster]--;
        leaders_placed++;
      end
    endfunction

    // Match the copies one slot needs, and any extra ones it may have
    // A copy comes from the cluster of the register's chain. It is required where the
    // unit's held bits surely lack the reader's cluster, and allowed beyond that only for
    // a second reader in the group, for a held bit that the group just before added
    // (its table write lands after this group's read), and for a value copied from an
    // in-group producer, whose held bits the specification leaves open.
    function void check_copies(group_record group, int slot, int cluster, ref copy_lane_t copy_lanes[$]);
      uop_t uop;
      int sources[2];
      bit source_valid[2];
      bit copy_seen[2];
      uop = group.uops[slot];
      sources[0] = uop.src0;
      sources[1] = uop.src1;
      source_valid[0] = uop.src0_valid;
      source_valid[1] = uop.src1_valid;
      copy_seen = '{0, 0};

      for (int n = 0; n < 2; n++) begin
        int register;
        int from;
        if (!source_valid[n])
          continue;
        register = sources[n];
        from = cluster_of(int'(state.chain[register]));
        if (!state.held[register][cluster] && !state.loose[register][cluster]) begin
          bit found;
          found = 0;
          copies_needed++;
          foreach (copy_lanes[m]) begin
            if (!found && !copy_lanes[m].used && copy_lanes[m].copy.register == 6'(register) &&
                copy_lanes[m].copy.dest_cluster == 2'(cluster) && copy_lanes[m].copy.slot == 3'(slot) &&
                copy_lanes[m].cluster == from) begin
              copy_lanes[m].used = 1;
              copy_lanes[m].group = group.id;
              copy_lanes[m].slot = slot;
              found = 1;
              copy_seen[n] = 1;
            end
          end
          if (!found)
            fail($sformatf("copies: group %0d slot %0d in cluster %0d reads r%0d of chain %0d, held in %4b, but no copy came from cluster %0d",
                           group.id, slot, cluster, register, state.chain[register], state.held[register], from));
        end
      end

      // Copies the unit may send
      foreach (copy_lanes[m]) begin
        if (copy_lanes[m].used || copy_lanes[m].copy.slot != 3'(slot) || copy_lanes[m].copy.dest_cluster != 2'(cluster))
          continue;
        for (int n = 0; n < 2; n++) begin
          int register;
          register = sources[n];
          if (!copy_lanes[m].used && source_valid[n] && copy_lanes[m].copy.register == 6'(register) &&
              copy_lanes[m].cluster == cluster_of(int'(state.chain[register])) &&
              (state.loose[register][cluster] || group.copied[register][cluster] || group.lag[register][cluster])) begin
            copy_lanes[m].used = 1;
            copy_lanes[m].group = group.id;
            copy_lanes[m].slot = slot;
            copy_seen[n] = 1;
            copies_extra++;
          end
        end
      end

      // Held bits for the groups after this one
      for (int n = 0; n < 2; n++) begin
        int register;
        if (!source_valid[n])
          continue;
        register = sources[n];
        if (copy_seen[n])
          group.copied[register][cluster] = 1'b1;
        if (state.held[register][cluster])
          continue;
        if (producer(group, slot, register) >= 0)
          state.loose[register][cluster] = 1'b1;
        else begin
          state.held[register][cluster] = 1'b1;
          state.loose[register][cluster] = 1'b0;
          last_adds[register][cluster] = 1'b1;
        end
      end
    endfunction

    // One cycle of cluster ports
    // Clusters take what was on the ports in the previous cycle
    function void absorb(longint step);
      foreach (arrivals[n])
        if (arrivals[n].is_copy)
          clusters[arrivals[n].cluster].take_copy(arrivals[n].group, arrivals[n].slot, step, arrivals[n].drop);
        else
          clusters[arrivals[n].cluster].take_uop(arrivals[n].group, arrivals[n].slot, arrivals[n].queue, step,
                                                 arrivals[n].drop);
      arrivals.delete();
    endfunction

    function void deliver(longint step, uop_lane_t uop_lanes[$], copy_lane_t copy_lanes[$]);
      int order[$];
      expected_t items[$];
      int last_group;
      int last_slot;

      if (uop_lanes.size() == 0) begin
        foreach (copy_lanes[m])
          fail($sformatf("copies: lane %0d valid with no micro-op in the cycle", copy_lanes[m].lane));
        return;
      end

      // The cycle must carry the next micro-ops in program order
      if (uop_lanes.size() > expected.size()) begin
        fail($sformatf("order: %0d micro-ops on the ports, only %0d expected", uop_lanes.size(), expected.size()));
        return;
      end
      foreach (uop_lanes[n]) begin
        int found;
        found = -1;
        for (int e = 0; e < uop_lanes.size(); e++) begin
          group_record group;
          group = groups[expected[e].group];
          if (group.uops[expected[e].slot] == uop_lanes[n].uop)
            found = e;
        end
        if (found < 0) begin
          fail($sformatf("order: lane %0d carries %h, not among the next %0d expected micro-ops (payload %0d)",
                         uop_lanes[n].lane, uop_lanes[n].uop, uop_lanes.size(), uop_lanes[n].uop.payload));
          return;
        end
        order.push_back(found);
      end
      for (int n = 1; n < uop_lanes.size(); n++)
        if (uop_lanes[n].cluster == uop_lanes[n - 1].cluster && order[n] <= order[n - 1])
          fail($sformatf("lanes: cluster %0d lane %0d is out of program order", uop_lanes[n].cluster, uop_lanes[n].lane));

      for (int e = 0; e < uop_lanes.size(); e++)
        items.push_back(expected.pop_front());

      // Rest of a cut group
      if (cut_group >= 0 && items[0].group == cut_group) begin
        int lane;
        lane = -1;
        foreach (order[n])
          if (order[n] == 0)
            lane = n;
        if (lane >= 0)
          check_rest(groups[cut_group], step, items[0].slot, uop_lanes[lane].cluster, copy_lanes);
      end
      cut_group = -1;

      // Steering, copies and state in program order
      last_group = -1;
      for (int e = 0; e < items.size(); e++) begin
        group_record group;
        int lane;
        int chain;
        lane = -1;
        foreach (order[n])
          if (order[n] == e)
            lane = n;
        if (lane < 0) begin
          fail("order: repeated micro-op in one cycle");
          continue;
        end
        group = groups[items[e].group];
        chain = chain_of(uop_lanes[lane].cluster, uop_lanes[lane].queue);

        if (!group.started) begin
          view_t view;
          group.started = 1;
          group.first_step = step;
          group.prior = state;
          group.used = '0;
          time_front(group, step);
          if (trace)
            $display("[%0d] timing g%0d payload %0d: accept edge %0d, main %0d, stage A %0d, commit %0d, stage P %0d",
                     step, group.id, group.uops[items[e].slot].payload, group.accept_step + 1, group.main_edge,
                     group.a_load, group.commit, group.take);
          check_timing(group, step, items[e].slot, uop_lanes[lane].cluster, copy_lanes);
          for (int k = 0; k < CLUSTERS; k++)
            for (int q = 0; q < CHAINS_PER_CLUSTER; q++)
              group.free_at_start[k * CHAINS_PER_CLUSTER + q] = free_for_pick(chain_of(k, q), group);
          classify_chains(group);
          foreach (group.lead_doubt[f]) begin
            group.lead_doubt[f] = restored[f] && !group.surely_free[f];
            group.pick_doubt[f] = restored[f] && (free_edge[f] == NEVER || free_edge[f] > group.commit - 2);
          end
          view = '0;
          view.known = group.surely_busy | group.surely_free;
          view.busy = group.surely_busy;
          group.views.push_back(view);
          group.copied = '0;
          group.lag = (last_adds_group == group.previous && group.previous >= 0) ? last_adds : '0;
          last_adds = '0;
          last_adds_group = group.id;
          if (group.has_branch)
            branch_groups_delivered++;
        end else if (group.first_step != step)
          group.split = 1;

        group.chains[items[e].slot] = chain;
        if (trace)
          $display("[%0d] deliver g%0d s%0d %h -> chain %0d", step, group.id, items[e].slot, group.uops[items[e].slot], chain);
        check_steering(group, items[e].slot, chain);
        check_copies(group, items[e].slot, uop_lanes[lane].cluster, copy_lanes);

        join_chain(state, group.uops[items[e].slot], chain);
        if (group.uops[items[e].slot].dest_valid) begin
          group.copied[group.uops[items[e].slot].dest] = '0;
          last_adds[group.uops[items[e].slot].dest] = '0;
        end
        group.used[flat_chain(chain)] = 1;
        group.delivered[items[e].slot] = 1;
        note_busy(flat_chain(chain), group.commit);
        last_delivery[flat_chain(chain)] = step;
        free_from[flat_chain(chain)] = NEVER;
        holdoff_end[flat_chain(chain)] = step + (holdoff < 1 ? 1 : holdoff);
        free_edge[flat_chain(chain)] = NEVER;
        group.last_step = step;
        restored[flat_chain(chain)] = 0;
        uops_delivered++;
        clusters[uop_lanes[lane].cluster].uops_taken++;
        begin
          arrival_t arrival;
          arrival.cluster = uop_lanes[lane].cluster;
          arrival.group = items[e].group;
          arrival.slot = items[e].slot;
          arrival.queue = uop_lanes[lane].queue;
          arrival.is_copy = 0;
          arrival.drop = NEVER;
          arrivals.push_back(arrival);
        end
        last_group = items[e].group;
        last_slot = items[e].slot;
      end

      // A group left unfinished at the end of the cycle was cut
      if (expected.size() > 0 && expected[0].group == last_group) begin
        split_cycles++;
        groups[last_group].split = 1;
        last_disturbance = step;
        cut_group = last_group;
        cut_step = step;
        foreach (cut_uops[k]) begin
          cut_uops[k] = 0;
          cut_copies[k] = 0;
        end
        foreach (uop_lanes[n])
          cut_uops[uop_lanes[n].cluster]++;
        foreach (copy_lanes[n])
          cut_copies[copy_lanes[n].cluster]++;
      end

      foreach (copy_lanes[m]) begin
        if (!copy_lanes[m].used)
          fail($sformatf("copies: lane %0d (reg r%0d to cluster %0d slot %0d) matches no reader that needs it",
                         copy_lanes[m].lane, copy_lanes[m].copy.register, copy_lanes[m].copy.dest_cluster,
                         copy_lanes[m].copy.slot));
        copies_delivered++;
        clusters[copy_lanes[m].cluster].copies_taken++;
        begin
          arrival_t arrival;
          arrival.cluster = copy_lanes[m].cluster;
          arrival.group = copy_lanes[m].used ? copy_lanes[m].group : NEVER;
          arrival.slot = copy_lanes[m].slot;
          arrival.queue = 0;
          arrival.is_copy = 1;
          arrival.drop = NEVER;
          arrivals.push_back(arrival);
        end
      end
      for (int m = 1; m < copy_lanes.size(); m++)
        if (copy_lanes[m].cluster == copy_lanes[m - 1].cluster && copy_lanes[m].used && copy_lanes[m - 1].used &&
            (copy_lanes[m].group < copy_lanes[m - 1].group ||
             (copy_lanes[m].group == copy_lanes[m - 1].group && copy_lanes[m].slot < copy_lanes[m - 1].slot)))
          fail($sformatf("copies: cluster %0d copy lanes out of slot order", copy_lanes[m].cluster));

      foreach (items[e])
        if (!pending(items[e].group) && groups[items[e].group].views.size() > 0) begin
          group_record group;
          group = groups[items[e].group];
          group.views.delete();
          check_placement(group);
          groups_completed++;
          if (quiet && !group.split && group.accept_step - 4 > last_disturbance &&
              int'(group.first_step - group.accept_step - 1) > max_latency)
            max_latency = int'(group.first_step - group.accept_step - 1);
        end
    endfunction

    // Recovery to slot `slot` of group `group_id`: checkpoint plus replay, then flush
    function void recover(int group_id, int slot);
      group_record group;
      group = groups[group_id];
      if (trace)
        $display("[%0d] recover to g%0d s%0d", now, group_id, slot);
      state = group.prior;
      last_adds = '0;
      last_adds_group = -1;
      for (int s = 0; s <= slot; s++)
        if (group.uops[s].valid)
          join_chain(state, group.uops[s], group.chains[s]);
      foreach (groups[id])
        if (groups[id].started && !groups[id].placed)
          check_placement(groups[id]);
      cut_group = -1;
      expected.delete();
      foreach (clusters[k])
        clusters[k].flush(group_id, slot, now);

      // Ports in R1: younger entries give their credits back, at once or after waiting in a queue
      begin
        arrival_t kept[$];
        logic [CHAINS-1:0] arriving;
        arriving = '0;
        foreach (arrivals[n]) begin
          if (arrivals[n].group > group_id || (arrivals[n].group == group_id && arrivals[n].slot > slot)) begin
            if (clusters[arrivals[n].cluster].flush_hold > 0) begin
              arrivals[n].drop = now + clusters[arrivals[n].cluster].flush_hold;
              kept.push_back(arrivals[n]);
            end else if (arrivals[n].is_copy)
              clusters[arrivals[n].cluster].copy_backlog++;
            else
              clusters[arrivals[n].cluster].uop_backlog++;
          end else begin
            kept.push_back(arrivals[n]);
            if (!arrivals[n].is_copy)
              arriving[arrivals[n].cluster * CHAINS_PER_CLUSTER + arrivals[n].queue] = 1'b1;
          end
        end
        arrivals = kept;

        // Restored busy bits follow the checkpoint, so any drained chain may be free now. It is
        // surely free from R5 on (its edge X5), once the replay is over and its cl_empty and
        // hold-off free it; a chain still holding entries was busy in the checkpoint and frees
        // as usual. For the picks, every chain counts as busy from X1 until it is seen to free.
        // The pipeline is empty after X1, so the next group has no group ahead of it.
        for (int k = 0; k < CLUSTERS; k++)
          for (int q = 0; q < CHAINS_PER_CLUSTER; q++) begin
            int f;
            f = flat_chain(chain_of(k, q));
            free_edge[f] = NEVER;
            if (clusters[k].live_entries(q) == 0 && !arriving[k * CHAINS_PER_CLUSTER + q]) begin
              free_from[f] = -100;
              restored[f] = 1;
            end
            if (busy_spans[f].size() == 0 || busy_spans[f][$].to != NEVER) begin
              span_t span;
              span.from = now + 1;
              span.to = NEVER;
              busy_spans[f].push_back(span);
            end
          end
        restore_floor = now + 5;
        front_valid = 0;
        timed_last = group_id;
      end
      last_disturbance = now;
    endfunction
  endclass

endpackage
