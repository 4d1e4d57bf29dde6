// Strand table: one entry per architectural register. Stage D reads the next entries, which
// carry the write of this cycle but not a restore.
module ssu_strand_table
  import ssu_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset,

  input  logic                                    load,
  input  strand_entry_t [ARCH_REGS-1:0]           load_entries,

  input  logic          [ARCH_REGS-1:0]           write,
  input  strand_entry_t [ARCH_REGS-1:0]           write_entries,
  input  logic          [ARCH_REGS-1:0]           tail_clear,
  input  logic          [ARCH_REGS-1:0][CLUSTERS-1:0] held_add,

  output strand_entry_t [ARCH_REGS-1:0]           entries,
  output strand_entry_t [ARCH_REGS-1:0]           next_entries
);

  for (genvar r = 0; r < ARCH_REGS; r++) begin : g_entry
    always_comb begin
      if (write[r]) begin
        next_entries[r] = write_entries[r];
      end else begin
        next_entries[r].chain = entries[r].chain;
        next_entries[r].tail = entries[r].tail & ~tail_clear[r];
        next_entries[r].held = entries[r].held | held_add[r];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        entries[r].chain <= '0;
        entries[r].tail <= 1'b0;
        entries[r].held <= '1;
      end else if (load) begin
        entries[r] <= load_entries[r];
      end else begin
        entries[r] <= next_entries[r];
      end
    end
  end

endmodule
