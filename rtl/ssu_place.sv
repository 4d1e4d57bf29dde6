// New-chain placement for stage A. Leaders are placed in slot order, each in the cluster with
// the least load among those with a pick left, where the load counts the group's extensions and
// its older leaders, each with its followers. That cluster has room for the leader whenever any
// cluster has, and the most room when none has, which is what the placement rule asks for.
// Instead of walking the slots, we sort the picks as events: the first pick of a cluster comes
// at its load, the second at its load plus the size of the leader that took the first, and the
// leader of rank r takes event r. Ties go to a first pick, then to the cluster of lower load and
// index.
module ssu_place
  import ssu_pkg::*;
#(
  localparam int PICKS = CLUSTERS * PICKS_PER_CLUSTER
) (
  input  logic [SLOTS-1:0]            leader,
  input  logic [SLOTS-1:0][3:0]       size,
  input  logic [CLUSTERS-1:0][3:0]    load,
  input  logic [PICKS-1:0]            pick_valid,
  output logic [SLOTS-1:0][PICKS-1:0] take
);

  // Leader ranks and the size of each rank
  logic [SLOTS-1:0][SLOTS-1:0] rank_is;
  logic [SLOTS-1:0][3:0]       rank_size;

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      logic [2:0] ahead;
      ahead = '0;
      for (int k = 0; k < j; k++)
        ahead += 3'(leader[k]);
      for (int r = 0; r < SLOTS; r++)
        rank_is[j][r] = leader[j] & (ahead == 3'(r));
    end
    for (int r = 0; r < SLOTS; r++) begin
      rank_size[r] = '0;
      for (int j = 0; j < SLOTS; j++)
        rank_size[r] |= {4{rank_is[j][r]}} & size[j];
    end
  end

  // Clusters with picks, in order of load and index
  logic [CLUSTERS-1:0]               first_open;
  logic [CLUSTERS-1:0]               second_open;
  logic [CLUSTERS-1:0][CLUSTERS-1:0] order;
  logic [CLUSTERS-1:0][3:0]          sorted_load;
  logic [CLUSTERS-1:0]               sorted_first;
  logic [CLUSTERS-1:0]               sorted_second;

  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      first_open[c] = pick_valid[2 * c] | pick_valid[2 * c + 1];
      second_open[c] = pick_valid[2 * c] & pick_valid[2 * c + 1];
    end
    for (int c = 0; c < CLUSTERS; c++) begin
      logic [2:0] place;
      place = '0;
      for (int d = 0; d < CLUSTERS; d++)
        if (d != c)
          place += 3'(first_open[d] & ((load[d] < load[c]) | ((load[d] == load[c]) & (d < c))));
      for (int i = 0; i < CLUSTERS; i++)
        order[i][c] = first_open[c] & (place == 3'(i));
    end
    for (int i = 0; i < CLUSTERS; i++) begin
      sorted_load[i] = '0;
      sorted_first[i] = 1'b0;
      sorted_second[i] = 1'b0;
      for (int c = 0; c < CLUSTERS; c++) begin
        sorted_load[i] |= {4{order[i][c]}} & load[c];
        sorted_first[i] |= order[i][c];
        sorted_second[i] |= order[i][c] & second_open[c];
      end
    end
  end

  // Event positions. A second pick can only come before the first pick of a cluster with a
  // higher load, so the first-pick positions follow from the clusters ahead in three steps.
  logic [CLUSTERS-1:0][SLOTS-1:0][3:0] second_key_of;
  logic [CLUSTERS-1:0][2:0]            first_event;
  logic [CLUSTERS-1:0][3:0]            second_key;
  logic [CLUSTERS-1:0][2:0]            second_event;

  always_comb begin
    for (int i = 0; i < CLUSTERS; i++)
      for (int r = 0; r < SLOTS; r++)
        second_key_of[i][r] = sorted_load[i] + rank_size[r];

    for (int i = 0; i < CLUSTERS; i++) begin
      logic [2:0] position;
      position = 3'(i);
      for (int m = 0; m < i; m++)
        position += 3'(sorted_second[m] & (second_key[m] < sorted_load[i]));
      first_event[i] = position;
      second_key[i] = second_key_of[i][position];
    end

    for (int i = 0; i < CLUSTERS; i++) begin
      logic [2:0] position;
      position = '0;
      for (int m = 0; m < CLUSTERS; m++) begin
        position += 3'(sorted_first[m] & (sorted_load[m] <= second_key[i]));
        if (m != i)
          position += 3'(sorted_second[m] & ((second_key[m] < second_key[i])
                                             | ((second_key[m] == second_key[i]) & (m < i))));
      end
      second_event[i] = position;
    end
  end

  // Leader of rank r takes event r
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      take[j] = '0;
      for (int i = 0; i < CLUSTERS; i++)
        for (int c = 0; c < CLUSTERS; c++) begin
          if (order[i][c] && rank_is[j][first_event[i]])
            take[j][pick_valid[2 * c] ? 2 * c : 2 * c + 1] = 1'b1;
          if (order[i][c] && sorted_second[i] && rank_is[j][second_event[i]])
            take[j][2 * c + 1] = 1'b1;
        end
    end
  end

endmodule
