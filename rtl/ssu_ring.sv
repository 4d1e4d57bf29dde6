// Register ring node with the unit's configuration and event counters. The
// node parses five-byte frames on ring_clk, forwards frames for other nodes
// from its output register, one or two cycles a byte, and passes an access for itself to the core
// domain over a toggle handshake. Registers and counters live on core_clk and
// answer each request toggle exactly once, then the node sends the response.
module ssu_ring
  import ssu_pkg::*;
(
  input  logic       core_clk,
  input  logic       ring_clk,
  input  logic       test_enable,
  input  logic       core_reset_n_core,
  input  logic       ring_reset_n_core,
  input  logic       core_reset_n_ring,
  input  logic       ring_reset_n_ring,
  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,
  input  logic       event_group,
  input  logic [4:0] event_uops,
  input  logic [3:0] event_copies,
  input  logic       event_cut,
  input  logic       event_pick_wait,
  input  logic       event_recovery,
  input  logic       event_checkpoint,
  input  logic       event_credit_overflow,
  output logic [2:0] holdoff
);

  localparam logic [7:0] COMMAND_RESPONSE = 8'd3;
  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [1:0] STATUS_NOT_READY = 2'd2;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd3;
  localparam logic [7:0] UNIT_ID = 8'hD5;
  localparam int COUNTERS = 7;

  // Resets per domain
  logic ring_reset;
  logic ring_handshake_reset;
  logic core_reset;
  logic core_handshake_reset;

  assign ring_reset = ~ring_reset_n_ring;
  assign ring_handshake_reset = ~ring_reset_n_ring | ~core_reset_n_ring;
  assign core_reset = ~core_reset_n_core;
  assign core_handshake_reset = ~core_reset_n_core | ~ring_reset_n_core;

  // Handshake signals
  logic       request_toggle;
  logic       request_sync;
  logic       acknowledge_toggle;
  logic       acknowledge_sync;
  logic [7:0] acknowledge_data;
  logic       acknowledge_no_register;

  // Ring domain

  logic [2:0] byte_index;
  logic       command_held;
  logic       passing;
  logic       targeted;
  logic       waiting;
  logic       responding;
  logic [2:0] response_index;
  logic       frame_write;
  logic [7:0] frame_address;
  logic [7:0] frame_data;
  logic [1:0] frame_status;
  logic       out_valid;
  logic [7:0] out_data;
  logic [7:0] response_byte;
  logic       pending_valid;
  logic [7:0] pending_data;
  logic [7:0] held_command;
  logic       release_command;
  logic [7:0] forward_byte;

  logic first_byte;
  logic hop_byte;
  logic last_byte;
  logic read_or_write;
  logic hop_zero;
  logic frame_end;
  logic acknowledged;
  logic answer;

  assign first_byte = ring_in_valid & (byte_index == 3'd0);
  assign hop_byte = ring_in_valid & (byte_index == 3'd1);
  assign last_byte = ring_in_valid & (byte_index == 3'd4);
  assign read_or_write = (ring_in_data == 8'd1) | (ring_in_data == 8'd2);
  assign hop_zero = ring_in_data == 8'd0;
  assign frame_end = last_byte & targeted;
  assign acknowledged = waiting & (acknowledge_sync == request_toggle);
  assign answer = (frame_end & ring_handshake_reset) | (waiting & ring_handshake_reset) | acknowledged;

  // Byte position in the frame
  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      byte_index <= 3'd0;
    else if (ring_in_valid)
      byte_index <= (byte_index == 3'd4) ? 3'd0 : byte_index + 3'd1;
  end

  // Frame decode and handshake wait
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      command_held <= 1'b0;
      passing <= 1'b0;
      targeted <= 1'b0;
      waiting <= 1'b0;
    end else begin
      if (first_byte) begin
        command_held <= read_or_write;
        passing <= ~read_or_write;
      end
      if (hop_byte && command_held) begin
        command_held <= 1'b0;
        passing <= ~hop_zero;
        targeted <= hop_zero;
      end
      if (last_byte) begin
        passing <= 1'b0;
        targeted <= 1'b0;
      end
      if (frame_end)
        waiting <= ~ring_handshake_reset;
      else if (answer)
        waiting <= 1'b0;
    end
  end

  // Frame fields, held as the request while the core side reads them
  always_ff @(posedge ring_clk) begin
    if (hop_byte && command_held && hop_zero)
      frame_write <= held_command[1];
    if (ring_in_valid && targeted && byte_index == 3'd2)
      frame_address <= ring_in_data;
    if (ring_in_valid && targeted && byte_index == 3'd3)
      frame_data <= ring_in_data;
    else if (acknowledged && !ring_handshake_reset && !frame_write)
      frame_data <= acknowledge_data;
    if (answer && ring_handshake_reset)
      frame_status <= STATUS_NOT_READY;
    else if (answer)
      frame_status <= acknowledge_no_register ? STATUS_NO_REGISTER : STATUS_DONE;
  end

  // Request toggle, ring half of the handshake
  always_ff @(posedge ring_clk) begin
    if (ring_handshake_reset)
      request_toggle <= 1'b0;
    else if (frame_end)
      request_toggle <= ~request_toggle;
  end

  ssu_sync u_sync_acknowledge (
    .clk      (ring_clk),
    .async_in (acknowledge_toggle),
    .sync_out (acknowledge_sync)
  );

  // Response, command byte first at the answering edge
  always_comb begin
    case (response_index)
      3'd1:    response_byte = 8'd0;
      3'd2:    response_byte = frame_address;
      3'd3:    response_byte = frame_data;
      default: response_byte = {6'd0, frame_status};
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      responding <= 1'b0;
    else if (answer)
      responding <= 1'b1;
    else if (response_index == 3'd4)
      responding <= 1'b0;
  end

  always_ff @(posedge ring_clk) begin
    if (answer)
      response_index <= 3'd1;
    else if (responding)
      response_index <= response_index + 3'd1;
  end

  // Output byte, always from a register. A read or write command is held
  // until its hop count shows whether the frame is ours. When it is not, the
  // command leaves at the edge that takes the hop count, and the hop count
  // and any byte behind it pass through a one-byte buffer, so the rest of
  // that frame leaves two cycles after it arrives, or one cycle after a gap.

  assign release_command = hop_byte & command_held & ~hop_zero;
  assign forward_byte = ring_in_data - {7'd0, hop_byte & command_held};

  always_ff @(posedge ring_clk) begin
    if (first_byte && read_or_write)
      held_command <= ring_in_data;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      pending_valid <= 1'b0;
    else if (release_command)
      pending_valid <= 1'b1;
    else if (pending_valid)
      pending_valid <= ring_in_valid & passing;
  end

  always_ff @(posedge ring_clk) begin
    if (release_command || pending_valid)
      pending_data <= forward_byte;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      out_valid <= 1'b0;
    else if (answer || responding || release_command || pending_valid)
      out_valid <= 1'b1;
    else if (first_byte)
      out_valid <= ~read_or_write;
    else
      out_valid <= ring_in_valid & passing;
  end

  always_ff @(posedge ring_clk) begin
    if (answer)
      out_data <= COMMAND_RESPONSE;
    else if (responding)
      out_data <= response_byte;
    else if (release_command)
      out_data <= held_command;
    else if (pending_valid)
      out_data <= pending_data;
    else if (ring_in_valid)
      out_data <= ring_in_data;
  end

  assign ring_out_valid = out_valid;
  assign ring_out_data = out_data;

  // Core domain
  logic core_access;

  // A ring reset puts this half in reset before the request toggle it clears
  // can get through the synchronizer, and at the minimum reset length the
  // toggle reads 0 long before we leave reset. So a cleared toggle never looks
  // like a new request.

  ssu_sync u_sync_request (
    .clk      (core_clk),
    .async_in (request_toggle),
    .sync_out (request_sync)
  );

  assign core_access = ~core_handshake_reset & (request_sync != acknowledge_toggle);

  always_ff @(posedge core_clk) begin
    if (core_handshake_reset)
      acknowledge_toggle <= 1'b0;
    else
      acknowledge_toggle <= request_sync;
  end

  // Register decode
  logic                counters_enabled;
  logic [2:0]          holdoff_value;
  logic [1:0]          status_bits;
  logic [COUNTERS-1:0][7:0]  counter_low_bytes;
  logic [COUNTERS-1:0][23:0] snapshot_values;
  logic                counter_address;
  logic [2:0]          counter_select;
  logic [7:0]          selected_low_byte;
  logic [23:0]         selected_snapshot;
  logic [7:0]          read_data;
  logic                read_known;
  logic                write_known;
  logic                register_write;
  logic                clear_counters;

  assign counter_address = (frame_address >= 8'h10) & (frame_address <= 8'h2B);
  assign counter_select = frame_address[4:2] - 3'd4;
  assign selected_low_byte = counter_low_bytes[counter_select];
  assign selected_snapshot = snapshot_values[counter_select];

  always_comb begin
    read_data = 8'd0;
    read_known = 1'b1;
    write_known = 1'b0;
    case (frame_address)
      8'h00: read_data = UNIT_ID;
      8'h01: begin
        read_data = {7'd0, counters_enabled};
        write_known = 1'b1;
      end
      8'h02: begin
        read_data = {5'd0, holdoff_value};
        write_known = 1'b1;
      end
      8'h03: write_known = 1'b1;
      8'h04: begin
        read_data = {6'd0, status_bits};
        write_known = 1'b1;
      end
      default: begin
        read_known = counter_address;
        case (frame_address[1:0])
          2'd0:    read_data = selected_low_byte;
          2'd1:    read_data = selected_snapshot[7:0];
          2'd2:    read_data = selected_snapshot[15:8];
          default: read_data = selected_snapshot[23:16];
        endcase
        if (!counter_address)
          read_data = 8'd0;
      end
    endcase
  end

  // Acknowledge data stays stable until the next request toggle
  always_ff @(posedge core_clk) begin
    if (core_access) begin
      acknowledge_data <= read_data;
      acknowledge_no_register <= frame_write ? ~write_known : ~read_known;
    end
  end

  assign register_write = core_access & frame_write;
  assign clear_counters = register_write & (frame_address == 8'h03) & frame_data[0];

  // Configuration
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      counters_enabled <= 1'b1;
      holdoff_value <= 3'(HOLDOFF_RESET);
    end else if (register_write) begin
      if (frame_address == 8'h01)
        counters_enabled <= frame_data[0];
      if (frame_address == 8'h02)
        holdoff_value <= (frame_data[2:0] == 3'd0) ? 3'd1 : frame_data[2:0];
    end
  end

  assign holdoff = holdoff_value;

  // Sticky status, a set in the same cycle beats a write-1-to-clear
  logic [1:0] status_set;
  logic [1:0] status_clear;

  assign status_set = {event_pick_wait, event_credit_overflow};
  assign status_clear = (register_write && frame_address == 8'h04) ? frame_data[1:0] : 2'd0;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      status_bits <= 2'd0;
    else
      status_bits <= status_set | (status_bits & ~status_clear);
  end

  // Event counters
  // Events are registered first: some arrive late from the recovery port and
  // the packing stage, and a 32-bit increment must not follow them in the
  // same cycle. A count therefore lands one cycle after its event.
  logic [COUNTERS-1:0][4:0] event_counts;
  logic [COUNTERS-1:0][4:0] increments;

  assign event_counts[0] = {4'd0, event_group};
  assign event_counts[1] = event_uops;
  assign event_counts[2] = {1'b0, event_copies};
  assign event_counts[3] = {4'd0, event_cut};
  assign event_counts[4] = {4'd0, event_pick_wait};
  assign event_counts[5] = {4'd0, event_recovery};
  assign event_counts[6] = {4'd0, event_checkpoint};

  always_ff @(posedge core_clk) begin
    if (core_reset)
      increments <= '0;
    else
      increments <= event_counts;
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        counter_clock;
    logic        counter_enable;
    logic [31:0] value;
    logic [23:0] snapshot;

    assign counter_enable = clear_counters | (counters_enabled & (increments[i] != 5'd0));

    ssu_clock_gate u_counter_gate (
      .clk         (core_clk),
      .enable      (counter_enable),
      .reset       (core_reset),
      .test_enable (test_enable),
      .gated_clk   (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (core_reset || clear_counters)
        value <= 32'd0;
      else
        value <= value + {27'd0, increments[i]};
    end

    // Reading the low byte takes the upper three bytes for later reads
    always_ff @(posedge core_clk) begin
      if (core_reset)
        snapshot <= 24'd0;
      else if (core_access && !frame_write && counter_address && frame_address[1:0] == 2'd0 && counter_select == 3'(i))
        snapshot <= value[31:8];
    end

    assign counter_low_bytes[i] = value[7:0];
    assign snapshot_values[i] = snapshot;
  end

endmodule
