// Gerfalcon-SF top-level testbench

`timescale 1ns/1ps

// Register port crossing records
// The crossing checkers of tb/checks/sf_port_crossing_check.sv, bound into the register port in the
// project's own bench build, fill these in. The bench also builds without them.
package sf_crossing;
  bit cfg_bound = 1'b0;
  bit clk_bound = 1'b0;
  bit judging = 1'b0;
  bit record = 1'b0;
  int failures = 0;
  int rdata_loads = 0;
  int access_copies = 0;
  realtime rdata_steady = 0.0;
  realtime port_ack_rises [$];
  realtime acknowledged_rises [$];
  event request_seen_rise;
endpackage

module sf_top_tb;

  // Request opcodes
  localparam logic [2:0] READ_SHARED = 3'd0;
  localparam logic [2:0] READ_UNIQUE = 3'd1;
  localparam logic [2:0] CLEAN_UNIQUE = 3'd2;
  localparam logic [2:0] READ_ONCE = 3'd3;
  localparam logic [2:0] WRITE_UNIQUE = 3'd4;
  localparam logic [2:0] EVICT = 3'd5;

  // Snoop commands
  localparam logic [2:0] SNOOP_NONE = 3'd0;
  localparam logic [2:0] SNOOP_SHARED = 3'd1;
  localparam logic [2:0] SNOOP_INVALIDATE = 3'd2;
  localparam logic [2:0] SNOOP_ONCE = 3'd4;

  // Register indexes
  localparam logic [7:0] REG_ENABLE = 8'h00;
  localparam logic [7:0] REG_INJECT = 8'h01;
  localparam logic [7:0] REG_READY = 8'h02;
  localparam logic [7:0] REG_LOG = 8'h08;
  localparam logic [7:0] REG_COUNT = 8'h10;

  // Interface figures
  localparam int LATENCY_CYCLES = 5;
  localparam int LATENCY_LIMIT = 8;
  localparam int READY_CYCLES = 67;

  // req_ready rises at the 67th edge after the first edge with rst_n high,
  // so the earliest transfer is one edge later.
  localparam int READY_TRANSFER = READY_CYCLES + 1;
  localparam int RESET_CYCLES = 4;
  localparam int QUEUE_DEPTH = 4;
  localparam int PUB_DEPTH = 4;
  localparam int COUNT_MAX = 65535;

  // req_ready and cfg_ack fall after the first edge of their reset and
  // res_valid after the second, so each is judged from the edge after that.
  localparam int RESET_SETTLE = 1;
  localparam int RESULT_SETTLE = 2;
  localparam int CFG_RESET_SETTLE = 1;
  localparam int CLEAR_CYCLES = 64;

  // Bench limits
  localparam int CFG_TIMEOUT = 40;
  localparam int CFG_HANG_LIMIT = 1000;
  localparam int SWEEP_LIMIT = 200;
  localparam int ERROR_LIMIT = 20;

  // Requests around a reset
  localparam int REQUESTS_NONE = 0;
  localparam int REQUESTS_DURING = 1;
  localparam int REQUESTS_AFTER = 2;

  // Reset place against a register access
  localparam int RESET_BEFORE = 0;
  localparam int RESET_OVERLAP = 1;
  localparam int RESET_AFTER = 2;

  // Input modes
  localparam int MODE_RANDOM = 0;
  localparam int MODE_RESET = 1;
  localparam int MODE_RUN = 2;

  // Traffic profiles
  localparam int TRAFFIC_RANDOM = 0;
  localparam int TRAFFIC_WORKLOAD = 1;
  localparam int TRAFFIC_SATURATE = 2;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [7:0] req_valid = 8'h00;
  logic [7:0] req_ready;
  logic [383:0] req_data = '0;
  logic [7:0] res_valid;
  logic [7:0] res_ready = 8'h00;
  logic [479:0] res_data;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b1;
  logic cfg_req = 1'b0;
  logic cfg_ack;
  logic cfg_write = 1'b0;
  logic [7:0] cfg_addr = 8'h00;
  logic [31:0] cfg_wdata = 32'h0;
  logic [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = 20'h0;
  logic [19:0] scan_out;

  sf_top dut (
    .clk (clk),
    .rst_n (rst_n),
    .cfg_clk (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .req_valid (req_valid),
    .req_ready (req_ready),
    .req_data (req_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data (res_data),
    .cfg_req (cfg_req),
    .cfg_ack (cfg_ack),
    .cfg_write (cfg_write),
    .cfg_addr (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // Clocks
  real clk_period = 1.111;
  real cfg_period = 10.0;
  real cfg_offset = 2.7;
  real cfg_stretch = 0.0;

  initial begin
    real high_time;
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 1.111;
    end
    high_time = $floor(clk_period * 500.0) / 1000.0;
    forever begin
      #(clk_period - high_time);
      clk = 1'b1;
      #(high_time);
      clk = 1'b0;
    end
  end

  // The stretch moves cfg_clk against clk once, so that reset tests meet
  // the register transfer at many phases.
  initial begin
    #(cfg_offset);
    forever begin
      cfg_clk = 1'b1;
      #(cfg_period / 2.0);
      cfg_clk = 1'b0;
      #(cfg_period / 2.0 + cfg_stretch);
      cfg_stretch = 0.0;
    end
  end

  // Run state
  string test_name = "";
  longint cycle = 0;
  longint watchdog_cycles = 400000;
  int errors = 0;
  int error_limit = ERROR_LIMIT;
  int input_mode = MODE_RANDOM;
  bit armed = 1'b0;
  bit judging = 1'b0;
  int reset_edges = 0;
  longint reset_release = 0;
  bit ready_wait = 1'b0;
  int ready_delay = 0;
  int reset_count = 0;

  // Entries by slice, set, core and way
  logic [15:0] entries [8][64][8][8];

  // Outstanding requests per slice and core
  typedef struct {
    logic [47:0] request;
    longint accepted;
  } pending_t;

  pending_t pending [8][8][$];
  int outstanding = 0;
  int slice_outstanding [8];
  int slice_returned [8];

  // Register model
  typedef struct {
    longint start;
    longint ack;
    logic [7:0] old_value;
    logic [7:0] new_value;
  } window_t;

  window_t enable_windows [$];
  logic [7:0] enable_base = 8'hFF;
  logic [7:0] enable_value = 8'hFF;
  bit inject_armed [8];
  bit log_valid [8];
  bit log_overflow [8];
  logic [5:0] log_set [8];
  logic [2:0] log_core [8];
  logic [2:0] log_way [8];
  int count_model [8];
  longint count_events [8];

  // Statistics
  longint accepted_total = 0;
  longint last_progress = 0;
  longint results_total = 0;
  int latency_max = 0;
  bit record_results = 1'b0;
  longint result_cycles [8][$];
  int result_latencies [8][$];
  int result_cores [8][$];
  logic [59:0] result_words [8][$];
  longint last_accept [8];

  // Result channel watch
  bit held_valid [8];
  logic [59:0] held_result [8];

  // Request offers
  typedef struct {
    logic [47:0] request;
    int order;
  } offer_t;

  offer_t offers [8][$];
  bit offering [8];
  int valid_percent = 100;
  int ready_percent [8];
  int ready_period = 0;

  // Background traffic
  bit traffic_on = 1'b0;
  int traffic_profile = TRAFFIC_RANDOM;
  int traffic_backlog = 2;
  int workload_step [8];
  int set_pool [4];
  logic [32:0] tag_pool [8];
  int saturate_slices [2];

  // Reference vector results
  logic [59:0] expected_results [8][$];
  bit vectors_active = 1'b0;

  // Register port state
  bit cfg_armed = 1'b0;
  bit cfg_judging = 1'b0;
  bit cfg_abort = 1'b0;
  bit cfg_busy = 1'b0;
  int cfg_reset_edges = 0;
  int cfg_after_reset = 0;
  bit cfg_ack_prev = 1'b0;
  bit cfg_req_prev = 1'b0;
  logic [31:0] cfg_rdata_prev = 32'h0;
  bit read_steady = 1'b0;
  longint cfg_started = 0;
  longint cfg_acked = 0;
  bit cfg_write_pending = 1'b0;
  bit cfg_reset_caught = 1'b0;
  bit access_overlapped = 1'b0;
  logic [7:0] cfg_index_pending = 8'h00;
  logic [31:0] cfg_data_pending = 32'h0;

  // Times of the resets and of the handshake at the ports
  realtime reset_start_time = 0.0;
  realtime reset_end_time = 0.0;
  realtime cfg_started_time = 0.0;
  realtime ack_rise_time = 0.0;
  realtime ack_fall_time = 0.0;
  realtime cfg_reset_time = 0.0;
  realtime cfg_release_time = 0.0;

  // Reset run bookkeeping
  int phase_counts [string];
  int first_edge_takes = 0;
  int lost_at_reset = 0;
  bit cfg_two_cycles = 1'b0;

  // Report a failure
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  task automatic finish_run();
    $display("bench: %0d requests, %0d results, %0d cycles, %0d errors", accepted_total, results_total, cycle, errors);
    errors += sf_crossing::failures;
    if (sf_crossing::cfg_bound && sf_crossing::clk_bound) begin
      $display("bench: %0d loads of cfg_rdata and %0d copies of the held access checked at the port crossing",
               sf_crossing::rdata_loads, sf_crossing::access_copies);
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // Field helpers
  function automatic logic [13:0] partial_tag(logic [41:0] line);
    logic [32:0] tag;
    tag = line[41:9];
    return tag[13:0] ^ tag[27:14] ^ {9'b0, tag[32:28]};
  endfunction

  function automatic logic [15:0] make_entry(logic [13:0] tag);
    logic [14:0] body;
    body = {1'b1, tag};
    return {~(^body), body};
  endfunction

  function automatic logic [41:0] make_line(int slice, int set, logic [32:0] tag);
    return {tag, 6'(set), 3'(slice)};
  endfunction

  function automatic logic [47:0] make_request(logic [41:0] line, logic [2:0] opcode, logic [2:0] way);
    return {line, opcode, way};
  endfunction

  function automatic int slice_of(logic [47:0] request);
    return int'(request[8:6]);
  endfunction

  function automatic logic [32:0] alias_tag(logic [32:0] tag, int variant);
    case (variant % 3)
      0: return tag ^ 33'h0_0000_4001;
      1: return tag ^ 33'h1_0000_0010;
      default: return tag ^ 33'h0_1000_4000;
    endcase
  endfunction

  function automatic logic [32:0] random_tag();
    return {1'($urandom), $urandom};
  endfunction

  function automatic logic [47:0] random_bits48();
    return {16'($urandom), $urandom};
  endfunction

  function automatic logic [2:0] snoop_for(logic [2:0] opcode);
    case (opcode)
      READ_SHARED: return SNOOP_SHARED;
      READ_UNIQUE: return SNOOP_INVALIDATE;
      CLEAN_UNIQUE: return SNOOP_INVALIDATE;
      READ_ONCE: return SNOOP_ONCE;
      WRITE_UNIQUE: return SNOOP_INVALIDATE;
      default: return SNOOP_NONE;
    endcase
  endfunction

  // Expected register values
  function automatic logic [31:0] log_word(int slice);
    return {18'b0, log_overflow[slice], log_valid[slice], log_way[slice], log_core[slice], log_set[slice]};
  endfunction

  function automatic logic [31:0] register_expected(logic [7:0] index);
    if (index == REG_ENABLE) return {24'b0, enable_value};
    if (index == REG_READY) return 32'h0000_00FF;
    if (index >= REG_LOG && index < REG_LOG + 8) return log_word(index - REG_LOG);
    if (index >= REG_COUNT && index < REG_COUNT + 8) return 32'(count_model[index - REG_COUNT]);
    return 32'h0;
  endfunction

  function automatic void clear_model();
    for (int s = 0; s < 8; s++) begin
      for (int set = 0; set < 64; set++) begin
        for (int c = 0; c < 8; c++) begin
          for (int w = 0; w < 8; w++) begin
            entries[s][set][c][w] = 16'h8000;
          end
        end
      end
      for (int c = 0; c < 8; c++) begin
        pending[s][c].delete();
      end
      slice_outstanding[s] = 0;
      slice_returned[s] = 0;
      held_valid[s] = 1'b0;
      inject_armed[s] = 1'b0;
      log_valid[s] = 1'b0;
      log_overflow[s] = 1'b0;
      log_set[s] = 6'h0;
      log_core[s] = 3'h0;
      log_way[s] = 3'h0;
      count_model[s] = 0;
      count_events[s] = 0;
      expected_results[s].delete();
    end
    for (int q = 0; q < 8; q++) begin
      offers[q].delete();
      offering[q] = 1'b0;
    end
    outstanding = 0;
    enable_windows.delete();
    enable_base = 8'hFF;
    enable_value = 8'hFF;

    // A register write caught by the reset either takes effect after it or is lost.
    if (cfg_busy && cfg_write_pending && cfg_index_pending == REG_ENABLE) begin
      enable_windows.push_back('{cycle, -1, 8'hFF, cfg_data_pending[7:0]});
      cfg_reset_caught = 1'b1;
    end
  endfunction

  // Return the enable settings that a lookup may have seen, with bit 1 for
  // enabled and bit 0 for disabled.
  function automatic logic [1:0] enable_options(int slice, longint from, longint to);
    logic value;
    logic [1:0] options;
    value = enable_base[slice];
    options = 2'b00;
    foreach (enable_windows[i]) begin
      longint ack;
      ack = enable_windows[i].ack < 0 ? to + 1 : enable_windows[i].ack;
      if (ack < from) begin
        value = enable_windows[i].new_value[slice];
      end else if (enable_windows[i].start <= to) begin
        options[enable_windows[i].old_value[slice] ? 1 : 0] = 1'b1;
        options[enable_windows[i].new_value[slice] ? 1 : 0] = 1'b1;
        value = enable_windows[i].new_value[slice];
      end
    end
    options[value ? 1 : 0] = 1'b1;
    return options;
  endfunction

  function automatic void open_enable_window(logic [7:0] value);
    enable_windows.push_back('{cycle, -1, enable_value, value});
  endfunction

  function automatic void close_enable_window(logic [7:0] value);
    if (enable_windows.size() > 0 && enable_windows[enable_windows.size() - 1].ack < 0) begin
      enable_windows[enable_windows.size() - 1].ack = cycle;
      enable_windows[enable_windows.size() - 1].new_value = value;
    end else if (value != enable_value) begin
      enable_windows.push_back('{cycle, cycle, enable_value, value});
    end
    enable_value = value;

    // Fold old windows into the base once no request can still see them.
    while (enable_windows.size() > 32 && enable_windows[0].ack >= 0 && enable_windows[0].ack < cycle - 100000) begin
      enable_base = enable_windows[0].new_value;
      void'(enable_windows.pop_front());
    end
  endfunction

  // Check one result
  function automatic void process_result(int slice, logic [59:0] result);
    pending_t item;
    logic [41:0] line;
    logic [2:0] core;
    logic [2:0] opcode;
    logic [2:0] way;
    logic [5:0] set;
    logic [13:0] tag;
    logic [7:0] matched;
    logic [7:0] failing;
    logic [7:0] others;
    logic [7:0] expected_presence;
    logic [2:0] expected_snoop;
    logic expected_error;
    logic [1:0] options;
    logic [15:0] own;
    bit any_failure;
    int first_failure;
    int latency;

    core = result[17:15];
    if (pending[slice][core].size() == 0) begin
      fail($sformatf("slice %0d returned %h for core %0d, which has no request outstanding there", slice, result, core));
      return;
    end
    item = pending[slice][core].pop_front();
    outstanding--;
    slice_outstanding[slice]--;
    slice_returned[slice]++;
    results_total++;
    last_progress = cycle;
    line = item.request[47:6];
    opcode = item.request[5:3];
    way = item.request[2:0];
    latency = int'(cycle - item.accepted);
    if (latency > latency_max) latency_max = latency;
    if (record_results) begin
      result_cycles[slice].push_back(cycle);
      result_latencies[slice].push_back(latency);
      result_cores[slice].push_back(int'(core));
      result_words[slice].push_back(result);
    end

    if (result[59:18] != line || result[14:12] != opcode) begin
      fail($sformatf("slice %0d core %0d: result %h names line %h opcode %0d, expected line %h opcode %0d accepted at cycle %0d",
                     slice, core, result, result[59:18], result[14:12], line, opcode, item.accepted));
      return;
    end

    if (vectors_active) begin
      if (expected_results[slice].size() == 0) begin
        fail($sformatf("slice %0d: result %h beyond the reference vectors", slice, result));
      end else begin
        logic [59:0] reference;
        reference = expected_results[slice].pop_front();
        if (result != reference) begin
          fail($sformatf("slice %0d: result %h, reference vector %h", slice, result, reference));
        end
      end
    end

    // Scan the set
    set = line[8:3];
    tag = partial_tag(line);
    matched = 8'h00;
    failing = 8'h00;
    any_failure = 1'b0;
    first_failure = -1;
    for (int c = 0; c < 8; c++) begin
      for (int w = 0; w < 8; w++) begin
        logic [15:0] entry;
        entry = entries[slice][set][c][w];
        if (!(^entry)) begin
          failing[c] = 1'b1;
          any_failure = 1'b1;
          if (first_failure < 0) first_failure = 8 * c + w;
        end else if (entry[14] && entry[13:0] == tag) begin
          matched[c] = 1'b1;
        end
      end
    end
    others = ~(8'h01 << core);

    // Build the expected answer
    if (opcode >= 3'd6) begin
      expected_presence = 8'h00;
      expected_error = 1'b1;
    end else if (opcode == EVICT) begin
      expected_presence = 8'h00;
      expected_error = any_failure;
    end else begin
      options = enable_options(slice, item.accepted, cycle);
      expected_presence = (matched | failing) & others;
      if (options == 2'b01 || (options == 2'b11 && result[11:4] == others)) begin
        expected_presence = others;
      end
      expected_error = any_failure;
    end
    expected_snoop = expected_presence != 8'h00 ? snoop_for(opcode) : SNOOP_NONE;
    if (result[11:4] != expected_presence || result[3:1] != expected_snoop || result[0] != expected_error) begin
      fail($sformatf("slice %0d core %0d line %h opcode %0d way %0d: presence %b snoop %0d error %0d, expected presence %b snoop %0d error %0d (matched %b, parity failures %b, enable options %b)",
                     slice, core, line, opcode, way, result[11:4], result[3:1], result[0],
                     expected_presence, expected_snoop, expected_error, matched, failing,
                     opcode <= WRITE_UNIQUE ? options : 2'b10));
    end

    // Count the extra snoop
    if (opcode <= WRITE_UNIQUE && (expected_presence & ~matched) != 8'h00) begin
      count_events[slice]++;
      if (count_model[slice] < COUNT_MAX) count_model[slice]++;
    end

    // Log the parity failure
    if (any_failure) begin
      if (!log_valid[slice]) begin
        log_valid[slice] = 1'b1;
        log_set[slice] = set;
        log_core[slice] = 3'(first_failure / 8);
        log_way[slice] = 3'(first_failure % 8);
      end else begin
        log_overflow[slice] = 1'b1;
      end
    end

    // Update the requester's entry
    own = entries[slice][set][core][way];
    if (opcode <= CLEAN_UNIQUE) begin
      entries[slice][set][core][way] = make_entry(tag) ^ {inject_armed[slice], 15'h0};
      inject_armed[slice] = 1'b0;
    end else if (opcode == EVICT) begin
      if (!(^own) || (own[14] && own[13:0] == tag)) begin
        entries[slice][set][core][way] = inject_armed[slice] ? 16'h0000 : 16'h8000;
        inject_armed[slice] = 1'b0;
      end
    end
  endfunction

  // Watch rst_n
  function automatic void watch_reset();
    if (!rst_n) begin
      reset_edges++;
      if (armed && reset_edges == 1) begin
        reset_start_time = $realtime;
        lost_at_reset = outstanding + $countones(req_valid & req_ready);
        if ((req_valid & req_ready) != 8'h00) first_edge_takes++;
        clear_model();
      end
      if (cfg_busy) access_overlapped = 1'b1;
      if (armed && reset_edges > RESET_SETTLE) begin
        judging = 1'b1;
        if (req_ready != 8'h00) fail($sformatf("req_ready %b during rst_n", req_ready));
        if (reset_edges > RESULT_SETTLE && res_valid != 8'h00) fail($sformatf("res_valid %b during rst_n", res_valid));
      end
    end else begin
      if (reset_edges > 0 && judging) begin
        reset_release = cycle;
        reset_end_time = $realtime;
        ready_wait = 1'b1;
        reset_count++;
      end
      reset_edges = 0;
      if (ready_wait) begin
        int since;
        since = int'(cycle - reset_release);
        if (req_ready == 8'hFF) begin
          ready_delay = since - 1;
          ready_wait = 1'b0;
          if (since != READY_TRANSFER) begin
            fail($sformatf("req_ready rose %0d cycles after the reset ended, expected %0d", since - 1, READY_CYCLES));
          end
        end else if (req_ready != 8'h00) begin
          fail($sformatf("req_ready %b %0d cycles after the reset ended, expected all low or all high", req_ready, since));
          ready_wait = 1'b0;
        end else if (since > 20 * READY_CYCLES) begin
          fail($sformatf("req_ready still low %0d cycles after the reset ended", since));
          ready_wait = 1'b0;
        end
      end
    end
  endfunction

  // Watch the result channels
  function automatic void watch_results();
    for (int s = 0; s < 8; s++) begin
      logic [59:0] result;
      result = res_data[60 * s +: 60];
      if (held_valid[s]) begin
        if (!res_valid[s]) begin
          fail($sformatf("slice %0d dropped res_valid while res_ready was low", s));
        end else if (result != held_result[s]) begin
          fail($sformatf("slice %0d changed res_data from %h to %h while res_ready was low", s, held_result[s], result));
        end
      end
      if (res_valid[s] && slice_outstanding[s] == 0) begin
        fail($sformatf("slice %0d shows result %h with no request outstanding", s, result));
      end else if (res_valid[s] && res_ready[s]) begin
        process_result(s, result);
      end
      held_valid[s] = res_valid[s] && !res_ready[s];
      held_result[s] = result;
    end
  endfunction

  // Record accepted requests
  function automatic void watch_requests();
    for (int q = 0; q < 8; q++) begin
      if (req_valid[q] && req_ready[q]) begin
        logic [47:0] request;
        int slice;
        request = req_data[48 * q +: 48];
        slice = slice_of(request);
        pending[slice][q].push_back('{request, cycle});
        outstanding++;
        slice_outstanding[slice]++;
        accepted_total++;
        last_progress = cycle;
        last_accept[q] = cycle;
        if (offering[q]) begin
          void'(offers[q].pop_front());
          offering[q] = 1'b0;
        end
      end
    end
  endfunction

  function automatic bit offer_allowed(int core);
    int order;
    order = offers[core][0].order;
    if (order >= 0 && slice_returned[slice_of(offers[core][0].request)] != order) return 1'b0;
    return valid_percent >= 100 || $urandom_range(99) < valid_percent;
  endfunction

  // Watch outputs, then drive inputs
  always @(posedge clk) begin
    cycle = cycle + 1;
    watch_reset();
    if (judging && rst_n) begin
      watch_results();
      watch_requests();
    end
    if (!bench_idle() && cycle - last_progress > 30000) begin
      fail($sformatf("no progress for 30000 cycles: %0d requests outstanding, req_ready %b, res_valid %b", outstanding, req_ready, res_valid));
      finish_run();
    end
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      finish_run();
    end

    for (int q = 0; q < 8; q++) begin
      if (input_mode != MODE_RUN) begin
        req_valid[q] <= 1'($urandom);
        req_data[48 * q +: 48] <= random_bits48();
      end else if (offering[q]) begin
        req_valid[q] <= 1'b1;
      end else if (offers[q].size() > 0 && offer_allowed(q)) begin
        offering[q] = 1'b1;
        req_valid[q] <= 1'b1;
        req_data[48 * q +: 48] <= offers[q][0].request;
      end else begin
        req_valid[q] <= 1'b0;
        req_data[48 * q +: 48] <= random_bits48();
      end
    end

    for (int s = 0; s < 8; s++) begin
      if (input_mode == MODE_RANDOM) begin
        res_ready[s] <= 1'($urandom);
      end else if (input_mode == MODE_RESET) begin
        res_ready[s] <= 1'b0;
      end else if (ready_period > 0) begin
        res_ready[s] <= ((cycle + longint'(s)) / longint'(ready_period)) % 2 == 0;
      end else begin
        res_ready[s] <= ready_percent[s] >= 100 || $urandom_range(99) < ready_percent[s];
      end
    end

    // Keep scan_en low before reset as well
    // The interface holds scan_en at 0 in functional operation. In a scan-inserted netlist a random
    // scan_en still high at the first reset edge shifts the reset registers instead of resetting them.
    if (input_mode == MODE_RANDOM) begin
      scan_en <= 1'b0;
      scan_in <= 20'($urandom);
    end else begin
      scan_en <= 1'b0;
      scan_in <= 20'h0;
    end
  end

  // Watch the register handshake
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_reset_edges++;
      cfg_after_reset = 0;
    end else begin
      cfg_reset_edges = 0;
      if (cfg_after_reset < 1000) cfg_after_reset++;
    end
    if (cfg_armed && cfg_reset_edges > CFG_RESET_SETTLE) cfg_judging = 1'b1;
    if (cfg_judging) begin
      if (!cfg_rst_n) begin
        if (cfg_reset_edges > CFG_RESET_SETTLE && cfg_ack !== 1'b0) fail("cfg_ack high during cfg_rst_n");
      end else if (cfg_after_reset > 0) begin
        if (cfg_ack && !cfg_ack_prev && !cfg_req_prev) fail("cfg_ack rose while cfg_req was low");
        if (!cfg_ack && cfg_ack_prev && cfg_req) fail("cfg_ack fell while cfg_req was still high");

        // A read that met rst_n may return either value, so only other reads are held steady.
        if (cfg_ack && cfg_ack_prev && read_steady && cfg_rdata != cfg_rdata_prev) begin
          fail($sformatf("cfg_rdata changed from %h to %h while cfg_ack was high", cfg_rdata_prev, cfg_rdata));
        end
      end
    end
    read_steady = cfg_busy && !cfg_write_pending && !access_overlapped && rst_n && cfg_rst_n;
    cfg_ack_prev = cfg_ack;
    cfg_req_prev = cfg_req;
    cfg_rdata_prev = cfg_rdata;
  end

  // Record the acknowledge at the port
  always @(posedge cfg_ack) ack_rise_time = $realtime;
  always @(negedge cfg_ack) ack_fall_time = $realtime;

  // Pass the judging window to the crossing checkers
  initial forever begin
    sf_crossing::judging = cfg_judging && judging;
    @(cfg_judging or judging);
  end

  // Randomize register inputs before reset
  always @(negedge cfg_clk) begin
    if (input_mode == MODE_RANDOM) begin
      cfg_rst_n = 1'($urandom);
      cfg_req = 1'($urandom);
      cfg_write = 1'($urandom);
      cfg_addr = 8'($urandom);
      cfg_wdata = $urandom;
    end
  end

  // Generate background requests
  function automatic logic [47:0] traffic_request(int core);
    int slice;
    int set;
    int pick;
    logic [2:0] opcode;
    if (traffic_profile == TRAFFIC_WORKLOAD) begin
      slice = (core + workload_step[core]) % 8;
      workload_step[core]++;
      set = $urandom_range(63);
      pick = $urandom_range(99);
      if (pick < 30) opcode = READ_SHARED;
      else if (pick < 48) opcode = READ_UNIQUE;
      else if (pick < 60) opcode = CLEAN_UNIQUE;
      else if (pick < 80) opcode = EVICT;
      else if (pick < 90) opcode = READ_ONCE;
      else opcode = WRITE_UNIQUE;
      return make_request(make_line(slice, set, tag_pool[$urandom_range(7)]), opcode, 3'($urandom));
    end
    if (traffic_profile == TRAFFIC_SATURATE) begin
      slice = saturate_slices[workload_step[core] % 2];
      workload_step[core]++;
      opcode = $urandom_range(1) ? READ_ONCE : WRITE_UNIQUE;
      return make_request(make_line(slice, $urandom_range(63), random_tag()), opcode, 3'($urandom));
    end
    slice = $urandom_range(7);
    set = set_pool[$urandom_range(3)];
    pick = $urandom_range(99);
    if (pick < 20) opcode = READ_SHARED;
    else if (pick < 34) opcode = READ_UNIQUE;
    else if (pick < 44) opcode = CLEAN_UNIQUE;
    else if (pick < 58) opcode = READ_ONCE;
    else if (pick < 68) opcode = WRITE_UNIQUE;
    else if (pick < 94) opcode = EVICT;
    else opcode = 3'(6 + $urandom_range(1));
    return make_request(make_line(slice, set, tag_pool[$urandom_range(7)]), opcode, 3'($urandom_range(3)));
  endfunction

  always @(negedge clk) begin
    if (traffic_on && rst_n) begin
      for (int q = 0; q < 8; q++) begin
        while (offers[q].size() < traffic_backlog) begin
          offers[q].push_back('{traffic_request(q), -1});
        end
      end
    end
  end

  function automatic void new_pools();
    for (int i = 0; i < 4; i++) set_pool[i] = $urandom_range(63);
    for (int i = 0; i < 4; i++) tag_pool[i] = random_tag();
    for (int i = 4; i < 8; i++) tag_pool[i] = alias_tag(tag_pool[i - 4], i);
  endfunction

  // Offer helpers
  function automatic void offer(int core, logic [47:0] request);
    offers[core].push_back('{request, -1});
  endfunction

  function automatic bit bench_idle();
    if (outstanding != 0) return 1'b0;
    for (int q = 0; q < 8; q++) begin
      if (offers[q].size() != 0 || offering[q]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void set_ready(int percent);
    ready_period = 0;
    for (int s = 0; s < 8; s++) ready_percent[s] = percent;
  endfunction

  // The clock monitor stops a run that makes no progress.
  task automatic wait_idle();
    while (!bench_idle()) @(negedge clk);
  endtask

  task automatic quiet(int cycles = 8);
    wait_idle();
    repeat (cycles) @(negedge clk);
  endtask

  task automatic step(int core, logic [47:0] request);
    @(negedge clk);
    offer(core, request);
    wait_idle();
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!rst_n || reset_edges != 0 || ready_wait || req_ready != 8'hFF) begin
      @(negedge clk);
      waited++;
      if (waited > 5000) begin
        fail($sformatf("req_ready %b still not all high", req_ready));
        finish_run();
      end
    end
  endtask

  function automatic void record_start();
    record_results = 1'b1;
    for (int s = 0; s < 8; s++) begin
      result_cycles[s].delete();
      result_latencies[s].delete();
      result_cores[s].delete();
      result_words[s].delete();
    end
  endfunction

  // Check the gaps between results
  function automatic void check_gaps(string what, int slice, int count, int first_gaps, int first_gap, int later_gap);
    string gaps;
    bit bad;
    gaps = "";
    bad = 1'b0;
    if (result_cycles[slice].size() != count) begin
      fail($sformatf("%s: %0d results on slice %0d, expected %0d", what, result_cycles[slice].size(), slice, count));
      return;
    end
    for (int i = 1; i < count; i++) begin
      int gap;
      gap = int'(result_cycles[slice][i] - result_cycles[slice][i - 1]);
      gaps = {gaps, $sformatf(" %0d", gap)};
      if (gap != (i <= first_gaps ? first_gap : later_gap)) bad = 1'b1;
    end
    if (bad) fail($sformatf("%s: result gaps on slice %0d were%s", what, slice, gaps));
  endfunction

  // Start a register access
  task automatic cfg_begin(bit write, logic [7:0] index, logic [31:0] data, bit align = 1'b1);
    if (align) @(negedge cfg_clk);
    cfg_write = write;
    cfg_addr = index;
    cfg_wdata = data;
    cfg_busy = 1'b1;
    cfg_started = cycle;
    cfg_started_time = $realtime;
    cfg_reset_caught = 1'b0;
    access_overlapped = !rst_n;
    cfg_write_pending = write;
    cfg_index_pending = index;
    cfg_data_pending = data;
    if (write && index == REG_ENABLE) begin
      open_enable_window(data[7:0]);
    end
    cfg_req = 1'b1;
  endtask

  // Wait for one edge of cfg_ack, counting only cycles in which the clk side
  // is out of reset, since an access that meets rst_n is answered after it.
  task automatic cfg_wait_ack(logic level, string what);
    int waited;
    int total;
    string kind;
    kind = cfg_write_pending ? "write" : "read";
    waited = 0;
    total = 0;
    forever begin
      @(posedge cfg_clk);
      if (cfg_abort) return;
      if (cfg_ack === level) return;
      total++;
      if (rst_n && reset_edges == 0) waited++;
      if (waited > CFG_TIMEOUT || total > CFG_HANG_LIMIT) begin
        fail($sformatf("register port hung: %s in the %s of register %h started at cycle %0d, after %0d cfg_clk cycles (%0d outside rst_n)",
                       what, kind, cfg_index_pending, cfg_started, total, waited));
        finish_run();
      end
    end
  endtask

  task automatic cfg_finish(output logic [31:0] rdata, output bit done);
    done = 1'b0;
    rdata = 32'h0;
    cfg_wait_ack(1'b1, "no cfg_ack");
    if (cfg_abort) return;
    rdata = cfg_rdata;
    cfg_acked = cycle;

    // Apply the write to the model
    if (cfg_write_pending) begin
      logic [7:0] index;
      logic [31:0] data;
      index = cfg_index_pending;
      data = cfg_data_pending;
      // The outcome of a write caught by a reset is known only from a read.
      if (index == REG_ENABLE) begin
        if (!cfg_reset_caught) close_enable_window(data[7:0]);
      end else if (index == REG_INJECT) begin
        inject_armed[data[2:0]] = 1'b1;
      end else if (index >= REG_LOG && index < REG_LOG + 8) begin
        if (data[12]) begin
          log_valid[index - REG_LOG] = 1'b0;
          log_overflow[index - REG_LOG] = 1'b0;
        end
      end else if (index >= REG_COUNT && index < REG_COUNT + 8) begin
        count_model[index - REG_COUNT] = 0;
      end
    end

    // Drop cfg_req and scramble fields
    @(negedge cfg_clk);
    if (cfg_abort) return;
    cfg_req = 1'b0;
    cfg_write = 1'($urandom);
    cfg_addr = 8'($urandom);
    cfg_wdata = $urandom;
    cfg_wait_ack(1'b0, "cfg_ack stayed high after cfg_req fell");
    if (cfg_abort) return;
    cfg_busy = 1'b0;
    done = 1'b1;
  endtask

  // One process makes every ordinary register access, so that the access
  // code is built once.
  bit agent_request = 1'b0;
  bit agent_write = 1'b0;
  bit agent_check = 1'b0;
  logic [7:0] agent_index = 8'h00;
  logic [31:0] agent_data = 32'h0;
  logic [31:0] agent_rdata = 32'h0;

  initial begin
    forever begin
      logic [31:0] rdata;
      bit done;
      wait (agent_request);
      cfg_begin(agent_write, agent_index, agent_data);
      cfg_finish(rdata, done);
      if (agent_check) begin
        if (rdata != register_expected(agent_index)) begin
          fail($sformatf("register %h reads %h, expected %h", agent_index, rdata, register_expected(agent_index)));
        end
      end
      agent_rdata = rdata;
      agent_request = 1'b0;
    end
  end

  task automatic reg_access(bit write, logic [7:0] index, logic [31:0] data, bit check);
    agent_write = write;
    agent_index = index;
    agent_data = data;
    agent_check = check;
    agent_request = 1'b1;
    wait (!agent_request);
  endtask

  task automatic reg_write(logic [7:0] index, logic [31:0] data);
    reg_access(1'b1, index, data, 1'b0);
  endtask

  task automatic reg_read(logic [7:0] index, output logic [31:0] rdata);
    reg_access(1'b0, index, $urandom, 1'b0);
    rdata = agent_rdata;
  endtask

  task automatic reg_check(logic [7:0] index);
    reg_access(1'b0, index, $urandom, 1'b1);
  endtask

  // Compare every register
  task automatic check_registers();
    $display("registers: comparing ENABLE, INJECT, READY, LOG and COUNT with the model");
    reg_check(REG_ENABLE);
    reg_check(REG_INJECT);
    reg_check(REG_READY);
    for (int s = 0; s < 8; s++) begin
      reg_check(REG_LOG + 8'(s));
      reg_check(REG_COUNT + 8'(s));
    end
  endtask

  // Offer one request per core, to be taken at the first edge that req_ready allows
  bit reset_requests = 1'b0;

  function automatic void offer_reset_requests();
    for (int q = 0; q < 8; q++) begin
      offer(q, make_request(make_line((q + reset_count) % 8, $urandom_range(63), tag_pool[q]), 3'($urandom_range(5)), 3'(q)));
    end
    reset_requests = 1'b1;
  endfunction

  // Hold rst_n low for a number of clk cycles from the next falling clk edge
  task automatic reset_clk(int cycles, int requests);
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    if (requests == REQUESTS_DURING) offer_reset_requests();
    repeat (cycles - 2) @(negedge clk);

    // Offer here, so that req_valid is high at the first edge with rst_n high
    if (requests == REQUESTS_AFTER) offer_reset_requests();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Hold cfg_rst_n low for its minimum length, with noise on the access inputs
  task automatic cfg_reset_noise(logic [7:0] value, logic [7:0] previous);
    cfg_abort = 1'b1;
    cfg_rst_n = 1'b0;
    cfg_reset_time = $realtime;
    cfg_two_cycles = 1'b0;
    for (int i = 0; i < RESET_CYCLES; i++) begin
      logic [7:0] noise;
      noise = 8'($urandom);
      if (noise == value || noise == previous || noise == 8'hFF) noise = 8'h00;
      if (noise == value || noise == previous) noise = 8'h24;
      cfg_req = 1'($urandom);
      cfg_write = 1'b1;
      cfg_addr = REG_ENABLE;
      cfg_wdata = {24'h0, noise};
      @(negedge cfg_clk);
      if (i == 1) cfg_two_cycles = 1'b1;
    end
    cfg_req = 1'b0;
    cfg_rst_n = 1'b1;
    cfg_release_time = $realtime;
    cfg_abort = 1'b0;
  endtask

  // Randomize the inputs, then reset
  task automatic start_run();
    input_mode = MODE_RANDOM;
    repeat (16) begin
      @(negedge clk);
      rst_n = 1'($urandom);
    end

    // Reset both domains, the register side first
    @(negedge cfg_clk);
    input_mode = MODE_RESET;
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    cfg_armed = 1'b1;
    fork
      begin
        @(negedge clk);
        reset_edges = 0;
        armed = 1'b1;
        rst_n = 1'b0;

        // Hold rst_n until two cfg_clk cycles after cfg_rst_n fell
        repeat (RESET_CYCLES) @(negedge clk);
        repeat (2) @(negedge cfg_clk);
        @(negedge clk);
        rst_n = 1'b1;
        input_mode = MODE_RUN;
      end
      begin
        repeat (RESET_CYCLES) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join
    set_ready(100);
    new_pools();
    wait_ready();
    $display("reset: req_ready rose %0d cycles after rst_n", ready_delay);
  endtask

  // Sustained workload
  task automatic test_workload();
    longint first_request;
    longint first_result;
    longint first_cycle;
    longint requests;
    longint window;
    real rate;
    $display("workload: every core always offers, rotating over the slices");
    set_ready(100);
    traffic_profile = TRAFFIC_WORKLOAD;
    traffic_backlog = QUEUE_DEPTH + 2;
    for (int q = 0; q < 8; q++) workload_step[q] = 0;
    @(negedge clk);
    traffic_on = 1'b1;
    repeat (400) @(negedge clk);
    first_request = accepted_total;
    first_result = results_total;
    first_cycle = cycle;
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    repeat (4000) @(negedge clk);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    requests = accepted_total - first_request;
    window = cycle - first_cycle;
    rate = real'(requests) / real'(window);
    $display("workload: %0d requests and %0d results in %0d cycles", requests, results_total - first_result, window);
    $display("FIGURE requests_per_clock %0.2f", rate);
    if (requests < 4 * window - 8) fail($sformatf("workload rate %0.3f requests per clock, expected at least 4.00", rate));
    traffic_on = 1'b0;
    offers_drop();
    wait_idle();
    check_registers();
  endtask

  // Drop offers not yet presented
  function automatic void offers_drop();
    for (int q = 0; q < 8; q++) begin
      while (offers[q].size() > (offering[q] ? 1 : 0)) void'(offers[q].pop_back());
    end
  endfunction

  // Isolated request latency
  task automatic test_latency();
    int count;
    $display("latency: isolated requests for every core, slice and opcode");
    set_ready(100);
    count = 0;
    for (int opcode = 0; opcode < 8; opcode++) begin
      for (int turn = 0; turn < 8; turn++) begin
        quiet(6);
        record_start();
        @(negedge clk);
        for (int q = 0; q < 8; q++) begin
          offer(q, make_request(make_line((q + turn) % 8, $urandom_range(63), tag_pool[$urandom_range(7)]), 3'(opcode), 3'($urandom)));
        end
        wait_idle();
        for (int s = 0; s < 8; s++) begin
          if (result_latencies[s].size() != 1) begin
            fail($sformatf("latency: %0d results on slice %0d, expected 1", result_latencies[s].size(), s));
          end else begin
            count++;
            if (result_latencies[s][0] != LATENCY_CYCLES) begin
              fail($sformatf("latency: opcode %0d on slice %0d took %0d cycles, the interface states %0d",
                             opcode, s, result_latencies[s][0], LATENCY_CYCLES));
            end
          end
        end
      end
      $display("latency: opcode %0d done, longest so far %0d cycles", opcode, latency_max);
    end
    record_results = 1'b0;
    $display("latency: %0d isolated requests", count);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_max > LATENCY_LIMIT) fail($sformatf("latency %0d cycles exceeds the specification's limit of %0d", latency_max, LATENCY_LIMIT));
    check_registers();
  endtask

  // Consecutive updates of one set
  task automatic same_set_group(int slice, int set, int first, int second, int third, logic [32:0] tag);
    logic [41:0] line;
    line = make_line(slice, set, tag);
    quiet(8);
    record_start();
    @(negedge clk);
    offer(first, make_request(line, 3'($urandom_range(2)), 3'($urandom)));
    @(negedge clk);
    offer(second, make_request(line, 3'($urandom_range(2)), 3'($urandom)));
    @(negedge clk);
    offer(third, make_request(line, $urandom_range(1) ? READ_ONCE : READ_UNIQUE, 3'($urandom)));
    wait_idle();
    check_gaps($sformatf("same set, cores %0d %0d %0d", first, second, third), slice, 3, 2, 1, 1);
    record_results = 1'b0;
  endtask

  // Lines A, B (an alias of A) and C in one set of slice 3
  function automatic void case_lines(int set, output logic [41:0] a, output logic [41:0] b, output logic [41:0] c);
    a = make_line(3, set, 33'h0_0000_0001);
    b = make_line(3, set, 33'h0_0000_4000);
    c = make_line(3, set, 33'h0_0000_0002);
  endfunction

  function automatic logic [59:0] case_result(int core, logic [47:0] request, logic [7:0] presence, logic error = 1'b0);
    return {request[47:6], 3'(core), request[5:3], presence, presence != 8'h00 ? snoop_for(request[5:3]) : SNOOP_NONE, error};
  endfunction

  // Send one request of a case after the one before has its result
  task automatic case_step(string name, int core, logic [47:0] request, logic [7:0] presence, logic error = 1'b0);
    logic [59:0] expected;
    int slice;
    slice = slice_of(request);
    expected = case_result(core, request, presence, error);
    record_start();
    step(core, request);
    record_results = 1'b0;
    if (result_words[slice].size() != 1 || result_words[slice][0] != expected) begin
      fail($sformatf("case %s: core %0d request %h gave %0d results on slice %0d (first %h), expected %h",
                     name, core, request, result_words[slice].size(), slice, result_words[slice].size() > 0 ? result_words[slice][0] : 60'h0, expected));
    end
  endtask

  // Offer two requests to one set in the same cycle. The slice looks them up
  // in consecutive cycles in either order, and the second sees the first.
  task automatic case_pair(string name, int first, logic [47:0] first_request, int second, logic [47:0] second_request);
    logic [59:0] expected [2];
    int slice;
    int leader;
    logic [7:0] seen;
    slice = slice_of(first_request);
    record_start();
    @(negedge clk);
    offer(first, first_request);
    offer(second, second_request);
    wait_idle();
    record_results = 1'b0;
    if (result_words[slice].size() != 2) begin
      fail($sformatf("case %s: %0d results on slice %0d, expected 2", name, result_words[slice].size(), slice));
      return;
    end

    // The later lookup finds the earlier requester when both name the same line.
    leader = result_cores[slice][0];
    seen = first_request[47:6] == second_request[47:6] ? 8'h01 << leader : 8'h00;
    if (leader == first) begin
      expected[0] = case_result(first, first_request, 8'h00);
      expected[1] = case_result(second, second_request, seen);
    end else begin
      expected[0] = case_result(second, second_request, 8'h00);
      expected[1] = case_result(first, first_request, seen);
    end
    if (result_words[slice][0] != expected[0] || result_words[slice][1] != expected[1]) begin
      fail($sformatf("case %s: results %h then %h, expected %h then %h", name, result_words[slice][0], result_words[slice][1], expected[0], expected[1]));
    end
    if (result_cycles[slice][1] != result_cycles[slice][0] + 1) begin
      fail($sformatf("case %s: results %0d cycles apart, expected lookups in consecutive cycles", name, result_cycles[slice][1] - result_cycles[slice][0]));
    end
    $display("case %s: core %0d looked up first", name, leader);
  endtask

  // Send core 0's update and EVICT while slice 3 is stalled, either by
  // updates of other sets from four cores or by its result channel behind a
  // number of lookups from core 1
  task automatic case_stalled(string name, int set, bit hold_results, int fillers);
    logic [41:0] a;
    logic [41:0] b;
    logic [41:0] c;
    logic [47:0] update;
    logic [47:0] evict;
    longint times [2];
    int found;
    case_lines(set, a, b, c);
    update = make_request(a, READ_UNIQUE, 3'd0);
    evict = make_request(c, EVICT, 3'd0);
    quiet(8);
    record_start();
    @(negedge clk);
    if (hold_results) begin
      ready_percent[3] = 0;
      for (int i = 0; i < fillers; i++) offer(1, make_request(make_line(3, 32 + i, random_tag()), READ_ONCE, 3'(i % 8)));
      repeat (2 * fillers + 6) @(negedge clk);
    end else begin
      for (int i = 0; i < fillers; i++) offer(1 + i % 4, make_request(make_line(3, 32 + i, random_tag()), READ_UNIQUE, 3'(i % 8)));
      repeat (3) @(negedge clk);
    end
    offer(0, update);
    offer(0, evict);
    repeat (40) @(negedge clk);
    set_ready(100);
    wait_idle();
    record_results = 1'b0;

    // Pick core 0's results out of the burst
    found = 0;
    foreach (result_words[3][i]) begin
      if (result_cores[3][i] == 0) begin
        logic [59:0] expected;
        expected = found == 0 ? case_result(0, update, 8'h00) : case_result(0, evict, 8'h00);
        if (found > 1 || result_words[3][i] != expected) begin
          fail($sformatf("case %s: core 0 result %0d is %h, expected %h", name, found, result_words[3][i], expected));
        end
        times[found % 2] = result_cycles[3][i];
        found++;
      end
    end
    if (found != 2) fail($sformatf("case %s: %0d results for core 0, expected 2", name, found));
    $display("case %s: core 0's results %0d cycles apart behind %0d results of other cores", name, times[1] - times[0], result_words[3].size() - found);
    case_step(name, 5, make_request(a, READ_SHARED, 3'd0), 8'h01);
  endtask

  // Cases from the pipeline model's counterexamples
  task automatic pipeline_cases();
    logic [41:0] a;
    logic [41:0] b;
    logic [41:0] c;

    // Same-set updates in consecutive cycles, one macro
    $display("same set: case P1, updates of one set in consecutive cycles from cores of one macro");
    case_lines(10, a, b, c);
    case_pair("P1a", 0, make_request(a, READ_UNIQUE, 3'd0), 1, make_request(a, READ_UNIQUE, 3'd0));
    case_step("P1a", 2, make_request(a, READ_SHARED, 3'd0), 8'h03);
    case_lines(11, a, b, c);
    case_pair("P1b", 0, make_request(a, READ_UNIQUE, 3'd0), 1, make_request(c, READ_UNIQUE, 3'd0));
    case_step("P1b", 2, make_request(a, READ_SHARED, 3'd0), 8'h01);
    case_step("P1b", 3, make_request(c, READ_SHARED, 3'd0), 8'h02);

    // Same-set updates in consecutive cycles, two macros
    $display("same set: case P2, updates of one set in consecutive cycles from cores of two macros");
    case_lines(12, a, b, c);
    case_pair("P2a", 1, make_request(a, READ_UNIQUE, 3'd0), 2, make_request(a, READ_UNIQUE, 3'd0));
    case_step("P2a", 3, make_request(a, READ_SHARED, 3'd0), 8'h06);
    case_lines(13, a, b, c);
    case_pair("P2b", 1, make_request(a, READ_UNIQUE, 3'd0), 2, make_request(c, READ_UNIQUE, 3'd0));
    case_step("P2b", 3, make_request(a, READ_SHARED, 3'd0), 8'h02);
    case_step("P2b", 4, make_request(c, READ_SHARED, 3'd0), 8'h04);

    // One core's update and EVICT queued together at the slice
    $display("same set: case P3, one core's update and EVICT queued together at a stalled slice");
    case_stalled("P3", 14, 1'b0, 12);

    // Sweep the filler count, so that core 0's pair waits alone in the
    // slice's two-entry input for one of them when the result channel opens.
    for (int fillers = 0; fillers < 8; fillers++) case_stalled("P3", 15 + fillers, 1'b1, fillers);
  endtask

  // Cases from the message model's counterexamples
  task automatic message_cases();
    logic [41:0] a;
    logic [41:0] b;
    logic [41:0] c;

    // Fill before the EVICT of the way's previous line
    $display("evict: case M1, fill before the EVICT of the way's previous line");
    case_lines(5, a, b, c);
    case_step("M1", 1, make_request(a, READ_SHARED, 3'd3), 8'h00);
    case_step("M1", 1, make_request(c, READ_SHARED, 3'd3), 8'h00);
    case_step("M1", 0, make_request(a, READ_SHARED, 3'd0), 8'h00);
    case_step("M1", 1, make_request(a, EVICT, 3'd3), 8'h00);
    case_step("M1", 2, make_request(c, READ_SHARED, 3'd0), 8'h02);
    case_step("M1", 1, make_request(b, READ_SHARED, 3'd3), 8'h01);
    case_step("M1", 1, make_request(a, EVICT, 3'd3), 8'h00);
    case_step("M1", 2, make_request(b, READ_SHARED, 3'd1), 8'h01);

    // EVICT before the write-back is accepted
    $display("evict: case M2, EVICT looked up before a later read of the line");
    case_lines(6, a, b, c);
    case_step("M2", 0, make_request(a, READ_UNIQUE, 3'd2), 8'h00);
    case_step("M2", 0, make_request(a, EVICT, 3'd2), 8'h00);
    case_step("M2", 1, make_request(a, READ_UNIQUE, 3'd0), 8'h00);
    case_step("M2", 0, make_request(a, READ_UNIQUE, 3'd2), 8'h02);

    // Two READ_UNIQUE of one line in one cycle
    $display("evict: case M3, two READ_UNIQUE of one line in one cycle");
    case_lines(7, a, b, c);
    case_pair("M3", 0, make_request(a, READ_UNIQUE, 3'd1), 1, make_request(a, READ_UNIQUE, 3'd1));

    // Snoop of a line whose own fill is outstanding
    $display("evict: case M4, a core evicts and asks again for a line that another core reads");
    case_lines(8, a, b, c);
    case_step("M4", 1, make_request(a, READ_SHARED, 3'd3), 8'h00);
    case_step("M4", 0, make_request(a, READ_SHARED, 3'd0), 8'h02);
    case_step("M4", 1, make_request(a, EVICT, 3'd3), 8'h00);
    case_step("M4", 1, make_request(a, READ_SHARED, 3'd3), 8'h01);

    // A WRITE_UNIQUE leaves the entries alone
    $display("evict: case M5, WRITE_UNIQUE and a later READ_SHARED of one line");
    case_lines(9, a, b, c);
    case_step("M5", 0, make_request(a, WRITE_UNIQUE, 3'd0), 8'h00);
    case_step("M5", 1, make_request(a, READ_SHARED, 3'd3), 8'h00);
  endtask

  task automatic test_same_set();
    int pairs [8][2] = '{'{0, 1}, '{2, 3}, '{4, 5}, '{6, 7}, '{0, 2}, '{1, 6}, '{3, 4}, '{7, 5}};
    set_ready(100);
    pipeline_cases();
    for (int s = 0; s < 8; s++) begin
      int set;
      logic [32:0] tags [3];
      set = $urandom_range(63);
      tags[0] = random_tag();
      tags[1] = alias_tag(tags[0], s);
      tags[2] = random_tag();
      $display("same set: slice %0d set %0d", s, set);

      // Update twice, then look up
      for (int p = 0; p < 8; p++) begin
        int first;
        int second;
        first = pairs[(p + s) % 8][p % 2];
        second = pairs[(p + s) % 8][1 - p % 2];
        same_set_group(s, set, first, second, (second + 3) % 8 == first ? (second + 4) % 8 : (second + 3) % 8, tags[p % 3]);
      end

      // Update from every core
      quiet(8);
      for (int q = 0; q < 8; q++) begin
        @(negedge clk);
        offer(q, make_request(make_line(s, set, tags[q % 3]), 3'(q % 3), 3'(q)));
      end

      // Look up from every core
      for (int q = 0; q < 8; q++) begin
        @(negedge clk);
        offer(q, make_request(make_line(s, set, tags[(q + 1) % 3]), READ_ONCE, 3'(q)));
      end
      wait_idle();

      // Look up behind an update
      for (int distance = 1; distance <= 6; distance++) begin
        int updater;
        int reader;
        updater = (s + distance) % 8;
        reader = (updater + distance) % 8;
        if (reader == updater) reader = (reader + 1) % 8;
        quiet(8);
        @(negedge clk);
        offer(updater, make_request(make_line(s, set, tags[distance % 3]), 3'(distance % 3), 3'(distance)));
        repeat (distance - 1) @(negedge clk);
        @(negedge clk);
        offer(reader, make_request(make_line(s, set, tags[distance % 3]), READ_UNIQUE, 3'(distance + 1)));
        wait_idle();
      end

      // Fill twice, evict, look up
      quiet(8);
      @(negedge clk);
      offer(s, make_request(make_line(s, set, tags[2]), READ_SHARED, 3'd2));
      @(negedge clk);
      offer((s + 1) % 8, make_request(make_line(s, set, tags[2]), READ_UNIQUE, 3'd5));
      @(negedge clk);
      offer(s, make_request(make_line(s, set, tags[2]), EVICT, 3'd2));
      @(negedge clk);
      offer((s + 2) % 8, make_request(make_line(s, set, tags[2]), READ_UNIQUE, 3'd1));
      wait_idle();

      // Update one set eight times
      quiet(8);
      for (int q = 0; q < 8; q++) begin
        @(negedge clk);
        offer(q, make_request(make_line(s, set, tags[$urandom_range(2)]), $urandom_range(3) == 0 ? EVICT : 3'($urandom_range(2)), 3'($urandom_range(1))));
      end
      @(negedge clk);
      offer((s + 5) % 8, make_request(make_line(s, set, tags[0]), READ_ONCE, 3'd0));
      @(negedge clk);
      offer((s + 6) % 8, make_request(make_line(s, set, tags[2]), WRITE_UNIQUE, 3'd0));
      wait_idle();
    end
    check_registers();
  endtask

  // Flip one tag bit in each fold group, so that the partial tag stays the same
  function automatic logic [32:0] tag_alias(logic [32:0] tag, int position);
    int low;
    low = position % 19;
    if (low < 14) return tag ^ (33'h1 << low) ^ (33'h1 << (low + 14));
    return tag ^ (33'h1 << (low - 14)) ^ (33'h1 << (low + 14));
  endfunction

  // Fill each way of each core alone, so that one entry is the only reason for its core's presence
  task automatic presence_sweep(int slice);
    int set;
    logic [32:0] tag;
    logic [41:0] line;
    set = $urandom_range(63);
    tag = random_tag();
    line = make_line(slice, set, tag);
    $display("presence: slice %0d set %0d, every core fills every way alone", slice, set);
    for (int c = 0; c < 8; c++) begin
      for (int w = 0; w < 8; w++) begin
        int reader;
        logic [7:0] present;
        logic [41:0] alias_line;
        logic [41:0] other_line;
        reader = (c + 1 + (w + slice) % 7) % 8;
        present = 8'h01 << c;
        alias_line = make_line(slice, set, tag_alias(tag, 8 * c + w + slice));
        other_line = make_line(slice, set, tag ^ (33'h1 << ((8 * c + w + slice) % 33)));
        if (partial_tag(alias_line) != partial_tag(line) || partial_tag(other_line) == partial_tag(line)) begin
          fail($sformatf("presence: lines %h and %h are not an alias and a non-alias of %h", alias_line, other_line, line));
          return;
        end

        // Fill, then look up the line, an alias and another tag
        case_step("presence fill", c, make_request(line, 3'((c + w + slice) % 3), 3'(w)), 8'h00);
        case_step("presence of the line", reader, make_request(line, READ_ONCE, 3'(w)), present);
        case_step("presence of an alias", reader, make_request(alias_line, WRITE_UNIQUE, 3'(w + 3)), present);
        case_step("presence of another tag", reader, make_request(other_line, READ_ONCE, 3'(w)), 8'h00);
        case_step("own entry", c, make_request(alias_line, READ_ONCE, 3'(w)), 8'h00);

        // Evict another way, then the filled one
        case_step("EVICT of another way", c, make_request(line, EVICT, 3'(w + 1)), 8'h00);
        case_step("presence after EVICT of another way", reader, make_request(line, READ_ONCE, 3'(w)), present);
        case_step("EVICT of another tag", c, make_request(other_line, EVICT, 3'(w)), 8'h00);
        case_step("EVICT of the line", c, make_request(line, EVICT, 3'(w)), 8'h00);
        case_step("presence after EVICT", reader, make_request(alias_line, READ_ONCE, 3'(w)), 8'h00);
      end
    end
  endtask

  // EVICT tags and aliases
  task automatic test_evict();
    set_ready(100);
    for (int s = 0; s < 8; s++) presence_sweep(s);
    message_cases();
    for (int s = 0; s < 8; s++) begin
      int set;
      int a;
      int b;
      int c;
      logic [32:0] tag_one;
      logic [32:0] tag_two;
      logic [41:0] line_one;
      logic [41:0] line_two;
      logic [41:0] line_alias;
      set = $urandom_range(63);
      a = s;
      b = (s + 3) % 8;
      c = (s + 5) % 8;
      tag_one = random_tag();
      tag_two = random_tag();
      line_one = make_line(s, set, tag_one);
      line_two = make_line(s, set, tag_two);
      line_alias = make_line(s, set, alias_tag(tag_one, s));
      $display("evict: slice %0d set %0d", s, set);

      // Send one step at a time
      step(a, make_request(line_one, READ_SHARED, 3'd3));
      step(b, make_request(line_one, READ_UNIQUE, 3'd6));
      step(a, make_request(line_two, EVICT, 3'd3));
      step(c, make_request(line_one, READ_SHARED, 3'd0));
      step(a, make_request(line_one, EVICT, 3'd5));
      step(c, make_request(line_one, READ_ONCE, 3'd0));
      step(a, make_request(line_one, EVICT, 3'd3));
      step(c, make_request(line_one, READ_UNIQUE, 3'd0));
      step(a, make_request(line_two, READ_SHARED, 3'd3));
      step(c, make_request(line_two, WRITE_UNIQUE, 3'd0));
      step(c, make_request(line_alias, READ_SHARED, 3'd1));
      step(b, make_request(line_alias, EVICT, 3'd6));
      step(a, make_request(line_alias, READ_ONCE, 3'd7));
      step(a, make_request(line_alias, EVICT, 3'd4));
      step(c, make_request(line_alias, CLEAN_UNIQUE, 3'd1));
      step(b, make_request(line_two, READ_ONCE, 3'd0));

      // Fill over a held line, then send its late EVICT
      step(a, make_request(line_one, READ_UNIQUE, 3'd2));
      step(a, make_request(line_two, READ_SHARED, 3'd2));
      step(a, make_request(line_one, EVICT, 3'd2));
      step(b, make_request(line_two, READ_UNIQUE, 3'd7));
      step(c, make_request(line_one, READ_UNIQUE, 3'd7));
      step(a, make_request(line_two, EVICT, 3'd2));

      // Repeat back to back
      quiet(8);
      for (int i = 0; i < 4; i++) begin
        @(negedge clk);
        offer((a + i) % 8, make_request(line_one, READ_SHARED, 3'(i)));
        @(negedge clk);
        offer((a + i + 4) % 8, make_request(line_two, EVICT, 3'(i)));
      end
      for (int i = 0; i < 4; i++) begin
        @(negedge clk);
        offer((a + i) % 8, make_request(line_alias, EVICT, 3'(i)));
        @(negedge clk);
        offer((a + i + 4) % 8, make_request(line_one, READ_UNIQUE, 3'(i + 4)));
      end
      wait_idle();
    end
    check_registers();
  endtask

  // Request bursts
  task automatic test_burst();
    set_ready(100);
    for (int round = 0; round < 2; round++) begin
      int core;
      longint accepts [6];
      longint results [6];
      string line_text;
      core = round * 5;
      $display("burst: core %0d sends six requests to six slices back to back", core);
      quiet(8);
      record_start();
      @(negedge clk);
      for (int i = 0; i < 6; i++) begin
        offer(core, make_request(make_line((core + i + 1) % 8, $urandom_range(63), random_tag()), 3'($urandom_range(5)), 3'(i)));
      end
      wait_idle();
      line_text = "";
      for (int i = 0; i < 6; i++) begin
        int slice;
        slice = (core + i + 1) % 8;
        if (result_cycles[slice].size() != 1) begin
          fail($sformatf("burst: %0d results on slice %0d", result_cycles[slice].size(), slice));
          return;
        end
        results[i] = result_cycles[slice][0];
        accepts[i] = result_cycles[slice][0] - longint'(result_latencies[slice][0]);
        line_text = {line_text, $sformatf(" %0d", result_latencies[slice][0])};
      end
      $display("burst: latencies%s cycles", line_text);
      for (int i = 1; i < QUEUE_DEPTH; i++) begin
        if (accepts[i] != accepts[i - 1] + 1) fail($sformatf("burst: request %0d accepted %0d cycles after the one before, expected 1", i, accepts[i] - accepts[i - 1]));
      end
      if (results[0] - accepts[0] != LATENCY_CYCLES) fail($sformatf("burst: first request took %0d cycles", results[0] - accepts[0]));
      for (int i = 1; i < 6; i++) begin
        if (results[i] != results[i - 1] + 2) fail($sformatf("burst: result %0d came %0d cycles after the one before, expected 2", i, results[i] - results[i - 1]));
      end
      record_results = 1'b0;
    end

    for (int s = 0; s < 8; s++) begin
      int set;
      set = $urandom_range(63);

      // Fill one set sixteen times
      $display("burst: sixteen fills of one set of slice %0d", s);
      quiet(8);
      record_start();
      @(negedge clk);
      for (int i = 0; i < 16; i++) offer(i % 8, make_request(make_line(s, set, tag_pool[i % 8]), 3'(i % 3), 3'(i / 8)));
      wait_idle();
      report_stalls("one set", s, 16);
      check_gaps("one set", s, 16, PUB_DEPTH - 1, 1, 2);
      check_fair("one set", s);

      // Evict the sixteen new entries
      $display("burst: sixteen clearing EVICTs to one set of slice %0d", s);
      quiet(8);
      record_start();
      @(negedge clk);
      for (int i = 0; i < 16; i++) offer(i % 8, make_request(make_line(s, set, tag_pool[i % 8]), EVICT, 3'(i / 8)));
      wait_idle();
      report_stalls("clearing EVICTs", s, 16);
      check_gaps("clearing EVICTs", s, 16, PUB_DEPTH - 1, 1, 2);

      // An EVICT that clears nothing still takes its write cycle.
      $display("burst: fills mixed with EVICTs that clear nothing, slice %0d", s);
      quiet(8);
      record_start();
      @(negedge clk);
      for (int i = 0; i < 16; i++) offer(i % 8, make_request(make_line(s, set, tag_pool[i % 8] ^ 33'h2), i % 4 == 3 ? EVICT : 3'(i % 3), 3'(i / 2)));
      wait_idle();
      report_stalls("non-clearing EVICTs", s, 16);
      check_gaps("non-clearing EVICTs", s, 16, PUB_DEPTH - 1, 1, 2);

      // Update sixteen different sets
      $display("burst: sixteen updates to different sets of slice %0d", s);
      quiet(8);
      record_start();
      @(negedge clk);
      for (int i = 0; i < 16; i++) offer(i % 8, make_request(make_line(s, (set + i) % 64, tag_pool[i % 8]), 3'(i % 3), 3'(i % 8)));
      wait_idle();
      report_stalls("different sets", s, 16);
      check_gaps("different sets", s, 16, PUB_DEPTH - 1, 1, 2);

      // Send sixteen non-updating lookups
      $display("burst: sixteen non-updating lookups to slice %0d", s);
      quiet(8);
      record_start();
      @(negedge clk);
      for (int i = 0; i < 16; i++) offer(i % 8, make_request(make_line(s, (set + i) % 64, tag_pool[i % 8]), i % 4 == 3 ? 3'd6 : (i % 2 == 0 ? READ_ONCE : WRITE_UNIQUE), 3'(i % 8)));
      wait_idle();
      report_stalls("non-updating", s, 16);
      check_gaps("non-updating", s, 16, 15, 1, 1);

      // Update from one core only
      $display("burst: one core sends twenty updates to slice %0d", s);
      quiet(8);
      record_start();
      @(negedge clk);
      for (int i = 0; i < 20; i++) offer((s + 1) % 8, make_request(make_line(s, set, tag_pool[i % 8]), i % 4 == 3 ? EVICT : 3'(i % 3), 3'(i % 8)));
      wait_idle();
      report_stalls("one every two cycles", s, 20);
      check_gaps("one every two cycles", s, 20, 19, 2, 2);
      record_results = 1'b0;
      stall_patterns(s);
    end
    check_registers();
  endtask

  // Offer requests to one slice from the cores in turn, one every spacing cycles
  task automatic paced_burst(int slice, int spacing, logic [47:0] requests [$]);
    quiet(8);
    record_start();
    foreach (requests[i]) begin
      @(negedge clk);
      offer((slice + i) % 8, requests[i]);
      repeat (spacing - 1) @(negedge clk);
    end
    wait_idle();
    record_results = 1'b0;
  endtask

  // Compare the gaps between a burst's results with a stated pattern
  function automatic void check_pattern(string what, int slice, int gaps [$], int unstalled);
    string seen;
    bit bad;
    if (result_cycles[slice].size() != gaps.size() + 1) begin
      fail($sformatf("%s: %0d results on slice %0d, expected %0d", what, result_cycles[slice].size(), slice, gaps.size() + 1));
      return;
    end
    seen = "";
    bad = 1'b0;
    foreach (gaps[i]) begin
      int gap;
      gap = int'(result_cycles[slice][i + 1] - result_cycles[slice][i]);
      seen = {seen, $sformatf(" %0d", gap)};
      if (gap != gaps[i]) bad = 1'b1;
    end
    if (bad) fail($sformatf("%s: result gaps on slice %0d were%s", what, slice, seen));

    // Requests ahead of the first stall meet an idle slice
    for (int i = 0; i < unstalled; i++) begin
      if (result_latencies[slice][i] != LATENCY_CYCLES) begin
        fail($sformatf("%s: result %0d on slice %0d took %0d cycles, expected %0d without a stall", what, i, slice, result_latencies[slice][i], LATENCY_CYCLES));
      end
    end
    $display("burst: %s, slice %0d, gaps%s", what, slice, seen);
  endfunction

  // Stall patterns that the interface states, measured at the result channel
  task automatic stall_patterns(int slice);
    int set;
    logic [47:0] requests [$];
    int gaps [$];
    set = $urandom_range(63);

    // EVICTs that match nothing still take a write cycle each
    requests.delete();
    gaps.delete();
    for (int i = 0; i < 12; i++) begin
      requests.push_back(make_request(make_line(slice, (set + i % 2) % 64, random_tag()), EVICT, 3'(i)));
      if (i > 0) gaps.push_back(i < PUB_DEPTH ? 1 : 2);
    end
    paced_burst(slice, 1, requests);
    check_pattern("EVICTs that match nothing, one a cycle", slice, gaps, PUB_DEPTH);

    // Lookups that update nothing never wait for the buffer
    requests.delete();
    gaps.delete();
    for (int i = 0; i < PUB_DEPTH; i++) requests.push_back(make_request(make_line(slice, set, random_tag()), 3'(i % 3), 3'(i)));
    for (int i = 0; i < 8; i++) requests.push_back(make_request(make_line(slice, (set + i) % 64, random_tag()), i % 3 == 0 ? 3'(6 + i % 2) : (i % 2 == 0 ? READ_ONCE : WRITE_UNIQUE), 3'(i)));
    for (int i = 0; i < 4; i++) requests.push_back(make_request(make_line(slice, set, random_tag()), i == 2 ? EVICT : 3'(i % 3), 3'(i + 4)));
    for (int i = 1; i < PUB_DEPTH + 12; i++) gaps.push_back(i < PUB_DEPTH + 8 ? 1 : 2);
    paced_burst(slice, 1, requests);
    check_pattern($sformatf("%0d updates, eight lookups that update nothing, four updates", PUB_DEPTH), slice, gaps, PUB_DEPTH + 8);

    // Each update beyond the buffer's depth waits for one write cycle
    requests.delete();
    gaps.delete();
    for (int i = 0; i < 2 * PUB_DEPTH + 8; i++) begin
      if (i % 2 == 0) begin
        requests.push_back(make_request(make_line(slice, (set + i / 2) % 64, random_tag()), i % 8 == 6 ? EVICT : 3'(i % 3), 3'(i / 2)));
      end else begin
        requests.push_back(make_request(make_line(slice, set, random_tag()), i % 4 == 1 ? READ_ONCE : WRITE_UNIQUE, 3'(i / 2)));
      end
      if (i > 0) gaps.push_back(i < 2 * PUB_DEPTH ? 1 : (i % 2 == 0 ? 2 : 1));
    end
    paced_burst(slice, 1, requests);
    check_pattern("updates alternating with lookups, one a cycle", slice, gaps, 2 * PUB_DEPTH);

    // One request every two cycles never stalls, whatever its opcode
    requests.delete();
    gaps.delete();
    for (int i = 0; i < 24; i++) begin
      logic [2:0] opcode;
      opcode = i % 4 == 3 ? EVICT : 3'(i % 3);
      if (i >= 16) opcode = 3'(i % 8);
      requests.push_back(make_request(make_line(slice, (set + i % 3) % 64, tag_pool[i % 8]), opcode, 3'(i % 8)));
      if (i > 0) gaps.push_back(2);
    end
    paced_burst(slice, 2, requests);
    check_pattern("one request every two cycles", slice, gaps, 24);

    // Lookups that update nothing run at one a cycle
    requests.delete();
    gaps.delete();
    for (int i = 0; i < 24; i++) begin
      requests.push_back(make_request(make_line(slice, (set + i) % 64, tag_pool[i % 8]), i % 3 == 2 ? 3'(6 + i % 2) : (i % 2 == 0 ? READ_ONCE : WRITE_UNIQUE), 3'(i % 8)));
      if (i > 0) gaps.push_back(1);
    end
    paced_burst(slice, 1, requests);
    check_pattern("lookups that update nothing, one a cycle", slice, gaps, 24);
  endtask

  // Every core waits from the start, so the first eight grants go to eight different cores.
  function automatic void check_fair(string what, int slice);
    logic [7:0] granted;
    granted = 8'h00;
    for (int i = 0; i < 8 && i < result_cores[slice].size(); i++) granted[result_cores[slice][i]] = 1'b1;
    if (granted != 8'hFF) fail($sformatf("%s: the first eight results on slice %0d came from cores %b only", what, slice, granted));
  endfunction

  function automatic void report_stalls(string what, int slice, int count);
    int stalls;
    stalls = 0;
    for (int i = 1; i < result_cycles[slice].size(); i++) begin
      stalls += int'(result_cycles[slice][i] - result_cycles[slice][i - 1]) - 1;
    end
    $display("burst: %s, %0d results on slice %0d over %0d cycles with %0d stall cycles", what, result_cycles[slice].size(), slice,
             result_cycles[slice].size() > 0 ? int'(result_cycles[slice][result_cycles[slice].size() - 1] - result_cycles[slice][0]) + 1 : 0, stalls);
  endfunction

  // Result back-pressure
  task automatic test_backpressure();
    traffic_profile = TRAFFIC_RANDOM;
    traffic_backlog = 3;

    $display("backpressure: res_ready low on every slice");
    set_ready(0);
    traffic_on = 1'b1;
    repeat (400) @(negedge clk);
    traffic_on = 1'b0;
    repeat (100) @(negedge clk);
    set_ready(100);
    wait_idle();

    $display("backpressure: res_ready toggling");
    for (int period = 1; period <= 3; period++) begin
      ready_period = period;
      traffic_on = 1'b1;
      repeat (600) @(negedge clk);
      traffic_on = 1'b0;
      wait_idle();
    end
    ready_period = 0;

    $display("backpressure: res_ready random per slice");
    for (int round = 0; round < 4; round++) begin
      for (int s = 0; s < 8; s++) ready_percent[s] = 5 + $urandom_range(90);
      valid_percent = 40 + 20 * round;
      traffic_on = 1'b1;
      repeat (1000) @(negedge clk);
      traffic_on = 1'b0;
      set_ready(100);
      wait_idle();
    end
    valid_percent = 100;

    // Release a held backlog of lookups that update nothing
    $display("backpressure: a held backlog drains at one result a cycle");
    for (int s = 0; s < 8; s++) begin
      quiet(8);
      ready_percent[s] = 0;
      record_start();
      @(negedge clk);
      for (int i = 0; i < 24; i++) offer(i % 8, make_request(make_line(s, $urandom_range(63), random_tag()), i % 2 == 0 ? READ_ONCE : WRITE_UNIQUE, 3'(i)));
      repeat (80) @(negedge clk);
      ready_percent[s] = 100;
      wait_idle();
      record_results = 1'b0;
      check_gaps("held backlog", s, 24, 23, 1, 1);
    end

    $display("backpressure: one slice held while the others run");
    for (int s = 0; s < 8; s += 5) begin
      set_ready(100);
      ready_percent[s] = 0;
      traffic_on = 1'b1;
      repeat (500) @(negedge clk);
      traffic_on = 1'b0;
      repeat (50) @(negedge clk);
      set_ready(100);
      wait_idle();
    end
    check_registers();
  endtask

  // Parity inject and lookups
  task automatic inject_case(int slice, int victim, int way, bit evict_clear);
    int set;
    int reader;
    logic [41:0] line;
    logic [41:0] other;
    set = $urandom_range(63);
    reader = (victim + 1 + $urandom_range(6)) % 8;
    line = make_line(slice, set, random_tag());
    other = make_line(slice, set, random_tag());
    quiet(8);
    if (evict_clear) begin
      // An injected EVICT that clears writes 0x0000.
      step(victim, make_request(line, READ_SHARED, 3'(way)));
      reg_write(REG_INJECT, {24'($urandom), 5'($urandom), 3'(slice)});
      step(victim, make_request(line, READ_ONCE, 3'(way)));
      step(victim, make_request(other, EVICT, 3'(way)));
      step(victim, make_request(line, EVICT, 3'(way)));
    end else begin
      reg_write(REG_INJECT, {24'($urandom), 5'($urandom), 3'(slice)});
      step(reader, make_request(other, WRITE_UNIQUE, 3'(way)));
      step(victim, make_request(line, 3'($urandom_range(2)), 3'(way)));
    end
    step(reader, make_request(other, READ_UNIQUE, 3'd0));
    step(victim, make_request(line, READ_SHARED, 3'((way + 1) % 8)));
    step(reader, make_request(line, EVICT, 3'd1));
    reg_check(REG_LOG + 8'(slice));
    reg_check(REG_COUNT + 8'(slice));

    // The victim's EVICT of any tag clears its failing entry.
    step(victim, make_request(other, EVICT, 3'(way)));
    step(reader, make_request(line, READ_ONCE, 3'd2));
  endtask

  // Read a register and compare it with a value worked out by the caller
  task automatic expect_register(string what, logic [7:0] index, logic [31:0] expected);
    logic [31:0] rdata;
    reg_read(index, rdata);
    if (rdata != expected) fail($sformatf("%s: register %h reads %h, expected %h", what, index, rdata, expected));
  endtask

  function automatic logic [31:0] log_value(bit overflow, int set, int core, int way);
    return {18'b0, overflow, 1'b1, 3'(way), 3'(core), 6'(set)};
  endfunction

  // Inject a parity failure into each core's each way alone, then check
  // presence, error, LOG and COUNT
  task automatic parity_sweep(int slice);
    int set;
    int count;
    logic [41:0] line;
    logic [41:0] other;
    set = $urandom_range(63);
    line = make_line(slice, set, random_tag());
    other = make_line(slice, set, random_tag());
    $display("registers: parity failure of each core and way alone, slice %0d set %0d", slice, set);
    reg_write(REG_LOG + 8'(slice), 32'h0000_1000);
    reg_write(REG_COUNT + 8'(slice), 32'h0);
    count = 0;
    for (int c = 0; c < 8; c++) begin
      for (int w = 0; w < 8; w++) begin
        int reader;
        logic [7:0] present;
        bit evict_clear;
        reader = (c + 1 + (w + slice) % 7) % 8;
        present = 8'h01 << c;
        evict_clear = (c + w) % 2 == 1;

        // Write the entry with inverted parity, by a fill or by a clearing EVICT
        if (evict_clear) case_step("parity fill", c, make_request(line, READ_SHARED, 3'(w)), 8'h00);
        reg_write(REG_INJECT, {24'($urandom), 5'($urandom), 3'(slice)});
        case_step("parity inject", c, make_request(line, evict_clear ? EVICT : 3'((c + w) % 3), 3'(w)), 8'h00);

        // Look up from another core, then from the owner
        case_step("parity failure, other tag", reader, make_request(other, READ_ONCE, 3'(w)), present, 1'b1);
        case_step("parity failure, same tag", reader, make_request(line, WRITE_UNIQUE, 3'(w)), present, 1'b1);
        case_step("parity failure, own entry", c, make_request(other, READ_ONCE, 3'(w)), 8'h00, 1'b1);
        count += 2;

        // A matching entry in the next way makes the owner's presence no extra snoop
        case_step("fill beside a failing entry", c, make_request(line, READ_SHARED, 3'(w + 1)), 8'h00, 1'b1);
        case_step("parity failure and a match", reader, make_request(line, READ_ONCE, 3'(w)), present, 1'b1);
        expect_register($sformatf("LOG after core %0d way %0d failed", c, w), REG_LOG + 8'(slice), log_value(1'b1, set, c, w));
        expect_register($sformatf("COUNT after core %0d way %0d failed", c, w), REG_COUNT + 8'(slice), 32'(count));

        // Clear the entry with an EVICT of any tag, then the match and the log
        case_step("EVICT of a failing entry", c, make_request(other, EVICT, 3'(w)), 8'h00, 1'b1);
        case_step("EVICT beside a cleared entry", c, make_request(line, EVICT, 3'(w + 1)), 8'h00);
        case_step("parity cleared", reader, make_request(line, READ_ONCE, 3'(w)), 8'h00);
        reg_write(REG_LOG + 8'(slice), 32'h0000_1000);
      end
    end
    check_registers();

    // Add failing entries from the highest index down, so that each new one is the lowest
    $display("registers: failing entries added from core 7 way 7 down to core 0 way 0, slice %0d set %0d", slice, set);
    for (int index = 63; index >= 0; index--) begin
      int c;
      int w;
      c = index / 8;
      w = index % 8;
      reg_write(REG_INJECT, 32'(slice));
      step(c, make_request(line, 3'(index % 3), 3'(w)));
      reg_write(REG_LOG + 8'(slice), 32'h0000_1000);
      step((c + 3) % 8, make_request(other, READ_ONCE, 3'(w)));
      expect_register($sformatf("LOG with entries %0d to 63 failing", index), REG_LOG + 8'(slice), log_value(1'b0, set, c, w));
    end
    for (int index = 0; index < 64; index++) step(index / 8, make_request(other, EVICT, 3'(index % 8)));
    case_step("every failing entry cleared", 0, make_request(line, READ_ONCE, 3'd0), 8'h00);
    reg_write(REG_LOG + 8'(slice), 32'h0000_1000);
    reg_write(REG_COUNT + 8'(slice), 32'h0);
    check_registers();
  endtask

  task automatic test_registers();
    logic [31:0] rdata;
    logic [7:0] unused [21] = '{8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h18, 8'h1F, 8'h20, 8'h28, 8'h30, 8'h40, 8'h41,
                              8'h48, 8'h50, 8'h80, 8'h81, 8'h82, 8'h88, 8'h90, 8'hC8, 8'hFF};
    set_ready(100);
    watchdog_cycles = 1000000;
    traffic_profile = TRAFFIC_RANDOM;
    traffic_backlog = 2;

    $display("registers: reset values");
    check_registers();

    $display("registers: ENABLE bits and unused bits");
    reg_write(REG_ENABLE, 32'hFFFF_FF00);
    reg_check(REG_ENABLE);
    reg_write(REG_ENABLE, 32'h0000_005A);
    reg_check(REG_ENABLE);
    for (int q = 0; q < 8; q++) begin
      for (int s = 0; s < 8; s++) offer(q, make_request(make_line(s, $urandom_range(63), tag_pool[$urandom_range(7)]), 3'($urandom_range(4)), 3'($urandom)));
    end
    wait_idle();
    check_registers();

    $display("registers: slices disabled and enabled again in traffic");
    traffic_on = 1'b1;
    for (int s = 0; s < 8; s++) begin
      reg_write(REG_ENABLE, {24'($urandom), ~(8'h01 << s)});
      repeat (60) @(negedge clk);
    end
    reg_write(REG_ENABLE, 32'h0000_00FF);
    repeat (60) @(negedge clk);
    traffic_on = 1'b0;
    wait_idle();
    check_registers();

    $display("registers: counter clear");
    for (int s = 0; s < 8; s++) reg_write(REG_COUNT + 8'(s), $urandom);
    check_registers();

    $display("registers: reserved opcodes");
    for (int q = 0; q < 8; q++) begin
      for (int s = 0; s < 8; s++) offer(q, make_request(make_line(s, set_pool[q % 4], tag_pool[s]), 3'(6 + (q + s) % 2), 3'(q)));
    end
    wait_idle();
    for (int q = 0; q < 8; q++) begin
      for (int s = 0; s < 8; s++) offer(q, make_request(make_line(s, set_pool[q % 4], tag_pool[s]), READ_UNIQUE, 3'(q)));
    end
    wait_idle();
    check_registers();

    $display("registers: parity inject on every slice");
    for (int s = 0; s < 8; s++) begin
      inject_case(s, (s + 2) % 8, $urandom_range(7), 1'b0);
    end
    check_registers();

    for (int s = 0; s < 8; s++) parity_sweep(s);

    $display("registers: injected EVICT that clears writes an all-zero entry");
    for (int s = 0; s < 8; s++) begin
      inject_case(s, (s + 5) % 8, $urandom_range(7), 1'b1);
    end
    check_registers();

    $display("registers: log keeps the lowest failing entry, then overflows");
    for (int s = 0; s < 8; s += 3) begin
      int set;
      logic [41:0] line;
      set = $urandom_range(63);
      line = make_line(s, set, random_tag());
      reg_write(REG_LOG + 8'(s), 32'h0000_1000);
      reg_check(REG_LOG + 8'(s));

      // Inject three failing entries
      reg_write(REG_INJECT, 32'(s));
      step(5, make_request(line, READ_SHARED, 3'd2));
      reg_write(REG_INJECT, 32'(s));
      step(3, make_request(line, READ_UNIQUE, 3'd6));
      reg_write(REG_INJECT, 32'(s));
      step(3, make_request(line, CLEAN_UNIQUE, 3'd1));
      reg_check(REG_LOG + 8'(s));
      reg_write(REG_LOG + 8'(s), 32'h0000_1000);
      reg_check(REG_LOG + 8'(s));
      step(0, make_request(line, READ_ONCE, 3'd0));
      reg_check(REG_LOG + 8'(s));
      step(0, make_request(line, READ_SHARED, 3'd0));
      reg_check(REG_LOG + 8'(s));
      reg_check(REG_COUNT + 8'(s));

      // Writing 0 to the valid bit leaves the log as it is.
      reg_write(REG_LOG + 8'(s), 32'hFFFF_EFFF);
      reg_check(REG_LOG + 8'(s));
      reg_write(REG_LOG + 8'(s), 32'h0000_1000);
      reg_check(REG_LOG + 8'(s));
      step(7, make_request(line, EVICT, 3'd0));
      reg_check(REG_LOG + 8'(s));
      step(5, make_request(line, EVICT, 3'd2));
      step(3, make_request(line, EVICT, 3'd6));
      step(3, make_request(line, EVICT, 3'd1));
      step(6, make_request(line, READ_SHARED, 3'd0));
    end
    for (int s = 0; s < 8; s++) reg_write(REG_LOG + 8'(s), 32'h0000_1000);
    check_registers();

    $display("registers: the arm waits for an update and then is spent");
    begin
      logic [41:0] line;
      line = make_line(4, 17, random_tag());
      reg_write(REG_INJECT, 32'h4);
      step(1, make_request(line, READ_ONCE, 3'd3));
      step(1, make_request(line, WRITE_UNIQUE, 3'd3));
      step(1, make_request(line, 3'd7, 3'd3));
      step(1, make_request(line, EVICT, 3'd3));
      step(1, make_request(line, READ_UNIQUE, 3'd3));
      step(1, make_request(line, READ_SHARED, 3'd4));
      step(2, make_request(line, READ_ONCE, 3'd0));
      reg_check(REG_LOG + 8'd4);
      reg_check(REG_COUNT + 8'd4);
    end

    $display("registers: unused indexes read 0 and ignore writes");
    reg_write(REG_ENABLE, 32'h0000_005A);
    for (int q = 0; q < 8; q++) begin
      for (int s = 0; s < 8; s++) offer(q, make_request(make_line(s, $urandom_range(63), random_tag()), READ_ONCE, 3'(q)));
    end
    wait_idle();
    for (int s = 1; s < 8; s += 5) begin
      logic [41:0] line;
      line = make_line(s, 33, random_tag());
      reg_write(REG_INJECT, 32'(s));
      step(2, make_request(line, READ_SHARED, 3'd4));
      step(6, make_request(line, READ_ONCE, 3'd4));
    end
    check_registers();
    foreach (unused[i]) begin
      reg_write(unused[i], 32'h0000_0000);
      reg_read(unused[i], rdata);
      if (rdata != 32'h0) fail($sformatf("unused register %h reads %h", unused[i], rdata));
      reg_write(unused[i], 32'hFFFF_FFFF);
      reg_read(unused[i], rdata);
      if (rdata != 32'h0) fail($sformatf("unused register %h reads %h", unused[i], rdata));
    end
    reg_write(REG_READY, 32'h0);
    check_registers();
    for (int s = 0; s < 8; s++) begin
      quiet(4);
      step(s, make_request(make_line(s, 9, tag_pool[0]), READ_SHARED, 3'd1));
      step((s + 4) % 8, make_request(make_line(s, 9, tag_pool[0]), READ_ONCE, 3'd1));
    end
    reg_write(REG_ENABLE, 32'h0000_00FF);
    for (int s = 0; s < 8; s++) begin
      reg_write(REG_LOG + 8'(s), 32'h0000_1000);
      reg_write(REG_COUNT + 8'(s), 32'h0);
    end
    check_registers();

    $display("registers: disabled slice counts results with opcodes 0 to 4");
    reg_write(REG_ENABLE, 32'h0000_00EE);
    for (int q = 0; q < 8; q++) begin
      for (int i = 0; i < 6; i++) offer(q, make_request(make_line(i % 2 == 0 ? 0 : 4, $urandom_range(63), tag_pool[$urandom_range(7)]), 3'($urandom), 3'($urandom)));
    end
    wait_idle();
    check_registers();
    reg_write(REG_ENABLE, 32'h0000_00FF);
    for (int s = 0; s < 8; s++) reg_write(REG_COUNT + 8'(s), 32'h0);
    check_registers();
  endtask

  // Extra-snoop counter up to saturation
  task automatic test_counter();
    longint target;
    set_ready(100);
    saturate_slices[0] = 2;
    saturate_slices[1] = 5;
    watchdog_cycles = 400000;
    $display("counter: slices 2 and 5 disabled, every core sends lookups to them");
    reg_write(REG_ENABLE, 32'h0000_00DB);
    traffic_profile = TRAFFIC_SATURATE;
    traffic_backlog = 3;
    for (int q = 0; q < 8; q++) workload_step[q] = q;

    // Stop short of saturation
    target = COUNT_MAX - 600;
    traffic_on = 1'b1;
    while (count_events[2] < target || count_events[5] < target) @(negedge clk);
    traffic_on = 1'b0;
    offers_drop();
    wait_idle();
    $display("counter: %0d and %0d extra snoops counted", count_events[2], count_events[5]);
    reg_check(REG_COUNT + 8'd2);
    reg_check(REG_COUNT + 8'd5);

    // Run past saturation
    traffic_on = 1'b1;
    while (count_events[2] < COUNT_MAX + 300 || count_events[5] < COUNT_MAX + 300) @(negedge clk);
    traffic_on = 1'b0;
    offers_drop();
    wait_idle();
    $display("counter: %0d and %0d extra snoops, counters expected at %0d", count_events[2], count_events[5], COUNT_MAX);
    check_registers();

    // Clear one and count again
    reg_write(REG_COUNT + 8'd2, 32'h0000_0001);
    for (int q = 0; q < 8; q++) offer(q, make_request(make_line(2, q, random_tag()), READ_ONCE, 3'(q)));
    wait_idle();
    reg_write(REG_ENABLE, 32'h0000_00FF);
    check_registers();
  endtask

  // Count a checked case of the reset run
  function automatic void count_phase(string name);
    if (phase_counts.exists(name)) begin
      phase_counts[name]++;
    end else begin
      phase_counts[name] = 1;
    end
  endfunction

  function automatic void require_phase(string name, int minimum);
    int count;
    count = phase_counts.exists(name) ? phase_counts[name] : 0;
    $display("reset: %4d x %s", count, name);
    if (count < minimum) fail($sformatf("reset: \"%s\" checked %0d times, expected at least %0d", name, count, minimum));
  endfunction

  // Check that each request offered around the last reset was taken at edge 68
  function automatic void check_reset_requests(string name);
    if (!reset_requests) return;
    reset_requests = 1'b0;
    for (int q = 0; q < 8; q++) begin
      if (last_accept[q] != reset_release + READY_TRANSFER) begin
        fail($sformatf("reset: core %0d request taken at edge %0d after the reset, expected edge %0d", q, last_accept[q] - reset_release, READY_TRANSFER));
      end
    end
    count_phase(name);
  endfunction

  // READY is 0 until the 64 clear cycles have passed, and 0xFF once req_ready has risen.
  function automatic void check_ready_read(logic [31:0] rdata, string name);
    if (rdata[31:8] != 24'h0 || cfg_acked < reset_release + CLEAR_CYCLES && rdata != 32'h0
        || cfg_started >= reset_release + READY_TRANSFER && rdata != 32'hFF) begin
      fail($sformatf("reset: READY reads %h in an access from edge %0d to edge %0d after rst_n", rdata, cfg_started - reset_release, cfg_acked - reset_release));
    end
    $display("reset: READY read from edge %0d to edge %0d after rst_n returns %h", cfg_started - reset_release, cfg_acked - reset_release, rdata);
    if (cfg_started_time - reset_end_time < cfg_period) count_phase(name);
  endfunction

  // Fill one entry of every macro word of every slice with one tag, reset
  // during a wave of updates, then look the tag up in every set
  task automatic reset_clears_every_word(int delay);
    logic [32:0] tag;
    tag = random_tag();
    set_ready(100);
    quiet(8);
    for (int set = 0; set < 64; set++) begin
      for (int s = 0; s < 8; s++) begin
        for (int m = 0; m < 4; m++) offer(2 * m + (set + s) % 2, make_request(make_line(s, set, tag), 3'(m % 3), 3'(set + m)));
      end
    end
    wait_idle();

    // Reset with every slice busy, or in later rounds with every slice's input full behind a held result channel
    if (delay >= 3) set_ready(0);
    for (int q = 0; q < 8; q++) begin
      for (int i = 0; i < 24; i++) offer(q, make_request(make_line((q + i) % 8, $urandom_range(63), random_tag()), 3'(i % 3), 3'(i)));
    end
    repeat (delay >= 3 ? 60 + delay : 24 + delay) @(negedge clk);
    reset_clk(RESET_CYCLES, REQUESTS_NONE);
    set_ready(100);
    $display("reset: rst_n in a wave of updates after filling every word, %0d requests in flight", lost_at_reset);
    if (lost_at_reset == 0) fail("reset: rst_n met no update in flight");
    wait_ready();

    // Look up the tag in every set
    for (int set = 0; set < 64; set++) begin
      for (int s = 0; s < 8; s++) offer((s + set) % 8, make_request(make_line(s, set, tag), READ_ONCE, 3'(set)));
    end
    wait_idle();
    count_phase("every word cleared after rst_n in a wave of updates");
  endtask

  // Resets in traffic and in register accesses
  task automatic test_reset();
    logic [31:0] rdata;
    watchdog_cycles = 200000;
    first_edge_takes = 0;

    // rst_n alone in traffic
    for (int round = 0; round < 4; round++) begin
      if (round % 2 == 0) begin
        $display("reset: rst_n in traffic, round %0d, requests offered during the reset", round);
      end else begin
        $display("reset: rst_n in traffic, round %0d, requests offered just after the reset", round);
      end
      set_ready(70);
      traffic_profile = TRAFFIC_RANDOM;
      traffic_backlog = 3;
      traffic_on = 1'b1;
      repeat (150 + $urandom_range(60)) @(negedge clk);

      // Hold results back in later rounds, so that the queues are full at the reset
      if (round > 0) set_ready(0);
      repeat (round * 7) @(negedge clk);
      @(negedge clk);
      set_ready(0);
      traffic_on = 1'b0;
      reset_clk(RESET_CYCLES, round % 2 == 0 ? REQUESTS_DURING : REQUESTS_AFTER);
      $display("reset: %0d requests in flight at the reset", lost_at_reset);
      if (lost_at_reset == 0) begin
        fail("reset: rst_n met no request in flight");
      end else begin
        count_phase("rst_n in traffic with res_ready low");
      end
      set_ready(100);
      reg_read(REG_READY, rdata);
      check_ready_read(rdata, "READY read in the first cfg_clk cycle after rst_n");
      wait_ready();
      wait_idle();
      check_reset_requests("requests around rst_n taken at edge 68");
    end
    phase_counts["request taken at the first edge of rst_n and lost"] = first_edge_takes;
    check_registers();

    // Every word cleared, with the reset at several points of the update wave
    $display("reset: rst_n in a wave of updates, then every set looked up");
    for (int delay = 0; delay < 6; delay++) reset_clears_every_word(delay);
    check_registers();

    // Sweep the start of rst_n over every clk cycle of an access
    $display("reset: rst_n swept over a write of ENABLE");
    sweep_reset(1'b1, RESET_CYCLES, 2, 1);
    $display("reset: rst_n swept over a read of ENABLE");
    sweep_reset(1'b0, RESET_CYCLES, 2, 1);

    // Longer resets outlast cfg_req, so that an acknowledge can arrive during one.
    $display("reset: longer rst_n swept over a write of ENABLE");
    sweep_reset(1'b1, 30, 12, 5);
    sweep_reset(1'b1, 90, 6, 11);
    check_registers();

    // Sweep cfg_rst_n over a write
    $display("reset: cfg_rst_n swept over a write of ENABLE, traffic running");
    set_ready(80);
    traffic_profile = TRAFFIC_RANDOM;
    traffic_backlog = 2;
    traffic_on = 1'b1;
    for (int offset = 0; offset < 24; offset++) cfg_reset_over_write(offset / 2);
    traffic_on = 1'b0;
    set_ready(100);
    wait_idle();
    reg_write(REG_ENABLE, 32'hFF);
    check_registers();

    // Reset both domains
    $display("reset: rst_n and cfg_rst_n together at their minimum lengths");
    for (int order = 0; order < 4; order++) begin
      for (int delay = 0; delay < 4; delay++) reset_both(order, delay);
    end
    reg_write(REG_ENABLE, 32'hFF);
    check_registers();

    // Fail the run if any phase was left out
    $display("reset: cases checked");
    require_phase("rst_n in traffic with res_ready low", 4);
    require_phase("request taken at the first edge of rst_n and lost", 1);
    require_phase("READY read in the first cfg_clk cycle after rst_n", 4);
    require_phase("requests around rst_n taken at edge 68", 10);
    require_phase("every word cleared after rst_n in a wave of updates", 6);
    require_phase("rst_n before a write", 1);
    require_phase("write in the first cfg_clk cycle after rst_n", 1);
    require_phase("rst_n overlapping a write", 40);
    require_phase("rst_n after a write", 2);
    require_phase("rst_n before a read", 1);
    require_phase("read in the first cfg_clk cycle after rst_n", 1);
    require_phase("rst_n overlapping a read", 40);
    require_phase("rst_n after a read", 2);
    require_phase("rst_n of 30 cycles overlapping a write", 5);
    require_phase("rst_n of 90 cycles overlapping a write", 3);
    require_phase("cfg_ack rising during rst_n", 0);
    require_phase("cfg_rst_n before the acknowledge of a write", 4);
    require_phase("cfg_rst_n after the acknowledge of a write", 2);
    require_phase("read in the first cfg_clk cycle after cfg_rst_n", 24);
    require_phase("both resets at their minimum lengths", 16);
    require_phase("read in the first cfg_clk cycle after both resets", 16);
    require_phase("requests after both resets taken at edge 68", 16);
  endtask

  // Step the start of rst_n one clk cycle at a time from before an access to
  // ENABLE until it has passed the access's end twice
  task automatic sweep_reset(bit write, int length, int first, int step);
    int counts [3];
    int ended;
    int delay;
    int placement;
    string kind;
    kind = write ? "write" : "read";
    counts = '{0, 0, 0};
    ended = 0;
    delay = first;
    while (ended < 2) begin
      if (delay > SWEEP_LIMIT) begin
        fail($sformatf("reset: a %0d-cycle rst_n swept %0d cycles never passed the end of the %s", length, SWEEP_LIMIT, kind));
        return;
      end
      reset_over_access(write, delay, length, placement);
      counts[placement]++;
      if (placement == RESET_AFTER) ended++;
      delay += step;
    end
    $display("reset: %0d-cycle rst_n against a %s, %0d times before it, %0d overlapping it, %0d after it",
             length, kind, counts[RESET_BEFORE], counts[RESET_OVERLAP], counts[RESET_AFTER]);
  endtask

  // Start rst_n a number of clk cycles after a falling cfg_clk edge, and an
  // access to ENABLE two cfg_clk cycles after that edge
  task automatic reset_over_access(bit write, int delay, int length, output int placement);
    logic [31:0] rdata;
    logic [31:0] readback;
    logic [7:0] previous;
    logic [7:0] value;
    realtime started;
    realtime ack_rise;
    realtime ack_fall;
    realtime reset_from;
    realtime reset_to;
    bit done;
    bit allowed;
    string kind;
    string where;
    string name;
    kind = write ? "write" : "read";
    previous = 8'($urandom) & 8'h7E;
    value = 8'($urandom) & 8'hFE | 8'h80;
    reg_write(REG_ENABLE, {24'h0, previous});
    cfg_stretch = $urandom_range(999) * clk_period / 1000.0;
    @(negedge cfg_clk);
    fork
      begin
        repeat (2) @(negedge cfg_clk);
        cfg_begin(write, REG_ENABLE, write ? {24'($urandom), value} : $urandom, 1'b0);
        cfg_finish(rdata, done);
      end
      begin
        repeat (delay) @(negedge clk);
        reset_clk(length, delay % 3 == 0 ? REQUESTS_AFTER : REQUESTS_NONE);
      end
    join

    // Place the reset against the access, from the rise of cfg_req to the fall of cfg_ack
    @(negedge clk);
    started = cfg_started_time;
    ack_rise = ack_rise_time - started;
    ack_fall = ack_fall_time - started;
    reset_from = reset_start_time - started;
    reset_to = reset_end_time - started;
    if (reset_to < 0.0) begin
      placement = RESET_BEFORE;
      where = "before";
    end else if (reset_from > ack_fall) begin
      placement = RESET_AFTER;
      where = "after";
    end else begin
      placement = RESET_OVERLAP;
      where = "overlapping";
    end
    wait_ready();
    reg_read(REG_ENABLE, readback);
    $display("reset: %0d-cycle rst_n from %0.1f to %0.1f ns, %s a %s of ENABLE %h over %h acknowledged from %0.1f to %0.1f ns; access returned %h, ENABLE then reads %h",
             length, reset_from, reset_to, where, kind, value, previous, ack_rise, ack_fall, write ? 32'h0 : rdata, readback);

    // An overlapping write leaves its value or the reset value, and an
    // overlapping read returns the value from before or after the reset.
    if (write) begin
      case (placement)
        RESET_BEFORE: allowed = readback == {24'h0, value};
        RESET_AFTER: allowed = readback == 32'hFF;
        default: allowed = readback == {24'h0, value} || readback == 32'hFF;
      endcase
    end else begin
      case (placement)
        RESET_BEFORE: allowed = rdata == 32'hFF;
        RESET_AFTER: allowed = rdata == {24'h0, previous};
        default: allowed = rdata == {24'h0, previous} || rdata == 32'hFF;
      endcase
      allowed = allowed && readback == 32'hFF;
    end
    if (!allowed) begin
      fail($sformatf("reset: rst_n %s a %s of ENABLE %h over %h, access returned %h, ENABLE then reads %h", where, kind, value, previous, write ? 32'h0 : rdata, readback));
    end
    close_enable_window(readback[7:0]);

    name = length > RESET_CYCLES ? $sformatf("rst_n of %0d cycles %s a %s", length, where, kind) : $sformatf("rst_n %s a %s", where, kind);
    count_phase(name);
    if (placement == RESET_BEFORE && -reset_to < cfg_period) count_phase($sformatf("%s in the first cfg_clk cycle after rst_n", kind));
    if (ack_rise > reset_from && ack_rise < reset_to) count_phase("cfg_ack rising during rst_n");
    wait_idle();
    check_reset_requests("requests around rst_n taken at edge 68");
  endtask

  // Start cfg_rst_n a number of cfg_clk cycles into a write of ENABLE, then
  // read ENABLE in the first cycle after it
  task automatic cfg_reset_over_write(int delay);
    logic [31:0] rdata;
    logic [31:0] second;
    logic [7:0] previous;
    logic [7:0] value;
    realtime started;
    bit acknowledged;
    bit done;
    string where;
    previous = enable_value;
    value = 8'($urandom) | 8'h81;
    if (value == previous) value = value ^ 8'h10;
    cfg_stretch = $urandom_range(999) * clk_period / 1000.0;
    fork
      begin
        cfg_begin(1'b1, REG_ENABLE, {24'($urandom), value});
        cfg_finish(rdata, done);
      end
      begin
        wait (cfg_req == 1'b1);
        started = cfg_started_time;
        repeat (delay) @(negedge cfg_clk);
        @(negedge cfg_clk);
        cfg_reset_noise(value, previous);
        cfg_begin(1'b0, REG_ENABLE, $urandom, 1'b0);
      end
    join
    acknowledged = ack_rise_time > started && ack_rise_time < cfg_reset_time;
    where = acknowledged ? "after" : "before";
    cfg_finish(rdata, done);
    $display("reset: cfg_rst_n %0.1f ns into a write of ENABLE %h over %h, %s its acknowledge, ENABLE then reads %h",
             cfg_reset_time - started, value, previous, where, rdata[7:0]);

    // An acknowledged write has taken effect, an earlier one takes effect once or not at all.
    if (rdata != {24'h0, value} && (acknowledged || rdata != {24'h0, previous})) begin
      fail($sformatf("reset: cfg_rst_n %0.1f ns into a write of ENABLE %h over %h, ENABLE reads %h", cfg_reset_time - started, value, previous, rdata));
    end
    reg_read(REG_ENABLE, second);
    if (second != rdata) fail($sformatf("reset: ENABLE read %h, then %h", rdata, second));
    close_enable_window(rdata[7:0]);
    count_phase($sformatf("cfg_rst_n %s the acknowledge of a write", where));
    count_phase("read in the first cfg_clk cycle after cfg_rst_n");
  endtask

  // Assert both resets at their minimum lengths in one of four orders, with a
  // write of ENABLE in flight unless delay is 0
  task automatic reset_both(int order, int delay);
    string orders [4] = '{"together", "with rst_n first", "with cfg_rst_n first", "with rst_n covering cfg_rst_n"};
    logic [31:0] rdata;
    logic [7:0] previous;
    logic [7:0] value;
    realtime released;
    bit done;
    previous = 8'($urandom) & 8'h7E;
    value = 8'($urandom) & 8'hBD;
    reg_write(REG_ENABLE, {24'h0, previous});
    cfg_stretch = $urandom_range(999) * clk_period / 1000.0;
    cfg_two_cycles = 1'b0;
    fork
      begin
        if (delay > 0) begin
          cfg_begin(1'b1, REG_ENABLE, {24'h0, value});
          cfg_finish(rdata, done);
        end
      end
      begin
        if (delay > 0) begin
          wait (cfg_req == 1'b1);
          repeat (3 * delay - 2) @(negedge cfg_clk);
        end
        fork
          begin
            if (order == 1) wait (!rst_n);
            @(negedge cfg_clk);
            cfg_reset_noise(value, previous);
          end
          begin
            if (order == 2) begin
              wait (!cfg_rst_n);
              @(negedge cfg_clk);
            end
            @(negedge clk);
            rst_n = 1'b0;
            repeat (order == 3 ? 60 : RESET_CYCLES - 1) @(negedge clk);

            // Keep rst_n low until two cfg_clk cycles after cfg_rst_n fell
            wait (cfg_two_cycles);
            offer_reset_requests();
            @(negedge clk);
            rst_n = 1'b1;
          end
        join

        // Start a read in the first cfg_clk cycle after both resets
        released = $realtime;
        if (cfg_release_time != $realtime) @(negedge cfg_clk);
        cfg_begin(1'b0, REG_ENABLE, $urandom, 1'b0);
      end
    join
    cfg_finish(rdata, done);
    $display("reset: both resets %s, %s, ENABLE then reads %h, answered %0.1f ns after both ended",
             orders[order], delay > 0 ? $sformatf("%0d cfg_clk cycles into a write of ENABLE %h over %h", 3 * delay - 1, value, previous) : "no access",
             rdata, ack_rise_time - released);
    if (rdata != 32'hFF) fail($sformatf("reset: both resets %s, ENABLE reads %h, expected its reset value ff", orders[order], rdata));
    close_enable_window(rdata[7:0]);
    count_phase("both resets at their minimum lengths");
    count_phase("read in the first cfg_clk cycle after both resets");
    wait_ready();
    wait_idle();
    check_reset_requests("requests after both resets taken at edge 68");
  endtask

  // Read ENABLE, 0x0F, with rst_n first sampled low an offset of clk edges from the read's access edge
  // The access edge is taken as the third edge after request_seen rises, which is where the register
  // file does the access when no reset comes between.
  task automatic read_over_reset(int length, int offset, output bit crossed);
    logic [31:0] rdata;
    logic [31:0] readback;
    realtime answer_after_reset;
    realtime steady;
    int loads;
    bit done;
    string source;
    string place;
    place = offset < 0 ? $sformatf("%0d", offset) : $sformatf("+%0d", offset);
    reg_write(REG_ENABLE, 32'h0000_000F);
    cfg_stretch = $urandom_range(999) * clk_period / 1000.0;
    sf_crossing::port_ack_rises.delete();
    sf_crossing::acknowledged_rises.delete();
    loads = sf_crossing::rdata_loads;
    fork
      begin
        cfg_begin(1'b0, REG_ENABLE, $urandom);
        cfg_finish(rdata, done);
      end
      begin
        @(sf_crossing::request_seen_rise);
        repeat (offset + 2) @(negedge clk);
        reset_clk(length, REQUESTS_NONE);
      end
    join
    loads = sf_crossing::rdata_loads - loads;
    steady = sf_crossing::rdata_steady;
    wait_ready();
    reg_read(REG_ENABLE, readback);
    close_enable_window(readback[7:0]);

    // Find which acknowledge the cfg_clk side took
    answer_after_reset = -1.0;
    foreach (sf_crossing::port_ack_rises[i]) begin
      if (answer_after_reset < 0.0 && sf_crossing::port_ack_rises[i] > reset_end_time) answer_after_reset = sf_crossing::port_ack_rises[i];
    end
    crossed = sf_crossing::acknowledged_rises.size() > 0 && (answer_after_reset < 0.0 || sf_crossing::acknowledged_rises[0] < answer_after_reset);
    source = crossed ? "from before" : "after";
    $display("cfgreset: %2d-cycle rst_n from edge %s of the access, acknowledge %s the reset, read returned %h, port_rdata steady %0.3f ns at the load, ENABLE then reads %h",
             length, place, source, rdata, steady, readback);

    // Check the read, its handshake and the reset value
    if (!done) fail($sformatf("cfgreset: read with a %0d-cycle rst_n from edge %s did not complete its handshake", length, place));
    if (loads != 1) fail($sformatf("cfgreset: cfg_rdata loaded %0d times in one read", loads));
    if (rdata != 32'h0000_000F && rdata != 32'h0000_00FF) begin
      fail($sformatf("cfgreset: read with a %0d-cycle rst_n from edge %s returned %h, expected 0000000f or 000000ff", length, place, rdata));
    end
    if (readback != 32'h0000_00FF) fail($sformatf("cfgreset: ENABLE reads %h after rst_n, expected 000000ff", readback));
  endtask

  // Reads that overlap rst_n, over every legal reset length up to 24 cycles
  task automatic test_cfg_reset();
    int cases;
    int crossed_count;
    bit crossed;
    if (!sf_crossing::cfg_bound || !sf_crossing::clk_bound) begin
      fail("cfgreset needs the register port crossing checkers bound into the design");
      return;
    end
    watchdog_cycles = 400000;
    set_ready(100);
    sf_crossing::record = 1'b1;
    cases = 0;
    crossed_count = 0;
    for (int length = RESET_CYCLES; length <= 24; length++) begin
      $display("cfgreset: %0d-cycle rst_n swept over a read of ENABLE", length);
      for (int offset = -2; offset <= 6; offset++) begin
        repeat (2) begin
          read_over_reset(length, offset, crossed);
          cases++;
          if (crossed) crossed_count++;
        end
      end
    end
    sf_crossing::record = 1'b0;
    $display("cfgreset: %0d reads, %0d answered by an acknowledge from before the reset", cases, crossed_count);
    if (crossed_count < cases / 8) fail($sformatf("cfgreset: only %0d of %0d reads were answered by an acknowledge from before the reset", crossed_count, cases));
    check_registers();
  endtask

  // Random mixed traffic
  task automatic test_random();
    for (int phase = 0; phase < 10; phase++) begin
      new_pools();
      valid_percent = 30 + $urandom_range(70);
      if (phase % 3 == 2) begin
        ready_period = 1 + $urandom_range(3);
      end else begin
        ready_period = 0;
        for (int s = 0; s < 8; s++) ready_percent[s] = 20 + $urandom_range(80);
      end
      traffic_profile = TRAFFIC_RANDOM;
      traffic_backlog = 1 + $urandom_range(3);
      $display("random: phase %0d, valid %0d%%, backlog %0d", phase, valid_percent, traffic_backlog);
      traffic_on = 1'b1;
      fork
        begin
          repeat (1500) @(negedge clk);
        end
        begin
          repeat (3) begin
            repeat ($urandom_range(300)) @(negedge clk);
            reg_write(REG_ENABLE, $urandom_range(3) == 0 ? 32'hFF : $urandom);
          end
        end
      join
      traffic_on = 1'b0;
      set_ready(100);
      valid_percent = 100;
      wait_idle();
      if (phase % 2 == 1) begin
        check_registers();
        for (int s = 0; s < 8; s++) begin
          reg_write(REG_LOG + 8'(s), $urandom | 32'h1000);
          reg_write(REG_COUNT + 8'(s), $urandom);
        end
      end
      if (phase % 3 == 0) begin
        reg_write(REG_INJECT, $urandom);
      end
    end
    reg_write(REG_ENABLE, 32'hFF);
    check_registers();
  endtask

  // Reference vectors
  // Each slice has one request in flight, so that it sees the file order.
  task automatic test_directed();
    int file;
    int line_number;
    int requests;
    int results;
    int slice_orders [8];
    string text;
    file = $fopen("tests/cases/directed.vec", "r");
    if (file == 0) begin
      fail("directed: cannot open tests/cases/directed.vec");
      return;
    end
    line_number = 0;
    requests = 0;
    results = 0;
    for (int s = 0; s < 8; s++) slice_orders[s] = 0;
    while (!$feof(file)) begin
      string kind;
      int index;
      logic [63:0] value;
      int fields;
      text = "";
      if ($fgets(text, file) == 0) break;
      line_number++;
      if (text.len() == 0 || text == "\n") continue;
      fields = $sscanf(text, "%s %d %h", kind, index, value);
      if (fields != 3 || index < 0 || index > 7) begin
        fail($sformatf("directed: cannot read line %0d: %s", line_number, text));
        continue;
      end
      if (kind == "R") begin
        offers[index].push_back('{value[47:0], slice_orders[slice_of(value[47:0])]});
        slice_orders[slice_of(value[47:0])]++;
        requests++;
      end else if (kind == "E") begin
        expected_results[index].push_back(value[59:0]);
        results++;
      end else begin
        fail($sformatf("directed: unknown event on line %0d: %s", line_number, text));
      end
    end
    $fclose(file);
    $display("directed: %0d requests and %0d expected results read", requests, results);
    if (requests == 0 || results != requests) fail("directed: the vectors hold no requests, or not one result for each");
    for (int s = 0; s < 8; s++) slice_returned[s] = 0;
    set_ready(100);
    vectors_active = 1'b1;
    wait_idle();
    vectors_active = 1'b0;
    for (int s = 0; s < 8; s++) begin
      if (expected_results[s].size() != 0) fail($sformatf("directed: %0d reference results on slice %0d never came", expected_results[s].size(), s));
    end
    $display("directed: all %0d results matched the reference vectors", results);
    check_registers();
  endtask

  // Run selection
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = ERROR_LIMIT;
    for (int s = 0; s < 8; s++) begin
      ready_percent[s] = 100;
      workload_step[s] = 0;
      last_accept[s] = 0;
    end
    $display("bench: test %s, clk period %0.3f ns", test_name, clk_period);
    start_run();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "sameset": test_same_set();
      "evict": test_evict();
      "burst": test_burst();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "counter": test_counter();
      "reset": test_reset();
      "cfgreset": test_cfg_reset();
      "random": test_random();
      "directed": test_directed();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle();
    finish_run();
  end

endmodule

