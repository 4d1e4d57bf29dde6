// Unit testbench for ssu_ring on a one-node ring
`timescale 1ps/1ps

module ring_tb;

  localparam int CORE_PERIOD = 1250;
  localparam int RESET_LENGTH = 80_000;
  localparam int RESET_CORE = 1;
  localparam int RESET_RING = 2;
  localparam int RESET_BOTH = 3;

  // Clocks with a random phase. The ring period is a few ps off 10 ns so the
  // alignment of the two clocks drifts through every case during the run.
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  int   ring_half_period;

  initial begin
    #($urandom % CORE_PERIOD);
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    ring_half_period = 4990 + $urandom % 21;
    #($urandom % 10_000);
    forever #(ring_half_period) ring_clk = ~ring_clk;
  end

  // Resets, synchronized into both domains as in the unit top
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic core_reset_n_core;
  logic ring_reset_n_core;
  logic core_reset_n_ring;
  logic ring_reset_n_ring;

  ssu_sync u_sync_core_reset_core (.clk(core_clk), .async_in(rst_core_n), .sync_out(core_reset_n_core));
  ssu_sync u_sync_ring_reset_core (.clk(core_clk), .async_in(rst_ring_n), .sync_out(ring_reset_n_core));
  ssu_sync u_sync_core_reset_ring (.clk(ring_clk), .async_in(rst_core_n), .sync_out(core_reset_n_ring));
  ssu_sync u_sync_ring_reset_ring (.clk(ring_clk), .async_in(rst_ring_n), .sync_out(ring_reset_n_ring));

  logic       ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'd0;
  logic       ring_out_valid;
  logic [7:0] ring_out_data;
  logic       event_group;
  logic       event_group_drive;
  logic [4:0] event_uops;
  logic [3:0] event_copies;
  logic       event_cut;
  logic       event_pick_wait;
  logic       event_pick_wait_drive;
  logic       event_recovery;
  logic       event_checkpoint;
  logic       event_credit_overflow;
  logic       event_credit_overflow_drive;
  logic [2:0] holdoff;

  ssu_ring dut (
    .core_clk              (core_clk),
    .ring_clk              (ring_clk),
    .test_enable           (1'b0),
    .core_reset_n_core     (core_reset_n_core),
    .ring_reset_n_core     (ring_reset_n_core),
    .core_reset_n_ring     (core_reset_n_ring),
    .ring_reset_n_ring     (ring_reset_n_ring),
    .ring_in_valid         (ring_in_valid),
    .ring_in_data          (ring_in_data),
    .ring_out_valid        (ring_out_valid),
    .ring_out_data         (ring_out_data),
    .event_group           (event_group),
    .event_uops            (event_uops),
    .event_copies          (event_copies),
    .event_cut             (event_cut),
    .event_pick_wait       (event_pick_wait),
    .event_recovery        (event_recovery),
    .event_checkpoint      (event_checkpoint),
    .event_credit_overflow (event_credit_overflow),
    .holdoff               (holdoff)
  );

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t: %s", $time, message);
  endtask

  // Core events: 0 random, 1 every event in every cycle, 2 none, 3 a single
  // pulse of the sticky and group events in exactly the cycle of each access
  int event_mode = 0;

  assign event_group = (event_mode == 3) ? dut.core_access : event_group_drive;
  assign event_pick_wait = (event_mode == 3) ? dut.core_access : event_pick_wait_drive;
  assign event_credit_overflow = (event_mode == 3) ? dut.core_access : event_credit_overflow_drive;

  always @(posedge core_clk) begin
    case (event_mode)
      1: begin
        event_group_drive <= 1'b1;
        event_uops <= 5'd16;
        event_copies <= 4'd8;
        event_cut <= 1'b1;
        event_pick_wait_drive <= 1'b1;
        event_recovery <= 1'b1;
        event_checkpoint <= 1'b1;
        event_credit_overflow_drive <= 1'b1;
      end
      2, 3: begin
        event_group_drive <= 1'b0;
        event_uops <= 5'd0;
        event_copies <= 4'd0;
        event_cut <= 1'b0;
        event_pick_wait_drive <= 1'b0;
        event_recovery <= 1'b0;
        event_checkpoint <= 1'b0;
        event_credit_overflow_drive <= 1'b0;
      end
      default: begin
        event_group_drive <= 1'($urandom % 2);
        event_uops <= 5'($urandom % 17);
        event_copies <= 4'($urandom % 9);
        event_cut <= ($urandom % 4) == 0;
        event_pick_wait_drive <= ($urandom % 4) == 0;
        event_recovery <= ($urandom % 8) == 0;
        event_checkpoint <= ($urandom % 4) == 0;
        event_credit_overflow_drive <= ($urandom % 16) == 0;
      end
    endcase
  end

  // Register model, stepped at every core edge on the unit's own access strobe
  logic        model_ready = 1'b0;
  logic        model_enabled;
  logic [2:0]  model_holdoff;
  logic [1:0]  model_status;
  logic [31:0] model_counter [7];
  logic [23:0] model_snapshot [7];

  logic [7:0]  access_address;
  logic        access_write;
  logic [7:0]  access_data;
  logic [7:0]  read_value;
  logic [7:0]  expected_data;
  logic [1:0]  expected_status;

  // Every access as the core made it, for the frames that overlap an access
  typedef struct {
    logic [7:0] address;
    bit         write;
    logic [7:0] data;
    logic [7:0] read_value;
    logic [7:0] answer;
    logic [1:0] status;
  } access_t;

  access_t access_log[$];

  int accesses = 0;
  int requests = 0;
  int outstanding = 0;
  int status_races = 0;
  int clear_races = 0;

  // Events reach the counters one cycle late
  logic [4:0] delayed_increment [7];

  always @(posedge core_clk) begin : core_model
    logic [4:0]  increment [7];
    logic [4:0]  event_now [7];
    logic        clear;
    logic [1:0]  status_clear;
    logic [1:0]  status_set;
    logic        next_enabled;
    logic [2:0]  next_holdoff;
    int          index;

    if (model_ready) begin
      checks++;
      if (holdoff !== model_holdoff)
        fail($sformatf("holdoff %0d expected %0d", holdoff, model_holdoff));
    end

    event_now[0] = {4'd0, event_group};
    event_now[1] = event_uops;
    event_now[2] = {1'b0, event_copies};
    event_now[3] = {4'd0, event_cut};
    event_now[4] = {4'd0, event_pick_wait};
    event_now[5] = {4'd0, event_recovery};
    event_now[6] = {4'd0, event_checkpoint};
    for (int i = 0; i < 7; i++) begin
      increment[i] = delayed_increment[i];
      delayed_increment[i] = core_reset_n_core ? event_now[i] : 5'd0;
    end

    if (!core_reset_n_core || !ring_reset_n_core)
      outstanding = 0;

    if (!core_reset_n_core) begin
      model_ready = 1'b1;
      model_enabled = 1'b1;
      model_holdoff = 3'd2;
      model_status = 2'd0;
      for (int i = 0; i < 7; i++) begin
        model_counter[i] = 32'd0;
        model_snapshot[i] = 24'd0;
      end
    end else begin
      clear = 1'b0;
      status_clear = 2'd0;
      status_set = {event_pick_wait, event_credit_overflow};
      next_enabled = model_enabled;
      next_holdoff = model_holdoff;

      if (dut.core_access) begin
        if (outstanding == 0)
          fail("core access without a new request");
        else
          outstanding--;
        accesses++;
        access_address = dut.frame_address;
        access_write = dut.frame_write;
        access_data = dut.frame_data;
        index = (access_address >= 8'h10 && access_address <= 8'h2B) ? (access_address - 8'h10) / 4 : -1;
        expected_status = 2'd1;

        // The register as it reads before the access; a write answers with it too when a
        // read frame arrives behind it
        case (access_address)
          8'h00: read_value = 8'hD5;
          8'h01: read_value = {7'd0, model_enabled};
          8'h02: read_value = {5'd0, model_holdoff};
          8'h04: read_value = {6'd0, model_status};
          default:
            if (index < 0)
              read_value = 8'd0;
            else if (access_address[1:0] == 2'd0)
              read_value = model_counter[index][7:0];
            else
              read_value = model_snapshot[index][8 * (access_address[1:0] - 1) +: 8];
        endcase

        expected_data = read_value;
        if (!access_write) begin
          if (index < 0 && access_address > 8'h04)
            expected_status = 2'd3;
          else if (index >= 0 && access_address[1:0] == 2'd0)
            model_snapshot[index] = model_counter[index][31:8];
        end else begin
          expected_data = access_data;
          case (access_address)
            8'h01: next_enabled = access_data[0];
            8'h02: next_holdoff = (access_data[2:0] == 3'd0) ? 3'd1 : access_data[2:0];
            8'h03: clear = access_data[0];
            8'h04: status_clear = access_data[1:0];
            default: expected_status = 2'd3;
          endcase
        end
        access_log.push_back('{access_address, access_write, access_data, read_value, expected_data, expected_status});
      end

      if ((status_clear & status_set) != 2'd0)
        status_races++;
      model_status = status_set | (model_status & ~status_clear);

      for (int i = 0; i < 7; i++) begin
        if (clear && model_enabled && increment[i] != 5'd0)
          clear_races++;
        if (clear)
          model_counter[i] = 32'd0;
        else if (model_enabled)
          model_counter[i] = model_counter[i] + 32'(increment[i]);
      end

      model_enabled = next_enabled;
      model_holdoff = next_holdoff;
    end
  end

  // Requests as they leave the ring half
  always @(posedge ring_clk) begin
    if (ring_reset_n_ring && dut.frame_end && !dut.ring_handshake_reset) begin
      requests++;
      outstanding++;
    end
  end

  // Ring output monitor
  int         ring_cycle = 0;
  logic [7:0] out_bytes [5];
  int         out_times [5];
  int         out_count = 0;
  logic [7:0] got_frame [5];
  int         got_times [5];
  bit         got_ready = 1'b0;
  bit         was_in_reset = 1'b0;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // Raw output and answer edges while frames overlap an access
  bit         capture = 1'b0;
  int         captured_edges[$];
  logic [7:0] captured_bytes[$];
  int         answer_edges[$];

  always @(posedge ring_clk) begin
    if (capture && dut.answer)
      answer_edges.push_back(ring_cycle);
    if (!ring_reset_n_ring) begin
      if (was_in_reset && ring_out_valid)
        fail("output valid while the node is in reset");
      out_count = 0;
    end else if (capture) begin
      if (ring_out_valid) begin
        captured_edges.push_back(ring_cycle - 1);
        captured_bytes.push_back(ring_out_data);
      end
    end else if (ring_out_valid) begin
      out_bytes[out_count] = ring_out_data;
      out_times[out_count] = ring_cycle;
      out_count++;
      if (out_count == 5) begin
        if (got_ready)
          fail("frame out that nobody waited for");
        got_frame = out_bytes;
        got_times = out_times;
        got_ready = 1'b1;
        out_count = 0;
      end
    end
    was_in_reset = !ring_reset_n_ring;
  end

  // Resets seen while a frame is in flight
  bit ring_touched;
  bit core_touched;

  always @(posedge ring_clk) begin
    if (!rst_ring_n || !ring_reset_n_ring)
      ring_touched = 1'b1;
    if (!rst_core_n || !core_reset_n_ring)
      core_touched = 1'b1;
  end

  // Ring master: send one frame and check what comes back round
  int bytes_sent;
  int max_gap = 0;
  int node_frames = 0;
  int passed_frames = 0;
  int not_ready_answers = 0;
  int lost_frames = 0;

  // Inputs change well after the edge, as they would from a register upstream
  task automatic drive(input logic valid, input logic [7:0] data);
    #1000;
    ring_in_valid = valid;
    ring_in_data = data;
  endtask

  task automatic send_frame(input logic [7:0] frame [5]);
    int in_times [5];
    int access_start;
    int wait_cycles;
    bit for_node;
    bit read_or_write;
    logic [7:0] want [5];

    read_or_write = frame[0] == 8'd1 || frame[0] == 8'd2;
    for_node = read_or_write && frame[1] == 8'd0;
    access_start = accesses;
    ring_touched = !rst_ring_n || !ring_reset_n_ring;
    core_touched = !rst_core_n || !core_reset_n_ring;
    bytes_sent = 0;

    for (int k = 0; k < 5; k++) begin
      @(posedge ring_clk);
      if (!rst_ring_n)
        break;
      in_times[k] = ring_cycle;
      drive(1'b1, frame[k]);
      bytes_sent++;
      repeat ($urandom % (max_gap + 1)) begin
        @(posedge ring_clk);
        drive(1'b0, 8'd0);
      end
    end
    @(posedge ring_clk);
    drive(1'b0, 8'd0);

    // Wait for the frame to come round, not counting cycles spent in reset
    wait_cycles = 0;
    while (!got_ready && wait_cycles < 60) begin
      @(posedge ring_clk);
      if (rst_core_n && rst_ring_n && ring_reset_n_ring)
        wait_cycles++;
    end

    checks++;
    if (!got_ready) begin
      lost_frames++;
      if (!ring_touched)
        fail($sformatf("frame %0h %0h %0h %0h never came back", frame[0], frame[1], frame[2], frame[3]));
    end else if (for_node) begin
      node_frames++;
      got_ready = 1'b0;
      if (got_frame[0] != 8'd3 || got_frame[1] != 8'd0 || got_frame[2] != frame[2])
        fail($sformatf("response header %0h %0h %0h for address %0h", got_frame[0], got_frame[1], got_frame[2], frame[2]));
      if (got_frame[4] == 8'd2) begin
        not_ready_answers++;
        if (!core_touched)
          fail("not ready without a core reset");
        if (got_frame[3] != frame[3])
          fail("not ready answer changed the data");
        if (accesses - access_start > 1)
          fail("more than one access for a frame");
      end else begin
        if (accesses - access_start != 1)
          fail($sformatf("%0d accesses for one frame", accesses - access_start));
        if (access_address != frame[2] || access_write != (frame[0] == 8'd2) || (access_write && access_data != frame[3]))
          fail("access fields differ from the frame");
        // The response starts 3 or 4 ring cycles after the edge that takes the last byte
        if (!ring_touched && !core_touched && max_gap == 0 &&
            (got_times[0] - in_times[4] < 5 || got_times[0] - in_times[4] > 6))
          fail($sformatf("response started %0d cycles after the last byte", got_times[0] - in_times[4] - 2));
        if (got_frame[3] != expected_data || got_frame[4] != {6'd0, expected_status})
          fail($sformatf("%s %0h answered %0h status %0d, expected %0h status %0d", access_write ? "write" : "read",
                         frame[2], got_frame[3], got_frame[4], expected_data, expected_status));
      end
    end else begin
      passed_frames++;
      got_ready = 1'b0;
      want = frame;
      if (read_or_write)
        want[1] = frame[1] - 8'd1;
      if (got_frame != want)
        fail($sformatf("forwarded %0h %0h %0h %0h %0h", got_frame[0], got_frame[1], got_frame[2], got_frame[3], got_frame[4]));
      if (accesses != access_start)
        fail("a frame for another node reached the registers");
      if (!ring_touched) begin
        int when;
        when = 0;
        for (int k = 0; k < 5; k++) begin
          // A read or write command waits for its hop count; the bytes after
          // it leave two cycles after they arrive, or at the next free cycle
          if (k == 0 && read_or_write)
            when = in_times[1] + 2;
          else if (k > 0 && read_or_write && when + 1 > in_times[k] + 2)
            when = when + 1;
          else
            when = in_times[k] + 2;
          if (got_times[k] != when)
            fail($sformatf("forwarded byte %0d out at cycle %0d, expected %0d", k, got_times[k], when));
        end
      end
    end

    repeat (16 + $urandom % 8)
      @(posedge ring_clk);
  endtask

  task automatic node_read(input logic [7:0] address);
    logic [7:0] frame [5];
    frame = '{8'd1, 8'd0, address, 8'($urandom), 8'd0};
    send_frame(frame);
  endtask

  task automatic node_write(input logic [7:0] address, input logic [7:0] data);
    logic [7:0] frame [5];
    frame = '{8'd2, 8'd0, address, data, 8'd0};
    send_frame(frame);
  endtask

  task automatic other_frame();
    logic [7:0] frame [5];
    int pick;
    pick = $urandom % 4;
    frame = '{8'($urandom), 8'($urandom), 8'($urandom), 8'($urandom), 8'($urandom % 4)};
    if (pick == 0)
      frame[0] = 8'd1 + 8'($urandom % 2);
    else if (pick == 1)
      frame[0] = 8'd3;
    if (pick == 0 && frame[1] == 8'd0)
      frame[1] = 8'd1;
    send_frame(frame);
  endtask

  task automatic read_counter(input int index);
    for (int b = 0; b < 4; b++)
      node_read(8'(8'h10 + 4 * index + b));
  endtask

  task automatic random_access();
    logic [7:0] addresses [12];
    addresses = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h10, 8'h15, 8'h1A, 8'h24, 8'h2B, 8'hF0};
    case ($urandom % 4)
      0: node_write(addresses[$urandom % 12], 8'($urandom));
      1: other_frame();
      default: node_read(addresses[$urandom % 12]);
    endcase
  endtask

  // A second frame that arrives while the node waits on the handshake for a first frame or
  // sends its response. Byte k of a frame is taken at edge taken[k]; the node answers at R.
  int overlap_runs = 0;
  int overlap_dropped = 0;
  int overlap_fields = 0;
  int overlap_command_only = 0;
  int overlap_status_lost = 0;
  int overlap_early_zero = 0;

  task automatic overlap(input logic [7:0] first [5], input logic [7:0] second [5], input int offset, input int hold,
                         input int spread);
    logic       valid [$];
    logic [7:0] data [$];
    int         edges [$];
    int         taken [2][5];
    int         log_start;
    logic [7:0] expected [int];
    bit         response_edge [int];
    bit         read_or_write;
    bit         for_node;
    bit         write_flag;
    int         answer;
    int         last;
    int         position;
    int         mismatches;
    access_t    first_access;
    access_t    second_access;

    read_or_write = second[0] == 8'd1 || second[0] == 8'd2;
    for_node = read_or_write && second[1] == 8'd0;

    // Byte stream: the first frame, idle cycles, the second frame with gaps after its command
    for (int k = 0; k < 5; k++) begin
      valid.push_back(1'b1);
      data.push_back(first[k]);
    end
    repeat (offset - 1) begin
      valid.push_back(1'b0);
      data.push_back(8'd0);
    end
    for (int k = 0; k < 5; k++) begin
      valid.push_back(1'b1);
      data.push_back(second[k]);
      repeat ((k == 0) ? hold : (k < 3) ? spread : ($urandom % 4 == 0)) begin
        valid.push_back(1'b0);
        data.push_back(8'd0);
      end
    end

    log_start = access_log.size();
    captured_edges.delete();
    captured_bytes.delete();
    answer_edges.delete();
    capture = 1'b1;
    position = 0;
    foreach (valid[n]) begin
      @(posedge ring_clk);
      if (valid[n]) begin
        taken[position / 5][position % 5] = ring_cycle + 1;
        position++;
      end
      edges.push_back(ring_cycle + 1);
      drive(valid[n], data[n]);
    end
    @(posedge ring_clk);
    drive(1'b0, 8'd0);
    repeat (24)
      @(posedge ring_clk);
    capture = 1'b0;

    overlap_runs++;
    checks++;
    last = taken[0][4];
    if (answer_edges.size() != 1 + for_node || access_log.size() - log_start != 1 + for_node) begin
      fail($sformatf("overlap: %0d answers and %0d accesses for %0d frames for the node", answer_edges.size(),
                     access_log.size() - log_start, 1 + for_node));
      return;
    end
    answer = answer_edges[0];
    if (answer - last < 3 || answer - last > 4)
      fail($sformatf("overlap: answer %0d cycles after the last byte", answer - last));
    if (for_node && (answer_edges[1] - taken[1][4] < 3 || answer_edges[1] - taken[1][4] > 4))
      fail($sformatf("overlap: second answer %0d cycles after its last byte", answer_edges[1] - taken[1][4]));
    first_access = access_log[log_start];
    if (first_access.address != first[2] || first_access.write != (first[0] == 8'd2) ||
        (first_access.write && first_access.data != first[3]))
      fail("overlap: the first access differs from its frame");

    // The second frame forwarded on its own schedule
    if (!for_node) begin
      int leave;
      for (int k = 0; k < 5; k++) begin
        if (!read_or_write)
          leave = taken[1][k];
        else if (k == 0)
          leave = taken[1][1];
        else
          leave = (taken[1][k] > leave + 1) ? taken[1][k] : leave + 1;
        expected[leave] = (k == 1 && read_or_write) ? second[1] - 8'd1 : second[k];
      end
    end

    // First response, with the fields that the second frame has replaced by then
    write_flag = (for_node && taken[1][1] < answer) ? second[0] == 8'd2 : first[0] == 8'd2;
    for (int e = answer; e < answer + 5; e++) begin
      if (expected.exists(e))
        overlap_dropped++;
      response_edge[e] = 1'b1;
    end
    expected[answer] = 8'd3;
    expected[answer + 1] = 8'd0;
    expected[answer + 2] = (for_node && taken[1][2] <= answer + 1) ? second[2] : first[2];
    if (for_node && taken[1][3] <= answer + 2)
      expected[answer + 3] = second[3];
    else
      expected[answer + 3] = write_flag ? first[3] : first_access.read_value;
    expected[answer + 4] = {6'd0, first_access.status};
    if (for_node && (taken[1][2] <= answer + 1 || taken[1][3] <= answer + 2))
      overlap_fields++;
    if (for_node && taken[1][1] < answer && taken[1][3] > answer + 2 && (second[0] == 8'd2) != (first[0] == 8'd2))
      overlap_command_only++;

    // The second response, which may take the first one's status cycle
    if (for_node) begin
      second_access = access_log[log_start + 1];
      if (second_access.address != second[2] || second_access.write != (second[0] == 8'd2) ||
          (second_access.write && second_access.data != second[3]))
        fail("overlap: the second access differs from its frame");
      if (answer_edges[1] == answer + 4)
        overlap_status_lost++;
      expected[answer_edges[1]] = 8'd3;
      expected[answer_edges[1] + 1] = 8'd0;
      expected[answer_edges[1] + 2] = second[2];
      expected[answer_edges[1] + 3] = second_access.answer;
      expected[answer_edges[1] + 4] = {6'd0, second_access.status};
    end

    // A zero on the input between the second command and the answer
    if (read_or_write && !for_node && (second[0] == 8'd2) != (first[0] == 8'd2))
      foreach (edges[n])
        if (edges[n] > taken[1][0] && edges[n] < answer && data[n] == 8'd0) begin
          overlap_early_zero++;
          break;
        end

    // Exactly these bytes at exactly these edges
    mismatches = 0;
    foreach (captured_edges[n])
      if (!expected.exists(captured_edges[n]) || expected[captured_edges[n]] != captured_bytes[n])
        mismatches++;
    if (mismatches > 0 || captured_edges.size() != expected.num()) begin
      string seen;
      string wanted;
      seen = "";
      wanted = "";
      foreach (captured_edges[n])
        seen = {seen, $sformatf(" %0d:%h", captured_edges[n] - last, captured_bytes[n])};
      foreach (expected[e])
        wanted = {wanted, $sformatf(" %0d:%h", e - last, expected[e])};
      fail($sformatf("overlap: %h %h %h %h after %h %h %h %h at offset %0d hold %0d spread %0d gave%s, expected%s",
                     second[0], second[1], second[2], second[3], first[0], first[1], first[2], first[3],
                     offset, hold, spread, seen, wanted));
    end
  endtask

  // Every second frame at every distance, with events off so that the answers stay known
  task automatic overlap_all();
    event_mode = 2;
    for (int offset = 1; offset <= 10; offset++)
      for (int kind = 0; kind < 6; kind++)
        for (int hold = 0; hold < 3; hold++)
          for (int spread = 0; spread < 3; spread++)
            overlap_case(kind, offset, hold, spread);
    event_mode = 0;
    node_write(8'h01, 8'h01);
    node_read(8'h02);
  endtask

  task automatic overlap_case(input int kind, input int offset, input int hold, input int spread);
    logic [7:0] first [5];
    logic [7:0] second [5];
    logic [7:0] addresses [5];

    addresses = '{8'h00, 8'h01, 8'h02, 8'h05, 8'h10};
    case ($urandom % 6)
      0: first = '{8'd1, 8'd0, addresses[$urandom % 5], 8'($urandom), 8'd0};
      1: first = '{8'd2, 8'd0, 8'h02, 8'($urandom % 8), 8'd0};
      2: first = '{8'd2, 8'd0, 8'h01, 8'($urandom % 2), 8'd0};
      3: first = '{8'd2, 8'd0, 8'h00, 8'h5A, 8'd0};
      4: first = '{8'd1, 8'd0, 8'h02, 8'($urandom), 8'd0};
      default: first = '{8'd2, 8'd0, 8'h02, 8'd5 + 8'($urandom % 3), 8'd0};
    endcase
    case (kind)
      0: second = '{8'd1, 8'd0, addresses[$urandom % 5], 8'($urandom), 8'd0};
      1: second = '{8'd2, 8'd0, 8'h02, 8'($urandom % 8), 8'd0};
      2: second = '{8'd1, 8'd1 + 8'($urandom % 3), 8'h00, 8'h00, 8'd0};
      3: second = '{8'd2, 8'd1 + 8'($urandom % 200), 8'($urandom), 8'($urandom), 8'd0};
      4: second = '{8'd3, 8'($urandom % 2), 8'h02, 8'($urandom), 8'd1};
      default: second = '{8'd4 + 8'($urandom % 250), 8'($urandom), 8'($urandom), 8'($urandom), 8'($urandom % 4)};
    endcase
    overlap(first, second, offset, hold, spread);
  endtask

  // Reset injection at a chosen point of an access
  int reset_hits [4][5];

  task automatic reset_pulse(input int kind);
    if (kind & RESET_CORE)
      rst_core_n = 1'b0;
    if (kind & RESET_RING)
      rst_ring_n = 1'b0;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
  endtask

  task automatic reset_at(input int kind, input int phase);
    int  polls;
    bit  reached;
    logic toggle;

    polls = 0;
    reached = 1'b0;
    case (phase)
      0: begin
        while (bytes_sent < 3 && polls < 200) begin
          @(posedge ring_clk);
          polls++;
        end
        reached = bytes_sent >= 3;
      end
      1: begin
        toggle = dut.request_toggle;
        while (dut.request_toggle == toggle && polls < 2000) begin
          #100;
          polls++;
        end
        reached = dut.request_toggle != toggle;
      end
      2: begin
        while (!reached && polls < 2000) begin
          @(posedge core_clk);
          reached = dut.core_access;
          polls++;
        end
      end
      3: begin
        while (!reached && polls < 200) begin
          @(posedge ring_clk);
          reached = dut.acknowledged;
          polls++;
        end
      end
      default: begin
        while (!(ring_out_valid && ring_out_data == 8'd3) && polls < 200) begin
          @(posedge ring_clk);
          polls++;
        end
        reached = polls < 200;
      end
    endcase
    if (reached) begin
      reset_hits[kind][phase]++;
      #($urandom % 3000);
      reset_pulse(kind);
    end
  endtask

  // The first access after a reset comes once both synchronizers have let go
  task automatic settle();
    repeat (4)
      @(posedge ring_clk);
  endtask

  initial begin
    #20ms;
    $display("FAIL ring_tb: watchdog expired");
    $finish;
  end

  initial begin
    logic [7:0] frame [5];

    foreach (reset_hits[i, j])
      reset_hits[i][j] = 0;

    // Power-on reset
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    settle();

    // Register map
    for (int a = 0; a < 8'h30; a++)
      node_read(8'(a));
    node_read(8'h80);
    node_read(8'hFF);

    // Writes, including read-only and missing registers
    node_write(8'h02, 8'd0);
    node_read(8'h02);
    node_write(8'h02, 8'hFD);
    node_read(8'h02);
    node_write(8'h02, 8'd7);
    node_write(8'h00, 8'h12);
    node_write(8'h10, 8'h12);
    node_write(8'h2B, 8'h12);
    node_write(8'h05, 8'h12);
    node_write(8'hC3, 8'h12);
    node_read(8'h00);
    node_read(8'h10);
    node_write(8'h01, 8'hFE);
    node_read(8'h01);
    node_read(8'h14);
    node_read(8'h14);
    node_write(8'h01, 8'h01);
    node_read(8'h01);

    // Frames for other nodes, back to back and with gaps
    for (int n = 0; n < 60; n++) begin
      max_gap = (n % 3 == 0) ? 3 : 0;
      other_frame();
    end
    frame = '{8'd1, 8'd1, 8'h01, 8'h00, 8'd0};
    send_frame(frame);
    frame = '{8'd2, 8'd255, 8'h02, 8'h05, 8'd0};
    send_frame(frame);
    frame = '{8'd3, 8'd0, 8'h01, 8'h01, 8'd1};
    send_frame(frame);
    frame = '{8'd0, 8'd0, 8'h01, 8'h01, 8'd0};
    send_frame(frame);
    max_gap = 2;
    for (int n = 0; n < 20; n++)
      node_read(8'(8'h10 + $urandom % 28));
    max_gap = 0;

    // Counters and their snapshots
    for (int i = 0; i < 7; i++)
      read_counter(i);
    node_read(8'h14);
    node_read(8'h18);
    node_read(8'h15);
    node_read(8'h16);
    node_read(8'h19);
    node_read(8'h17);
    node_read(8'h1B);
    @(negedge core_clk);
    dut.g_counter[1].value = 32'hFFFF_FF00;
    model_counter[1] = 32'hFFFF_FF00;
    dut.g_counter[6].value = 32'h00FF_FFF0;
    model_counter[6] = 32'h00FF_FFF0;
    for (int n = 0; n < 6; n++) begin
      read_counter(1);
      read_counter(6);
    end

    // Status and clear against events in the same cycle
    event_mode = 1;
    for (int n = 0; n < 10; n++) begin
      node_write(8'h04, 8'h03);
      node_read(8'h04);
      node_write(8'h03, 8'h01);
      node_read(8'h10);
      node_read(8'h24);
    end
    event_mode = 3;
    for (int n = 0; n < 4; n++) begin
      node_write(8'h04, 8'h03);
      node_read(8'h04);
      node_write(8'h04, 8'h01);
      node_write(8'h04, 8'h02);
      node_write(8'h03, 8'h01);
      node_read(8'h10);
    end
    event_mode = 2;
    repeat (4)
      @(posedge ring_clk);
    node_write(8'h04, 8'h01);
    node_read(8'h04);
    node_write(8'h04, 8'h02);
    node_read(8'h04);
    node_write(8'h03, 8'h00);
    node_read(8'h20);
    node_write(8'h03, 8'h01);
    for (int i = 0; i < 7; i++)
      read_counter(i);
    event_mode = 0;

    overlap_all();

    // Each reset alone and both together, at each point of an access
    for (int kind = 1; kind <= 3; kind++) begin
      for (int phase = 0; phase < 5; phase++) begin
        for (int n = 0; n < 4; n++) begin
          node_write(8'h02, 8'(3 + n));
          max_gap = n % 2;
          fork
            random_access_or_counter(phase);
            reset_at(kind, phase);
          join
          max_gap = 0;
          settle();
          node_read(8'h02);
          node_read(8'h01);
          node_read(8'h10);
          node_read(8'h11);
        end
      end
    end

    // A ring reset alone after a completed access must not replay it
    for (int n = 0; n < 8; n++) begin
      node_read(8'h18);
      node_write(8'h03, 8'h01);
      if (dut.request_toggle == 1'b0)
        node_read(8'h00);
      reset_pulse(RESET_RING);
      settle();
      node_read(8'h19);
      node_read(8'h02);
    end

    // A frame for the node while the core is held in reset
    node_write(8'h02, 8'd6);
    fork
      reset_pulse(RESET_CORE);
      begin
        repeat (3)
          @(posedge ring_clk);
        node_write(8'h02, 8'd5);
        node_read(8'h00);
      end
    join
    settle();
    node_read(8'h02);

    // Soak
    for (int n = 0; n < 300; n++) begin
      max_gap = ($urandom % 4 == 0) ? 2 : 0;
      if ($urandom % 20 == 0) begin
        fork
          random_access();
          begin
            #($urandom % 200_000);
            reset_pulse(1 + $urandom % 3);
          end
        join
        settle();
      end else
        random_access();
    end
    max_gap = 0;
    node_read(8'h02);

    checks++;
    if (status_races == 0 || clear_races == 0 || not_ready_answers == 0 || lost_frames == 0)
      fail("race or reset coverage short");
    if (overlap_dropped == 0 || overlap_fields == 0 || overlap_command_only == 0 || overlap_early_zero == 0)
      fail($sformatf("overlap coverage short: %0d dropped, %0d fields, %0d command only, %0d early zero",
                     overlap_dropped, overlap_fields, overlap_command_only, overlap_early_zero));
    for (int kind = 1; kind <= 3; kind++)
      for (int phase = 0; phase < 5; phase++)
        if (reset_hits[kind][phase] == 0)
          fail($sformatf("reset %0d never hit phase %0d", kind, phase));

    $display("ring_tb: %0d checks, %0d node frames, %0d forwarded, %0d accesses, %0d not ready, %0d lost, races status %0d clear %0d, ring half period %0d ps",
             checks, node_frames, passed_frames, accesses, not_ready_answers, lost_frames, status_races, clear_races, ring_half_period);
    $display("ring_tb: %0d overlapping pairs, %0d bytes dropped under a response, %0d responses with fields of the second frame, %0d with its command only, %0d with a zero before the answer, %0d status cycles lost",
             overlap_runs, overlap_dropped, overlap_fields, overlap_command_only, overlap_early_zero, overlap_status_lost);
    if (errors == 0)
      $display("PASS ring_tb");
    else
      $display("FAIL ring_tb: %0d errors", errors);
    $finish;
  end

  // Phases after the request need a frame for the node
  task automatic random_access_or_counter(input int phase);
    if (phase == 0)
      random_access();
    else if ($urandom % 2 == 0)
      node_write(8'h04, 8'h03);
    else
      node_read(8'(8'h10 + 4 * ($urandom % 7)));
  endtask

endmodule
