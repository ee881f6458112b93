`timescale 1ns/1ps

`include "fdb_model.sv"

module fdb_tb;

  import fdb_pkg::*;
  import fdb_model_pkg::*;

  // RESET TIMING OF THE INTERFACE NOTE
  localparam int CORE_FIRST_ACCEPT_EDGE = 3;    // first request accepted after rst_core_n rises
  localparam int CORE_NORMAL_EDGE = CORE_FIRST_ACCEPT_EDGE + CLEAR_CYCLES;
  localparam int MGMT_FIRST_READY_EDGE = 4;     // first cfg_rx_ready after rst_mgmt_n rises
  localparam int CORE_RESET_READY_EDGES = 3;    // clk_mgmt edge after rst_core_n falls at which ready falls
  localparam int CLEAR_READY_EDGE = 4;          // first cfg_rx_ready after the clear ends, or one later
  localparam int LATENCY = 7;
  localparam real MIN_RESET_NS = 160.0;         // 8 cycles of clk_mgmt, longer than 8 of clk_core

  // CLOCKS
  real core_period = 12.8;
  real mgmt_period = 20.0;
  logic clk_core = 1'b0;
  logic clk_mgmt = 1'b0;
  bit clocks_on = 0;

  initial begin
    real given;
    if ($value$plusargs("period_ns=%f", given))
      core_period = given;
    mgmt_period = core_period * 20.0 / 12.8;
    clocks_on = 1;
  end

  initial begin
    wait (clocks_on);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    wait (clocks_on);
    #(mgmt_period / 4.0);
    forever #(mgmt_period / 2.0) clk_mgmt = ~clk_mgmt;
  end

  // DESIGN
  logic        rst_core_n = 1'b1;
  logic        rst_mgmt_n = 1'b1;
  logic        p0_req_valid = 1'b0;
  logic [47:0] p0_req_mac = '0;
  logic [11:0] p0_req_vid = '0;
  logic [4:0]  p0_req_port = '0;
  logic        p0_req_sa = 1'b0;
  logic        p0_res_valid;
  logic [23:0] p0_res_data;
  logic        p1_req_valid = 1'b0;
  logic [47:0] p1_req_mac = '0;
  logic [11:0] p1_req_vid = '0;
  logic [4:0]  p1_req_port = '0;
  logic        p1_req_sa = 1'b0;
  logic        p1_res_valid;
  logic [23:0] p1_res_data;
  logic [7:0]  cfg_rx_data = '0;
  logic        cfg_rx_valid = 1'b0;
  logic        cfg_rx_last = 1'b0;
  logic        cfg_rx_ready;
  logic [7:0]  cfg_tx_data;
  logic        cfg_tx_valid;
  logic        cfg_tx_last;
  logic        cfg_tx_ready = 1'b1;
  logic [7:0]  scan_out;

  fdb dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_mgmt     (clk_mgmt),
    .rst_mgmt_n   (rst_mgmt_n),
    .p0_req_valid (p0_req_valid),
    .p0_req_mac   (p0_req_mac),
    .p0_req_vid   (p0_req_vid),
    .p0_req_port  (p0_req_port),
    .p0_req_sa    (p0_req_sa),
    .p0_res_valid (p0_res_valid),
    .p0_res_data  (p0_res_data),
    .p1_req_valid (p1_req_valid),
    .p1_req_mac   (p1_req_mac),
    .p1_req_vid   (p1_req_vid),
    .p1_req_port  (p1_req_port),
    .p1_req_sa    (p1_req_sa),
    .p1_res_valid (p1_res_valid),
    .p1_res_data  (p1_res_data),
    .cfg_rx_data  (cfg_rx_data),
    .cfg_rx_valid (cfg_rx_valid),
    .cfg_rx_last  (cfg_rx_last),
    .cfg_rx_ready (cfg_rx_ready),
    .cfg_tx_data  (cfg_tx_data),
    .cfg_tx_valid (cfg_tx_valid),
    .cfg_tx_last  (cfg_tx_last),
    .cfg_tx_ready (cfg_tx_ready),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // RUN CONTROL AND ERRORS
  fdb_model model = new();
  string test_name = "workload";
  longint seed = 1;
  int errors = 0;
  bit finishing = 0;
  longint watchdog_edges = 400000;

  task automatic finish_run();
    finishing = 1;
    errors += model.errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in test %s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void error(string text);
    errors++;
    $display("ERROR %0.1f ns core edge %0d: %s", $realtime, core_edge, text);
    if (errors >= 25 && !finishing) begin
      finishing = 1;
      $display("too many errors in test %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // RANDOM NUMBERS
  // The bench keeps its own generator so that the stimulus is the same on every simulator and netlist.
  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic logic [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int n);
    return int'(random64() % 64'(n));
  endfunction

  function automatic bit chance(int per_thousand);
    return random_below(1000) < per_thousand;
  endfunction

  function automatic key_t random_key();
    key_t key;
    key = random64();
    key[40] = 1'b0;                              // unicast
    return key;
  endfunction

  // CORE EDGE COUNT
  longint core_edge = 0;
  longint core_release_count = 0;               // edges since rst_core_n rose, 0 in reset
  longint mgmt_edge = 0;
  longint mgmt_release_count = 0;
  int core_resets = 0;
  longint core_reset_assert_edge = 0;

  always @(posedge clk_core) begin
    core_edge <= core_edge + 1;
    core_release_count <= rst_core_n ? core_release_count + 1 : 0;
  end

  always @(posedge clk_mgmt) begin
    mgmt_edge <= mgmt_edge + 1;
    mgmt_release_count <= rst_mgmt_n ? mgmt_release_count + 1 : 0;
  end

  // A reset has acted once a clock edge has sampled it low. A reset port that starts low gives the
  // simulator no falling edge, so the registers take their reset values only at that clock edge.
  bit core_reset_acted = 0;
  bit mgmt_reset_acted = 0;

  always @(posedge clk_core)
    if (!rst_core_n)
      core_reset_acted <= 1'b1;

  always @(posedge clk_mgmt)
    if (!rst_mgmt_n)
      mgmt_reset_acted <= 1'b1;

  always @(posedge clk_core)
    if (core_edge > watchdog_edges && !finishing) begin
      error($sformatf("watchdog: test %s still running after %0d core cycles", test_name, watchdog_edges));
      finish_run();
    end

  initial begin
    #(64'd20_000_000);
    error("watchdog: 20 ms of simulated time");
    finish_run();
  end

  // REQUESTS
  typedef struct {
    longint     cycle;
    key_t       key;
    logic [4:0] port;
    bit         sa;
    bit         clear;
  } request_t;

  request_t direct0[$];                         // requests queued by a test, one a cycle
  request_t direct1[$];
  request_t expect0[$];                         // accepted requests waiting for their result
  request_t expect1[$];
  request_t driven0 = '{0, '0, '0, 0, 0};
  request_t driven1 = '{0, '0, '0, 0, 0};
  bit driven_valid0 = 0;
  bit driven_valid1 = 0;

  // random traffic of each pipe
  int rate[2] = '{0, 0};                        // requests per 1000 cycles
  int sa_share = 500;                           // source lookups per 1000 requests
  int new_key_share = 0;                        // source lookups of new keys per 1000
  int other_port_share = 0;                     // source lookups from a port that is not the key's
  int unknown_da_share = 0;                     // destination lookups of unknown keys per 1000
  bit alternate = 0;                            // frames: a destination then a source lookup
  bit next_is_sa[2] = '{0, 0};
  key_t pool_key[$];                            // keys of the traffic with their home ports
  logic [4:0] pool_port[$];
  bit pool_locked[int];                         // pool index of keys with a command in flight
  bit port_locked[32] = '{default: 0};
  int port_low[2] = '{0, 12};                   // ports of each pipe's new sources
  int port_count[2] = '{12, 12};

  bit blocker[2] = '{0, 0};                     // destination lookups of unknown keys every cycle
  longint issued[2] = '{0, 0};
  longint returned[2] = '{0, 0};

  function automatic int pick_pool();
    int index;
    for (int attempt = 0; attempt < 8; attempt++) begin
      index = random_below(pool_key.size());
      if (!pool_locked.exists(index) && !port_locked[pool_port[index]])
        return index;
    end
    return -1;
  endfunction

  function automatic bit make_random(int pipe, output request_t r);
    int index;
    bit sa;
    r.cycle = 0;
    r.clear = 0;
    // Pipe 1 with a request every cycle leaves the engine no write slot.
    if (blocker[pipe]) begin
      r.key = random_key();
      r.port = 5'(random_below(24));
      r.sa = 0;
      return 1;
    end
    if (rate[pipe] == 0 || !chance(rate[pipe]))
      return 0;
    sa = alternate ? next_is_sa[pipe] : chance(sa_share);
    next_is_sa[pipe] = !next_is_sa[pipe];
    r.sa = sa;
    if (sa && (pool_key.size() == 0 || chance(new_key_share))) begin
      r.key = random_key();
      r.port = 5'(port_low[pipe] + random_below(port_count[pipe]));
      if (port_locked[r.port])
        return 0;
      pool_key.push_back(r.key);
      pool_port.push_back(r.port);
      return 1;
    end
    if (!sa && (pool_key.size() == 0 || chance(unknown_da_share))) begin
      r.key = random_key();
      r.port = 5'(port_low[pipe] + random_below(port_count[pipe]));
      return 1;
    end
    index = pick_pool();
    if (index < 0)
      return 0;
    r.key = pool_key[index];
    r.port = pool_port[index];
    if (!sa) begin
      r.port = 5'(random_below(24));
    end else if (chance(other_port_share)) begin
      r.port = 5'(random_below(24));
      if (port_locked[r.port])
        return 0;
      pool_port[index] = r.port;
    end
    return 1;
  endfunction

  always @(negedge clk_core) begin
    request_t r;
    bit valid;

    // pipe 0
    valid = 0;
    if (direct0.size() != 0) begin
      r = direct0.pop_front();
      valid = r.port != 5'h1f || r.key != '1;
    end else begin
      valid = make_random(0, r);
    end
    driven0 = r;
    driven_valid0 = valid;
    p0_req_valid <= valid;
    p0_req_vid <= valid ? r.key[59:48] : 12'(random64());
    p0_req_mac <= valid ? r.key[47:0] : 48'(random64());
    p0_req_port <= valid ? r.port : 5'(random64());
    p0_req_sa <= valid ? r.sa : 1'(random64());

    // pipe 1
    valid = 0;
    if (direct1.size() != 0) begin
      r = direct1.pop_front();
      valid = r.port != 5'h1f || r.key != '1;
    end else begin
      valid = make_random(1, r);
    end
    driven1 = r;
    driven_valid1 = valid;
    p1_req_valid <= valid;
    p1_req_vid <= valid ? r.key[59:48] : 12'(random64());
    p1_req_mac <= valid ? r.key[47:0] : 48'(random64());
    p1_req_port <= valid ? r.port : 5'(random64());
    p1_req_sa <= valid ? r.sa : 1'(random64());
  end

  // an idle slot in a directed sequence
  function automatic request_t idle_slot();
    request_t r;
    r.cycle = 0;
    r.key = '1;
    r.port = 5'h1f;
    r.sa = 0;
    r.clear = 0;
    return r;
  endfunction

  function automatic request_t lookup(key_t key, int port, bit sa);
    request_t r;
    r.cycle = 0;
    r.key = key;
    r.port = 5'(port);
    r.sa = sa;
    r.clear = 0;
    return r;
  endfunction

  // RESULTS
  bit check_results = 1;                        // off only before the first reset from a random start
  longint window_start = 0;                     // result count window for the lookup rate
  longint window_end = 0;
  longint window_results = 0;
  longint window_first = 0;
  longint window_last = 0;
  int min_latency = 1000;
  int max_latency = 0;
  longint init_results = 0;
  longint learn_results = 0;
  longint queue_full_results = 0;
  longint limit_results = 0;
  longint move_results = 0;
  longint trap_results = 0;
  longint hit_results = 0;

  // results kept for the replays of model traces
  typedef struct {
    int          pipe;
    longint      cycle;
    key_t        key;
    bit          sa;
    logic [23:0] word;
  } seen_t;
  seen_t seen[$];
  bit keep_seen = 0;

  function automatic void take_result(int pipe, bit valid, logic [23:0] word, longint at_edge);
    request_t r;
    string e;
    result_t res;
    bit have;
    if (!check_results || !core_reset_acted)
      return;
    have = pipe == 0 ? expect0.size() != 0 : expect1.size() != 0;
    if (have)
      r = pipe == 0 ? expect0[0] : expect1[0];
    if (!valid) begin
      if (have && r.cycle + LATENCY <= at_edge) begin
        error($sformatf("pipe %0d: no result for the request of edge %0d (%s port %0d sa %0d)", pipe,
                        r.cycle, key_text(r.key), r.port, r.sa));
        if (pipe == 0)
          void'(expect0.pop_front());
        else
          void'(expect1.pop_front());
      end
      return;
    end
    if (!have) begin
      error($sformatf("pipe %0d: result %s with no request", pipe, result_text(word)));
      return;
    end
    if (pipe == 0)
      void'(expect0.pop_front());
    else
      void'(expect1.pop_front());
    if (at_edge - r.cycle != LATENCY)
      error($sformatf("pipe %0d: result of the request of edge %0d after %0d cycles, expected %0d", pipe,
                      r.cycle, at_edge - r.cycle, LATENCY));
    if (at_edge - r.cycle < min_latency)
      min_latency = int'(at_edge - r.cycle);
    if (at_edge - r.cycle > max_latency)
      max_latency = int'(at_edge - r.cycle);
    returned[pipe]++;
    if (at_edge >= window_start && at_edge < window_end) begin
      window_results++;
      if (window_first == 0)
        window_first = at_edge;
      window_last = at_edge;
    end
    res = word;
    if (keep_seen)
      seen.push_back('{pipe, r.cycle, r.key, r.sa, word});
    if (res.reason == REASON_INIT)
      init_results++;
    if (res.action == ACTION_LEARN)
      learn_results++;
    if (res.reason == REASON_QUEUE_FULL)
      queue_full_results++;
    if (res.reason == REASON_LIMIT)
      limit_results++;
    if (res.reason == REASON_MOVE)
      move_results++;
    if (res.action == ACTION_TRAP)
      trap_results++;
    if (res.hit)
      hit_results++;
    if (trace_mac != 0 && r.key[47:0] == trace_mac)
      $display("%0.1f ns trace: pipe %0d edge %0d port %0d sa %0d result %s", $realtime, pipe, r.cycle, r.port,
               r.sa, result_text(word));
    e = model.check_lookup(pipe, r.cycle, r.key, r.port, r.sa, r.clear, word);
    if (e != "")
    begin
      string kind;
      kind = r.sa ? "source" : "destination";
      if (r.clear)
        kind = {kind, " in the clear"};
      error($sformatf("pipe %0d request of edge %0d (%s port %0d %s): got %s: %s", pipe, r.cycle,
                      key_text(r.key), r.port, kind, result_text(word), e));
    end
  endfunction

  always @(posedge clk_core) begin
    longint at_edge;
    longint since;
    request_t r;
    at_edge = core_edge + 1;
    since = rst_core_n ? core_release_count + 1 : 0;

    // results sampled at this edge
    if (!rst_core_n && (p0_res_valid || p1_res_valid) && check_results && core_reset_acted)
      error("result valid while rst_core_n is low");
    if (rst_core_n) begin
      take_result(0, p0_res_valid, p0_res_data, at_edge);
      take_result(1, p1_res_valid, p1_res_data, at_edge);
    end

    // requests sampled at this edge, once a core reset has set the design to a known state
    if (since >= CORE_FIRST_ACCEPT_EDGE && check_results && core_reset_acted) begin
      if (driven_valid0 && p0_req_valid) begin
        r = driven0;
        r.cycle = at_edge;
        r.clear = since < CORE_NORMAL_EDGE;
        expect0.push_back(r);
        issued[0]++;
      end
      if (driven_valid1 && p1_req_valid) begin
        r = driven1;
        r.cycle = at_edge;
        r.clear = since < CORE_NORMAL_EDGE;
        expect1.push_back(r);
        issued[1]++;
      end
    end
  end

  // Results in flight are lost at once when the core reset asserts.
  always @(negedge rst_core_n) begin
    expect0.delete();
    expect1.delete();
    model.reset();
    core_resets++;
    core_reset_assert_edge = core_edge;
  end

  // CONFIGURATION STREAMS
  typedef logic [7:0] bytes_t[$];
  bytes_t responses[$];
  int reset_events = 0;
  int trap_events = 0;
  int messages = 0;
  bytes_t partial;
  int tx_ready_mode = 0;                        // 0 always ready, 1 random, 2 held low
  int mgmt_resets = 0;
  bit check_tx = 1;

  always @(negedge clk_mgmt) begin
    case (tx_ready_mode)
      0: cfg_tx_ready <= 1'b1;
      1: cfg_tx_ready <= chance(600);
      default: cfg_tx_ready <= 1'b0;
    endcase
  end

  function automatic void take_message(bytes_t message);
    string e;
    messages++;
    if (message[0] >= 8'h40 && message[0] <= 8'h57) begin
      trap_events++;
      e = model.check_trap_event(message);
      if (e != "" && check_tx && mgmt_reset_acted)
        error($sformatf("cfg_tx: %s", e));
      return;
    end
    if (!check_tx || !mgmt_reset_acted)
      return;
    if (0) begin
    end else if (message[0] == 8'h7f) begin
      reset_events++;
      if (message.size() != 2 || message[1] != 8'h00)
        error($sformatf("cfg_tx: reset event of %0d bytes", message.size()));
    end else if (message[0] >= 8'h81 || message[0] == 8'h80) begin
      responses.push_back(message);
    end else begin
      error($sformatf("cfg_tx: message starting with %02h", message[0]));
    end
  endfunction

  bit trace_cfg = 0;
  logic [47:0] trace_mac = 0;
  initial begin
    trace_cfg = $test$plusargs("trace_cfg");
    void'($value$plusargs("trace_mac=%h", trace_mac));
  end

  always @(posedge clk_mgmt)
    if (trace_cfg && cfg_rx_valid && cfg_rx_ready)
      $display("%0.1f ns rx %02h%s", $realtime, cfg_rx_data, cfg_rx_last ? " last" : "");

  always @(posedge clk_mgmt)
    if (trace_cfg && cfg_tx_valid && cfg_tx_ready)
      $display("%0.1f ns tx %02h%s", $realtime, cfg_tx_data, cfg_tx_last ? " last" : "");

  always @(posedge clk_mgmt) begin
    if (!rst_mgmt_n) begin
      if (cfg_tx_valid && check_tx && mgmt_reset_acted)
        error("cfg_tx_valid while rst_mgmt_n is low");
      if (cfg_rx_ready && check_tx && mgmt_reset_acted)
        error("cfg_rx_ready while rst_mgmt_n is low");
      partial.delete();
    end else if (cfg_tx_valid && cfg_tx_ready) begin
      partial.push_back(cfg_tx_data);
      if (partial.size() > 13 && check_tx && mgmt_reset_acted)
        error("cfg_tx: message longer than 13 bytes");
      if (cfg_tx_last) begin
        take_message(partial);
        partial.delete();
      end
    end
  end

  always @(negedge rst_mgmt_n) begin
    mgmt_resets++;
    model.traps_lost();
    partial.delete();
    responses.delete();
  end

  // cfg_rx_ready stays low while the core is in reset or clearing
  int core_low_mgmt_edges = 0;
  always @(posedge clk_mgmt) begin
    if (!rst_core_n || (core_reset_acted && core_release_count > 0 && core_release_count < CORE_NORMAL_EDGE - 1))
      core_low_mgmt_edges <= core_low_mgmt_edges + 1;
    else
      core_low_mgmt_edges <= 0;
    if (core_low_mgmt_edges >= CORE_RESET_READY_EDGES && cfg_rx_ready && check_tx && mgmt_reset_acted && rst_mgmt_n)
      error($sformatf("cfg_rx_ready high at clk_mgmt edge %0d after rst_core_n fell (%0d clk_core edges after its release)",
                      core_low_mgmt_edges + 1, core_release_count));
  end

  // cfg_rx_ready between commands
  // Low from the edge after a command's last byte until the edge that first samples its response's first
  // byte, high at that edge and from then on until the next last byte. A reset of either side ends both
  // checks, since an aborted response follows the clear.
  bit command_open = 0;                         // last byte taken, response not yet presented
  bit ready_held = 0;                           // response presented, no reset since
  bit tx_open = 0;                              // cfg_tx shows a message that has not ended
  always @(posedge clk_mgmt) begin
    bit starts;
    bit checking;
    starts = cfg_tx_valid && !tx_open;
    checking = check_tx && mgmt_reset_acted && core_reset_acted && rst_mgmt_n && rst_core_n;
    if (checking && command_open) begin
      if (starts && cfg_tx_data[7] && !cfg_rx_ready)
        error($sformatf("cfg_rx_ready low at the edge that first samples response %02h", cfg_tx_data));
      if (!(starts && cfg_tx_data[7]) && cfg_rx_ready)
        error("cfg_rx_ready high before the response of the last command");
    end
    if (checking && ready_held && !cfg_rx_ready)
      error("cfg_rx_ready low between a response and the next command's last byte");

    if (!rst_mgmt_n) begin
      tx_open <= 0;
    end else if (cfg_tx_valid) begin
      tx_open <= !(cfg_tx_ready && cfg_tx_last);
    end
    if (!checking) begin
      command_open <= 0;
      ready_held <= 0;
    end else if (cfg_rx_valid && cfg_rx_ready && cfg_rx_last) begin
      command_open <= core_release_count >= CORE_NORMAL_EDGE;
      ready_held <= 0;
    end else if (command_open && starts && cfg_tx_data[7]) begin
      command_open <= 0;
      ready_held <= 1;
    end
  end

  // one byte on cfg_rx; returns 0 when a management reset cut the transfer
  task automatic send_byte(logic [7:0] value, bit last, output bit ok, input int generation = -1);
    if (generation < 0)
      generation = mgmt_resets;
    if (mgmt_resets != generation) begin
      ok = 0;
      return;
    end
    @(negedge clk_mgmt);
    cfg_rx_valid <= 1'b1;
    cfg_rx_data <= value;
    cfg_rx_last <= last;
    forever begin
      @(posedge clk_mgmt);
      if (mgmt_resets != generation) begin
        ok = 0;
        break;
      end
      if (cfg_rx_ready) begin
        ok = 1;
        break;
      end
    end
    @(negedge clk_mgmt);
    cfg_rx_valid <= 1'b0;
    cfg_rx_last <= 1'b0;
  endtask

  int next_tag = 1;
  longint last_byte_edge = 0;                   // mgmt edge that took a command's last byte

  task automatic send_packet(bytes_t packet, output bit ok, input int generation = -1);
    ok = 1;
    if (generation < 0)
      generation = mgmt_resets;
    foreach (packet[i]) begin
      send_byte(packet[i], i == packet.size() - 1, ok, generation);
      if (!ok)
        return;
    end
    last_byte_edge = mgmt_edge;
  endtask

  // a packet with a byte in every cycle that cfg_rx_ready allows
  task automatic send_burst(bytes_t packet, output bit ok, input int generation);
    ok = 1;
    @(negedge clk_mgmt);
    foreach (packet[i]) begin
      cfg_rx_valid <= 1'b1;
      cfg_rx_data <= packet[i];
      cfg_rx_last <= i == packet.size() - 1;
      do begin
        @(posedge clk_mgmt);
        ok = mgmt_resets == generation;
      end while (ok && !cfg_rx_ready);
      @(negedge clk_mgmt);
      if (!ok)
        break;
    end
    cfg_rx_valid <= 1'b0;
    cfg_rx_last <= 1'b0;
    last_byte_edge = mgmt_edge;
  endtask

  // sends a command and waits for the response with its tag
  task automatic transact(bytes_t packet, output bytes_t response, output bit got, input int timeout = 20000,
                          input bit burst = 0);
    bit ok;
    int generation;
    logic [7:0] tag;
    tag = 8'(next_tag);
    next_tag++;
    if (packet.size() > 1)
      packet[1] = tag;
    generation = mgmt_resets;
    got = 0;
    if (burst)
      send_burst(packet, ok, generation);
    else
      send_packet(packet, ok, generation);
    if (!ok)
      return;
    for (int wait_cycles = 0; wait_cycles < timeout; wait_cycles++) begin
      @(posedge clk_mgmt);
      #0.1;
      if (mgmt_resets != generation)
        return;
      while (responses.size() != 0) begin
        response = responses.pop_front();
        if (trace_mac != 0 && packet.size() >= 10 && {packet[4], packet[5], packet[6], packet[7], packet[8], packet[9]} == trace_mac)
          $display("%0.1f ns trace: command %02h status %02h, %0d bytes, last %02h", $realtime, packet[0], response[2], response.size(), response[response.size() - 1]);
        if (response.size() >= 2 && response[1] == tag) begin
          got = 1;
          if (response[0] != (8'h80 | packet[0]))
            error($sformatf("response opcode %02h to command %02h", response[0], packet[0]));
          return;
        end
        error($sformatf("response %02h tag %02h while waiting for tag %02h", response[0], response[1], tag));
      end
    end
    error($sformatf("no response to command %02h tag %02h", packet[0], tag));
  endtask

  // COMMAND PACKETS
  function automatic bytes_t key_bytes(key_t key);
    bytes_t b;
    logic [7:0] high;
    high = {4'h0, key[59:56]};
    b = {high, key[55:48], key[47:40], key[39:32], key[31:24], key[23:16], key[15:8], key[7:0]};
    return b;
  endfunction

  function automatic bytes_t packet_add(key_t key, int port, bit secure);
    logic [7:0] flags;
    flags = {7'd0, secure};
    return {OP_ADD, 8'h00, key_bytes(key), 8'(port), flags};
  endfunction

  function automatic bytes_t packet_key(logic [7:0] opcode, key_t key);
    return {opcode, 8'h00, key_bytes(key)};
  endfunction

  function automatic bytes_t packet_location(int bank, int row);
    return {OP_READ_LOC, 8'h00, 8'(bank), 8'(row >> 8), 8'(row)};
  endfunction

  function automatic bytes_t packet_raw(int bank, int row, logic [63:0] entry);
    return {OP_WRITE_RAW, 8'h00, 8'(bank), 8'(row >> 8), 8'(row), entry[63:56], entry[55:48], entry[47:40],
            entry[39:32], entry[31:24], entry[23:16], entry[15:8], entry[7:0]};
  endfunction

  function automatic bytes_t packet_port(int port, bit authorized, int limit);
    logic [7:0] flags;
    flags = {7'd0, authorized};
    return {OP_SET_PORT, 8'h00, 8'(port), flags, 8'(limit >> 8), 8'(limit)};
  endfunction

  // CHECKED COMMANDS
  // Each checks its response against the model and applies its effect there.
  function automatic bit status_only(bytes_t response, string name);
    if (response.size() != 3) begin
      error($sformatf("%s: response of %0d bytes, status %02h", name, response.size(), response[2]));
      return 0;
    end
    return 1;
  endfunction

  task automatic host_add(key_t key, int port, bit secure, output logic [7:0] status);
    bytes_t response;
    bit got;
    string e;
    key_state_t s;
    s = model.get(key, core_edge);
    s.adding = 1;
    model.put(key, s);
    transact(packet_add(key, port, secure), response, got);
    status = 8'hff;
    if (!got)
      return;
    status = response[2];
    if (!status_only(response, "add"))
      return;
    e = model.check_add(key, 5'(port), secure, status, core_edge);
    if (e != "")
      error($sformatf("add %s port %0d: %s", key_text(key), port, e));
  endtask

  task automatic host_delete(key_t key, output logic [7:0] status);
    bytes_t response;
    bit got;
    string e;
    key_state_t s;
    s = model.get(key, core_edge);
    s.deleting = 1;
    model.put(key, s);
    transact(packet_key(OP_DELETE, key), response, got);
    status = 8'hff;
    if (!got)
      return;
    status = response[2];
    if (!status_only(response, "delete"))
      return;
    e = model.check_delete(key, status, core_edge);
    if (e != "")
      error($sformatf("delete %s: %s", key_text(key), e));
  endtask

  task automatic host_read_key(key_t key, bit quiet, output bytes_t response);
    bit got;
    string e;
    transact(packet_key(OP_READ_KEY, key), response, got);
    if (!got)
      return;
    e = model.check_read_key(key, response, core_edge, quiet);
    if (e != "")
      error($sformatf("read by key %s: %s", key_text(key), e));
  endtask

  task automatic host_read_location(int bank, int row, output logic [63:0] entry, input bit check = 1);
    bytes_t response;
    bit got;
    string e;
    entry = '0;
    transact(packet_location(bank, row), response, got);
    if (!got)
      return;
    if (response[2] != STATUS_OK || response.size() != 11) begin
      error($sformatf("read location %0d/%0d: status %02h, %0d bytes", bank, row, response[2], response.size()));
      return;
    end
    for (int i = 0; i < 8; i++)
      entry = {entry[55:0], response[3 + i]};
    if (!check)
      return;
    e = model.check_read_location(bank, row, entry, core_edge);
    if (e != "")
      error($sformatf("read location: %s", e));
  endtask

  task automatic host_raw_write(int bank, int row, logic [63:0] entry);
    bytes_t response;
    bit got;
    transact(packet_raw(bank, row, entry), response, got);
    if (!got)
      return;
    if (status_only(response, "raw write") && response[2] != STATUS_OK) begin
      error($sformatf("raw write status %02h", response[2]));
      return;
    end
    model.raw_at[bank * ROWS + row] = entry;
  endtask

  // pending learns of a port that a recheck at commit may now refuse
  function automatic void mark_silent_drops(int port);
    key_queue_t list;
    list = model.key_list();
    foreach (list[i])
      if (model.keys[list[i]].pending && model.keys[list[i]].pending_port == port)
        model.keys[list[i]].silent_drop = 1;
  endfunction

  task automatic host_set_port(int port, bit authorized, int limit);
    bytes_t response;
    bit got;
    port_locked[port] = 1;
    transact(packet_port(port, authorized, limit), response, got);
    port_locked[port] = 0;
    if (!got)
      return;
    if (status_only(response, "set port") && response[2] != STATUS_OK) begin
      error($sformatf("set port %0d status %02h", port, response[2]));
      return;
    end
    if (!authorized || limit < model.limit[port])
      mark_silent_drops(port);
    model.authorized[port] = authorized;
    model.limit[port] = limit;
  endtask

  task automatic host_set_aging(int tick);
    bytes_t response;
    bit got;
    longint sent;
    sent = core_edge;
    transact({OP_SET_AGING, 8'h00, 8'(tick >> 16), 8'(tick >> 8), 8'(tick)}, response, got);
    if (!got)
      return;
    if (status_only(response, "set aging") && response[2] != STATUS_OK) begin
      error($sformatf("set aging status %02h", response[2]));
      return;
    end
    model.set_age_tick(tick, core_edge, sent);
  endtask

  task automatic host_read_port(int port, bit quiet, output int count);
    bytes_t response;
    bit got;
    string e;
    fdb_model::range_t sent;
    count = -1;
    sent = model.count_range(port, core_edge);
    transact({OP_READ_PORT, 8'h00, 8'(port)}, response, got);
    if (!got)
      return;
    if (response[2] != STATUS_OK) begin
      error($sformatf("read port %0d status %02h", port, response[2]));
      return;
    end
    e = model.check_read_port(port, response, core_edge, quiet, sent);
    if (e != "")
      error($sformatf("read port: %s", e));
    if (response.size() == 8)
      count = {response[6], response[7]};
  endtask

  task automatic host_read_counters(bit quiet, output int counters[4]);
    bytes_t response;
    bit got;
    string e;
    counters = '{-1, -1, -1, -1};
    transact({OP_READ_COUNTERS, 8'h00}, response, got);
    if (!got)
      return;
    if (response[2] != STATUS_OK) begin
      error($sformatf("read counters status %02h", response[2]));
      return;
    end
    if (quiet)
      model.traps_settled();
    e = model.check_counters(response, quiet);
    if (e != "")
      error($sformatf("read counters: %s", e));
    if (response.size() == 11)
      for (int i = 0; i < 4; i++)
        counters[i] = {response[3 + 2 * i], response[4 + 2 * i]};
  endtask

  task automatic host_bad_command(bytes_t packet, string name);
    bytes_t response;
    bit got;
    transact(packet, response, got);
    if (!got)
      return;
    if (response.size() != 3 || response[2] != STATUS_BAD_COMMAND)
      error($sformatf("%s: expected status bad command, got %02h in %0d bytes", name, response[2],
                      response.size()));
  endtask

  // QUIET POINTS
  task automatic idle_pipes();
    rate = '{0, 0};
    direct0.delete();
    direct1.delete();
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_mgmt(int cycles);
    repeat (cycles) @(negedge clk_mgmt);
  endtask

  // waits for the pipes to drain and the engine to finish its queued work
  task automatic settle_pipes(int cycles = 96);
    rate = '{0, 0};
    wait (direct0.size() == 0 && direct1.size() == 0);
    wait_core(cycles);
    if (expect0.size() != 0 || expect1.size() != 0)
      error("results still outstanding at a quiet point");
  endtask

  // checks the table against the model through read by key, read location, read port and the counters
  task automatic check_table(int location_reads = 16, bit all_ports = 1);
    bytes_t response;
    logic [63:0] entry;
    int count;
    int counters[4];
    key_t checked[$];
    key_queue_t list;
    settle_pipes();
    list = model.key_list();
    foreach (list[i]) begin
      key_state_t s;
      s = model.get(list[i], core_edge);
      if (s.presence != ABSENT || s.pending)
        checked.push_back(list[i]);
    end
    foreach (checked[i])
      host_read_key(checked[i], 1, response);
    foreach (checked[i]) begin
      key_state_t s;
      if (location_reads == 0)
        break;
      s = model.get(checked[i], core_edge);
      if (s.presence == PRESENT && s.loc_known) begin
        host_read_location(s.bank, s.row, entry);
        location_reads--;
        // the key's other candidate rows must not hold it too
        for (int b = 0; b < NUM_BANKS; b++) begin
          if (b == s.bank || location_reads == 0)
            continue;
          host_read_location(b, row_of(checked[i], b), entry);
          location_reads--;
        end
      end
    end
    if (all_ports)
      for (int p = 0; p < 24; p++)
        host_read_port(p, 1, count);
    host_read_counters(1, counters);
  endtask

  // RESET DRIVERS
  task automatic core_reset(real length_ns = MIN_RESET_NS);
    rst_core_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic mgmt_reset(real length_ns = MIN_RESET_NS);
    rst_mgmt_n = 1'b0;
    #(length_ns);
    rst_mgmt_n = 1'b1;
  endtask

  task automatic both_resets(real length_ns = MIN_RESET_NS);
    rst_core_n = 1'b0;
    rst_mgmt_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
    rst_mgmt_n = 1'b1;
  endtask

  // waits until the clear after a core reset has ended and its event has arrived
  task automatic wait_clear_end(int events_before);
    wait (core_release_count >= CORE_NORMAL_EDGE);
    for (int i = 0; i < 400 && reset_events == events_before; i++)
      wait_mgmt(1);
    if (reset_events != events_before + 1)
      error($sformatf("%0d reset events after the clear, expected 1", reset_events - events_before));
  endtask

  task automatic authorize_all(int limit = 4095);
    for (int p = 0; p < 24; p++)
      host_set_port(p, 1, limit);
  endtask

  `include "fdb_tests.svh"

  // TEST SELECTION
  // Each test runs from an initial block of its own. With all of them in one block the simulator's
  // C++ held the whole test set in one function of 324,000 lines, which took 30 minutes to compile.
  bit test_selected;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    void'(random64());
    wait (clocks_on);
    $display("test %s seed %0d clk_core %0.2f ns clk_mgmt %0.2f ns", test_name, seed, core_period, mgmt_period);
    if (!(test_name inside {"workload", "mixed", "resets", "reset_sweep", "power_on", "directed", "fill", "ordering", "aging"})) begin
      error($sformatf("unknown test %s", test_name));
      finish_run();
    end
    test_selected = 1;
  end

  initial begin
    wait (test_selected);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (test_selected);
    if (test_name == "mixed") begin
      test_mixed();
      finish_run();
    end
  end

  initial begin
    wait (test_selected);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    wait (test_selected);
    if (test_name == "reset_sweep") begin
      test_reset_sweep();
      finish_run();
    end
  end

  initial begin
    wait (test_selected);
    if (test_name == "power_on") begin
      test_power_on();
      finish_run();
    end
  end

  initial begin
    wait (test_selected);
    if (test_name == "directed") begin
      test_directed();
      finish_run();
    end
  end

  initial begin
    wait (test_selected);
    if (test_name == "fill") begin
      test_fill();
      finish_run();
    end
  end

  initial begin
    wait (test_selected);
    if (test_name == "ordering") begin
      test_ordering();
      finish_run();
    end
  end

  initial begin
    wait (test_selected);
    if (test_name == "aging") begin
      test_aging();
      finish_run();
    end
  end

endmodule
