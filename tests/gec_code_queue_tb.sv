// Code queue and output packer

`timescale 1ns/1ps

module gec_code_queue_tb;

  // Limits of the specification
  localparam int CORE_RESET_CYCLES = 16;
  localparam int QUEUE_ENTRIES = 256;
  localparam int LONGEST_RUN = 196_610;
  localparam int SLOT_CYCLES = 160;
  localparam int SLOT_FREE_CYCLES = 32;
  localparam int OUTPUT_SLOT_CYCLES = 128;
  localparam int READY_RETURN_LIMIT = 10;

  // Workloads
  localparam int RANDOM_RUNS = 20_000;
  localparam int PHASE_EVERY = 2_000;
  localparam int DRAIN_ROUNDS = 400;
  localparam int DRAIN_EVERY = 20;
  localparam int FILL_RETRY_CYCLES = 2_000;
  localparam int DRAIN_MOMENTS_LEAST = DRAIN_ROUNDS / 2;
  localparam int FULL_ROUNDS = 3;
  localparam int BURST_RUNS = 2_000;
  localparam int BULK_FOLLOWERS = 300;
  localparam int LONG_RUN_BYTES = 1_000;

  // Bench limits
  localparam int IDLE_GRACE = 8;
  localparam int FULL_STALL_CYCLES = 2_000;
  localparam int HELD_STALL_CYCLES = 10_000;

  // Entries may be written only in the few cycles before the spare register fills, far fewer than the queue holds
  localparam int HELD_WRITES_MOST = 16;
  localparam int STALL_LIMIT = 5_000;
  localparam int DRAIN_LIMIT = 5_000;
  localparam int PROGRESS_LIMIT = 60_000;
  localparam longint EDGE_LIMIT = 4_000_000;

  // Schedules of weight SRAMs 2 and 3
  localparam int SCHEDULE_IDLE = 0;
  localparam int SCHEDULE_SLOTS = 1;
  localparam int SCHEDULE_RANDOM = 2;

  // Clock
  logic   clk = 1'b0;
  longint edge_number = 0;

  initial begin
    forever begin
      #0.364;
      clk = 1'b1;
      #0.363;
      clk = 1'b0;
    end
  end

  // Ports
  logic        core_rst_n = 1'b0;
  logic        run_valid = 1'b0;
  wire         run_ready;
  logic [7:0]  run_head = 8'h00;
  logic        run_carry = 1'b0;
  logic [17:0] run_count = 18'd1;
  logic        run_last = 1'b0;
  wire         queue_request;
  wire         queue_write;
  wire         queue_sram;
  wire  [7:0]  queue_row;
  wire  [73:0] queue_wdata;
  logic        queue_access = 1'b0;
  logic        queue_rdata_valid = 1'b0;
  logic [73:0] queue_rdata = '0;
  wire  [63:0] code_data;
  wire  [7:0]  code_keep;
  wire         code_last;
  wire         code_valid;
  logic        code_ready = 1'b0;
  wire  [3:0]  code_bytes_pulse;
  wire         code_packet_pulse;
  wire         code_stall_pulse;
  wire         out_idle;

  gec_code_output dut (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (1'b0),
    .run_valid          (run_valid),
    .run_ready          (run_ready),
    .run_head           (run_head),
    .run_carry          (run_carry),
    .run_count          (run_count),
    .run_last           (run_last),
    .queue_request      (queue_request),
    .queue_write        (queue_write),
    .queue_sram         (queue_sram),
    .queue_row          (queue_row),
    .queue_wdata        (queue_wdata),
    .queue_access       (queue_access),
    .queue_rdata_valid  (queue_rdata_valid),
    .queue_rdata        (queue_rdata),
    .m_axis_code_tdata  (code_data),
    .m_axis_code_tkeep  (code_keep),
    .m_axis_code_tlast  (code_last),
    .m_axis_code_tvalid (code_valid),
    .m_axis_code_tready (code_ready),
    .code_bytes_pulse   (code_bytes_pulse),
    .code_packet_pulse  (code_packet_pulse),
    .code_stall_pulse   (code_stall_pulse),
    .out_idle           (out_idle)
  );

  // Random streams, one per process so that each stays reproducible
  longint unsigned stimulus_state;
  longint unsigned ready_state;
  longint unsigned schedule_state;

  function automatic int unsigned draw(ref longint unsigned state, input int unsigned range);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return (state >> 16) % range;
  endfunction

  function automatic logic [31:0] random_word(ref longint unsigned state);
    void'(draw(state, 1));
    return state[47:16];
  endfunction

  function automatic int stimulus_between(input int low, input int high);
    return low + int'(draw(stimulus_state, high - low + 1));
  endfunction

  function automatic bit stimulus_chance(input int percent);
    return draw(stimulus_state, 100) < percent;
  endfunction

  function automatic int ready_between(input int low, input int high);
    return low + int'(draw(ready_state, high - low + 1));
  endfunction

  // Failure
  string test_name = "queue_random";

  task automatic fail(input string reason);
    $display("%s: FAIL at edge %0d: %s", test_name, edge_number, reason);
    $error("%s: %s", test_name, reason);
    $display("BENCH FAIL %s", reason);
    $finish;
  endtask

  // Runs handed over and not yet seen at the port
  typedef struct {
    longint     id;
    logic [7:0] head;
    logic [7:0] fill;
    int         count;
    bit         last;
  } run_record;

  run_record expected_runs[$];
  int        run_offset = 0;

  // Counts
  bit     checking = 1'b0;
  bit     pulses_armed = 1'b0;
  longint runs_taken = 0;
  longint bytes_in = 0;
  longint bytes_out = 0;
  longint beats_out = 0;
  longint packets_out = 0;
  longint packet_byte = 0;
  longint queue_writes = 0;
  longint queue_reads = 0;
  int     stored_max = 0;
  longint drain_moments = 0;
  longint last_activity = 0;
  int     ready_low_streak = 0;
  int     stall_with_space = 0;
  int     settled_edges = 0;
  int     pack_position = 0;

  // Port state of the cycle before
  bit          beat_held = 1'b0;
  logic [63:0] held_data;
  logic [7:0]  held_keep;
  logic        held_last;
  logic [3:0]  bytes_figure = 4'd0;
  bit          packet_figure = 1'b0;
  bit          stall_figure = 1'b0;

  // Short-run burst
  bit     burst_on = 1'b0;
  longint burst_edges = 0;
  longint burst_low = 0;
  longint burst_runs = 0;
  longint burst_beats = 0;

  // Long run in flight
  longint long_id = -1;
  longint long_taken_edge = 0;
  longint long_end_bytes = 0;
  int     long_position = 0;
  bit     ready_return_wait = 1'b0;
  longint ready_return_cycles = -1;
  longint ready_return_bytes = 0;
  longint fill_run = -1;
  longint fill_edge = 0;
  longint fill_beats = 0;
  longint fill_breaks = 0;

  // SRAM model of the array's side
  logic [73:0] sram_data [512];
  bit          sram_held [512];
  int          entry_order[$];
  bit          access_next = 1'b0;
  bit          rdata_valid_next = 1'b0;
  logic [73:0] rdata_next = '0;

  // Array schedule
  int schedule_mode = SCHEDULE_IDLE;
  bit schedule_auto = 1'b0;
  int free_percent = 50;
  int slot_position = 0;
  int slot_length = SLOT_CYCLES;
  bit output_only = 1'b0;
  longint schedule_change = 0;
  bit next_cycle_free;

  function automatic string schedule_name(input int mode);
    case (mode)
      SCHEDULE_IDLE:  return "idle";
      SCHEDULE_SLOTS: return "slots";
      default:        return $sformatf("random, %0d%% free", free_percent);
    endcase
  endfunction

  // Compare one port beat against the runs
  task automatic check_beat();
    logic [7:0]  keep_expected = 8'h00;
    bit          last_expected = 1'b0;
    logic [63:0] data_expected = '0;
    int          index = 0;
    int          offset = run_offset;
    int          lanes = 0;
    bit          fill_only = 1'b1;
    longint      beat_run = -1;

    // Predict the beat from the runs
    while (lanes < 8) begin
      run_record run;
      bit        packet_end;
      if (index >= expected_runs.size()) begin
        fail($sformatf("beat %0d (TKEEP %h, TLAST %b) was sent before its bytes were handed over, %0d bytes wait",
                       beats_out, code_keep, code_last, bytes_in - bytes_out));
      end
      run = expected_runs[index];
      data_expected[8 * lanes +: 8] = offset == 0 ? run.head : run.fill;
      keep_expected[lanes] = 1'b1;
      if (offset == 0 || (beat_run >= 0 && beat_run != run.id)) begin
        fill_only = 1'b0;
      end
      beat_run = run.id;
      packet_end = run.last && offset == run.count - 1;
      lanes++;
      offset++;
      if (offset == run.count) begin
        index++;
        offset = 0;
      end
      if (packet_end) begin
        last_expected = 1'b1;
        break;
      end
    end

    // Compare the shape, then every valid lane
    if (code_keep !== keep_expected || code_last !== last_expected) begin
      fail($sformatf("beat %0d of packet %0d: TKEEP %h TLAST %b, expected TKEEP %h TLAST %b", beats_out, packets_out,
                     code_keep, code_last, keep_expected, last_expected));
    end
    for (int lane = 0; lane < lanes; lane++) begin
      if (code_data[8 * lane +: 8] !== data_expected[8 * lane +: 8]) begin
        fail($sformatf("packet %0d byte %0d (beat %0d lane %0d): %h, expected %h", packets_out, packet_byte + lane,
                       beats_out, lane, code_data[8 * lane +: 8], data_expected[8 * lane +: 8]));
      end
    end

    // Consume the bytes
    repeat (index) void'(expected_runs.pop_front());
    run_offset = offset;
    bytes_out += lanes;
    beats_out++;
    packet_byte += lanes;
    if (last_expected) begin
      packets_out++;
      packet_byte = 0;
    end

    // Follow the fill beats of a long run
    if (fill_only && lanes == 8) begin
      if (beat_run == fill_run) begin
        if (edge_number != fill_edge + 1) begin
          fill_breaks++;
        end
        fill_beats++;
      end else begin
        fill_run = beat_run;
        fill_beats = 1;
        fill_breaks = 0;
      end
      fill_edge = edge_number;
    end
  endtask

  // Make the SRAM access of the cycle that ends at this edge
  task automatic model_access();
    int address;

    rdata_valid_next = 1'b0;
    rdata_next = {random_word(schedule_state), random_word(schedule_state), random_word(schedule_state)};
    if (!queue_access) begin
      return;
    end
    if ($isunknown({queue_write, queue_sram, queue_row})) begin
      fail($sformatf("granted access with unknown controls: write %b SRAM %b row %h", queue_write, queue_sram,
                     queue_row));
    end
    address = 256 * queue_sram + queue_row;
    if (queue_row >= 32 && queue_row < 160) begin
      fail($sformatf("access to SRAM %0d row %0d, which holds weights", queue_sram + 2, queue_row));
    end

    if (queue_write) begin
      if (sram_held[address]) begin
        fail($sformatf("write to SRAM %0d row %0d, which holds an entry not yet read back (%0d stored)",
                       queue_sram + 2, queue_row, entry_order.size()));
      end
      sram_data[address] = queue_wdata;
      sram_held[address] = 1'b1;
      entry_order.push_back(address);
      queue_writes++;
      if (entry_order.size() > stored_max) begin
        stored_max = entry_order.size();
      end
      return;
    end

    if (!sram_held[address]) begin
      fail($sformatf("read of SRAM %0d row %0d, which holds no entry", queue_sram + 2, queue_row));
    end
    if (entry_order[0] != address) begin
      fail($sformatf("read of SRAM %0d row %0d, but the oldest entry is in SRAM %0d row %0d", queue_sram + 2,
                     queue_row, entry_order[0] / 256 + 2, entry_order[0] % 256));
    end
    void'(entry_order.pop_front());
    sram_held[address] = 1'b0;
    queue_reads++;
    rdata_valid_next = 1'b1;
    rdata_next = sram_data[address];
    if (entry_order.size() == 0 && code_ready && run_valid) begin
      drain_moments++;
    end
  endtask

  // Decide whether the cycle after this edge is free of weight reads
  task automatic model_schedule();
    if (schedule_auto && edge_number >= schedule_change) begin
      schedule_mode = draw(schedule_state, 3);
      free_percent = 5 + draw(schedule_state, 91);
      schedule_change = edge_number + 500 + draw(schedule_state, 4501);
    end
    case (schedule_mode)
      SCHEDULE_IDLE: begin
        next_cycle_free = 1'b1;
      end
      SCHEDULE_SLOTS: begin
        slot_position++;
        if (slot_position >= slot_length) begin
          slot_position = 0;
          output_only = draw(schedule_state, 100) < 20;
          slot_length = output_only ? OUTPUT_SLOT_CYCLES : SLOT_CYCLES;
        end
        next_cycle_free = !output_only && slot_position < SLOT_FREE_CYCLES;
      end
      default: begin
        next_cycle_free = draw(schedule_state, 100) < free_percent;
      end
    endcase
  endtask

  // Take a run at the handshake
  task automatic take_run();
    run_record run;
    int        beats_made;

    run.id = runs_taken;
    run.head = run_head;
    run.fill = run_carry ? 8'h00 : 8'hFF;
    run.count = run_count;
    run.last = run_last;
    if (run.count == 0) begin
      fail("run of zero bytes handed over");
    end
    expected_runs.push_back(run);
    runs_taken++;
    bytes_in += run.count;

    // Count the beats that this run completes
    beats_made = (pack_position + run.count) / 8;
    if (run.count >= LONG_RUN_BYTES) begin
      long_id = run.id;
      long_taken_edge = edge_number;
      long_end_bytes = bytes_in;
      long_position = pack_position;
      ready_return_wait = 1'b1;
      ready_return_cycles = -1;
    end
    pack_position = (pack_position + run.count) % 8;
    if (run.last) begin
      if (pack_position != 0) begin
        beats_made++;
      end
      pack_position = 0;
    end
    if (burst_on) begin
      burst_runs++;
      burst_beats += beats_made;
    end
  endtask

  // Check the ports at every clk edge
  always @(posedge clk) begin
    edge_number++;

    if (core_rst_n !== 1'b1) begin
      checking = 1'b0;
      pulses_armed = 1'b0;
      access_next = 1'b0;
      rdata_valid_next = 1'b0;
      beat_held = 1'b0;
    end else begin
      if (checking) begin
        pulses_armed = 1'b1;
      end
      checking = 1'b1;

      // Check that no output is unknown
      if ($isunknown({run_ready, queue_request, code_valid, code_bytes_pulse, code_packet_pulse, code_stall_pulse,
                      out_idle})) begin
        fail($sformatf("unknown control output: run_ready %b queue_request %b TVALID %b pulses %b %b %b out_idle %b",
                       run_ready, queue_request, code_valid, code_bytes_pulse, code_packet_pulse, code_stall_pulse,
                       out_idle));
      end
      if (queue_request && $isunknown({queue_write, queue_sram, queue_row})) begin
        fail($sformatf("queue request with unknown controls: write %b SRAM %b row %h", queue_write, queue_sram,
                       queue_row));
      end
      if (code_valid && $isunknown({code_keep, code_last})) begin
        fail($sformatf("beat with unknown TKEEP %b or TLAST %b", code_keep, code_last));
      end
      if (code_valid) begin
        for (int lane = 0; lane < 8; lane++) begin
          if (code_keep[lane] && $isunknown(code_data[8 * lane +: 8])) begin
            fail($sformatf("beat %0d: unknown byte in valid lane %0d", beats_out, lane));
          end
        end
      end

      // Compare the counter sources with the edge before
      if (pulses_armed) begin
        if (code_bytes_pulse !== bytes_figure || code_packet_pulse !== packet_figure ||
            code_stall_pulse !== stall_figure) begin
          fail($sformatf("counter sources: bytes %0d packet %b stall %b, expected %0d %b %b", code_bytes_pulse,
                         code_packet_pulse, code_stall_pulse, bytes_figure, packet_figure, stall_figure));
        end
      end
      bytes_figure = code_valid && code_ready ? $countones(code_keep) : 4'd0;
      packet_figure = code_valid && code_ready && code_last;
      stall_figure = code_valid && !code_ready;

      // Hold out_idle against the bytes still owed
      if (bytes_in != bytes_out) begin
        settled_edges = 0;
        if (out_idle !== 1'b0) begin
          fail($sformatf("out_idle is 1 while %0d handed-over bytes are not sent", bytes_in - bytes_out));
        end
      end else begin
        settled_edges++;
        if (settled_edges > IDLE_GRACE && out_idle !== 1'b1) begin
          fail($sformatf("out_idle is still 0 %0d cycles after the last byte was sent", settled_edges));
        end
      end

      // Check that a waiting beat stays as it was
      if (beat_held) begin
        if (code_valid !== 1'b1 || code_data !== held_data || code_keep !== held_keep || code_last !== held_last) begin
          fail($sformatf("beat changed before its transfer: TVALID %b, TDATA %h to %h, TKEEP %h to %h, TLAST %b to %b",
                         code_valid, held_data, code_data, held_keep, code_keep, held_last, code_last));
        end
      end
      beat_held = code_valid && !code_ready;
      held_data = code_data;
      held_keep = code_keep;
      held_last = code_last;

      // Time run_ready after a long run
      if (ready_return_wait && edge_number > long_taken_edge && run_ready) begin
        ready_return_wait = 1'b0;
        ready_return_cycles = edge_number - long_taken_edge;
        ready_return_bytes = bytes_out;
      end

      // Count the stalls of run_ready
      if (burst_on) begin
        burst_edges++;
        if (run_valid && !run_ready) begin
          burst_low++;
        end
      end
      if (run_valid && !run_ready) begin
        ready_low_streak++;
      end else begin
        ready_low_streak = 0;
      end

      // Runs may wait long with TREADY high only on a full queue, because an entry waits at most about 257 cycles
      // for a free SRAM cycle
      if (run_valid && !run_ready && code_ready && entry_order.size() < QUEUE_ENTRIES) begin
        stall_with_space++;
      end else begin
        stall_with_space = 0;
      end
      if (stall_with_space >= STALL_LIMIT) begin
        fail($sformatf("run_ready low for %0d cycles with TREADY high and only %0d of %0d entries stored",
                       stall_with_space, entry_order.size(), QUEUE_ENTRIES));
      end

      // Take the transfers
      if (run_valid && run_ready) begin
        take_run();
        last_activity = edge_number;
      end
      if (code_valid && code_ready) begin
        check_beat();
        last_activity = edge_number;
      end

      // Grant the next cycle to the queue
      model_access();
      model_schedule();
      access_next = queue_request === 1'b1 && next_cycle_free && !queue_access;
    end
  end

  // Drive the array side half a cycle after the edge
  always @(negedge clk) begin
    queue_access = access_next;
    queue_rdata_valid = rdata_valid_next;
    queue_rdata = rdata_next;
  end

  // Watchdog
  initial begin
    forever begin
      @(negedge clk);
      if (edge_number > EDGE_LIMIT) begin
        fail($sformatf("watchdog: no end after %0d edges", EDGE_LIMIT));
      end
      if (checking && edge_number - last_activity > PROGRESS_LIMIT) begin
        fail($sformatf("watchdog: no run taken and no beat sent for %0d cycles, %0d bytes wait, %0d entries stored",
                       PROGRESS_LIMIT, bytes_in - bytes_out, entry_order.size()));
      end
    end
  end

  // Hand over one run, from a falling edge to the falling edge after the handshake
  task automatic offer_run(input int head, input bit carry, input int count, input bit last);
    longint taken = runs_taken;

    run_valid = 1'b1;
    run_head = head;
    run_carry = carry;
    run_count = count;
    run_last = last;
    do begin
      @(negedge clk);
    end while (runs_taken == taken);
  endtask

  task automatic pause_runs(input int cycles);
    run_valid = 1'b0;
    repeat (cycles) @(negedge clk);
  endtask

  task automatic offer_short(input int largest, input int last_percent);
    offer_run(stimulus_between(0, 255), stimulus_chance(50), stimulus_between(1, largest),
              stimulus_chance(last_percent));
  endtask

  function automatic int mixed_count();
    int pick = stimulus_between(0, 999);
    if (pick < 889) return stimulus_between(1, 7);
    if (pick < 989) return stimulus_between(8, 64);
    if (pick < 999) return stimulus_between(65, 5_000);
    return stimulus_between(5_001, 30_000);
  endfunction

  // Drive TREADY in random stretches, with a long low or a held phase on request
  bit ready_random_on = 1'b0;
  bit ready_process_running = 1'b0;
  bit long_low_request = 1'b0;
  bit held_request = 1'b0;
  int long_lows = 0;
  int held_phases = 0;

  // Hold TREADY low with a high cycle or a few every 5 to 100 cycles, so that the spare register empties now and then
  task automatic hold_stream(input int cycles);
    longint end_edge = edge_number + cycles;
    while (edge_number < end_edge && ready_random_on) begin
      code_ready = 1'b0;
      repeat (ready_between(5, 100)) @(negedge clk);
      code_ready = 1'b1;
      repeat (ready_between(1, 3)) @(negedge clk);
    end
  endtask

  task automatic start_random_ready();
    ready_random_on = 1'b1;
    ready_process_running = 1'b1;
    fork
      begin
        while (ready_random_on) begin
          int stretch;
          if (held_request) begin
            held_request = 1'b0;
            held_phases++;
            stretch = ready_between(2_000, 20_000);
            $display("%s: code stream held for %0d cycles from edge %0d", test_name, stretch, edge_number);
            hold_stream(stretch);
            stretch = 0;
          end else if (long_low_request) begin
            long_low_request = 1'b0;
            long_lows++;
            code_ready = 1'b0;
            stretch = ready_between(2_000, 20_000);
            $display("%s: TREADY low for %0d cycles from edge %0d", test_name, stretch, edge_number);
          end else begin
            code_ready = draw(ready_state, 100) < 60;
            stretch = ready_between(1, 50);
          end
          repeat (stretch) begin
            @(negedge clk);
            if (!ready_random_on) break;
          end
        end
        code_ready = 1'b1;
        ready_process_running = 1'b0;
      end
    join_none
  endtask

  task automatic start_held_ready();
    ready_random_on = 1'b1;
    ready_process_running = 1'b1;
    fork
      begin
        hold_stream(EDGE_LIMIT);
        code_ready = 1'b1;
        ready_process_running = 1'b0;
      end
    join_none
  endtask

  task automatic stop_random_ready();
    ready_random_on = 1'b0;
    while (ready_process_running) @(negedge clk);
    code_ready = 1'b1;
  endtask

  // Close the open packet and wait until every byte has left
  task automatic drain_all();
    longint beats_seen;
    int     still = 0;

    offer_short(7, 100);
    run_valid = 1'b0;
    stop_random_ready();
    code_ready = 1'b1;
    beats_seen = beats_out;
    while (bytes_out != bytes_in) begin
      @(negedge clk);
      if (beats_out != beats_seen) begin
        beats_seen = beats_out;
        still = 0;
      end else begin
        still++;
        if (still > DRAIN_LIMIT) begin
          fail($sformatf("drain stopped: %0d bytes wait, %0d entries stored", bytes_in - bytes_out,
                         entry_order.size()));
        end
      end
    end
    repeat (IDLE_GRACE + 2) @(negedge clk);
    if (out_idle !== 1'b1 || code_valid !== 1'b0 || entry_order.size() != 0) begin
      fail($sformatf("not idle after the drain: out_idle %b TVALID %b, %0d entries stored", out_idle, code_valid,
                     entry_order.size()));
    end
  endtask

  function automatic string progress();
    return $sformatf("%0d runs, %0d bytes, %0d beats, %0d packets, %0d writes, %0d reads, %0d stored, at most %0d",
                     runs_taken, bytes_in, beats_out, packets_out, queue_writes, queue_reads, entry_order.size(),
                     stored_max);
  endfunction

  // Send mixed runs with random TREADY and a changing schedule (queue_random)
  task automatic run_queue_random();
    schedule_auto = 1'b1;
    start_random_ready();
    for (int run = 0; run < RANDOM_RUNS; run++) begin
      int gap_pick = stimulus_between(0, 99);

      // Alternate a long TREADY low with a held stream behind a long run
      if (run % PHASE_EVERY == PHASE_EVERY / 2) begin
        if (run / PHASE_EVERY % 2 == 0) begin
          long_low_request = 1'b1;
        end else begin
          held_request = 1'b1;
          offer_run(stimulus_between(0, 255), stimulus_chance(50), stimulus_between(20_000, 30_000), 1'b0);
        end
      end
      if (gap_pick >= 95) begin
        pause_runs(stimulus_between(6, 50));
      end else if (gap_pick >= 70) begin
        pause_runs(stimulus_between(1, 5));
      end
      offer_run(stimulus_between(0, 255), stimulus_chance(50), mixed_count(), stimulus_chance(12));
      if ((run + 1) % 2_000 == 0) begin
        $display("%s: edge %0d, %s", test_name, edge_number, progress());
      end
    end
    drain_all();
    schedule_auto = 1'b0;
    $display("%s: %0d long TREADY lows, %0d held phases, at most %0d entries stored", test_name, long_lows,
             held_phases, stored_max);
    if (stored_max != QUEUE_ENTRIES) begin
      fail($sformatf("the queue never filled, at most %0d entries were stored", stored_max));
    end
  endtask

  // Read back the last stored entry while the packer offers more (queue_drain)
  task automatic run_queue_drain();
    for (int round = 0; round < DRAIN_ROUNDS; round++) begin
      int     pick;
      int     target;
      int     largest;
      int     longest_gap;
      int     extra;
      longint start;
      longint fill_start;
      longint empty_edge = -1;

      // Pick the schedule
      pick = stimulus_between(0, 9);
      schedule_mode = pick < 6 ? SCHEDULE_IDLE : pick < 9 ? SCHEDULE_RANDOM : SCHEDULE_SLOTS;
      free_percent = stimulus_between(20, 80);

      // Fill the queue behind a bulk entry, with TREADY high or in random stretches
      pick = stimulus_between(0, 99);
      target = pick < 70 ? stimulus_between(1, 4) : pick < 90 ? stimulus_between(5, 16) : stimulus_between(17, 60);
      code_ready = 1'b1;
      if (stimulus_chance(50)) begin
        start_random_ready();
      end
      fill_start = edge_number;
      offer_run(stimulus_between(0, 255), stimulus_chance(50), 32 * target + stimulus_between(64, 200), 1'b0);
      while (entry_order.size() < target) begin
        if (edge_number - fill_start > FILL_RETRY_CYCLES) begin
          fill_start = edge_number;
          offer_run(stimulus_between(0, 255), stimulus_chance(50), 32 * target + stimulus_between(64, 200), 1'b0);
        end
        offer_run(stimulus_between(0, 255), stimulus_chance(50), stimulus_between(4, 7), stimulus_chance(5));
      end
      repeat (stimulus_between(0, 7)) offer_short(7, 5);

      // Release the port and keep a slow stream of short runs
      stop_random_ready();
      largest = stimulus_between(1, 3);
      longest_gap = stimulus_between(0, 3);
      extra = stimulus_between(5, 60);
      start = edge_number;
      while (edge_number - start < 2_000) begin
        if (empty_edge < 0 && entry_order.size() == 0) begin
          empty_edge = edge_number;
        end
        if (empty_edge >= 0 && edge_number - empty_edge >= extra) begin
          break;
        end
        if (longest_gap > 0) begin
          pause_runs(stimulus_between(0, longest_gap));
        end
        offer_short(largest, 3);
      end

      if (round % DRAIN_EVERY == DRAIN_EVERY - 1) begin
        drain_all();
      end
      if ((round + 1) % 50 == 0) begin
        $display("%s: round %0d, %0d reads emptied the queue with runs streaming, %s", test_name, round + 1,
                 drain_moments, progress());
      end
    end
    drain_all();
    if (drain_moments < DRAIN_MOMENTS_LEAST) begin
      fail($sformatf("only %0d reads emptied the queue while runs streamed, %0d wanted", drain_moments,
                     DRAIN_MOMENTS_LEAST));
    end
  endtask

  // Offer runs until run_ready has been low for the given number of cycles, and note the queue at that point
  task automatic offer_until_stopped(input int stall_cycles, output int stored, output longint writes);
    bit stopped = 1'b0;

    fork
      begin
        while (!stopped) begin
          offer_run(stimulus_between(0, 255), stimulus_chance(50),
                    stimulus_chance(90) ? stimulus_between(1, 7) : stimulus_between(8, 64), stimulus_chance(10));
        end
      end
      begin
        while (ready_low_streak < stall_cycles) @(negedge clk);
        $display("%s: run_ready low for %0d cycles with %0d entries stored and %0d bytes waiting", test_name,
                 ready_low_streak, entry_order.size(), bytes_in - bytes_out);
        stored = entry_order.size();
        writes = queue_writes;
        stopped = 1'b1;
        stop_random_ready();
      end
    join
  endtask

  // Hold the port until the module stops taking runs (queue_full)
  task automatic run_queue_full();
    for (int round = 0; round < FULL_ROUNDS; round++) begin
      int     stored;
      longint writes;
      longint writes_before = queue_writes;

      schedule_mode = round;
      free_percent = 30;

      // Check that a stream held from an empty queue stops the packer before the SRAMs take it in
      $display("%s: round %0d, schedule %s, TREADY held low from an empty queue", test_name, round,
               schedule_name(schedule_mode));
      code_ready = 1'b0;
      offer_until_stopped(FULL_STALL_CYCLES, stored, writes);
      if (writes - writes_before > HELD_WRITES_MOST || stored > HELD_WRITES_MOST) begin
        fail($sformatf("%0d entries written and %0d stored while TREADY was held low from an empty queue",
                       writes - writes_before, stored));
      end
      drain_all();

      // Fill the queue behind the longest run, with the stream held most of the time
      $display("%s: round %0d, code stream held behind a run of %0d bytes", test_name, round, LONGEST_RUN);
      start_held_ready();
      offer_run(stimulus_between(0, 255), stimulus_chance(50), LONGEST_RUN, 1'b0);
      offer_until_stopped(HELD_STALL_CYCLES, stored, writes);
      if (stored != QUEUE_ENTRIES) begin
        fail($sformatf("run_ready stayed low with %0d entries stored, expected %0d", stored, QUEUE_ENTRIES));
      end
      drain_all();
      $display("%s: round %0d drained, %s", test_name, round, progress());
    end
  endtask

  // Send short runs one a cycle, then long runs with short ones right behind (queue_bulk)
  task automatic run_queue_bulk();
    longint writes_before;
    int     lengths [4] = '{100_000, LONGEST_RUN, 100_000, LONGEST_RUN};
    int     positions [4] = '{0, 7, -1, -1};

    // Short runs, one offered every cycle
    schedule_mode = SCHEDULE_IDLE;
    code_ready = 1'b1;
    writes_before = queue_writes;
    burst_on = 1'b1;
    for (int run = 0; run < BURST_RUNS; run++) begin
      offer_short(7, 10);
    end
    burst_on = 1'b0;
    drain_all();
    $display("%s: %0d short runs in %0d cycles, run_ready low in %0d, %0d beats completed", test_name, burst_runs,
             burst_edges, burst_low, burst_beats);
    if (burst_low > 2 * burst_beats) begin
      fail($sformatf("run_ready low in %0d cycles for %0d beats", burst_low, burst_beats));
    end
    if (queue_writes != writes_before) begin
      fail($sformatf("%0d queue writes with TREADY high and no bulk entry", queue_writes - writes_before));
    end

    // Long runs
    for (int index = 0; index < 4; index++) begin
      int     position = positions[index] >= 0 ? positions[index] : stimulus_between(1, 7);
      longint fill_expected;
      longint id;

      schedule_mode = index < 2 ? SCHEDULE_IDLE : index == 2 ? SCHEDULE_SLOTS : SCHEDULE_RANDOM;
      free_percent = 40;

      // Place the head byte at the chosen lane, then hand over the run and short runs at once
      repeat (position) offer_run(stimulus_between(0, 255), 1'b0, 1, 1'b0);
      id = runs_taken;
      offer_run(stimulus_between(0, 255), index == 1 || index == 2, lengths[index], index >= 2);
      repeat (BULK_FOLLOWERS) offer_short(7, 40);
      drain_all();

      // Ready again within a few cycles, while the fill still leaves the port
      fill_expected = (lengths[index] - (8 - long_position)) / 8;
      $display("%s: run of %0d bytes at lane %0d, ready again after %0d cycles with %0d bytes still to send",
               test_name, lengths[index], long_position, ready_return_cycles, long_end_bytes - ready_return_bytes);
      $display("%s: %0d fill beats, %0d breaks, %s", test_name, fill_beats, fill_breaks, progress());
      if (long_id != id || ready_return_cycles < 0 || ready_return_cycles > READY_RETURN_LIMIT) begin
        fail($sformatf("run_ready came back %0d cycles after the run of %0d bytes was taken", ready_return_cycles,
                       lengths[index]));
      end
      if (ready_return_bytes >= long_end_bytes) begin
        fail("the long run had left the port before run_ready came back");
      end

      // The bulk entry leaves one beat a cycle, and only the tail beat may wait
      if (fill_run != id || fill_beats != fill_expected) begin
        fail($sformatf("%0d beats of fill only, expected %0d", fill_beats, fill_expected));
      end
      if (fill_breaks > ((lengths[index] - (8 - long_position)) % 8 == 0 ? 1 : 0)) begin
        fail($sformatf("the fill beats of the long run paused %0d times with TREADY high", fill_breaks));
      end
    end
  endtask

  // Run the test
  initial begin
    int seed;

    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    stimulus_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 1);
    ready_state = 64'hBF58_476D_1CE4_E5B9 ^ (64'(seed) << 3);
    schedule_state = 64'h94D0_49BB_1331_11EB ^ (64'(seed) << 5);
    $display("%s: seed %0d", test_name, seed);

    // Hold the core reset for its minimum length
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    core_rst_n = 1'b1;
    last_activity = edge_number;
    repeat (4) @(negedge clk);
    if (out_idle !== 1'b1 || run_ready !== 1'b1 || code_valid !== 1'b0) begin
      fail($sformatf("after reset: out_idle %b run_ready %b TVALID %b", out_idle, run_ready, code_valid));
    end
    $display("%s: reset released at edge %0d", test_name, edge_number);

    case (test_name)
      "queue_random": run_queue_random();
      "queue_drain":  run_queue_drain();
      "queue_full":   run_queue_full();
      "queue_bulk":   run_queue_bulk();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    // Check that entries went through the SRAMs
    $display("%s: %s", test_name, progress());
    if (queue_writes == 0) begin
      fail("no entry was written to the SRAMs");
    end
    if (queue_reads != queue_writes || expected_runs.size() != 0) begin
      fail($sformatf("%0d writes against %0d reads, %0d runs unsent", queue_writes, queue_reads,
                     expected_runs.size()));
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
