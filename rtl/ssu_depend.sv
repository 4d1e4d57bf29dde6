// Stage D of the allocation loop: everything that follows from the group alone.
// We find each slot's in-group producers, its in-group target and claim, the root of every
// chain the group forms and the tail of that chain, and read the strand table for all 16
// sources. The table write of this cycle (stage W) is matched by register and taken in place of
// the entry read. Sources are also matched against the group now in stage A, and the size of
// every chain the group starts or extends goes to the placement in stage A.
module ssu_depend
  import ssu_pkg::*;
(
  input  uop_t          [SLOTS-1:0]                          group_uops,
  input  strand_entry_t [ARCH_REGS-1:0]                      strand_entries,
  input  logic          [CHAINS-1:0]                         busy,
  input  logic          [SLOTS-1:0]                          written,
  input  logic          [SLOTS-1:0][5:0]                     written_dest,
  input  strand_entry_t [SLOTS-1:0]                          written_entries,
  input  logic          [SLOTS-1:0][5:0]                     ahead_dest,
  input  logic          [SLOTS-1:0]                          ahead_last_writer,

  output logic          [SLOTS-1:0]                          ingroup_extend,
  output logic          [SLOTS-1:0][1:0]                     outside_target,
  output logic          [SLOTS-1:0][1:0]                     outside_read,
  output logic          [SLOTS-1:0][1:0][SLOTS-1:0]          producer_root,
  output logic          [SLOTS-1:0][SLOTS-1:0]               root,
  output logic          [SLOTS-1:0]                          last_in_chain,
  output logic          [SLOTS-1:0]                          last_writer,
  output logic          [SLOTS-1:0][1:0][SLOTS-1:0][1:0]     same_register,
  output strand_entry_t [SLOTS-1:0][1:0]                     source_entries,
  output logic          [SLOTS-1:0][1:0]                     source_live,
  output logic          [SLOTS-1:0][1:0][SLOTS-1:0]          ahead_hit,
  output logic          [SLOTS-1:0][3:0]                     root_size,
  output logic                                               has_branch,
  output logic          [5:0]                                branch_tag
);

  logic [SLOTS-1:0]                 writes;
  logic [SLOTS-1:0][1:0]            source_valid;
  logic [SLOTS-1:0][1:0][5:0]       source_register;
  logic [SLOTS-1:0][1:0][SLOTS-1:0] producer;
  logic [SLOTS-1:0][SLOTS-1:0]      target;
  logic [SLOTS-1:0]                 has_target;

  // Source fields
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      writes[j] = group_uops[j].valid & group_uops[j].dest_valid;
      source_valid[j][0] = group_uops[j].valid & group_uops[j].src0_valid;
      source_valid[j][1] = group_uops[j].valid & group_uops[j].src1_valid;
      source_register[j][0] = group_uops[j].src0;
      source_register[j][1] = group_uops[j].src1;
    end
  end

  // Youngest older writer of each source
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      for (int a = 0; a < 2; a++) begin
        logic found;
        found = 1'b0;
        producer[j][a] = '0;
        for (int p = j - 1; p >= 0; p--) begin
          if (!found && source_valid[j][a] && writes[p] && group_uops[p].dest == source_register[j][a]) begin
            producer[j][a][p] = 1'b1;
            found = 1'b1;
          end
        end
      end
    end
  end

  // In-group target and claim
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      target[j] = (|producer[j][0]) ? producer[j][0] : producer[j][1];
      has_target[j] = |target[j];
      outside_target[j][0] = source_valid[j][0] & ~has_target[j];
      outside_target[j][1] = source_valid[j][1] & ~has_target[j];
      outside_read[j][0] = source_valid[j][0] & ~(|producer[j][0]);
      outside_read[j][1] = source_valid[j][1] & ~(|producer[j][1]);
    end
    for (int j = 0; j < SLOTS; j++) begin
      logic claimed;
      claimed = 1'b0;
      for (int k = 0; k < j; k++)
        claimed |= |(target[k] & target[j]);
      ingroup_extend[j] = has_target[j] & ~claimed;
    end
  end

  // Roots; a slot that extends an in-group producer joins that producer's root
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      root[j] = '0;
      if (ingroup_extend[j]) begin
        for (int p = 0; p < j; p++)
          if (target[j][p])
            root[j] = root[p];
      end else if (group_uops[j].valid) begin
        root[j][j] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      logic extended;
      logic overwritten;
      extended = 1'b0;
      overwritten = 1'b0;
      for (int k = j + 1; k < SLOTS; k++) begin
        extended |= ingroup_extend[k] & target[k][j];
        overwritten |= writes[k] & (group_uops[k].dest == group_uops[j].dest);
      end
      last_in_chain[j] = ~extended;
      last_writer[j] = writes[j] & ~overwritten;
    end
  end

  always_comb begin
    for (int j = 0; j < SLOTS; j++)
      for (int a = 0; a < 2; a++) begin
        producer_root[j][a] = '0;
        for (int p = 0; p < j; p++)
          if (producer[j][a][p])
            producer_root[j][a] = root[p];
      end
  end

  // Register matches between sources that may target an outside chain
  always_comb begin
    same_register = '0;
    for (int j = 0; j < SLOTS; j++)
      for (int b = 0; b < 2; b++)
        for (int k = 0; k < j; k++)
          for (int a = 0; a < 2; a++)
            same_register[j][b][k][a] = outside_target[j][b] & outside_target[k][a]
                                        & (source_register[j][b] == source_register[k][a]);
  end

  // Strand table reads and matches against the group in stage A. The reads are
  // written as decoded AND-OR trees, which map far smaller than 64:1 mux trees.
  logic [STRAND_ENTRY_W-1:0][ARCH_REGS-1:0] strand_columns;

  for (genvar r = 0; r < ARCH_REGS; r++) begin : g_column
    for (genvar b = 0; b < STRAND_ENTRY_W; b++) begin : g_bit
      assign strand_columns[b][r] = strand_entries[r][b];
    end
  end

  for (genvar j = 0; j < SLOTS; j++) begin : g_read
    for (genvar a = 0; a < 2; a++) begin : g_source
      logic [ARCH_REGS-1:0] select;

      assign select = ARCH_REGS'(1) << source_register[j][a];

      always_comb begin
        strand_entry_t read;
        strand_entry_t write;
        logic          write_hit;
        for (int b = 0; b < STRAND_ENTRY_W; b++)
          read[b] = |(select & strand_columns[b]);
        write = '0;
        write_hit = 1'b0;
        for (int k = 0; k < SLOTS; k++)
          if (written[k] && written_dest[k] == source_register[j][a]) begin
            write |= written_entries[k];
            write_hit = 1'b1;
          end
        source_entries[j][a] = write_hit ? write : read;
        for (int p = 0; p < SLOTS; p++)
          ahead_hit[j][a][p] = ahead_last_writer[p] & (ahead_dest[p] == source_register[j][a]);
      end
    end
  end

  // Tails whose chain is busy now
  always_comb begin
    for (int j = 0; j < SLOTS; j++)
      for (int a = 0; a < 2; a++)
        source_live[j][a] = source_entries[j][a].tail & (|(busy & (CHAINS'(1) << source_entries[j][a].chain)));
  end

  // Micro-ops of each chain the group forms, counted at its root
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      root_size[k] = '0;
      for (int j = k; j < SLOTS; j++)
        root_size[k] += 4'(root[j][k]);
    end
  end

  // Oldest branch gives the checkpoint tag
  always_comb begin
    has_branch = 1'b0;
    branch_tag = '0;
    for (int j = SLOTS - 1; j >= 0; j--)
      if (group_uops[j].valid & group_uops[j].branch) begin
        has_branch = 1'b1;
        branch_tag = group_uops[j].tag;
      end
  end

endmodule
