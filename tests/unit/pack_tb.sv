// Unit testbench for ssu_pack

module pack_tb;
  import ssu_pkg::*;

  localparam int CYCLES_RANDOM = 12000;
  localparam int WATCHDOG_CYCLES = 40000;

  logic clk = 1'b0;
  logic reset;
  logic flush;

  logic                 steer_valid;
  logic                 steer_ready;
  steered_t [SLOTS-1:0] steer_slots;

  logic [CLUSTERS*3-1:0]        cl_uop_credit;
  logic [CLUSTERS*2-1:0]        cl_copy_credit;
  logic [UOP_LANES-1:0]         cl_uop_valid;
  logic [UOP_LANES*LANE_W-1:0]  cl_uop;
  logic [COPY_LANES-1:0]        cl_copy_valid;
  logic [COPY_LANES*COPY_W-1:0] cl_copy;
  logic [CHAINS-1:0]            inflight_chains;
  logic [CHAINS-1:0]            sent_chains;
  logic                         event_cut;
  logic [4:0]                   event_uops;
  logic [3:0]                   event_copies;
  logic                         event_credit_overflow;

  ssu_pack dut (
    .clk                   (clk),
    .reset                 (reset),
    .test_enable           (1'b0),
    .flush                 (flush),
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

  always #5 clk = ~clk;

  // Error reporting
  int errors = 0;
  int cycle = 0;

  function automatic void fail(input string what);
    errors++;
    if (errors <= 20)
      $display("[%0d] ERROR %s", cycle, what);
  endfunction

  initial begin
    #(WATCHDOG_CYCLES * 10);
    $display("FAIL pack_tb: watchdog expired at cycle %0d", cycle);
    $finish;
  end

  // Reference state, from the rules
  steered_t [SLOTS-1:0] model_buffer;
  logic [UOP_LANES-1:0]             model_uop_valid;
  logic [UOP_LANES-1:0][LANE_W-1:0] model_uop;
  logic [COPY_LANES-1:0]            model_copy_valid;
  copy_t [COPY_LANES-1:0]           model_copy;
  int model_uop_credit [CLUSTERS];
  int model_copy_credit [CLUSTERS];

  // Decision of the reference in one cycle
  steered_t [SLOTS-1:0]             decide_remainder;
  logic [UOP_LANES-1:0]             decide_uop_valid;
  logic [UOP_LANES-1:0][LANE_W-1:0] decide_uop;
  logic [COPY_LANES-1:0]            decide_copy_valid;
  copy_t [COPY_LANES-1:0]           decide_copy;
  bit                               decide_cut;

  // Cluster side
  int held_uops [CLUSTERS];
  int held_copies [CLUSTERS];

  // Inputs driven in the current cycle and outputs sampled before its edge
  bit                   drive_flush;
  bit                   drive_steer_valid;
  steered_t [SLOTS-1:0] drive_steer_slots;
  int                   drive_uop_return [CLUSTERS];
  int                   drive_copy_return [CLUSTERS];
  bit                   sample_steer_ready;
  bit                   sample_event_cut;
  int                   sample_event_uops;
  int                   sample_event_copies;
  logic [CHAINS-1:0]    sample_inflight;
  logic [CHAINS-1:0]    sample_sent;

  // Stimulus knobs
  int  steer_rate = 100;
  int  return_rate = 100;
  int  flush_rate = 0;
  bit  force_flush = 0;
  bit  hold_returns = 0;
  int  extra_uop_return = -1;
  int  extra_copy_return = -1;

  // Directed groups waiting to be offered
  steered_t [SLOTS-1:0] directed [$];

  // Bookkeeping
  int group_count = 0;
  int taken_edge [int];
  int first_seen [int];
  int delivered_uops = 0;
  int delivered_copies = 0;
  int discarded_uops = 0;
  int taken_uops = 0;
  int cuts_seen = 0;
  int flushes_seen = 0;
  int overflows_seen = 0;
  int credit_stall_cycles = 0;
  int latency = 0;
  int last_order [CLUSTERS];
  int group_uops_seen [int];

  // Group builders
  function automatic steered_t make_slot(input int group_id, input int slot, input int cluster,
                                         input int copy0, input int copy1);
    steered_t item;
    item = '0;
    item.uop = uop_t'({$urandom(), $urandom()});
    item.uop.valid = 1'b1;
    item.uop.payload = {group_id[7:0], slot[2:0]};
    item.chain = make_chain(cluster[1:0], QUEUE_W'($urandom_range(0, CHAINS_PER_CLUSTER - 1)));
    item.copy_valid = {copy1 >= 0, copy0 >= 0};
    item.copy0_from = (copy0 >= 0) ? copy0[1:0] : 2'($urandom());
    item.copy1_from = (copy1 >= 0) ? copy1[1:0] : 2'($urandom());
    return item;
  endfunction

  function automatic steered_t make_hole();
    steered_t item;
    item = steered_t'({$urandom(), $urandom(), $urandom()});
    item.uop.valid = 1'b0;
    return item;
  endfunction

  function automatic void add_directed(input int clusters [SLOTS], input int copy0 [SLOTS],
                                       input int copy1 [SLOTS]);
    steered_t [SLOTS-1:0] group;
    for (int s = 0; s < SLOTS; s++)
      group[s] = (clusters[s] < 0) ? make_hole() : make_slot(0, s, clusters[s], copy0[s], copy1[s]);
    directed.push_back(group);
  endfunction

  function automatic void make_random_group(output steered_t [SLOTS-1:0] group);
    int bias;
    bias = $urandom_range(0, 3);
    for (int s = 0; s < SLOTS; s++) begin
      if ($urandom_range(0, 99) < 12) begin
        group[s] = make_hole();
      end else begin
        int cluster;
        int copy0;
        int copy1;
        cluster = ($urandom_range(0, 99) < 40) ? bias : $urandom_range(0, CLUSTERS - 1);
        copy0 = ($urandom_range(0, 99) < 20) ? $urandom_range(0, CLUSTERS - 1) : -1;
        copy1 = ($urandom_range(0, 99) < 15) ? $urandom_range(0, CLUSTERS - 1) : -1;
        group[s] = make_slot(0, s, cluster, copy0, copy1);
      end
    end
  endfunction

  // Stamp the group number into every payload
  function automatic void stamp(inout steered_t [SLOTS-1:0] group, input int group_id);
    for (int s = 0; s < SLOTS; s++)
      if (group[s].uop.valid)
        group[s].uop.payload = {group_id[7:0], 3'(s)};
  endfunction

  // Reference decision: the longest prefix of valid slots within limits and room
  function automatic void decide(input steered_t [SLOTS-1:0] work, input int uop_room [CLUSTERS],
                                 input int copy_room [CLUSTERS]);
    int  uops [CLUSTERS];
    int  copies [CLUSTERS];
    bit  stopped;

    decide_remainder = work;
    decide_uop_valid = '0;
    decide_uop = '0;
    decide_copy_valid = '0;
    decide_copy = '0;
    decide_cut = 0;
    stopped = 0;
    for (int k = 0; k < CLUSTERS; k++) begin
      uops[k] = 0;
      copies[k] = 0;
    end

    for (int s = 0; s < SLOTS; s++) begin
      int  cluster;
      int  need [CLUSTERS];
      bit  fits;

      if (!work[s].uop.valid)
        continue;
      if (stopped)
        continue;

      cluster = int'(chain_cluster(work[s].chain));
      for (int k = 0; k < CLUSTERS; k++)
        need[k] = 0;
      if (work[s].copy_valid[0])
        need[work[s].copy0_from]++;
      if (work[s].copy_valid[1])
        need[work[s].copy1_from]++;

      fits = uops[cluster] < UOPS_PER_CLUSTER && uops[cluster] < uop_room[cluster];
      for (int k = 0; k < CLUSTERS; k++)
        if (copies[k] + need[k] > COPIES_PER_CLUSTER || copies[k] + need[k] > copy_room[k])
          fits = 0;
      if (!fits) begin
        stopped = 1;
        decide_cut = 1;
        continue;
      end

      decide_remainder[s].uop.valid = 1'b0;
      decide_uop_valid[4*cluster + uops[cluster]] = 1'b1;
      decide_uop[4*cluster + uops[cluster]] = {chain_queue(work[s].chain), work[s].uop};
      uops[cluster]++;
      for (int j = 0; j < 2; j++) begin
        if (work[s].copy_valid[j]) begin
          int from;
          from = (j == 0) ? int'(work[s].copy0_from) : int'(work[s].copy1_from);
          decide_copy_valid[2*from + copies[from]] = 1'b1;
          decide_copy[2*from + copies[from]].slot = 3'(s);
          decide_copy[2*from + copies[from]].dest_cluster = 2'(cluster);
          decide_copy[2*from + copies[from]].register = (j == 0) ? work[s].uop.src0 : work[s].uop.src1;
          copies[from]++;
        end
      end
    end
  endfunction

  function automatic bit buffer_empty();
    for (int s = 0; s < SLOTS; s++)
      if (model_buffer[s].uop.valid)
        return 0;
    return 1;
  endfunction

  function automatic logic [CHAINS-1:0] lane_chains(input logic [UOP_LANES-1:0] valid,
                                                    input logic [UOP_LANES-1:0][LANE_W-1:0] lanes);
    logic [CHAINS-1:0] chains;
    chains = '0;
    for (int n = 0; n < UOP_LANES; n++)
      if (valid[n])
        chains[make_chain(2'(n / 4), lanes[n][UOP_W +: QUEUE_W])] = 1'b1;
    return chains;
  endfunction

  // Checks and model update for the edge that just passed
  task automatic after_edge();
    int  uop_room [CLUSTERS];
    int  copy_room [CLUSTERS];
    int  consumed_uops [CLUSTERS];
    int  consumed_copies [CLUSTERS];
    int  total_uops;
    int  total_copies;
    bit  overflow;
    logic [CHAINS-1:0] expected_inflight;
    steered_t [SLOTS-1:0] work;
    bit  took_steer;

    // Output registers against the block packed one cycle earlier
    if (drive_flush) begin
      if (cl_uop_valid !== '0 || cl_copy_valid !== '0)
        fail("output valid after the edge that ends a flush cycle");
    end else begin
      if (cl_uop_valid !== model_uop_valid)
        fail($sformatf("uop valids %h, expected %h", cl_uop_valid, model_uop_valid));
      if (cl_copy_valid !== model_copy_valid)
        fail($sformatf("copy valids %h, expected %h", cl_copy_valid, model_copy_valid));
      for (int n = 0; n < UOP_LANES; n++)
        if (model_uop_valid[n] && cl_uop[LANE_W*n +: LANE_W] !== model_uop[n])
          fail($sformatf("uop lane %0d holds %h, expected %h", n, cl_uop[LANE_W*n +: LANE_W], model_uop[n]));
      for (int n = 0; n < COPY_LANES; n++)
        if (model_copy_valid[n] && cl_copy[COPY_W*n +: COPY_W] !== model_copy[n])
          fail($sformatf("copy lane %0d holds %h, expected %h", n, cl_copy[COPY_W*n +: COPY_W], model_copy[n]));
    end

    // Invariants on what is on the ports, independent of the reference
    for (int k = 0; k < CLUSTERS; k++) begin
      consumed_uops[k] = 0;
      consumed_copies[k] = 0;
      for (int i = 0; i < 4; i++) begin
        if (cl_uop_valid[4*k+i]) begin
          uop_t item;
          int order;
          consumed_uops[k]++;
          if (i > 0 && !cl_uop_valid[4*k+i-1])
            fail("gap in micro-op lanes");
          item = uop_t'(cl_uop[LANE_W*(4*k+i) +: UOP_W]);
          order = int'(item.payload);
          if (group_uops_seen.exists(order >> 3) == 0)
            group_uops_seen[order >> 3] = 0;
          group_uops_seen[order >> 3]++;
          if (!first_seen.exists(order >> 3))
            first_seen[order >> 3] = cycle;
          // The group number wraps, so we compare the distance
          if (last_order[k] >= 0 && (((order - last_order[k]) & 'h7ff) == 0
                                     || ((order - last_order[k]) & 'h7ff) > 'h3ff))
            fail($sformatf("cluster %0d: micro-op %0h after %0h", k, order, last_order[k]));
          last_order[k] = order;
        end
      end
      for (int i = 0; i < 2; i++) begin
        if (cl_copy_valid[2*k+i]) begin
          consumed_copies[k]++;
          if (i > 0 && !cl_copy_valid[2*k+i-1])
            fail("gap in copy lanes");
        end
      end
      held_uops[k] += consumed_uops[k];
      held_copies[k] += consumed_copies[k];
    end

    // Combinational outputs of the cycle before the edge
    total_uops = 0;
    total_copies = 0;
    for (int k = 0; k < CLUSTERS; k++) begin
      total_uops += consumed_uops[k];
      total_copies += consumed_copies[k];
    end
    if (sample_event_uops != total_uops)
      fail($sformatf("event_uops %0d, loaded %0d", sample_event_uops, total_uops));
    if (sample_event_copies != total_copies)
      fail($sformatf("event_copies %0d, loaded %0d", sample_event_copies, total_copies));
    if (sample_sent !== lane_chains(cl_uop_valid, cl_uop))
      fail("sent_chains differ from the chains loaded");
    expected_inflight = lane_chains(model_uop_valid, model_uop);
    for (int s = 0; s < SLOTS; s++)
      if (model_buffer[s].uop.valid)
        expected_inflight[model_buffer[s].chain] = 1'b1;
    if (sample_inflight !== expected_inflight)
      fail("inflight_chains differ from the chains in the buffer and packed lanes");
    if (sample_steer_ready != buffer_empty())
      fail($sformatf("steer_ready %0b with buffer empty %0b", sample_steer_ready, buffer_empty()));

    // What P did in the cycle before the edge
    took_steer = 0;
    if (!buffer_empty()) begin
      work = model_buffer;
    end else if (drive_steer_valid) begin
      work = drive_steer_slots;
      took_steer = 1;
    end else begin
      work = '0;
    end
    for (int k = 0; k < CLUSTERS; k++) begin
      int uops_packed;
      int copies_packed;
      uops_packed = 0;
      copies_packed = 0;
      for (int i = 0; i < 4; i++)
        uops_packed += int'(model_uop_valid[4*k+i]);
      for (int i = 0; i < 2; i++)
        copies_packed += int'(model_copy_valid[2*k+i]);
      uop_room[k] = model_uop_credit[k] - uops_packed;
      copy_room[k] = model_copy_credit[k] - copies_packed;
      if (uop_room[k] < 0 || copy_room[k] < 0)
        fail($sformatf("cluster %0d: packed lanes exceed the credits", k));

      // Returns of this cycle count for what P packs now
      uop_room[k] += drive_uop_return[k];
      copy_room[k] += drive_copy_return[k];
    end
    decide(work, uop_room, copy_room);
    if (sample_event_cut != decide_cut)
      fail($sformatf("event_cut %0b, expected %0b", sample_event_cut, decide_cut));
    if (decide_cut)
      cuts_seen++;
    if (decide_cut && decide_uop_valid == '0)
      credit_stall_cycles++;

    // Credits
    overflow = 0;
    for (int k = 0; k < CLUSTERS; k++) begin
      model_uop_credit[k] = model_uop_credit[k] - consumed_uops[k];
      model_copy_credit[k] = model_copy_credit[k] - consumed_copies[k];
      if (model_uop_credit[k] < 0 || model_copy_credit[k] < 0)
        fail($sformatf("cluster %0d: credits went negative", k));
      model_uop_credit[k] += drive_uop_return[k];
      model_copy_credit[k] += drive_copy_return[k];
      if (model_uop_credit[k] > UOP_CREDITS) begin
        model_uop_credit[k] = UOP_CREDITS;
        overflow = 1;
      end
      if (model_copy_credit[k] > COPY_CREDITS) begin
        model_copy_credit[k] = COPY_CREDITS;
        overflow = 1;
      end
      held_uops[k] -= drive_uop_return[k];
      held_copies[k] -= drive_copy_return[k];
      if (held_uops[k] < 0)
        held_uops[k] = 0;
      if (held_copies[k] < 0)
        held_copies[k] = 0;
      if (held_uops[k] > UOP_CREDITS || held_copies[k] > COPY_CREDITS)
        fail($sformatf("cluster %0d: pool overflow", k));
    end
    if (event_credit_overflow !== overflow)
      fail($sformatf("event_credit_overflow %0b after the edge, expected %0b", event_credit_overflow, overflow));
    if (overflow)
      overflows_seen++;

    // Bookkeeping
    delivered_uops += total_uops;
    delivered_copies += total_copies;
    if (took_steer) begin
      int group_id;
      group_id = int'(drive_steer_slots[0].uop.payload >> 3);
      for (int s = 0; s < SLOTS; s++)
        if (drive_steer_slots[s].uop.valid)
          group_id = int'(drive_steer_slots[s].uop.payload >> 3);
      taken_edge[group_id] = cycle;
      first_seen.delete(group_id);
      group_uops_seen.delete(group_id);
      for (int s = 0; s < SLOTS; s++)
        taken_uops += int'(drive_steer_slots[s].uop.valid);
    end

    // Next state of the reference
    if (drive_flush) begin
      flushes_seen++;
      for (int n = 0; n < UOP_LANES; n++)
        discarded_uops += int'(model_uop_valid[n]) + int'(decide_uop_valid[n]);
      for (int s = 0; s < SLOTS; s++)
        discarded_uops += int'(decide_remainder[s].uop.valid);
      model_buffer = '0;
      model_uop_valid = '0;
      model_copy_valid = '0;
      for (int k = 0; k < CLUSTERS; k++)
        last_order[k] = -1;
    end else begin
      model_buffer = decide_remainder;
      model_uop_valid = decide_uop_valid;
      model_uop = decide_uop;
      model_copy_valid = decide_copy_valid;
      model_copy = decide_copy;
    end

    // Steer register, playing stage A
    if (drive_flush || took_steer)
      drive_steer_valid = 0;
  endtask

  // Inputs for the next cycle
  task automatic drive_inputs();
    if (!drive_steer_valid) begin
      if (directed.size() > 0) begin
        drive_steer_slots = directed.pop_front();
        group_count++;
        stamp(drive_steer_slots, group_count);
        drive_steer_valid = 1;
      end else if ($urandom_range(0, 99) < steer_rate) begin
        make_random_group(drive_steer_slots);
        group_count++;
        stamp(drive_steer_slots, group_count);
        drive_steer_valid = 1;
      end else begin
        for (int s = 0; s < SLOTS; s++)
          drive_steer_slots[s] = make_slot(0, s, $urandom_range(0, 3), $urandom_range(0, 3), -1);
      end
    end

    for (int k = 0; k < CLUSTERS; k++) begin
      drive_uop_return[k] = 0;
      drive_copy_return[k] = 0;
      if (!hold_returns && $urandom_range(0, 99) < return_rate) begin
        drive_uop_return[k] = $urandom_range(0, (held_uops[k] < 7) ? held_uops[k] : 7);
        drive_copy_return[k] = $urandom_range(0, (held_copies[k] < 3) ? held_copies[k] : 3);
        if (return_rate == 100) begin
          drive_uop_return[k] = (held_uops[k] < 7) ? held_uops[k] : 7;
          drive_copy_return[k] = (held_copies[k] < 3) ? held_copies[k] : 3;
        end
      end
    end
    if (extra_uop_return >= 0) begin
      drive_uop_return[extra_uop_return] += 1;
      extra_uop_return = -1;
    end
    if (extra_copy_return >= 0) begin
      drive_copy_return[extra_copy_return] += 1;
      extra_copy_return = -1;
    end

    drive_flush = force_flush || ($urandom_range(0, 999) < flush_rate);
    force_flush = 0;

    flush = drive_flush;
    steer_valid = drive_steer_valid;
    steer_slots = drive_steer_slots;
    for (int k = 0; k < CLUSTERS; k++) begin
      cl_uop_credit[3*k +: 3] = 3'(drive_uop_return[k]);
      cl_copy_credit[2*k +: 2] = 2'(drive_copy_return[k]);
    end
  endtask

  // One cycle: check the last edge, drive, sample before the next edge
  task automatic step();
    bit ready_before;
    @(negedge clk);
    cycle++;
    after_edge();
    ready_before = steer_ready;
    drive_inputs();
    #1;
    if (steer_ready != ready_before)
      fail("steer_ready changed inside a cycle");
    sample_steer_ready = steer_ready;
    sample_event_cut = event_cut;
    sample_event_uops = int'(event_uops);
    sample_event_copies = int'(event_copies);
    sample_inflight = inflight_chains;
    sample_sent = sent_chains;
  endtask

  task automatic run(input int count);
    repeat (count)
      step();
  endtask

  task automatic drain();
    int wait_cycles;
    wait_cycles = 0;
    while ((directed.size() > 0 || drive_steer_valid || !buffer_empty() || model_uop_valid != '0
            || cl_uop_valid != '0) && wait_cycles < 200) begin
      step();
      wait_cycles++;
    end
    if (wait_cycles >= 200)
      fail("pipeline did not drain");
  endtask

  // Delivered micro-op count of one group, for the directed flush cases
  function automatic int seen(input int group_id);
    return group_uops_seen.exists(group_id) ? group_uops_seen[group_id] : 0;
  endfunction

  int none [SLOTS] = '{-1, -1, -1, -1, -1, -1, -1, -1};

  initial begin
    int first;

    reset = 1'b1;
    flush = 1'b0;
    steer_valid = 1'b0;
    steer_slots = '0;
    cl_uop_credit = '0;
    cl_copy_credit = '0;
    model_buffer = '0;
    model_uop_valid = '0;
    model_uop = '0;
    model_copy_valid = '0;
    model_copy = '0;
    drive_steer_valid = 0;
    drive_flush = 0;
    for (int k = 0; k < CLUSTERS; k++) begin
      model_uop_credit[k] = UOP_CREDITS;
      model_copy_credit[k] = COPY_CREDITS;
      held_uops[k] = 0;
      held_copies[k] = 0;
      last_order[k] = -1;
      drive_uop_return[k] = 0;
      drive_copy_return[k] = 0;
    end

    // Reset with the returns and flush toggling
    repeat (6) begin
      @(negedge clk);
      if (cl_uop_valid !== '0 || cl_copy_valid !== '0)
        fail("output valid during reset");
      cl_uop_credit = 12'($urandom());
      cl_copy_credit = 8'($urandom());
      flush = 1'($urandom());
    end
    @(negedge clk);
    cl_uop_credit = '0;
    cl_copy_credit = '0;
    flush = 1'b0;
    reset = 1'b0;
    sample_steer_ready = 1;
    #1;
    sample_steer_ready = steer_ready;
    sample_event_cut = event_cut;
    sample_event_uops = int'(event_uops);
    sample_event_copies = int'(event_copies);
    sample_inflight = inflight_chains;
    sample_sent = sent_chains;

    // Latency: two per cluster, no cut, on the ports one edge after P takes it
    steer_rate = 0;
    add_directed('{0, 1, 2, 3, 0, 1, 2, 3}, none, none);
    first = group_count + 1;
    drain();
    if (!first_seen.exists(first) || first_seen[first] - taken_edge[first] != 1)
      fail("group not on the ports one edge after it was taken");
    latency = first_seen[first] - taken_edge[first];

    // Fifth micro-op of a cluster
    add_directed('{1, 1, 0, 1, 1, 1, 0, 1}, none, none);
    // Third copy from one cluster, the last two within one slot
    add_directed('{0, 1, 0, 1, 2, 0, -1, 1}, '{2, -1, -1, -1, -1, -1, -1, -1}, '{-1, -1, -1, 3, 3, 3, -1, -1});
    // A remainder cut again: six copies from cluster 2
    add_directed('{0, 1, 3, 0, 1, 3, 0, -1}, '{2, 2, 2, 2, 2, 2, -1, -1}, none);
    // Back to back with holes
    add_directed('{-1, 0, -1, 0, -1, 0, -1, 0}, none, none);
    add_directed('{3, 3, 3, 3, 3, -1, -1, -1}, none, none);
    drain();

    // Flush at each offset from the edge at which P takes a cut group
    for (int offset = 0; offset < 4; offset++) begin
      int group_id;
      add_directed('{0, 1, 3, 0, 1, 3, 0, -1}, '{2, 2, 2, 2, 2, 2, -1, -1}, none);
      group_id = group_count + 1;
      run(offset);
      force_flush = 1;
      step();
      drain();
      case (offset)
        0: if (seen(group_id) != 0) fail("flush in the take cycle: part of the group delivered");
        1: if (seen(group_id) != 0) fail("flush while the first part was packed: part delivered");
        2: if (seen(group_id) != 2) fail("flush with the first part on the ports: wrong count");
        3: if (seen(group_id) != 4) fail("flush with the second part on the ports: wrong count");
        default: ;
      endcase
    end

    // Micro-op credits run out, then a return in the cycle of a consumption
    hold_returns = 1;
    for (int g = 0; g < 9; g++)
      add_directed('{0, 0, 0, 0, -1, -1, -1, -1}, none, none);
    run(14);
    if (delivered_uops == 0 || model_uop_credit[0] != 0)
      fail("cluster 0 credits not used up");
    extra_uop_return = 0;
    run(1);
    extra_uop_return = 0;
    run(1);
    extra_uop_return = 0;
    run(3);
    hold_returns = 0;
    drain();

    // A micro-op credit returned in the cycle that ends at edge e loads the
    // waiting micro-op at e+1, and only that one
    run(10);
    if (model_uop_credit[2] != UOP_CREDITS)
      fail("cluster 2 credits not back before the return test");
    hold_returns = 1;
    for (int g = 0; g < 9; g++)
      add_directed('{2, 2, 2, 2, -1, -1, -1, -1}, none, none);
    run(16);
    if (model_uop_credit[2] != 0 || buffer_empty() || cl_uop_valid != '0)
      fail("cluster 2 not stalled on credits with a micro-op in the buffer");
    extra_uop_return = 2;
    step();
    step();
    if (cl_uop_valid != '0)
      fail("micro-op sent at the edge that ends the return cycle");
    step();
    if (cl_uop_valid != UOP_LANES'(1) << 8)
      fail($sformatf("micro-op lanes %h at the edge after the return, expected lane 8 alone", cl_uop_valid));
    step();
    if (cl_uop_valid != '0)
      fail($sformatf("micro-op lanes %h at the second edge after the return, expected none", cl_uop_valid));
    hold_returns = 0;
    drain();

    // The same for a copy credit
    run(10);
    if (model_copy_credit[1] != COPY_CREDITS)
      fail("cluster 1 copy credits not back before the return test");
    hold_returns = 1;
    for (int g = 0; g < 5; g++)
      add_directed('{0, 0, -1, -1, -1, -1, -1, -1}, '{1, 1, -1, -1, -1, -1, -1, -1}, none);
    run(12);
    if (model_copy_credit[1] != 0 || buffer_empty() || cl_copy_valid != '0)
      fail("cluster 1 not stalled on copy credits with a copy in the buffer");
    extra_copy_return = 1;
    step();
    step();
    if (cl_copy_valid != '0)
      fail("copy sent at the edge that ends the return cycle");
    step();
    if (cl_copy_valid != COPY_LANES'(1) << 2 || cl_uop_valid != UOP_LANES'(1))
      fail($sformatf("copy lanes %h and micro-op lanes %h at the edge after the return, expected lane 2 and lane 0",
                     cl_copy_valid, cl_uop_valid));
    step();
    if (cl_copy_valid != '0)
      fail($sformatf("copy lanes %h at the second edge after the return, expected none", cl_copy_valid));
    hold_returns = 0;
    drain();

    // Copy credits run out
    hold_returns = 1;
    for (int g = 0; g < 6; g++)
      add_directed('{0, 0, 1, -1, -1, -1, -1, -1}, '{3, 3, -1, -1, -1, -1, -1, -1}, none);
    run(12);
    hold_returns = 0;
    drain();

    // Returns above the pool saturate
    run(40);
    hold_returns = 1;
    extra_uop_return = 2;
    run(1);
    extra_copy_return = 1;
    run(1);
    for (int g = 0; g < 10; g++)
      add_directed('{2, 2, 2, 2, -1, -1, -1, -1}, '{1, -1, -1, -1, -1, -1, -1, -1}, none);
    run(16);
    if (model_uop_credit[2] != 0)
      fail("saturated counter did not allow exactly the pool");
    hold_returns = 0;
    drain();

    // Random: full rate, returns at once
    steer_rate = 100;
    return_rate = 100;
    run(CYCLES_RANDOM / 3);

    // Random: slow returns
    return_rate = 30;
    run(CYCLES_RANDOM / 3);

    // Random: flushes and gaps
    steer_rate = 70;
    return_rate = 60;
    flush_rate = 40;
    run(CYCLES_RANDOM / 3);

    flush_rate = 0;
    steer_rate = 0;
    drain();

    // Everything taken is delivered or discarded
    if (taken_uops != delivered_uops + discarded_uops)
      fail($sformatf("taken %0d, delivered %0d, discarded %0d", taken_uops, delivered_uops, discarded_uops));
    if (cuts_seen < 100 || flushes_seen < 20 || overflows_seen < 2 || credit_stall_cycles < 10)
      fail("stimulus too weak");

    $display("pack_tb: %0d cycles, %0d micro-ops and %0d copies delivered, %0d discarded, %0d cuts, %0d credit stalls, %0d flushes, %0d overflows, P-to-port latency %0d edge",
             cycle, delivered_uops, delivered_copies, discarded_uops, cuts_seen, credit_stall_cycles,
             flushes_seen, overflows_seen, latency);
    if (errors == 0)
      $display("PASS pack_tb");
    else
      $display("FAIL pack_tb: %0d errors", errors);
    $finish;
  end

endmodule
