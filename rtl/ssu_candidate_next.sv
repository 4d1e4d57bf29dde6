// Next value of stage A's candidate bits. A source keeps its candidate unless the chain of its
// table entry (a new group) or of its registered source (a waiting group) frees at this edge.
// Synthesis keeps this unit apart (keep_hierarchy), because cl_empty arrives at 680 ps and a
// select mapped together with the table reads puts it at the bottom of a deep cone.
(* keep_hierarchy *)
module ssu_candidate_next
  import ssu_pkg::*;
(
  input  logic [CHAINS-1:0]                     cl_empty,
  input  logic [CHAINS-1:0]                     settled,
  input  logic                                  commit,
  input  logic                                  waiting,
  input  logic [SLOTS-1:0][1:0][CHAIN_W-1:0]    load_chain,
  input  logic [SLOTS-1:0][1:0][CHAIN_W-1:0]    hold_chain,
  input  logic [SLOTS-1:0][1:0]                 commit_kept,
  input  logic [SLOTS-1:0][1:0]                 commit_freeable,
  input  logic [SLOTS-1:0][1:0]                 load_kept,
  input  logic [SLOTS-1:0][1:0]                 candidate,
  output logic [SLOTS-1:0][1:0]                 candidate_next
);

  logic [CHAINS-1:0] freeing;

  assign freeing = settled & cl_empty;

  always_comb begin
    for (int j = 0; j < SLOTS; j++)
      for (int a = 0; a < 2; a++) begin
        logic load_freed;
        logic hold_freed;
        load_freed = |(freeing & (CHAINS'(1) << load_chain[j][a]));
        hold_freed = |(freeing & (CHAINS'(1) << hold_chain[j][a]));
        if (commit)
          candidate_next[j][a] = commit_kept[j][a] & ~(commit_freeable[j][a] & load_freed);
        else if (waiting)
          candidate_next[j][a] = candidate[j][a] & ~hold_freed;
        else
          candidate_next[j][a] = load_kept[j][a] & ~load_freed;
      end
  end

endmodule
