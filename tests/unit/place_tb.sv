// ssu_place judged by the placement rule (specification, section New chains)
module place_tb;
  import ssu_pkg::*;

  localparam int PICKS = CLUSTERS * PICKS_PER_CLUSTER;
  localparam int ROOM = 4;
  localparam int SCATTERED_GROUPS = 20000;

  logic [SLOTS-1:0]            leader;
  logic [SLOTS-1:0][3:0]       size;
  logic [CLUSTERS-1:0][2:0]    load;
  logic [PICKS-1:0]            pick_valid;
  logic [SLOTS-1:0][SLOTS-1:0] rank_is;
  logic [PICKS-1:0][SLOTS-1:0] taken_by;
  logic [SLOTS-1:0][PICKS-1:0] take;

  ssu_place dut (.*);

  // The micro-ops that the group's extensions send to each cluster, before the caller holds
  // them at 4. The rule is judged on these.
  int group_load[CLUSTERS];

  int checked = 0;
  int skipped = 0;
  int errors = 0;

  // First breach of the rule, or an empty string
  function automatic string breach();
    logic [PICKS-1:0] taken;
    int sent[CLUSTERS];

    for (int j = 0; j < SLOTS; j++) begin
      if (!leader[j] && take[j] != '0)
        return $sformatf("slot %0d leads no chain but takes a pick", j);
      if (leader[j] && $countones(take[j]) != 1)
        return $sformatf("leader %0d takes %0d picks", j, $countones(take[j]));
    end

    for (int k = 0; k < PICKS; k++) begin
      int takers;
      takers = 0;
      for (int j = 0; j < SLOTS; j++)
        takers += int'(take[j][k]);
      if (takers > 1)
        return $sformatf("pick %0d is taken %0d times", k, takers);
      if (takers == 1 && !pick_valid[k])
        return $sformatf("pick %0d is taken but not valid", k);
    end

    // Leaders in slot order
    taken = '0;
    for (int c = 0; c < CLUSTERS; c++)
      sent[c] = group_load[c];

    for (int j = 0; j < SLOTS; j++) begin
      int pick;
      int cluster;
      int need;
      int most;
      int lower;
      int wanted;
      bit fits;
      logic [CLUSTERS-1:0] open;

      if (!leader[j])
        continue;
      pick = 0;
      for (int k = 0; k < PICKS; k++)
        if (take[j][k])
          pick = k;
      cluster = pick / PICKS_PER_CLUSTER;
      need = int'(size[j]);

      fits = 0;
      most = ROOM - 2 * SLOTS;
      for (int c = 0; c < CLUSTERS; c++) begin
        open[c] = (pick_valid[PICKS_PER_CLUSTER * c] & ~taken[PICKS_PER_CLUSTER * c])
                | (pick_valid[PICKS_PER_CLUSTER * c + 1] & ~taken[PICKS_PER_CLUSTER * c + 1]);
        if (open[c]) begin
          fits |= ROOM - sent[c] >= need;
          if (ROOM - sent[c] > most)
            most = ROOM - sent[c];
        end
      end

      if (!open[cluster])
        return $sformatf("leader %0d goes to cluster %0d, which has no pick left", j, cluster);
      if (fits && ROOM - sent[cluster] < need)
        return $sformatf("leader %0d of size %0d goes to cluster %0d with room %0d, while another cluster has room",
                         j, need, cluster, ROOM - sent[cluster]);
      if (!fits && ROOM - sent[cluster] != most)
        return $sformatf("leader %0d of size %0d fits nowhere and goes to cluster %0d with room %0d, not the most room %0d",
                         j, need, cluster, ROOM - sent[cluster], most);

      lower = PICKS_PER_CLUSTER * cluster;
      wanted = (pick_valid[lower] && !taken[lower]) ? lower : lower + 1;
      if (pick != wanted)
        return $sformatf("leader %0d takes pick %0d in cluster %0d, not pick %0d", j, pick, cluster, wanted);

      taken[pick] = 1'b1;
      sent[cluster] += need;
    end

    return "";
  endfunction

  function automatic string describe();
    string text;
    text = "leaders (slot:size)";
    for (int j = 0; j < SLOTS; j++)
      if (leader[j])
        text = {text, $sformatf(" %0d:%0d", j, size[j])};
    text = {text, $sformatf(", loads of clusters 0 to %0d", CLUSTERS - 1)};
    for (int c = 0; c < CLUSTERS; c++)
      text = {text, $sformatf(" %0d", group_load[c])};
    text = {text, $sformatf(", pick_valid %b, takes (slot:pick)", pick_valid)};
    for (int j = 0; j < SLOTS; j++)
      for (int k = 0; k < PICKS; k++)
        if (take[j][k] === 1'b1)
          text = {text, $sformatf(" %0d:%0d", j, k)};
    return text;
  endfunction

  // The caller holds the loads at 4. A group with more leaders than valid picks waits, and
  // its take is not used.
  task automatic judge();
    string fault;

    for (int c = 0; c < CLUSTERS; c++)
      load[c] = 3'((group_load[c] > ROOM) ? ROOM : group_load[c]);
    if ($countones(leader) > $countones(pick_valid)) begin
      skipped++;
      return;
    end

    #1;
    fault = breach();
    checked++;
    if (fault != "") begin
      errors++;
      if (errors <= 10)
        $display("place_tb: %s: %s", describe(), fault);
    end
  endtask

  // Every load vector and sequence of leader sizes within one group, on every pick pattern.
  // Only the order of the leaders matters, so each leader starts right after the one before
  // with its followers, and one slot per loaded cluster stands for its extensions.
  task automatic sweep();
    for (int code = 0; code < (SLOTS + 1) ** CLUSTERS; code++) begin
      int spare;
      spare = SLOTS;
      for (int c = 0; c < CLUSTERS; c++) begin
        group_load[c] = (code / ((SLOTS + 1) ** c)) % (SLOTS + 1);
        spare -= group_load[c];
      end
      if (spare < 0)
        continue;

      for (int total = 0; total <= spare; total++) begin
        for (int cuts = 0; cuts < ((total == 0) ? 1 : 1 << (total - 1)); cuts++) begin
          int next;
          int run;

          leader = '0;
          size = '0;
          next = 0;
          run = 0;
          for (int u = 0; u < total; u++) begin
            run++;
            if (u == total - 1 || cuts[u]) begin
              leader[next] = 1'b1;
              size[next] = 4'(run);
              next += run;
              run = 0;
            end
          end
          for (int c = 0; c < CLUSTERS; c++)
            if (group_load[c] > 0) begin
              size[next] = 4'(group_load[c]);
              next += group_load[c];
            end

          for (int picks = 0; picks < (1 << PICKS); picks++) begin
            pick_valid = PICKS'(picks);
            judge();
          end
        end
      end
    end
  endtask

  // Chains of random length, each led by a slot or extending a chain on a random cluster,
  // spread over the slots in random order with the unused slots between them. A chain's
  // first slot is its root.
  task automatic scatter();
    int owner[$];
    int length[SLOTS];
    bit outside[SLOTS];
    int target[SLOTS];
    bit rooted[SLOTS];
    int chains;
    int left;

    chains = 0;
    left = $urandom_range(SLOTS, 1);
    while (left > 0) begin
      length[chains] = ($urandom_range(2) == 0) ? 1 : $urandom_range(left, 1);
      outside[chains] = $urandom_range(2) == 0;
      target[chains] = $urandom_range(CLUSTERS - 1);
      rooted[chains] = 0;
      for (int u = 0; u < length[chains]; u++)
        owner.push_back(chains);
      left -= length[chains];
      chains++;
    end
    while (owner.size() < SLOTS)
      owner.push_back(-1);
    owner.shuffle();

    leader = '0;
    size = '0;
    for (int c = 0; c < CLUSTERS; c++)
      group_load[c] = 0;
    for (int j = 0; j < SLOTS; j++) begin
      int chain;
      chain = owner[j];
      if (chain < 0 || rooted[chain])
        continue;
      rooted[chain] = 1;
      size[j] = 4'(length[chain]);
      if (outside[chain])
        group_load[target[chain]] += length[chain];
      else
        leader[j] = 1'b1;
    end

    pick_valid = PICKS'($urandom);
    if ($urandom_range(3) == 0)
      pick_valid = '1;
    judge();
  endtask

  initial begin
    int swept;
    int swept_skipped;

    sweep();
    swept = checked;
    swept_skipped = skipped;
    for (int n = 0; n < SCATTERED_GROUPS; n++)
      scatter();

    $display("place_tb: every group within %0d micro-ops: %0d checked, %0d skipped with more leaders than valid picks",
             SLOTS, swept, swept_skipped);
    $display("place_tb: scattered groups: %0d checked, %0d skipped", checked - swept, skipped - swept_skipped);
    $display("place_tb: %0d checked, %0d skipped, %0d breaches of the rule", checked, skipped, errors);
    if (errors == 0 && swept > 0 && checked > swept)
      $display("PASS place_tb");
    else
      $display("FAIL place_tb");
    $finish;
  end

endmodule
