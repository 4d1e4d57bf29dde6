// ssu_place against a slot-by-slot worst-fit placement, on random groups
module place_tb;
  import ssu_pkg::*;

  localparam int PICKS = CLUSTERS * PICKS_PER_CLUSTER;

  logic [SLOTS-1:0]            leader;
  logic [SLOTS-1:0][3:0]       size;
  logic [CLUSTERS-1:0][3:0]    load;
  logic [PICKS-1:0]            pick_valid;
  logic [SLOTS-1:0][PICKS-1:0] take;

  ssu_place dut (.*);

  int errors = 0;
  int cases = 0;
  int crowded = 0;

  // Slot by slot: least load among clusters with a pick left, a first pick before a second,
  // then lower load before the group and lower index
  function automatic logic [SLOTS-1:0][PICKS-1:0] expected();
    int used[CLUSTERS];
    int current[CLUSTERS];
    int picks[CLUSTERS];
    expected = '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      used[c] = 0;
      current[c] = load[c];
      picks[c] = pick_valid[2 * c] + pick_valid[2 * c + 1];
    end
    for (int j = 0; j < SLOTS; j++) begin
      int best;
      if (!leader[j])
        continue;
      best = -1;
      for (int c = 0; c < CLUSTERS; c++) begin
        if (used[c] >= picks[c])
          continue;
        if (best < 0 || current[c] < current[best] ||
            (current[c] == current[best] && used[c] < used[best]) ||
            (current[c] == current[best] && used[c] == used[best] &&
             (load[c] < load[best] || (load[c] == load[best] && c < best))))
          best = c;
      end
      if (best < 0)
        return expected;
      if (used[best] == 0)
        expected[j][pick_valid[2 * best] ? 2 * best : 2 * best + 1] = 1'b1;
      else
        expected[j][2 * best + 1] = 1'b1;
      used[best]++;
      current[best] += int'(size[j]);
    end
  endfunction

  // A group of up to eight micro-ops split into chains, each chain either extending a chain
  // from before the group (load on a random cluster) or led by one of its slots
  task automatic draw();
    int left;
    int leaders;
    int valid_picks;
    leader = '0;
    size = '0;
    load = '0;
    pick_valid = PICKS'($urandom);
    if ($urandom_range(3) == 0)
      pick_valid = '1;
    valid_picks = $countones(pick_valid);
    left = $urandom_range(SLOTS, 1);
    leaders = 0;
    for (int j = 0; j < SLOTS && left > 0; j++) begin
      int chain;
      if ($urandom_range(2) == 0)
        continue;
      chain = $urandom_range(left, 1);
      if ($urandom_range(2) == 0)
        chain = 1;
      left -= chain;
      if (leaders < valid_picks && $urandom_range(2) != 0) begin
        leader[j] = 1'b1;
        size[j] = 4'(chain);
        leaders++;
      end else begin
        load[$urandom_range(CLUSTERS - 1)] += 4'(chain);
      end
    end
  endtask

  initial begin
    for (int n = 0; n < 200000; n++) begin
      logic [SLOTS-1:0][PICKS-1:0] want;
      draw();
      #1;
      want = expected();
      cases++;
      if (load[1] != load[0] || load[2] != load[0] || load[3] != load[0])
        crowded++;
      if (take !== want) begin
        errors++;
        if (errors <= 10)
          $display("place_tb: leaders %b sizes %h loads %h picks %b: took %h, expected %h",
                   leader, size, load, pick_valid, take, want);
      end
    end
    $display("place_tb: %0d groups, %0d with unequal loads, %0d mismatches", cases, crowded, errors);
    if (errors == 0)
      $display("PASS place_tb");
    else
      $display("FAIL place_tb");
    $finish;
  end

endmodule
