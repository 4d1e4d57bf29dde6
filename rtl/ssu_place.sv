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

  // Event positions. At one key a first pick goes before a second, and events of one kind go
  // in load order.
  logic [CLUSTERS-1:0][2:0] first_event;
  logic [CLUSTERS-1:0][2:0] second_event;

  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      logic [2:0] first_position;
      logic [2:0] second_position;
      first_position = 3'(place[c]);
      second_position = '0;
      for (int d = 0; d < CLUSTERS; d++) begin
        first_position += 3'(second_open[d] & (second_key[d] < load[c]));
        second_position += 3'(first_open[d] & (load[d] <= second_key[c]));
        if (d != c)
          second_position += 3'(second_open[d] & ((second_key[d] < second_key[c])
                                                  | ((second_key[d] == second_key[c]) & ahead_of[d][c])));
      end
      first_event[c] = first_position;
      second_event[c] = second_position;
    end
  end

  // The leader of rank r takes event r
  always_comb begin
    taken_by = '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int r = 0; r < SLOTS; r++) begin
        logic first_here;
        first_here = first_open[c] & (first_event[c] == 3'(r));
        taken_by[2 * c][r] |= first_here & pick_valid[2 * c];
        taken_by[2 * c + 1][r] |= first_here & ~pick_valid[2 * c];
        taken_by[2 * c + 1][r] |= second_open[c] & (second_event[c] == 3'(r));
      end
    end
    for (int j = 0; j < SLOTS; j++)
      for (int k = 0; k < PICKS; k++)
        take[j][k] = |(rank_is[j] & taken_by[k]);
  end

endmodule
