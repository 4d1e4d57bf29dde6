// Stages P and O: port limits, credits, the cut, lane packing and the output
// registers at the south edge. P works on the cut buffer when it holds a
// remainder, otherwise on the steer register, and sends the longest prefix of
// slots that fits the lane limits and the credits left after what is already
// packed, with the credits returned in the same cycle. The rest waits in the
// cut buffer with its slot numbers. Credits are taken when the packed lanes
// move into the output registers one cycle later.
module ssu_pack
  import ssu_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            test_enable,
  input  logic                            flush,

  input  logic                            steer_valid,
  output logic                            steer_ready,
  input  steered_t [SLOTS-1:0]            steer_slots,

  input  logic [CLUSTERS*3-1:0]           cl_uop_credit,
  input  logic [CLUSTERS*2-1:0]           cl_copy_credit,

  output logic [UOP_LANES-1:0]            cl_uop_valid,
  output logic [UOP_LANES*LANE_W-1:0]     cl_uop,
  output logic [COPY_LANES-1:0]           cl_copy_valid,
  output logic [COPY_LANES*COPY_W-1:0]    cl_copy,

  output logic [CHAINS-1:0]               inflight_chains,
  output logic [CHAINS-1:0]               sent_chains,

  output logic                            event_cut,
  output logic [4:0]                      event_uops,
  output logic [3:0]                      event_copies,
  output logic                            event_credit_overflow
);

  // Packed lanes, the end of stage P
  logic [UOP_LANES-1:0]              packed_uop_valid;
  logic [UOP_LANES-1:0][LANE_W-1:0]  packed_uop;
  logic [COPY_LANES-1:0]             packed_copy_valid;
  copy_t [COPY_LANES-1:0]            packed_copy;

  // Cut buffer, occupied while steer_ready is low
  steered_t [SLOTS-1:0] buffer_slots;
  logic                 buffer_valid;

  assign buffer_valid = ~steer_ready;

  // Credit counters
  logic [CLUSTERS-1:0][UOP_CREDIT_W-1:0]  uop_credit;
  logic [CLUSTERS-1:0][COPY_CREDIT_W-1:0] copy_credit;

  // Working group
  steered_t [SLOTS-1:0]            work_slots;
  logic [SLOTS-1:0]                work_valid;
  logic [SLOTS-1:0][1:0]           work_cluster;
  logic [SLOTS-1:0][1:0]           work_copy;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      work_slots[s] = buffer_valid ? buffer_slots[s] : steer_slots[s];
      work_valid[s] = work_slots[s].uop.valid & (buffer_valid | steer_valid);
      work_cluster[s] = chain_cluster(work_slots[s].chain);
      work_copy[s] = work_slots[s].copy_valid & {2{work_valid[s]}};
    end
  end

  // Room per cluster
  // Lanes already packed are loaded, and so paid for, at the edge that ends
  // this cycle, so we take them off the counters before checking. Credits
  // returned in this cycle also count, because the lanes packed now load one
  // edge after the return reaches the counter.
  logic [CLUSTERS-1:0][2:0] packed_uops;
  logic [CLUSTERS-1:0][1:0] packed_copies;
  logic [CLUSTERS-1:0][2:0] uop_base;
  logic [CLUSTERS-1:0][1:0] copy_base;
  logic [CLUSTERS-1:0][7:0] uop_return_covers;
  logic [CLUSTERS-1:0][3:0] copy_return_covers;

  always_comb begin
    for (int k = 0; k < CLUSTERS; k++) begin
      logic [UOP_CREDIT_W-1:0]  uop_left;
      logic [COPY_CREDIT_W-1:0] copy_left;

      packed_uops[k] = 3'(packed_uop_valid[4*k]) + 3'(packed_uop_valid[4*k+1])
                     + 3'(packed_uop_valid[4*k+2]) + 3'(packed_uop_valid[4*k+3]);
      packed_copies[k] = 2'(packed_copy_valid[2*k]) + 2'(packed_copy_valid[2*k+1]);

      uop_left = uop_credit[k] - UOP_CREDIT_W'(packed_uops[k]);
      copy_left = copy_credit[k] - COPY_CREDIT_W'(packed_copies[k]);
      uop_base[k] = (uop_left > UOP_CREDIT_W'(UOPS_PER_CLUSTER)) ? 3'(UOPS_PER_CLUSTER) : uop_left[2:0];
      copy_base[k] = (copy_left > COPY_CREDIT_W'(COPIES_PER_CLUSTER)) ? 2'(COPIES_PER_CLUSTER) : copy_left[1:0];

      for (int v = 0; v < 8; v++)
        uop_return_covers[k][v] = cl_uop_credit[3*k +: 3] >= 3'(v);
      for (int v = 0; v < 4; v++)
        copy_return_covers[k][v] = cl_copy_credit[2*k +: 2] >= 2'(v);
    end
  end

  // Running counts in slot order
  logic [SLOTS-1:0][CLUSTERS-1:0][2:0] uops_before;
  logic [SLOTS-1:0][CLUSTERS-1:0][3:0] copies_before;
  logic [SLOTS-1:0][CLUSTERS-1:0][1:0] copies_here;
  logic [SLOTS-1:0][CLUSTERS-1:0]      first_copy_here;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int k = 0; k < CLUSTERS; k++) begin
        first_copy_here[s][k] = work_copy[s][0] & (work_slots[s].copy0_from == 2'(k));
        copies_here[s][k] = 2'(first_copy_here[s][k])
                          + 2'(work_copy[s][1] & (work_slots[s].copy1_from == 2'(k)));
        if (s == 0) begin
          uops_before[s][k] = '0;
          copies_before[s][k] = '0;
        end else begin
          uops_before[s][k] = uops_before[s-1][k] + 3'(work_valid[s-1] & (work_cluster[s-1] == 2'(k)));
          copies_before[s][k] = copies_before[s-1][k] + 4'(copies_here[s-1][k]);
        end
      end
    end
  end

  // Cut
  // The returns arrive at 680 ps, so they come in last. We work out early
  // how much return each slot still needs, and keep slot s when the returns
  // cover its micro-ops and copies, and those of the slots before it, in every
  // cluster. That leaves no chain through the slots behind the returns.
  logic [SLOTS-1:0] keep;
  logic             cut;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic fits;

      fits = 1'b1;
      for (int k = 0; k < CLUSTERS; k++) begin
        logic [3:0] uops_upto;
        logic [4:0] copies_upto;
        logic [2:0] uop_shortfall;
        logic [1:0] copy_shortfall;

        uops_upto = 4'(uops_before[s][k]) + 4'(work_valid[s] & (work_cluster[s] == 2'(k)));
        copies_upto = 5'(copies_before[s][k]) + 5'(copies_here[s][k]);
        uop_shortfall = uops_upto[2:0] - uop_base[k];
        copy_shortfall = copies_upto[1:0] - copy_base[k];

        if (uops_upto > 4'(uop_base[k])
            && !(uops_upto <= 4'(UOPS_PER_CLUSTER) && uop_return_covers[k][uop_shortfall]))
          fits = 1'b0;
        if (copies_upto > 5'(copy_base[k])
            && !(copies_upto <= 5'(COPIES_PER_CLUSTER) && copy_return_covers[k][copy_shortfall]))
          fits = 1'b0;
      end
      keep[s] = work_valid[s] & fits;
    end
  end

  assign cut = |(work_valid & ~keep);
  assign event_cut = cut;

  // Micro-op lanes
  // Lane data is picked before the cut, so the returns reach only the valid
  // bits. An idle lane can then carry a slot that waits in the cut buffer.
  logic [UOP_LANES-1:0]             next_uop_valid;
  logic [UOP_LANES-1:0][LANE_W-1:0] next_uop;

  always_comb begin
    for (int k = 0; k < CLUSTERS; k++) begin
      for (int i = 0; i < UOPS_PER_CLUSTER; i++) begin
        next_uop_valid[4*k+i] = 1'b0;
        next_uop[4*k+i] = '0;
        for (int s = i; s < SLOTS; s++) begin
          if (work_valid[s] && work_cluster[s] == 2'(k) && uops_before[s][k] == 3'(i)) begin
            next_uop_valid[4*k+i] = next_uop_valid[4*k+i] | keep[s];
            next_uop[4*k+i] = next_uop[4*k+i] | {chain_queue(work_slots[s].chain), work_slots[s].uop};
          end
        end
      end
    end
  end

  // Copy lanes
  logic [COPY_LANES-1:0] next_copy_valid;
  copy_t [COPY_LANES-1:0] next_copy;

  always_comb begin
    for (int k = 0; k < CLUSTERS; k++) begin
      for (int i = 0; i < COPIES_PER_CLUSTER; i++) begin
        next_copy_valid[2*k+i] = 1'b0;
        next_copy[2*k+i] = '0;
        for (int s = 0; s < SLOTS; s++) begin
          if (first_copy_here[s][k] && copies_before[s][k] == 4'(i)) begin
            next_copy_valid[2*k+i] = next_copy_valid[2*k+i] | keep[s];
            next_copy[2*k+i] = next_copy[2*k+i] | {3'(s), work_cluster[s], work_slots[s].uop.src0};
          end
          if (work_copy[s][1] && work_slots[s].copy1_from == 2'(k)
              && copies_before[s][k] + 4'(first_copy_here[s][k]) == 4'(i)) begin
            next_copy_valid[2*k+i] = next_copy_valid[2*k+i] | keep[s];
            next_copy[2*k+i] = next_copy[2*k+i] | {3'(s), work_cluster[s], work_slots[s].uop.src1};
          end
        end
      end
    end
  end

  // Cut buffer
  steered_t [SLOTS-1:0] remainder;
  logic                 buffer_clk;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      remainder[s] = work_slots[s];
      remainder[s].uop.valid = work_valid[s] & ~keep[s];
    end
  end

  // The buffer's clock runs whenever P works on a group, a superset of the cut, because the
  // cut settles behind the credit returns and a gate enable has to settle ahead of the gated
  // clock's early edge. Without a cut every remainder slot is invalid, and the buffer is read
  // only while steer_ready is low, which a cut alone sets.
  ssu_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (|work_valid),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_slots <= remainder;
  end

  // steer_ready is also the empty flag of the cut buffer, so it resets high.
  // Stage A holds steer_valid low in reset, so nothing is taken then.
  always_ff @(posedge clk) begin
    if (reset)
      steer_ready <= 1'b1;
    else
      steer_ready <= flush | ~cut;
  end

  // Packed register
  logic packed_clk;

  ssu_clock_gate u_packed_gate (
    .clk         (clk),
    .enable      ((|work_valid) | (|packed_uop_valid)),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (packed_clk)
  );

  always_ff @(posedge packed_clk) begin
    if (reset) begin
      packed_uop_valid <= '0;
      packed_copy_valid <= '0;
    end else begin
      packed_uop_valid <= next_uop_valid & {UOP_LANES{~flush}};
      packed_copy_valid <= next_copy_valid & {COPY_LANES{~flush}};
    end
    packed_uop <= next_uop;
    packed_copy <= next_copy;
  end

  // Output registers
  logic output_clk;

  ssu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      ((|packed_uop_valid) | (|cl_uop_valid)),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset) begin
      cl_uop_valid <= '0;
      cl_copy_valid <= '0;
    end else begin
      cl_uop_valid <= packed_uop_valid & {UOP_LANES{~flush}};
      cl_copy_valid <= packed_copy_valid & {COPY_LANES{~flush}};
    end
    cl_uop <= packed_uop;
    cl_copy <= packed_copy;
  end

  // Credit counters
  // The flush (625 ps) and the returns (680 ps) both arrive late. The sums are
  // formed with and without the consumption, and the flush picks one of them
  // after the return is added and checked.
  logic [CLUSTERS-1:0][UOP_CREDIT_W-1:0]  uop_credit_next;
  logic [CLUSTERS-1:0][COPY_CREDIT_W-1:0] copy_credit_next;
  logic                                   overflow;

  always_comb begin
    logic overflow_kept;
    logic overflow_flushed;

    overflow_kept = 1'b0;
    overflow_flushed = 1'b0;
    for (int k = 0; k < CLUSTERS; k++) begin
      logic [UOP_CREDIT_W:0]  uop_kept;
      logic [UOP_CREDIT_W:0]  uop_flushed;
      logic [COPY_CREDIT_W:0] copy_kept;
      logic [COPY_CREDIT_W:0] copy_flushed;
      logic                   uop_kept_over;
      logic                   uop_flushed_over;
      logic                   copy_kept_over;
      logic                   copy_flushed_over;

      uop_kept = {1'b0, uop_credit[k]} - (UOP_CREDIT_W+1)'(packed_uops[k])
               + (UOP_CREDIT_W+1)'(cl_uop_credit[3*k +: 3]);
      uop_flushed = {1'b0, uop_credit[k]} + (UOP_CREDIT_W+1)'(cl_uop_credit[3*k +: 3]);
      copy_kept = {1'b0, copy_credit[k]} - (COPY_CREDIT_W+1)'(packed_copies[k])
                + (COPY_CREDIT_W+1)'(cl_copy_credit[2*k +: 2]);
      copy_flushed = {1'b0, copy_credit[k]} + (COPY_CREDIT_W+1)'(cl_copy_credit[2*k +: 2]);

      uop_kept_over = uop_kept > (UOP_CREDIT_W+1)'(UOP_CREDITS);
      uop_flushed_over = uop_flushed > (UOP_CREDIT_W+1)'(UOP_CREDITS);
      copy_kept_over = copy_kept > (COPY_CREDIT_W+1)'(COPY_CREDITS);
      copy_flushed_over = copy_flushed > (COPY_CREDIT_W+1)'(COPY_CREDITS);
      overflow_kept |= uop_kept_over | copy_kept_over;
      overflow_flushed |= uop_flushed_over | copy_flushed_over;

      if (flush)
        uop_credit_next[k] = uop_flushed_over ? UOP_CREDIT_W'(UOP_CREDITS) : uop_flushed[UOP_CREDIT_W-1:0];
      else
        uop_credit_next[k] = uop_kept_over ? UOP_CREDIT_W'(UOP_CREDITS) : uop_kept[UOP_CREDIT_W-1:0];
      if (flush)
        copy_credit_next[k] = copy_flushed_over ? COPY_CREDIT_W'(COPY_CREDITS) : copy_flushed[COPY_CREDIT_W-1:0];
      else
        copy_credit_next[k] = copy_kept_over ? COPY_CREDIT_W'(COPY_CREDITS) : copy_kept[COPY_CREDIT_W-1:0];
    end
    overflow = flush ? overflow_flushed : overflow_kept;
  end

  // The returns arrive late in the cycle, so we register the overflow pulse
  // rather than hand the ring a path that starts at 680 ps.
  always_ff @(posedge clk) begin
    if (reset)
      event_credit_overflow <= 1'b0;
    else
      event_credit_overflow <= overflow;
  end

  logic credit_clk;

  ssu_clock_gate u_credit_gate (
    .clk         (clk),
    .enable      ((|packed_uop_valid) | (|cl_uop_credit) | (|cl_copy_credit)),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (credit_clk)
  );

  always_ff @(posedge credit_clk) begin
    for (int k = 0; k < CLUSTERS; k++) begin
      if (reset) begin
        uop_credit[k] <= UOP_CREDIT_W'(UOP_CREDITS);
        copy_credit[k] <= COPY_CREDIT_W'(COPY_CREDITS);
      end else begin
        uop_credit[k] <= uop_credit_next[k];
        copy_credit[k] <= copy_credit_next[k];
      end
    end
  end

  // Chains inside the unit and chains sent
  logic [CHAINS-1:0] packed_chains;
  logic [CHAINS-1:0] buffer_chains;

  always_comb begin
    packed_chains = '0;
    buffer_chains = '0;
    for (int n = 0; n < UOP_LANES; n++) begin
      if (packed_uop_valid[n])
        packed_chains[make_chain(2'(n / UOPS_PER_CLUSTER), packed_uop[n][UOP_W +: QUEUE_W])] = 1'b1;
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (buffer_valid && buffer_slots[s].uop.valid)
        buffer_chains[buffer_slots[s].chain] = 1'b1;
    end
  end

  assign inflight_chains = packed_chains | buffer_chains;
  assign sent_chains = packed_chains & {CHAINS{~flush}};

  // Events
  logic [4:0] packed_uop_total;
  logic [3:0] packed_copy_total;

  always_comb begin
    packed_uop_total = '0;
    packed_copy_total = '0;
    for (int k = 0; k < CLUSTERS; k++) begin
      packed_uop_total = packed_uop_total + 5'(packed_uops[k]);
      packed_copy_total = packed_copy_total + 4'(packed_copies[k]);
    end
  end

  assign event_uops = packed_uop_total & {5{~flush}};
  assign event_copies = packed_copy_total & {4{~flush}};

endmodule
