// New-chain placement for stage A. The picks are ordered as events: the first pick of a
// cluster comes at the cluster's load, and its second pick at that load plus the size of the
// leader whose rank is the cluster's place in load order. The leader of rank r takes event r.
// Every key is known once the loads are, so the events are sorted in one step instead of slot
// by slot. The keys are not always the loads that the leaders find, but over every case within
// eight micro-ops a group the choice meets the placement rule, with loads and keys held at 4.
module ssu_place
  import ssu_pkg::*;
#(
  localparam int PICKS = CLUSTERS * PICKS_PER_CLUSTER
) (
  input  logic [SLOTS-1:0]            leader,
  input  logic [SLOTS-1:0][3:0]       size,
  input  logic [CLUSTERS-1:0][2:0]    load,
  input  logic [PICKS-1:0]            pick_valid,
  output logic [SLOTS-1:0][SLOTS-1:0] rank_is,
  output logic [PICKS-1:0][SLOTS-1:0] taken_by,
  output logic [SLOTS-1:0][PICKS-1:0] take
);

  // Leader ranks and the size of the first four ranks, held at 4
  logic [CLUSTERS-1:0][2:0] rank_size;

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      logic [2:0] ahead;
      ahead = '0;
      for (int k = 0; k < j; k++)
        ahead += 3'(leader[k]);
      for (int r = 0; r < SLOTS; r++)
        rank_is[j][r] = leader[j] & (ahead == 3'(r));
    end
    for (int r = 0; r < CLUSTERS; r++) begin
      logic [3:0] ranked;
      ranked = '0;
      for (int j = 0; j < SLOTS; j++)
        ranked |= {4{rank_is[j][r]}} & size[j];
      rank_size[r] = (ranked > 4'd4) ? 3'd4 : ranked[2:0];
    end
  end

  // Place of each open cluster in the order of load and index
  logic [CLUSTERS-1:0]               first_open;
  logic [CLUSTERS-1:0]               second_open;
  logic [CLUSTERS-1:0][CLUSTERS-1:0] ahead_of;
  logic [CLUSTERS-1:0][1:0]          place;

  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      first_open[c] = pick_valid[2 * c] | pick_valid[2 * c + 1];
      second_open[c] = pick_valid[2 * c] & pick_valid[2 * c + 1];
    end
    for (int c = 0; c < CLUSTERS; c++) begin
      place[c] = '0;
      for (int d = 0; d < CLUSTERS; d++) begin
        ahead_of[d][c] = (d != c) & first_open[d] & ((load[d] < load[c]) | ((load[d] == load[c]) & (d < c)));
        place[c] += 2'(ahead_of[d][c]);
      end
    end
  end

  // Second-pick keys: every rank's sum is formed beside the sort, and the place selects one.
  // A rank without a leader adds nothing.
  logic [CLUSTERS-1:0][2:0] second_key;

  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      second_key[c] = '0;
      for (int r = 0; r < CLUSTERS; r++) begin
        logic [3:0] sum;
        sum = 4'(load[c]) + 4'(rank_size[r]);
        if (place[c] == 2'(r))
          second_key[c] = (sum > 4'd4) ? 3'd4 : sum[2:0];
      end
    end
  end

  // Event positions, one-hot. At one key a first pick goes before a second, and events of one
  // kind go in load order. Each position is a count of the events ahead, formed as two small
  // one-hot counts and their convolution, so that no binary sum has to be decoded again.
  logic [CLUSTERS-1:0][SLOTS-1:0] first_at;
  logic [CLUSTERS-1:0][SLOTS-1:0] second_at;

  function automatic logic [3:0] count3(input logic [2:0] bits);
    count3[0] = ~bits[0] & ~bits[1] & ~bits[2];
    count3[1] = (bits[0] & ~bits[1] & ~bits[2]) | (~bits[0] & bits[1] & ~bits[2]) | (~bits[0] & ~bits[1] & bits[2]);
    count3[2] = (bits[0] & bits[1] & ~bits[2]) | (bits[0] & ~bits[1] & bits[2]) | (~bits[0] & bits[1] & bits[2]);
    count3[3] = bits[0] & bits[1] & bits[2];
  endfunction

  function automatic logic [4:0] count4(input logic [3:0] bits);
    logic [2:0] low;
    low = (bits[0] & bits[1]) ? 3'b100 : (bits[0] | bits[1]) ? 3'b010 : 3'b001;
    count4 = '0;
    for (int i = 0; i < 3; i++) begin
      logic [2:0] high;
      high = (bits[2] & bits[3]) ? 3'b100 : (bits[2] | bits[3]) ? 3'b010 : 3'b001;
      for (int h = 0; h < 3; h++)
        count4[i + h] |= low[i] & high[h];
    end
  endfunction

  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      logic [2:0] ahead_bits;
      logic [2:0] second_before_first;
      logic [3:0] first_before_second;
      logic [2:0] second_before_second;
      logic [3:0] ahead_count;
      logic [3:0] first_extra;
      logic [4:0] second_first;
      logic [3:0] second_second;
      int n;
      n = 0;
      for (int d = 0; d < CLUSTERS; d++) begin
        first_before_second[d] = first_open[d] & (load[d] <= second_key[c]);
        if (d != c) begin
          ahead_bits[n] = ahead_of[d][c];
          second_before_first[n] = second_open[d] & (second_key[d] < load[c]);
          second_before_second[n] = second_open[d] & ((second_key[d] < second_key[c])
                                                      | ((second_key[d] == second_key[c]) & ahead_of[d][c]));
          n++;
        end
      end
      ahead_count = count3(ahead_bits);
      first_extra = count3(second_before_first);
      second_first = count4(first_before_second);
      second_second = count3(second_before_second);
      first_at[c] = '0;
      second_at[c] = '0;
      for (int p = 0; p < 4; p++)
        for (int q = 0; q < 4; q++)
          first_at[c][p + q] |= ahead_count[p] & first_extra[q];
      for (int p = 0; p < 5; p++)
        for (int q = 0; q < 4; q++)
          if (p + q < SLOTS)
            second_at[c][p + q] |= second_first[p] & second_second[q];
    end
  end

  // The leader of rank r takes event r
  always_comb begin
    taken_by = '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int r = 0; r < SLOTS; r++) begin
        logic first_here;
        first_here = first_open[c] & first_at[c][r];
        taken_by[2 * c][r] |= first_here & pick_valid[2 * c];
        taken_by[2 * c + 1][r] |= first_here & ~pick_valid[2 * c];
        taken_by[2 * c + 1][r] |= second_open[c] & second_at[c][r];
      end
    end
    for (int j = 0; j < SLOTS; j++)
      for (int k = 0; k < PICKS; k++)
        take[j][k] = |(rank_is[j] & taken_by[k]);
  end

endmodule
