// COMMON STEPS

// age_tick of the aging cases, large enough for the scanner's own pace
localparam int AGING_TICK = 16;

// both resets from the start of the run, then the clear and its event
task automatic start_clean();
  int events;
  check_results = 0;
  check_tx = 0;
  // Assert after time 0, so that the simulator sees a falling edge whatever the start state.
  #1;
  rst_core_n = 1'b0;
  rst_mgmt_n = 1'b0;
  #1;
  check_results = 1;
  check_tx = 1;
  #(MIN_RESET_NS + 20.0);
  events = reset_events;
  rst_core_n = 1'b1;
  rst_mgmt_n = 1'b1;
  wait_clear_end(events);
endtask

// destination lookups of every tracked key on both pipes, with nothing else running
task automatic sweep_lookups();
  key_t swept[$];
  int pipe;
  // the queue may hold relocating learns, each several write slots long
  settle_pipes(256);
  swept = model.key_list();
  model.quiet = 1;
  pipe = 0;
  foreach (swept[i]) begin
    if (pipe == 0)
      direct0.push_back(lookup(swept[i], 0, 0));
    else
      direct1.push_back(lookup(swept[i], 0, 0));
    pipe = 1 - pipe;
  end
  wait (direct0.size() == 0 && direct1.size() == 0);
  wait_core(LATENCY + 4);
  model.quiet = 0;
endtask

task automatic port_counts(output int total);
  int count;
  total = 0;
  for (int p = 0; p < 24; p++) begin
    host_read_port(p, 1, count);
    total += count;
  end
endtask

task automatic wait_results(ref longint counter, input longint target, input int timeout);
  for (int i = 0; i < timeout && counter < target; i++)
    wait_core(1);
endtask

function automatic void print_figure(string name, real value);
  $display("FIGURE %s %0.2f", name, value);
endfunction

// a key whose candidate row in the given bank is the given row
function automatic key_t colliding_key(int bank, logic [8:0] row);
  return key_for_row(51'(random64()), bank, row);
endfunction

// WORKLOAD
// Line rate with new sources from an empty table to half full, both pipes at full rate, then the learn
// interval again with the table nearly full.
task automatic test_workload();
  longint start;
  longint cycles;
  longint learns_before;
  int total;
  int before_full;
  int after_full;
  int counters[4];
  int fails_before;
  real interval;
  real full_interval;
  real lookups;
  watchdog_edges = 80000;
  start_clean();
  authorize_all();

  // line rate, empty to half full
  alternate = 1;
  new_key_share = 1000;
  unknown_da_share = 300;
  start = core_edge;
  rate = '{457, 457};
  wait_results(learn_results, MAX_ENTRIES / 2, 20000);
  cycles = core_edge - start;
  idle_pipes();
  sweep_lookups();
  port_counts(total);
  host_read_counters(1, counters);
  interval = real'(cycles) / real'(total);
  $display("line rate: %0d entries learned in %0d cycles, %0d relocation fails, %0d queue full", total, cycles,
           counters[3], counters[0]);
  print_figure("learn_interval_cycles", interval);
  if (interval > 4.0)
    error($sformatf("learn interval %0.2f cycles at line rate, the specification asks for 4 or less", interval));

  // both pipes at full rate
  new_key_share = 100;
  unknown_da_share = 100;
  window_start = core_edge + 1 + LATENCY;
  window_end = 64'h7fff_ffff_ffff;
  window_results = 0;
  window_first = 0;
  rate = '{1000, 1000};
  wait_core(3000);
  idle_pipes();
  wait_core(LATENCY + 2);
  // results from the first to the last cycle of the full-rate phase
  lookups = real'(window_results) / real'(window_last - window_first + 1);
  print_figure("lookups_per_cycle", lookups);
  if (lookups < 2.0)
    error($sformatf("%0.3f lookups per cycle at full rate, expected 2", lookups));
  $display("FIGURE latency_cycles %0d", max_latency);
  if (min_latency != LATENCY || max_latency != LATENCY)
    error($sformatf("latency from %0d to %0d cycles", min_latency, max_latency));

  // line rate up to 80 percent
  new_key_share = 1000;
  unknown_da_share = 300;
  sweep_lookups();
  port_counts(total);
  learns_before = learn_results;
  rate = '{457, 457};
  wait_results(learn_results, learns_before + (MAX_ENTRIES * 8 / 10 - total) * 11 / 10, 20000);
  idle_pipes();
  sweep_lookups();
  port_counts(before_full);
  host_read_counters(1, counters);
  fails_before = counters[3];

  // measured window at high fill, where learns relocate
  start = core_edge;
  rate = '{457, 457};
  wait_core(500);
  idle_pipes();
  cycles = core_edge - start;
  sweep_lookups();
  port_counts(after_full);
  host_read_counters(1, counters);
  $display("high fill: %0d to %0d entries (%0.1f to %0.1f percent) in %0d cycles, %0d relocation fails",
           before_full, after_full, 100.0 * before_full / MAX_ENTRIES, 100.0 * after_full / MAX_ENTRIES, cycles,
           counters[3] - fails_before);
  if (after_full > before_full) begin
    full_interval = real'(cycles) / real'(after_full - before_full);
    $display("high fill: %0.2f cycles per learn attempt that left the queue",
             real'(cycles) / real'(after_full - before_full + counters[3] - fails_before));
  end else begin
    full_interval = real'(cycles);
  end
  print_figure("learn_interval_full_cycles", full_interval);
  if (full_interval > 4.0)
    error($sformatf("learn interval %0.2f cycles with the table nearly full, the specification asks for 4 or less",
                    full_interval));

  // a sample of the table read back by key
  for (int i = 0; i < 16; i++) begin
    bytes_t response;
    host_read_key(pool_key[random_below(pool_key.size())], 1, response);
  end
endtask

// MIXED TRAFFIC
// Random lookups, learns, moves, aging and commands, checked against the model, with the table read back
// at quiet points.
bit commands_stop = 0;

task automatic host_random_commands();
  logic [7:0] status;
  bytes_t response;
  logic [63:0] entry;
  int count;
  int counters[4];
  int index;
  int choice;
  key_t key;
  while (!commands_stop) begin
    wait_mgmt(4 + random_below(40));
    if (commands_stop)
      break;
    choice = random_below(100);
    index = pick_pool();
    if (index < 0)
      continue;
    key = pool_key[index];
    if (choice < 15) begin
      pool_locked[index] = 1;
      host_add(key, random_below(24), chance(300), status);
      pool_locked.delete(index);
    end else if (choice < 30) begin
      pool_locked[index] = 1;
      host_delete(key, status);
      pool_locked.delete(index);
    end else if (choice < 45) begin
      pool_locked[index] = 1;
      host_read_key(key, 0, response);
      pool_locked.delete(index);
    end else if (choice < 55) begin
      host_read_location(random_below(NUM_BANKS), random_below(512), entry);
    end else if (choice < 70) begin
      host_read_port(random_below(24), 0, count);
    end else if (choice < 78) begin
      host_read_counters(0, counters);
    end else if (choice < 86) begin
      index = random_below(22);
      host_set_port(index, chance(900), chance(500) ? 4095 : 1 + random_below(6));
    end else if (choice < 90) begin
      host_bad_command({8'h0a + 8'(random_below(100)), 8'h00, 8'h00}, "unknown opcode");
    end else if (choice < 93) begin
      host_bad_command({OP_READ_PORT, 8'h00, 8'd24 + 8'(random_below(200))}, "port above 23");
    end else if (choice < 96) begin
      host_bad_command(packet_location(NUM_BANKS + random_below(3), random_below(512)), "bank out of range");
    end else begin
      host_bad_command({OP_READ_COUNTERS, 8'h00, 8'h00}, "wrong length");
    end
  end
endtask

task automatic test_mixed();
  logic [7:0] status;
  int rounds;
  rounds = 4;
  watchdog_edges = 150000;
  start_clean();
  for (int p = 0; p < 24; p++)
    host_set_port(p, p < 22, 4095);
  host_set_port(3, 1, 5);
  host_set_port(7, 1, 2);
  host_set_aging(4);

  // key pool with home ports
  for (int i = 0; i < 120; i++) begin
    pool_key.push_back(random_key());
    pool_port.push_back(5'(random_below(24)));
  end
  for (int i = 0; i < 6; i++)
    host_add(pool_key[i], pool_port[i], i % 2, status);

  for (int round = 0; round < rounds; round++) begin
    tx_ready_mode = round % 2;
    sa_share = 500 + random_below(300);
    new_key_share = 20;
    other_port_share = 60 + random_below(80);
    unknown_da_share = 50;
    alternate = 0;
    port_low = '{0, 0};
    port_count = '{24, 24};
    rate = '{300 + random_below(700), 300 + random_below(700)};
    commands_stop = 0;
    fork
      host_random_commands();
    join_none
    wait_core(2500 + random_below(1500));
    commands_stop = 1;
    idle_pipes();
    wait (pool_locked.size() == 0);
    wait_mgmt(60);
    tx_ready_mode = 0;
    check_table(12, 1);
    if (round == 1)
      host_set_aging(2);
    if (round == 2)
      host_set_aging(0);
    if (round != 0) begin
      bytes_t response;
      key_queue_t list;
      list = model.key_list();
      foreach (list[i]) begin
        key_state_t s;
        s = model.get(list[i], core_edge);
        if (s.presence != ABSENT)
          host_read_key(list[i], 1, response);
      end
    end
  end
endtask

// RESETS IN MID-TRAFFIC
// Core reset alone with a request every cycle on both pipes and a command in flight, then the first
// accepted request, the clear's results, the defaults and the reset event.
task automatic core_reset_mid_traffic(real offset_ns);
  bytes_t response;
  bit got;
  int events;
  int count;
  int counters[4];
  key_t prior[$];
  logic [7:0] status;
  int responses_seen;
  authorize_all();
  pool_key.delete();
  pool_port.delete();
  alternate = 0;
  sa_share = 500;
  new_key_share = 300;
  other_port_share = 0;
  unknown_da_share = 100;
  port_low = '{0, 12};
  port_count = '{12, 12};
  rate = '{600, 600};
  wait_core(1500);
  rate = '{1000, 1000};
  wait_core(50);
  foreach (pool_key[i])
    prior.push_back(pool_key[i]);

  // a command in flight when the reset asserts
  events = reset_events;
  responses_seen = 0;
  fork
    begin
      transact({OP_READ_COUNTERS, 8'h00}, response, got, 60000);
      if (got) begin
        responses_seen++;
        if (response[2] != STATUS_OK && response[2] != STATUS_ABORTED)
          error($sformatf("command across a core reset: status %02h", response[2]));
      end
    end
  join_none
  #(offset_ns);
  core_reset(MIN_RESET_NS + offset_ns / 3.0);

  // both pipes keep a request every cycle through the release and the clear
  wait (core_release_count >= CORE_NORMAL_EDGE + 200);
  idle_pipes();
  wait_clear_end(events);
  wait_mgmt(200);
  if (responses_seen != 1)
    error($sformatf("%0d responses to the command in flight at the core reset, expected 1", responses_seen));

  // defaults after the clear
  for (int p = 0; p < 24; p++)
    host_read_port(p, 1, count);
  host_read_counters(1, counters);

  // no key from before the reset is found
  pool_key.delete();
  pool_port.delete();
  foreach (prior[i])
    direct0.push_back(lookup(prior[i], 0, 0));
  foreach (prior[i])
    direct1.push_back(lookup(prior[i], 1, 0));
  settle_pipes(prior.size() + 32);
endtask

// edges 1 and 2 after the release are ignored, 3 is the first in the clear, the last edge of the clear
// and the first normal one
task automatic core_release_edges();
  int events;
  key_t known;
  known = random_key();
  authorize_all();
  direct0.push_back(lookup(known, 4, 1));
  settle_pipes();
  events = reset_events;
  @(negedge clk_core);
  rst_core_n = 1'b0;
  #(MIN_RESET_NS);
  @(negedge clk_core);
  #1;
  rst_core_n = 1'b1;
  // requests for edges 1 to 6, one a cycle on both pipes, the unauthorized source lookups being traps
  for (int i = 0; i < 6; i++) begin
    direct0.push_back(lookup(known, 4, i % 2));
    direct1.push_back(lookup(random_key(), 5, (i + 1) % 2));
  end
  wait (core_release_count >= CORE_NORMAL_EDGE - 8);
  @(negedge clk_core);
  for (int i = 0; i < 16; i++) begin
    direct0.push_back(lookup(known, 4, i % 2));
    direct1.push_back(lookup(random_key(), 5, (i + 1) % 2));
  end
  wait_clear_end(events);
  settle_pipes();
  if (init_results == 0)
    error("no init result after the core reset");
endtask

// A read port presented from the management release on must be taken at edge 4, and the rest of the
// command answered. The release is at a falling clk_mgmt edge plus 1 ns.
task automatic probe_mgmt_release(int port, output bytes_t response);
  bit ok;
  longint release_edge;
  longint taken_edge;
  release_edge = mgmt_edge;
  response = {};
  cfg_rx_valid <= 1'b1;
  cfg_rx_data <= OP_READ_PORT;
  cfg_rx_last <= 1'b0;
  do
    @(posedge clk_mgmt);
  while (!cfg_rx_ready && mgmt_edge < release_edge + 40);
  taken_edge = mgmt_edge + 1 - release_edge;
  if (taken_edge != MGMT_FIRST_READY_EDGE)
    error($sformatf("first command byte after the management reset taken at edge %0d, expected %0d",
                    taken_edge, MGMT_FIRST_READY_EDGE));
  if (cfg_tx_valid)
    error("cfg_tx_valid high prior any new message");
  @(negedge clk_mgmt);
  cfg_rx_valid <= 1'b0;
  send_byte(8'h5a, 0, ok);
  send_byte(8'(port), 1, ok);
  for (int i = 0; i < 400 && responses.size() == 0; i++)
    wait_mgmt(1);
  if (responses.size() == 0) begin
    error("no response to the first command after the management reset");
    return;
  end
  response = responses.pop_front();
  if (response.size() != 8 || response[1] != 8'h5a || response[2] != STATUS_OK)
    error($sformatf("first response after the management reset: %0d bytes, tag %02h", response.size(),
                    response[1]));
endtask

// management reset alone at minimum length, released at a falling clk_mgmt edge plus 1 ns
task automatic mgmt_reset_aligned();
  @(negedge clk_mgmt);
  #1;
  rst_mgmt_n = 1'b0;
  #(MIN_RESET_NS);
  rst_mgmt_n = 1'b1;
endtask

// management reset alone: traffic goes on, a response in flight is discarded, cfg_rx_ready is first
// high at edge 4 after the release, and no old command runs again
task automatic mgmt_reset_mid_traffic(real offset_ns);
  bytes_t response;
  bit got;
  int count;
  authorize_all();
  pool_key.delete();
  pool_port.delete();
  alternate = 0;
  sa_share = 500;
  new_key_share = 300;
  unknown_da_share = 100;
  port_low = '{0, 12};
  port_count = '{12, 12};
  rate = '{800, 800};
  wait_core(400);

  // a set port in flight, so its effect is either present or not
  fork
    transact(packet_port(21, 1, 77), response, got, 4000);
  join_none
  #(offset_ns);
  mgmt_reset_aligned();
  probe_mgmt_release(21, response);
  if (response.size() == 8) begin
    if ({response[4], response[5]} == 77)
      model.limit[21] = 77;
    else if ({response[4], response[5]} != 4095)
      error($sformatf("port 21 limit %0d after the management reset, expected 4095 or 77",
                      {response[4], response[5]}));
  end
  idle_pipes();
  settle_pipes();
  host_read_port(21, 1, count);
endtask

// a wrapped command FIFO and a management reset: a revoked authorization is not applied again; a wrapped
// response FIFO and a core reset: no old response is sent again
task automatic fifo_wrap_resets();
  int count;
  int counters[4];
  int events;
  int prior;
  host_set_port(5, 1, 4095);
  for (int i = 0; i < 9; i++)
    host_read_counters(0, counters);
  host_set_port(5, 0, 4095);
  wait_mgmt(20);
  mgmt_reset();
  wait_mgmt(10);
  host_read_port(5, 1, count);
  for (int i = 0; i < 9; i++)
    host_read_port(5, 1, count);
  direct0.push_back(lookup(random_key(), 5, 1));
  settle_pipes();

  for (int i = 0; i < 7; i++)
    host_read_counters(0, counters);
  wait_mgmt(20);
  events = reset_events;
  prior = messages;
  core_reset();
  wait_clear_end(events);
  wait_mgmt(100);
  if (messages != prior + 1)
    error($sformatf("%0d messages after a core reset with the response FIFO wrapped, expected the reset event only",
                    messages - prior));
  host_read_port(5, 1, count);
endtask

task automatic test_resets();
  int count;
  watchdog_edges = 60000;
  start_clean();
  // R11: defaults after both resets, reported once for all ports
  begin
    bytes_t response;
    bit got;
    int wrong;
    wrong = 0;
    for (int p = 0; p < 24; p++) begin
      transact({OP_READ_PORT, 8'h00, 8'(p)}, response, got);
      if (!got || response.size() != 8 || response[3] != 0 || {response[4], response[5]} != 4095 ||
          {response[6], response[7]} != 0)
        wrong++;
    end
    if (wrong != 0)
      error($sformatf("R11: %0d ports not at their defaults (unauthorized, limit 4095, count 0) after both resets, port 23 reads limit %0d",
                      wrong, {response[4], response[5]}));
  end
  core_reset_mid_traffic(37.3);
  core_release_edges();
  mgmt_reset_mid_traffic(13.1);
  mgmt_reset_mid_traffic(151.7);
  fifo_wrap_resets();
endtask

// RESET IN EVERY CYCLE OF A TRANSFER
// A set port and its response cross both ways; the reset asserts at every step of that transfer.
typedef enum {RESET_CORE, RESET_MGMT, RESET_BOTH} reset_kind_e;

task automatic sweep_one(reset_kind_e kind, real offset_ns, int limit);
  bytes_t response;
  bit got;
  bit ok;
  int events;
  int before_resp;
  int count;
  int responses_seen;
  bit ok_response;
  bit aborted;
  real start_ns;
  events = reset_events;
  responses_seen = 0;
  ok_response = 0;
  aborted = 0;
  @(negedge clk_mgmt);
  start_ns = $realtime;
  fork
    begin
      transact(packet_port(9, 1, limit), response, got, 3000);
      if (got) begin
        responses_seen++;
        if (response[2] == STATUS_OK && response.size() == 3)
          ok_response = 1;
        else if (response[2] == STATUS_ABORTED && response.size() == 3)
          aborted = 1;
        else
          error($sformatf("set port across a reset: status %02h, %0d bytes", response[2], response.size()));
      end
    end
  join_none
  #(offset_ns);
  case (kind)
    RESET_CORE: core_reset();
    RESET_MGMT: mgmt_reset();
    default:    both_resets();
  endcase
  if (kind != RESET_MGMT)
    wait_clear_end(events);
  wait_mgmt(120);

  // outcome: the core reset answers the command once, a management reset may drop the response
  if (kind == RESET_CORE && responses_seen != 1)
    error($sformatf("core reset %0.1f ns into a transfer: %0d responses, expected 1", offset_ns, responses_seen));
  if (kind == RESET_BOTH && aborted)
    error($sformatf("both resets %0.1f ns into a transfer: aborted response", offset_ns));
  if (kind == RESET_MGMT && aborted)
    error($sformatf("management reset %0.1f ns into a transfer: aborted response", offset_ns));
  if (responses_seen > 1)
    error($sformatf("reset %0.1f ns into a transfer: %0d responses", offset_ns, responses_seen));

  // the port holds the new setting or the old one, consistent with what the host saw
  transact({OP_READ_PORT, 8'h00, 8'd9}, response, got);
  if (got && response.size() == 8) begin
    count = {response[4], response[5]};
    if (count == limit) begin
      if (aborted)
        error($sformatf("reset %0.1f ns into a transfer: aborted command took effect", offset_ns));
      model.limit[9] = limit;
      model.authorized[9] = 1;
    end else if (count != model.limit[9] && count != 4095) begin
      error($sformatf("reset %0.1f ns into a transfer: port 9 limit %0d, expected %0d or %0d", offset_ns, count,
                      limit, model.limit[9]));
    end else if (ok_response && kind == RESET_MGMT) begin
      error($sformatf("management reset %0.1f ns into a transfer: ok response but no effect", offset_ns));
    end
  end else begin
    error($sformatf("reset %0.1f ns into a transfer: no read port response after it", offset_ns));
  end
  if (!got || response[2] != STATUS_OK)
    error("read port after the reset failed");
endtask

task automatic test_reset_sweep();
  bytes_t response;
  bit got;
  real start_ns;
  real length_ns;
  real step;
  int steps;
  watchdog_edges = 400000;
  start_clean();

  // length of one transfer without a reset
  @(negedge clk_mgmt);
  start_ns = $realtime;
  transact(packet_port(9, 1, 5), response, got);
  length_ns = $realtime - start_ns + 2 * mgmt_period;
  model.authorized[9] = 1;
  model.limit[9] = 5;
  $display("command and response take %0.1f ns", length_ns);

  // one step per clk_core cycle covers every cycle of both clocks
  step = core_period;
  steps = int'(length_ns / step) + 2;
  for (int i = 0; i < steps; i++)
    sweep_one(RESET_MGMT, i * step + 0.37, 100 + i);
  for (int i = 0; i < steps; i++)
    sweep_one(RESET_CORE, i * step + 0.61, 300 + i);
  for (int i = 0; i < steps; i += 2)
    sweep_one(RESET_BOTH, i * step + 0.83, 500 + i);

  // A core reset across every cycle of a trap event: once its first byte has left, the event is sent
  // whole. One still in the response FIFO may be lost with the FIFO.
  for (int i = 0; i < 24; i++) begin
    int events;
    int prior;
    bit started;
    events = reset_events;
    prior = trap_events;
    direct0.push_back(lookup(random_key(), 22, 1));
    wait_core(LATENCY + 2);
    #(i * mgmt_period * 0.5);
    started = partial.size() != 0;
    core_reset();
    wait_clear_end(events);
    if (started && trap_events != prior + 1)
      error($sformatf("trap event cut by a core reset %0.1f ns into it", i * mgmt_period * 0.5));
  end
endtask

// RESETS AT MINIMUM LENGTH FROM A RANDOM START
// The design starts from the simulator's random state with no reset prior.
task automatic check_after_power_on(bit table_known);
  int count;
  int counters[4];
  key_t key;
  logic [63:0] entry;
  key = random_key();
  host_set_port(3, 1, 4095);
  direct0.push_back(lookup(key, 3, 1));
  direct1.push_back(lookup(key, 3, 0));
  settle_pipes();
  direct1.push_back(lookup(key, 3, 0));
  settle_pipes();
  host_read_port(3, 1, count);
  if (table_known) begin
    host_read_counters(1, counters);
    for (int i = 0; i < 8; i++)
      host_read_location(random_below(NUM_BANKS), random_below(512), entry);
  end
endtask

task automatic test_power_on();
  string order;
  int events;
  bytes_t response;
  order = "both";
  void'($value$plusargs("order=%s", order));
  watchdog_edges = 20000;
  check_results = 0;
  check_tx = 0;
  // random requests and stream inputs prior any reset
  rate = '{700, 700};
  alternate = 0;
  new_key_share = 500;
  sa_share = 500;
  cfg_rx_valid = 1'b1;
  cfg_rx_data = 8'(random64());
  wait_core(5 + random_below(20));
  cfg_rx_valid = 1'b0;
  #(random_below(1000) / 100.0);
  events = reset_events;
  case (order)
    "core_first": begin
      // Core first: its clear is exact. The management side is not reset yet and may still pass on
      // anything, so the lookups stop prior the clear ends.
      rst_core_n = 1'b0;
      #1;
      check_results = 1;
      #(MIN_RESET_NS - 1.0);
      rst_core_n = 1'b1;
      wait (core_release_count >= CORE_NORMAL_EDGE - 20);
      idle_pipes();
      settle_pipes();
      wait (core_release_count >= CORE_NORMAL_EDGE + 40);
      @(negedge clk_mgmt);
      #1;
      rst_mgmt_n = 1'b0;
      #1;
      check_tx = 1;
      responses.delete();
      #(MIN_RESET_NS - 1.0);
      rst_mgmt_n = 1'b1;
      probe_mgmt_release(3, response);
      check_after_power_on(0);
    end
    "mgmt_first": begin
      // management first; the core side may send anything until its own reset
      rst_mgmt_n = 1'b0;
      #1;
      check_tx = 1;
      #(MIN_RESET_NS - 1.0);
      rst_mgmt_n = 1'b1;
      check_tx = 0;
      wait_mgmt(7);
      events = reset_events;
      rst_core_n = 1'b0;
      #1;
      check_results = 1;
      #(MIN_RESET_NS - 1.0);
      rst_core_n = 1'b1;
      wait_mgmt(30);
      responses.delete();
      check_tx = 1;
      wait (core_release_count >= CORE_NORMAL_EDGE + 40);
      idle_pipes();
      wait_clear_end(events);
      check_after_power_on(1);
    end
    default: begin
      rst_core_n = 1'b0;
      rst_mgmt_n = 1'b0;
      #1;
      check_results = 1;
      check_tx = 1;
      #(MIN_RESET_NS - 1.0);
      rst_core_n = 1'b1;
      rst_mgmt_n = 1'b1;
      wait (core_release_count >= CORE_NORMAL_EDGE + 40);
      idle_pipes();
      wait_clear_end(events);
      check_after_power_on(1);
    end
  endcase

  // then each reset alone at minimum length from the running state
  rate = '{500, 500};
  events = reset_events;
  core_reset();
  wait (core_release_count >= CORE_NORMAL_EDGE + 40);
  idle_pipes();
  wait_clear_end(events);
  check_after_power_on(1);
  rate = '{500, 500};
  mgmt_reset_aligned();
  probe_mgmt_release(3, response);
  idle_pipes();
  check_after_power_on(1);
endtask

// DIRECTED CASES OF THE DESIGN REVIEW
// R6, R7, R9, R15 and R16 are layout and timing items, covered by sign-off's timing, grid and
// placement checks and the floorplan script, not by this bench.

// R2 and R8: two new keys sharing a bank-0 row, learned on back-to-back cycles of both pipes, and one
// new key on both pipes in one cycle
task automatic directed_collisions();
  key_t first;
  key_t second;
  request_t slot;
  authorize_all();

  // the all-zero key and the largest unicast key are learned like any other
  direct0.push_back(lookup('0, 1, 1));
  direct1.push_back(lookup({12'hfff, 48'hfeff_ffff_ffff}, 13, 1));
  settle_pipes();
  direct0.push_back(lookup({12'hfff, 48'hfeff_ffff_ffff}, 2, 0));
  direct1.push_back(lookup('0, 14, 0));
  settle_pipes();

  for (int gap = 0; gap < 6; gap++) begin
    for (int pipes = 0; pipes < 4; pipes++) begin
      first = random_key();
      second = colliding_key(0, row_of(first, 0));
      for (int i = 0; i <= gap; i++) begin
        direct0.push_back(i == 0 && pipes[0] == 0 ? lookup(first, 1, 1) :
                          i == gap && pipes[1] == 0 ? lookup(second, 2, 1) : idle_slot());
        direct1.push_back(i == 0 && pipes[0] == 1 ? lookup(first, 13, 1) :
                          i == gap && pipes[1] == 1 ? lookup(second, 14, 1) : idle_slot());
      end
      if (gap == 0 && pipes[0] == pipes[1]) begin
        direct0.push_back(idle_slot());
        direct1.push_back(idle_slot());
        if (pipes[0] == 0)
          direct0.push_back(lookup(second, 2, 1));
        else
          direct1.push_back(lookup(second, 14, 1));
      end
      wait_core(10);
    end
  end
  // one new key on both pipes in one cycle: pipe 0 learns, pipe 1 sets nothing
  for (int i = 0; i < 8; i++) begin
    first = random_key();
    direct0.push_back(lookup(first, 3, 1));
    direct1.push_back(lookup(first, 15, 1));
    direct0.push_back(lookup(first, 3, 1));
    direct1.push_back(lookup(first, 3, 0));
  end
  check_table(24, 1);
endtask

// R2 in every bank: a learn reads its candidate rows in the cycles before another learn writes one of
// them. Static fillers hold the lower banks, so that both keys want the same row. Each row is also
// tried with its complement, so that every row bit is seen at 0 and at 1.
task automatic directed_history();
  key_t first;
  key_t second;
  bytes_t response;
  int rows[10];
  authorize_all();
  replay_rows.delete();
  for (int trial = 0; trial < NUM_BANKS * 20; trial++) begin
    int bank;
    int gap;
    int pipe;
    int row;
    bank = trial / 20;
    gap = 3 + trial % 5;
    pipe = (trial / 5) % 2;

    // a fresh table for each bank, since the fillers take many rows
    if (trial % 20 == 0 && bank > 0) begin
      check_table(0, 1);
      start_clean();
      authorize_all();
      replay_rows.delete();
    end

    // a row pair still free in this bank
    if (trial % 20 < 10)
      do
        rows[trial % 10] = random_below(ROWS);
      while (replay_rows.exists(bank * ROWS + rows[trial % 10]) ||
             replay_rows.exists(bank * ROWS + ROWS - 1 - rows[trial % 10]));
    row = (trial % 20 < 10) ? rows[trial % 10] : ROWS - 1 - rows[trial % 10];
    first = replay_key(bank, row);
    second = replay_key(bank, row);
    for (int b = 0; b < bank; b++) begin
      fill_static(b, row_of(first, b));
      fill_static(b, row_of(second, b));
    end

    // the second lookup reads before the first learn's write and enqueues after it
    direct0.push_back(lookup(first, 1, 1));
    direct1.push_back(idle_slot());
    for (int i = 1; i < gap; i++) begin
      direct0.push_back(idle_slot());
      direct1.push_back(idle_slot());
    end
    if (pipe == 0)
      direct0.push_back(lookup(second, 2, 1));
    else
      direct1.push_back(lookup(second, 14, 1));
    settle_pipes();

    // the first key stays where it was learned, and the second is stored once beside it
    host_read_key(first, 1, response);
    if (response.size() != 8 || response[3] != 8'(bank))
      error($sformatf("R2: bank %0d gap %0d pipe %0d: %s not kept in bank %0d after a learn of %s on its row",
                      bank, gap, pipe, key_text(first), bank, key_text(second)));
    host_read_key(second, 1, response);
    if (bank < NUM_BANKS - 1 && (response.size() != 8 || response[3] == 8'(bank)))
      error($sformatf("R2: bank %0d gap %0d pipe %0d: %s not learned beside %s", bank, gap, pipe,
                      key_text(second), key_text(first)));
  end
  check_table(0, 1);
endtask

// a packet too short for a tag, answered bad command with tag 0x00
task automatic host_short_packet(logic [7:0] opcode);
  bytes_t response;
  bit ok;
  send_packet({opcode}, ok);
  for (int i = 0; i < 400 && responses.size() == 0; i++)
    wait_mgmt(1);
  if (responses.size() == 0) begin
    error($sformatf("no response to the one-byte packet %02h", opcode));
    return;
  end
  response = responses.pop_front();
  if (response.size() != 3 || response[1] != 8'h00 || response[2] != STATUS_BAD_COMMAND)
    error($sformatf("one-byte packet %02h: response of %0d bytes, tag %02h, status %02h", opcode, response.size(),
                    response[1], response[2]));
endtask

// fields out of range, unknown opcodes and wrong lengths: bad command, and nothing changes
task automatic directed_bad_commands();
  key_t key;
  bytes_t response;
  bytes_t packet;
  bytes_t good[$];
  logic [63:0] entry;
  int count;
  int counters[4];
  int rows[5] = '{512, 513, 1023, 4096, 65535};
  logic [7:0] opcodes[7] = '{8'h00, 8'h0a, 8'h0f, 8'h41, 8'h7f, 8'h80, 8'hff};
  authorize_all();
  key = random_key();

  // ports above 23
  for (int port = 24; port < 32; port++) begin
    host_bad_command(packet_add(key, port, port % 2), "add on a port above 23");
    host_bad_command(packet_port(port, 1, 3), "set port above 23");
    host_bad_command({OP_READ_PORT, 8'h00, 8'(port)}, "read port above 23");
  end
  host_bad_command(packet_add(key, 255, 0), "add on port 255");
  host_bad_command(packet_port(255, 0, 0), "set port 255");
  host_read_key(key, 1, response);

  // banks and rows out of range
  for (int bank = NUM_BANKS; bank < 8; bank++) begin
    host_bad_command(packet_location(bank, 3), "read location in a bank out of range");
    host_bad_command(packet_raw(bank, 3, make_entry(key, 5'd2, 1, 1, 0, 3'd0)), "raw write in a bank out of range");
  end
  host_bad_command(packet_location(255, 0), "read location in bank 255");
  foreach (rows[i]) begin
    host_bad_command(packet_location(0, rows[i]), "read location of a row above 511");
    host_bad_command(packet_raw(NUM_BANKS - 1, rows[i], make_entry(key, 5'd2, 1, 1, 0, 3'd0)), "raw write of a row above 511");
  end

  // unknown opcodes
  foreach (opcodes[i])
    host_bad_command({opcodes[i], 8'h00, 8'h00}, "unknown opcode");

  // each command one byte short and one byte long, and packets longer than any command
  good.push_back(packet_add(key, 3, 0));
  good.push_back(packet_key(OP_DELETE, key));
  good.push_back(packet_key(OP_READ_KEY, key));
  good.push_back(packet_location(1, 7));
  good.push_back(packet_raw(1, 7, make_entry(key, 5'd2, 1, 1, 0, 3'd0)));
  good.push_back(packet_port(3, 1, 9));
  good.push_back({OP_SET_AGING, 8'h00, 8'h00, 8'h00, 8'h07});
  good.push_back({OP_READ_PORT, 8'h00, 8'd3});
  good.push_back({OP_READ_COUNTERS, 8'h00});
  foreach (good[i]) begin
    packet = good[i];
    if (packet.size() > 2) begin
      packet.pop_back();
      host_bad_command(packet, "command one byte short");
    end
    packet = good[i];
    packet.push_back(8'h00);
    host_bad_command(packet, "command one byte long");
    for (int extra = 0; extra < 6; extra++)
      packet.push_back(8'(random64()));
    host_bad_command(packet, "packet longer than any command");
  end
  host_short_packet(OP_READ_COUNTERS);
  host_short_packet(OP_ADD);

  // nothing changed: the key is absent, the settings and counters are as before
  host_read_key(key, 1, response);
  host_read_location(1, 7, entry);
  for (int port = 0; port < 24; port++)
    host_read_port(port, 1, count);
  host_read_counters(1, counters);

  // set aging takes all 24 bits of age_tick
  host_set_aging(6540000);
  host_set_aging(24'hffffff);
  host_set_aging(24'h180000);
  host_set_aging(0);
endtask

// Moves in bursts on rows of one bank, so that each move finds the writes of the moves before it in its
// bank. A move is dropped only when its own row is written meanwhile, so every move queued here commits.
task automatic directed_move_burst();
  key_t by_bank[NUM_BANKS][$];
  logic [4:0] home[NUM_BANKS][$];
  bit row_taken[int];
  key_t moved[$];
  logic [4:0] target[$];
  result_t r;
  authorize_all();

  // a table about 60 percent full
  alternate = 1;
  new_key_share = 1000;
  unknown_da_share = 0;
  port_low = '{0, 12};
  port_count = '{12, 12};
  rate = '{457, 457};
  wait_results(learn_results, learn_results + MAX_ENTRIES * 6 / 10, 20000);
  idle_pipes();
  settle_pipes(256);

  // banks of the learned keys, one key a row
  seen.delete();
  keep_seen = 1;
  foreach (pool_key[i])
    direct0.push_back(lookup(pool_key[i], 0, 0));
  settle_pipes();
  keep_seen = 0;
  foreach (seen[i]) begin
    r = seen[i].word;
    if (!r.hit || by_bank[r.bank].size() >= 24 || row_taken.exists(int'(r.row)))
      continue;
    row_taken[int'(r.row)] = 1;
    by_bank[r.bank].push_back(seen[i].key);
    home[r.bank].push_back(r.port);
  end

  // moves every cycle on pipe 0, then every other cycle on pipe 1
  seen.delete();
  keep_seen = 1;
  for (int b = 0; b < NUM_BANKS; b++) begin
    foreach (by_bank[b][i]) begin
      logic [4:0] port;
      port = 5'((home[b][i] + 1 + b) % 24);
      moved.push_back(by_bank[b][i]);
      target.push_back(port);
      if (i < 12) begin
        direct0.push_back(lookup(by_bank[b][i], port, 1));
        direct1.push_back(idle_slot());
      end else begin
        direct0.push_back(idle_slot());
        direct1.push_back(lookup(by_bank[b][i], port, 1));
        direct0.push_back(idle_slot());
        direct1.push_back(idle_slot());
      end
    end
    settle_pipes();
  end
  keep_seen = 0;

  // each queued move is on its new port
  foreach (moved[i]) begin
    bit queued;
    queued = 0;
    foreach (seen[j]) begin
      r = seen[j].word;
      if (seen[j].key == moved[i] && seen[j].sa && r.action == ACTION_LEARN && r.reason == REASON_MOVE)
        queued = 1;
    end
    if (queued)
      direct0.push_back(lookup(moved[i], 0, 0));
  end
  $display("move burst: %0d of %0d moves queued", direct0.size(), moved.size());
  seen.delete();
  keep_seen = 1;
  settle_pipes();
  keep_seen = 0;
  foreach (seen[j]) begin
    r = seen[j].word;
    foreach (moved[i])
      if (moved[i] == seen[j].key && (!r.hit || r.port != target[i]))
        error($sformatf("move burst: %s on port %0d, its move to port %0d was queued", key_text(moved[i]), r.port,
                        target[i]));
  end
  pool_key.delete();
  pool_port.delete();
endtask

// A management reset while an add waits in the core for a write slot: the add still executes and its
// response is discarded, and the next command, which starts as soon as the add ends, is answered.
task automatic directed_discarded_response();
  key_t key;
  bytes_t response;
  bit got;
  longint sent;
  string e;
  authorize_all();
  for (int i = 0; i < 3; i++) begin
    key = random_key();
    blocker[1] = 1;
    wait_core(4);
    sent = last_byte_edge;
    fork
      transact(packet_add(key, 5, 0), response, got, 4000);
    join_none
    wait (last_byte_edge != sent);
    wait_mgmt(12 + 4 * i);
    mgmt_reset_aligned();
    fork
      begin
        wait_core(300);
        blocker[1] = 0;
      end
    join_none
    transact({OP_READ_COUNTERS, 8'h00}, response, got, 2000);
    if (!got)
      error("no response to the first command after a management reset that discarded a response");
    wait (!blocker[1]);
    settle_pipes();
    e = model.check_add(key, 5'd5, 0, STATUS_OK, core_edge);
    if (e != "")
      error($sformatf("discarded add: %s", e));
    check_static(key, 5, "discarded add");
  end
endtask

// Learns that relocate, four at a time so that every context is used, each followed a few cycles later
// by a second source lookup of its key, on either pipe. The second lookup finds the learn pending in
// the queue or in its relocation, so each key is learned once and stored once.
task automatic directed_relocation_pending();
  key_t keys[4];
  key_t resident;
  result_t r;
  int learns;
  authorize_all();
  replay_rows.delete();
  for (int round = 0; round < 8; round++) begin
    int gap;
    int pipe;
    gap = 1 + round % 4;
    pipe = round / 4;

    // every candidate row dynamic, each resident with room elsewhere
    for (int k = 0; k < 4; k++) begin
      keys[k] = replay_key(-1, 0);
      for (int b = 0; b < NUM_BANKS; b++)
        fill_dynamic(b, row_of(keys[k], b), resident);
    end

    // a learn every fifth cycle, each followed by a second lookup of its key
    seen.delete();
    keep_seen = 1;
    for (int c = 0; c < 24; c++) begin
      request_t slot0;
      request_t slot1;
      slot0 = idle_slot();
      slot1 = idle_slot();
      if (c % 5 == 0 && c < 20)
        slot0 = lookup(keys[c / 5], 2 + c / 5, 1);
      if (c >= gap && (c - gap) % 5 == 0 && c - gap < 20) begin
        if (pipe == 0)
          slot0 = lookup(keys[(c - gap) / 5], 2 + (c - gap) / 5, 1);
        else
          slot1 = lookup(keys[(c - gap) / 5], 2 + (c - gap) / 5, 1);
      end
      direct0.push_back(slot0);
      direct1.push_back(slot1);
    end
    settle_pipes(256);
    keep_seen = 0;
    for (int k = 0; k < 4; k++) begin
      learns = 0;
      foreach (seen[i]) begin
        r = seen[i].word;
        if (seen[i].key == keys[k] && seen[i].sa && r.action == ACTION_LEARN)
          learns++;
      end
      if (learns != 1)
        error($sformatf("relocating learn, second lookup %0d cycles later on pipe %0d: %s learned %0d times", gap,
                        pipe, key_text(keys[k]), learns));
      check_once(keys[k], -1, "relocating learn");
    end
  end
  check_table(0, 1);
endtask

// A learn writes the free row of a relocating resident while the resident's rows are read. The
// relocation then drops its learn and counts it, and never overwrites the learned entry. A first
// relocation runs alongside, so that the raced one takes a second context.
task automatic directed_relocation_race();
  key_t first;
  key_t second;
  key_t victim;
  key_t other;
  key_t resident;
  bytes_t response;
  authorize_all();
  replay_rows.delete();
  for (int offset = 4; offset < 24; offset++) begin
    first = replay_key(-1, 0);
    for (int b = 0; b < NUM_BANKS; b++)
      fill_dynamic(b, row_of(first, b), resident);

    // the second key's only dynamic resident is in bank 1, with its bank-0 row free
    second = replay_key(-1, 0);
    for (int b = 0; b < NUM_BANKS; b++)
      if (b != 1)
        fill_static(b, row_of(second, b));
    fill_dynamic(1, row_of(second, 1), victim);
    other = replay_key(0, row_of(victim, 0));

    direct0.push_back(lookup(first, 2, 1));
    direct0.push_back(lookup(second, 3, 1));
    for (int c = 0; c < offset; c++)
      direct0.push_back(idle_slot());
    direct0.push_back(lookup(other, 4, 1));
    settle_pipes();
    host_read_key(other, 1, response);
    if (response.size() != 8)
      error($sformatf("relocation race, learn %0d cycles after the relocating one: %s lost", offset,
                      key_text(other)));
    check_once(victim, -1, "relocation race");
  end
  check_table(0, 1);
endtask

// R3: a static add of a key whose learn is queued, with the write path held by pipe 1
task automatic directed_static_add();
  key_t key;
  logic [7:0] status;
  bytes_t response;
  authorize_all();
  for (int i = 0; i < 4; i++) begin
    key = random_key();
    blocker[1] = 1;
    wait_core(4);
    direct0.push_back(lookup(key, 2, 1));
    wait_core(20 + 7 * i);
    fork
      begin
        wait_core(300);
        blocker[1] = 0;
      end
    join_none
    host_add(key, 5, i % 2, status);
    wait (!blocker[1]);
    settle_pipes();
    host_read_key(key, 1, response);
    if (response.size() != 8 || response[2] != STATUS_OK || response[6] != 8'd5 || response[7][0] != 1'b1)
      error($sformatf("R3: %s not static on port 5 after the add", key_text(key)));
  end
  check_table(16, 1);
endtask

// R4: a refresh racing a delete and an age-out
task automatic directed_refresh_race();
  key_t key;
  key_t keys[$];
  logic [7:0] status;
  bytes_t response;
  authorize_all();
  host_set_aging(1);
  for (int i = 0; i < 4; i++) begin
    key = random_key();
    direct0.push_back(lookup(key, 3, 1));
    settle_pipes();
    direct0.push_back(lookup(key, 3, 0));
    wait_core(700);
    // refresh queued while pipe 1 holds the write path, then a delete
    blocker[1] = 1;
    wait_core(4);
    direct0.push_back(lookup(key, 3, 1));
    wait_core(12 + i);
    fork
      begin
        wait_core(200);
        blocker[1] = 0;
      end
    join_none
    host_delete(key, status);
    wait (!blocker[1]);
    settle_pipes();
    host_read_key(key, 1, response);
    if (response.size() != 3 || response[2] != STATUS_NOT_FOUND)
      error($sformatf("R4: %s found again after a delete raced its refresh", key_text(key)));
    direct1.push_back(lookup(key, 3, 0));
  end

  // refreshes arriving around the age-out of each key
  for (int i = 0; i < 24; i++) begin
    keys.push_back(random_key());
    direct0.push_back(lookup(keys[i], 4 + i % 8, 1));
  end
  settle_pipes();
  model.ages_zero(core_edge);
  wait_core(5 * 512);
  for (int step = 0; step < 24; step++) begin
    wait_core(64 + random_below(40));
    for (int i = step; i < 24; i += 3)
      direct0.push_back(lookup(keys[i], 4 + i % 8, 1));
  end
  host_set_aging(0);
  check_table(16, 1);
endtask

// R5: a trap storm with cfg_tx_ready held low, then a read completes
task automatic directed_trap_storm();
  bytes_t response;
  bit got;
  int counters[4];
  for (int p = 0; p < 24; p++)
    host_set_port(p, p < 12, 4095);
  tx_ready_mode = 2;
  alternate = 0;
  sa_share = 900;
  new_key_share = 500;
  port_low = '{12, 12};
  port_count = '{12, 12};
  rate = '{1000, 1000};
  wait_core(600);
  fork
    begin
      wait_core(1500);
      tx_ready_mode = 0;
    end
  join_none
  transact({OP_READ_COUNTERS, 8'h00}, response, got, 4000);
  if (!got)
    error("R5: no response to a read during a trap storm");
  else if (response.size() != 11 || response[2] != STATUS_OK)
    error("R5: bad response to a read during a trap storm");
  rate = '{0, 0};
  settle_pipes();
  wait_mgmt(400);
  host_read_counters(1, counters);
  if (counters[1] == 0)
    error("R5: no trap was dropped during the storm");

  // a storm long enough to take trap_drops to its ceiling
  tx_ready_mode = 2;
  rate = '{1000, 1000};
  wait_core(38000);
  rate = '{0, 0};
  settle_pipes();
  tx_ready_mode = 0;
  wait_mgmt(400);
  host_read_counters(1, counters);
  if (counters[1] != 16'hffff)
    error($sformatf("trap_drops %0d after more than 65535 dropped traps, expected it to stop at 65535", counters[1]));
  port_low = '{0, 12};
endtask

// R12: a bad-parity entry on a port at its limit, with the port field corrupt too
task automatic directed_parity_limit();
  key_t first;
  key_t second;
  key_t third;
  key_t other;
  bytes_t response;
  logic [63:0] entry;
  int count;
  int counters[4];
  int bank;
  int row;
  authorize_all();
  host_set_port(6, 1, 2);
  first = random_key();
  second = random_key();
  third = random_key();
  other = random_key();
  direct0.push_back(lookup(first, 6, 1));
  direct0.push_back(lookup(second, 6, 1));
  direct0.push_back(lookup(other, 7, 1));
  settle_pipes();
  host_read_key(first, 1, response);
  bank = response[3];
  row = {response[4], response[5]};

  // word 1 bad and its port field pointing at port 8, which has no entries
  entry = make_entry(first, 5'd8, 1, 0, 0, 3'd1);
  entry[63] = ~entry[63];
  host_raw_write(bank, row, entry);
  model.keys[first].presence = ABSENT;
  model.keys[first].loc_known = 0;
  model.count_offset[6] = 1;

  // word 0 bad on the other port's entry: its port can be trusted
  host_read_key(other, 1, response);
  entry = make_entry(other, 5'd7, 1, 0, 0, 3'd0);
  entry[31] = ~entry[31];
  host_raw_write(response[3], {response[4], response[5]}, entry);
  model.keys[other].presence = ABSENT;
  model.keys[other].loc_known = 0;
  model.count_offset[7] = 1;

  // still at the limit until the scanner has recounted
  direct0.push_back(lookup(third, 6, 1));
  settle_pipes();
  host_read_port(6, 1, count);
  model.offset_maybe[6] = 1;
  model.offset_maybe[7] = 1;
  host_set_aging(AGING_TICK);
  model.ages_zero(core_edge);
  wait_core(3 * 512 * AGING_TICK + 512);
  host_set_aging(0);
  model.count_offset[6] = 0;
  model.count_offset[7] = 0;
  model.offset_maybe[6] = 0;
  model.offset_maybe[7] = 0;
  model.parity_errors = 2;
  model.raw_at.delete();
  host_read_port(6, 1, count);
  host_read_port(7, 1, count);
  host_read_port(8, 1, count);
  direct0.push_back(lookup(third, 6, 1));
  settle_pipes();
  direct0.push_back(lookup(random_key(), 6, 1));
  check_table(8, 1);
endtask

// R13: a bad-parity row among full candidate rows is never the relocation victim
task automatic directed_relocation_victim();
  key_t key;
  key_t resident;
  logic [63:0] bad;
  logic [63:0] entry;
  bytes_t response;
  int counters[4];
  authorize_all();
  replay_rows.delete();
  for (int trial = 0; trial < NUM_BANKS + 1; trial++) begin
    key = replay_key(-1, 0);
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (b == trial % NUM_BANKS || trial == NUM_BANKS) begin
        bad = make_entry(replay_key(b, row_of(key, b)), 5'd19, 1, 0, 0, 3'd0);
        bad[63] = ~bad[63];
        host_raw_write(b, row_of(key, b), bad);
      end else begin
        fill_dynamic(b, row_of(key, b), resident);
      end
    end
    direct0.push_back(lookup(key, 1, 1));
    settle_pipes();
    host_read_key(key, 1, response);
    if (trial < NUM_BANKS && (response.size() != 8 || response[3] == 8'(trial)))
      error($sformatf("R13: trial %0d: new key not learned around the bad-parity row", trial));
    for (int b = 0; b < NUM_BANKS; b++)
      if (b == trial % NUM_BANKS || trial == NUM_BANKS)
        host_read_location(b, row_of(key, b), entry);
  end
  check_table(0, 1);
endtask

// static adds into full candidate rows: one relocation attempt, else table full
task automatic directed_add_full();
  key_t key;
  key_t resident;
  logic [7:0] status;
  int copies;
  int bank;
  authorize_all();
  replay_rows.delete();

  // all candidates static: no victim
  key = replay_key(-1, 0);
  for (int b = 0; b < NUM_BANKS; b++)
    fill_static(b, row_of(key, b));
  host_add(key, 6, 0, status);
  if (status != STATUS_TABLE_FULL)
    error($sformatf("add with every candidate row static: status %02h, expected table full", status));
  find_copies(key, copies, bank);
  if (copies != 0)
    error("add answered table full but stored the key");

  // all candidates dynamic, each resident with its other rows full: the attempt fails
  key = replay_key(-1, 0);
  for (int b = 0; b < NUM_BANKS; b++) begin
    key_state_t s;
    resident = replay_key(b, row_of(key, b));
    host_raw_write(b, row_of(key, b), make_entry(resident, 5'd20, 1, 0, 0, 3'd0));
    model.raw_at.delete(b * ROWS + int'(row_of(key, b)));
    s = model.fresh();
    s.presence = PRESENT;
    s.ports = 32'd1 << 20;
    s.uncounted = 1;
    s.loc_known = 1;
    s.bank = b;
    s.row = row_of(key, b);
    model.put(resident, s);
    for (int other = 0; other < NUM_BANKS; other++)
      if (other != b)
        fill_static(other, row_of(resident, other));
  end
  host_add(key, 6, 0, status);
  if (status != STATUS_TABLE_FULL)
    error($sformatf("add with no room for any victim: status %02h, expected table full", status));

  // all candidates dynamic with room elsewhere: the add relocates one of them
  key = replay_key(-1, 0);
  for (int b = 0; b < NUM_BANKS; b++) begin
    key_state_t s;
    resident = replay_key(b, row_of(key, b));
    host_raw_write(b, row_of(key, b), make_entry(resident, 5'd20, 1, 0, 0, 3'd0));
    model.raw_at.delete(b * ROWS + int'(row_of(key, b)));
    s = model.fresh();
    s.presence = PRESENT;
    s.ports = 32'd1 << 20;
    s.uncounted = 1;
    s.loc_known = 1;
    s.bank = b;
    s.row = row_of(key, b);
    model.put(resident, s);
  end
  host_add(key, 6, 1, status);
  if (status != STATUS_OK)
    error($sformatf("add with a movable resident: status %02h, expected ok", status));
  check_static(key, 6, "add relocation");
  check_once(key, -1, "add relocation");
  check_table(0, 1);
endtask

// R14: a port with limit 1 gets no addresses through moves, and a lowered limit evicts nothing
task automatic directed_move_limit();
  key_t keys[$];
  logic [7:0] status;
  int count;
  authorize_all();
  host_set_port(10, 1, 1);
  for (int i = 0; i < 6; i++)
    keys.push_back(random_key());
  direct0.push_back(lookup(keys[0], 10, 1));
  for (int i = 1; i < 6; i++)
    direct0.push_back(lookup(keys[i], 11, 1));
  settle_pipes();
  for (int i = 1; i < 6; i++)
    direct0.push_back(lookup(keys[i], 10, 1));
  settle_pipes();
  host_read_port(10, 1, count);
  host_read_port(11, 1, count);

  // lowered below the count: nothing evicted, learns and moves refused
  host_set_port(11, 1, 2);
  host_read_port(11, 1, count);
  direct0.push_back(lookup(random_key(), 11, 1));
  direct0.push_back(lookup(keys[0], 11, 1));
  settle_pipes();
  for (int i = 1; i < 5; i++)
    host_delete(keys[i], status);
  direct0.push_back(lookup(random_key(), 11, 1));
  settle_pipes();
  check_table(8, 1);
endtask

// R17: a learn queued on a port that is then de-authorized does not commit
task automatic directed_deauthorize();
  key_t key;
  bytes_t response;
  bit got;
  authorize_all();
  for (int i = 0; i < 3; i++) begin
    key = random_key();
    blocker[1] = 1;
    wait_core(4);
    direct0.push_back(lookup(key, 9, 1));
    wait_core(12);
    // Commands wait for a write slot too, so which of the two goes first is free once pipe 1 stops.
    fork
      begin
        wait_core(300);
        blocker[1] = 0;
      end
    join_none
    mark_silent_drops(9);
    transact(packet_port(9, 0, 4095), response, got, 4000);
    model.authorized[9] = 0;
    wait (!blocker[1]);
    settle_pipes();
    host_read_key(key, 1, response);
    host_set_port(9, 1, 4095);
  end
  check_table(0, 1);
endtask

// R18: lookups of a key around its delete; the first miss learns it again
task automatic directed_removal_relearn();
  key_t key;
  logic [7:0] status;
  authorize_all();
  for (int i = 0; i < 3; i++) begin
    key = random_key();
    direct0.push_back(lookup(key, 4, 1));
    settle_pipes();
    direct1.push_back(lookup(key, 4, 0));
    settle_pipes();
    for (int j = 0; j < 400; j++)
      direct0.push_back(lookup(key, 4, 1));
    wait_core(30);
    host_delete(key, status);
    wait (direct0.size() == 0);
    settle_pipes();
  end
  check_table(8, 1);
endtask

// R19: entries relocated while the scanner runs are removed between 6 and 8 periods after their learn

task automatic directed_aging_relocation();
  longint start;
  int total;
  authorize_all();
  host_set_aging(0);
  alternate = 1;
  new_key_share = 1000;
  unknown_da_share = 0;
  port_low = '{0, 12};
  port_count = '{12, 12};
  rate = '{457, 457};
  wait_results(learn_results, learn_results + MAX_ENTRIES * 7 / 10, 20000);
  idle_pipes();
  sweep_lookups();
  host_set_aging(AGING_TICK);
  model.ages_zero(core_edge);
  start = core_edge;
  // learns that relocate while the scanner passes
  rate = '{457, 457};
  wait_core(1200);
  idle_pipes();
  sweep_lookups();
  port_counts(total);
  // all present until 6 periods after the scanner started
  wait (core_edge >= start + 6 * 512 * AGING_TICK - 1600);
  sweep_lookups();
  // all removed 8 periods after the last learn
  model.strict_aging = 1;
  wait (core_edge >= start + 1200 + 8 * 512 * AGING_TICK + COMMIT_SLACK);
  sweep_lookups();
  port_counts(total);
  if (total != 0)
    error($sformatf("R19: %0d entries left after 8 aging periods", total));
  host_set_aging(0);
  pool_key.delete();
  pool_port.delete();
endtask

// R20: with pipe 1 sending every cycle, a command waits for the traffic to stop
task automatic directed_write_wait();
  logic [7:0] status;
  longint stop_edge;
  longint done_edge;
  key_t key;
  authorize_all();
  key = random_key();
  blocker[1] = 1;
  wait_core(4);
  stop_edge = 0;
  fork
    begin
      wait_core(1500);
      stop_edge = core_edge;
      blocker[1] = 0;
    end
  join_none
  host_add(key, 12, 0, status);
  done_edge = core_edge;
  if (stop_edge == 0 || done_edge < stop_edge)
    error("R20: a table write completed while pipe 1 sent a request every cycle");
  settle_pipes();
endtask

// review case 3: a recount after a parity error while relocations cross the scanner
task automatic directed_recount_relocation();
  key_t victim;
  bytes_t response;
  logic [63:0] entry;
  int total;
  int count;
  authorize_all();
  host_set_aging(0);
  alternate = 1;
  new_key_share = 1000;
  unknown_da_share = 0;
  port_low = '{0, 12};
  port_count = '{12, 12};
  rate = '{457, 457};
  wait_results(learn_results, learn_results + MAX_ENTRIES * 7 / 10, 20000);
  idle_pipes();
  sweep_lookups();
  port_counts(total);

  // bad word 1 on a known entry forces the recount
  victim = pool_key[0];
  host_read_key(victim, 1, response);
  entry = make_entry(victim, response[6][4:0], 1, 0, 0, 3'd0);
  entry[63] = ~entry[63];
  host_raw_write(response[3], {response[4], response[5]}, entry);
  model.keys[victim].presence = ABSENT;
  model.keys[victim].loc_known = 0;
  model.count_offset[response[6][4:0]] = 1;
  model.offset_maybe[response[6][4:0]] = 1;
  host_set_aging(AGING_TICK);
  model.ages_zero(core_edge);

  // relocations through the detection pass and the recount pass
  rate = '{50, 50};
  wait_core(2 * 512 * AGING_TICK);
  idle_pipes();
  wait_core(512 * AGING_TICK + 512);
  idle_pipes();
  host_set_aging(0);
  model.count_offset[response[6][4:0]] = 0;
  model.offset_maybe[response[6][4:0]] = 0;
  model.parity_errors = 1;
  model.raw_at.delete();
  sweep_lookups();
  port_counts(total);
  host_read_port(response[6][4:0], 1, count);

  // the limit behaves on the recounted count
  host_set_port(response[6][4:0], 1, count + 1);
  direct0.push_back(lookup(random_key(), response[6][4:0], 1));
  settle_pipes();
  direct0.push_back(lookup(random_key(), response[6][4:0], 1));
  settle_pipes();
  pool_key.delete();
  pool_port.delete();
endtask

// A recount after a parity error while entries move off a port, before and behind the scanner
task automatic directed_recount_moves();
  key_t keys[$];
  key_t victim;
  bytes_t response;
  logic [63:0] entry;
  int total;
  int counters[4];
  authorize_all();
  host_set_aging(0);
  for (int i = 0; i < 64; i++) begin
    keys.push_back(random_key());
    direct0.push_back(lookup(keys[i], 6, 1));
    for (int c = 0; c < 3; c++)
      direct0.push_back(idle_slot());
  end
  victim = random_key();
  direct0.push_back(lookup(victim, 8, 1));
  direct0.push_back(lookup(random_key(), 8, 1));
  settle_pipes();
  sweep_lookups();

  // bad word 1 on a port-8 entry forces the recount
  host_read_key(victim, 1, response);
  entry = make_entry(victim, 5'd8, 1, 0, 0, 3'd0);
  entry[63] = ~entry[63];
  host_raw_write(response[3], {response[4], response[5]}, entry);
  model.keys[victim].presence = ABSENT;
  model.keys[victim].loc_known = 0;
  model.count_offset[8] = 1;
  model.offset_maybe[8] = 1;
  host_set_aging(AGING_TICK);
  model.ages_zero(core_edge);

  // one move off port 6 every 384 cycles through the detection pass and the recount pass
  foreach (keys[i]) begin
    wait_core(384);
    direct0.push_back(lookup(keys[i], 9 + i % 2, 1));
  end
  wait_core(512 * AGING_TICK);
  host_set_aging(0);
  model.count_offset[8] = 0;
  model.offset_maybe[8] = 0;
  model.parity_errors = 1;
  model.raw_at.delete();
  sweep_lookups();
  port_counts(total);
  host_read_counters(1, counters);
endtask

// A port's count up to its largest limit, past what the table can hold: a raw write that clears a learned
// entry keeps its count, so one key learned again and again into one row raises the count each time.
task automatic directed_count_ceiling();
  key_t key;
  key_t other;
  bytes_t response;
  bit got;
  int count;
  logic [8:0] row;
  authorize_all();
  key = random_key();
  row = row_of(key, 0);

  // seven eighths of the table on port 12, none in the key's bank-0 row
  for (int i = 0; i < MAX_ENTRIES * 7 / 8; i++) begin
    do
      other = random_key();
    while (row_of(other, 0) == row);
    direct0.push_back(lookup(other, 12, 1));
    repeat (3)
      direct0.push_back(idle_slot());
  end
  settle_pipes();
  sweep_lookups();
  host_read_port(12, 1, count);

  // learn and clear until the count reaches the limit
  // The learn commits long before the command's last byte, which a burst sends in 13 cycles of clk_mgmt.
  while (count >= 0 && count < 4095) begin
    direct0.push_back(lookup(key, 12, 1));
    transact(packet_raw(0, row, '0), response, got, 20000, 1);
    if (!got || response.size() != 3 || response[2] != STATUS_OK) begin
      error("count ceiling: raw write not answered ok");
      break;
    end
    model.keys[key].presence = ABSENT;
    model.keys[key].pending = 0;
    model.keys[key].loc_known = 0;
    model.count_offset[12]++;
    count++;
  end
  host_read_port(12, 1, count);

  // at the limit the next learn is dropped
  direct0.push_back(lookup(key, 12, 1));
  settle_pipes();
  host_read_key(key, 1, response);
  if (response.size() != 3)
    error("count ceiling: a learn at count 4095 and limit 4095 was stored");
  host_read_port(12, 1, count);
endtask

// A relocation context granted its victim read in the cycle in which a write to the victim row ends it
// still gets that read back three cycles later. If it starts the next relocation at once and is granted
// that one's candidate read a cycle later, it takes the old rows for its new candidates and can write the
// new key over a live entry. The frozen RTL fails this case, so it runs only with +case=relocation_orphan.
// The write's offset is swept, since the ports do not show when the core takes the command.
task automatic directed_relocation_orphan();
  key_t key;
  key_t victim;
  key_t resident;
  key_t waiting[4];
  logic [7:0] status;
  for (int write = 4; write <= 6; write++) begin
    for (int restart = write + 2; restart <= write + 4; restart++) begin
      start_clean();
      authorize_all();
      replay_rows.delete();

      // the key's only dynamic candidate is the victim in bank 1, and four learns wait behind it
      key = replay_key(-1, 0);
      for (int b = 0; b < NUM_BANKS; b++)
        if (b == 1)
          fill_dynamic(b, row_of(key, b), victim);
        else
          fill_static(b, row_of(key, b));
      for (int i = 0; i < 4; i++) begin
        waiting[i] = replay_key(-1, 0);
        for (int b = 0; b < NUM_BANKS; b++)
          fill_dynamic(b, row_of(waiting[i], b), resident);
      end
      blocker[0] = 1;
      blocker[1] = 1;
      wait_core(8);
      direct0.push_back(lookup(key, 3, 1));
      for (int i = 0; i < 4; i++)
        direct0.push_back(lookup(waiting[i], 4 + i, 1));
      wait_core(60);

      // one read slot takes the key's relocation to its victim read, then the victim is deleted
      direct0.push_back(idle_slot());
      wait_core(40);
      fork
        host_delete(victim, status);
      join_none
      wait_core(400);

      // delete's read, its write, the victim read, and the next relocation's candidate read
      for (int c = 0; c < 40; c++) begin
        direct0.push_back((c == 0 || c == write + 1 || c == restart) ? idle_slot() : lookup(random_key(), 0, 0));
        direct1.push_back((c == write) ? idle_slot() : lookup(random_key(), 0, 0));
      end
      wait (direct0.size() == 0);
      wait_core(20);
      blocker[0] = 0;
      blocker[1] = 0;
      settle_pipes(400);
      sweep_lookups();
      check_table(0, 1);
    end
  end
endtask

// R1 and R11 run in the resets test, R10 in the reset sweep, R19 also in the mixed runs and R20 in the
// workload.
task automatic test_directed();
  string only;
  only = "";
  void'($value$plusargs("case=%s", only));
  watchdog_edges = 300000;
  if (only == "" || only == "collisions") begin
    start_clean();
    directed_collisions();
  end
  if (only == "" || only == "history") begin
    start_clean();
    directed_history();
  end
  if (only == "" || only == "bad_commands") begin
    start_clean();
    directed_bad_commands();
  end
  if (only == "" || only == "move_burst") begin
    start_clean();
    directed_move_burst();
  end
  if (only == "" || only == "discard") begin
    start_clean();
    directed_discarded_response();
  end
  if (only == "" || only == "relocation_pending") begin
    start_clean();
    directed_relocation_pending();
  end
  if (only == "" || only == "relocation_race") begin
    start_clean();
    directed_relocation_race();
  end
  if (only == "" || only == "static_add") begin
    start_clean();
    directed_static_add();
  end
  if (only == "" || only == "refresh_race") begin
    start_clean();
    directed_refresh_race();
  end
  if (only == "" || only == "trap_storm") begin
    start_clean();
    directed_trap_storm();
  end
  if (only == "" || only == "parity_limit") begin
    start_clean();
    directed_parity_limit();
  end
  if (only == "" || only == "victim") begin
    start_clean();
    directed_relocation_victim();
  end
  if (only == "" || only == "add_full") begin
    start_clean();
    directed_add_full();
  end
  if (only == "" || only == "move_limit") begin
    start_clean();
    directed_move_limit();
  end
  if (only == "" || only == "deauthorize") begin
    start_clean();
    directed_deauthorize();
  end
  if (only == "" || only == "removal") begin
    start_clean();
    directed_removal_relearn();
  end
  if (only == "" || only == "write_wait") begin
    start_clean();
    directed_write_wait();
  end
  if (only == "relocation_orphan")
    directed_relocation_orphan();
endtask

task automatic test_fill();
  string only;
  only = "";
  void'($value$plusargs("case=%s", only));
  watchdog_edges = 450000;
  if (only == "" || only == "aging") begin
    start_clean();
    directed_aging_relocation();
  end
  if (only == "" || only == "recount") begin
    start_clean();
    directed_recount_relocation();
  end
  if (only == "" || only == "recount_moves") begin
    start_clean();
    directed_recount_moves();
  end
  if (only == "" || only == "count_ceiling") begin
    start_clean();
    directed_count_ceiling();
  end
endtask

// MODEL COUNTEREXAMPLES
// Cycles are those of the model's traces, in which a request is in S1 one cycle after the port. The
// ports do not show when a static add or a relocation is ready to write, so pipe 1 holds the write slot
// with destination lookups of unknown keys until the cycle before the trace's write, and the write
// takes the first free slot. Destination lookups on pipe 0 then show the cycle of each write.

bit replay_rows[int];                           // bank * ROWS + row taken by a replay's keys
request_t trace0[$];
request_t trace1[$];
longint trace_base = 0;                         // edge before the one that samples the cycle-1 request
bit replay_add_done = 0;
logic [7:0] replay_add_status = '0;

// unicast key with given rows, its others unused
function automatic key_t replay_key(int bank, int row, int other_bank = -1, int other_row = 0);
  key_t key;
  logic [50:0] tag;
  bit fits;
  for (int attempt = 0; attempt < 100000; attempt++) begin
    tag = 51'(random64());
    tag[31] = 1'b0;                             // key bit 40, unicast
    key = (bank < 0) ? {tag, 9'(random64())} : key_for_row(tag, bank, 9'(row));
    fits = 1;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (b == bank)
        continue;
      if (b == other_bank)
        fits = fits && row_of(key, b) == 9'(other_row);
      else
        fits = fits && !replay_rows.exists(b * ROWS + int'(row_of(key, b)));
    end
    if (fits) begin
      for (int b = 0; b < NUM_BANKS; b++)
        replay_rows[b * ROWS + int'(row_of(key, b))] = 1;
      return key;
    end
  end
  error("replay: no key fits the rows asked for");
  return key;
endfunction

// static filler of a candidate row
task automatic fill_static(int bank, int row);
  key_t key;
  key_state_t s;
  key = replay_key(bank, row);
  host_raw_write(bank, row, make_entry(key, 5'd23, 1, 1, 0, 3'd0));
  model.raw_at.delete(bank * ROWS + row);
  s = model.fresh();
  s.presence = PRESENT;
  s.ports = 32'd1 << 23;
  s.is_static = 1;
  s.loc_known = 1;
  s.bank = bank;
  s.row = row;
  model.put(key, s);
  model.static_at[bank * ROWS + row] = key;
endtask

// dynamic resident of a candidate row, uncounted since a raw write changes no count
task automatic fill_dynamic(int bank, int row, output key_t resident);
  key_state_t s;
  resident = replay_key(bank, row);
  host_raw_write(bank, row, make_entry(resident, 5'd20, 1, 0, 0, 3'd0));
  model.raw_at.delete(bank * ROWS + row);
  s = model.fresh();
  s.presence = PRESENT;
  s.ports = 32'd1 << 20;
  s.uncounted = 1;
  s.loc_known = 1;
  s.bank = bank;
  s.row = row;
  model.put(resident, s);
endtask

// learn into a given bank
task automatic learn_into(key_t key, int port, int bank, string name);
  bytes_t response;
  direct0.push_back(lookup(key, port, 1));
  settle_pipes();
  host_read_key(key, 1, response);
  if (response.size() != 8 || response[3] != 8'(bank))
    error($sformatf("%s: %s not learned into bank %0d as the trace needs", name, key_text(key), bank));
endtask

// one scanner pass, ages above zero
task automatic age_once(key_t keys[$], string name);
  bytes_t response;
  host_set_aging(AGING_TICK);
  model.ages_zero(core_edge);
  wait_core(512 * AGING_TICK + 256);
  host_set_aging(0);
  foreach (keys[i]) begin
    host_read_key(keys[i], 1, response);
    if (response.size() != 8 || response[7][4:2] == 3'd0)
      error($sformatf("%s: %s not aged, so it queues no refresh", name, key_text(keys[i])));
  end
endtask

// static add left waiting for a write slot
task automatic held_add(key_t key, int port);
  key_state_t s;
  longint sent;
  s = model.get(key, core_edge);
  if (s.presence == ABSENT) begin
    s.presence = MAYBE;
    s.ports = 0;
    s.pending_move = 0;
  end else begin
    s.pending_move = 1;
  end
  s.ports = s.ports | (32'd1 << port);
  s.pending = 1;
  s.pending_port = 5'(port);
  s.pending_cycle = 0;
  model.put(key, s);
  blocker[1] = 1;
  wait_core(4);
  replay_add_done = 0;
  sent = last_byte_edge;
  fork
    begin
      host_add(key, port, 0, replay_add_status);
      replay_add_done = 1;
    end
  join_none
  wait (last_byte_edge != sent);
  wait_core(200);
endtask

function automatic void trace_set(int pipe, int cycle, request_t r);
  while (trace0.size() < cycle) begin
    trace0.push_back(idle_slot());
    trace1.push_back(idle_slot());
  end
  if (pipe == 0)
    trace0[cycle - 1] = r;
  else
    trace1[cycle - 1] = r;
endfunction

function automatic void trace_hold(int first, int last);
  for (int c = first; c <= last; c++)
    trace_set(1, c, lookup(random_key(), 0, 0));
endfunction

// both traces from the next cycle
task automatic trace_run();
  if (direct0.size() != 0 || direct1.size() != 0)
    error("replay: requests still queued at the start of a trace");
  @(posedge clk_core);
  #1;
  trace_base = core_edge;
  seen.delete();
  keep_seen = 1;
  foreach (trace0[i]) begin
    direct0.push_back(trace0[i]);
    direct1.push_back(trace1[i]);
  end
  blocker[1] = 0;
  trace0.delete();
  trace1.delete();
  wait (direct0.size() == 0 && direct1.size() == 0);
endtask

// read cycle of the first probe that finds the key
function automatic int first_read(key_t key, int port = -1);
  result_t r;
  foreach (seen[i]) begin
    r = seen[i].word;
    if (seen[i].pipe == 0 && !seen[i].sa && seen[i].key == key && r.hit && (port < 0 || r.port == 5'(port)))
      return int'(seen[i].cycle - trace_base) + 1;
  end
  return -1;
endfunction

// result of a traced source lookup
function automatic result_t result_of(int pipe, key_t key, int cycle);
  foreach (seen[i])
    if (seen[i].pipe == pipe && seen[i].sa && seen[i].key == key && seen[i].cycle - trace_base == cycle)
      return seen[i].word;
  error($sformatf("replay: no result for the pipe %0d lookup of cycle %0d", pipe, cycle));
  return '0;
endfunction

// candidate rows that hold the key
task automatic find_copies(key_t key, output int copies, output int bank);
  logic [63:0] entry;
  copies = 0;
  bank = -1;
  for (int b = 0; b < NUM_BANKS; b++) begin
    host_read_location(b, row_of(key, b), entry);
    if (entry[57] && key_at({entry[51:32], entry[30:0]}, b, row_of(key, b)) == key) begin
      copies++;
      bank = b;
    end
  end
endtask

// key valid in exactly one row
task automatic check_once(key_t key, int bank, string name);
  int copies;
  int found;
  find_copies(key, copies, found);
  if (copies != 1)
    error($sformatf("%s: %s valid in %0d rows", name, key_text(key), copies));
  else if (bank >= 0 && found != bank)
    error($sformatf("%s: %s in bank %0d, expected bank %0d", name, key_text(key), found, bank));
endtask

task automatic check_static(key_t key, int port, string name);
  bytes_t response;
  host_read_key(key, 1, response);
  if (response.size() != 8 || response[2] != STATUS_OK || response[6] != 8'(port) || response[7][0] != 1'b1)
    error($sformatf("%s: %s is not static on port %0d", name, key_text(key), port));
endtask

function automatic void check_write(string name, string what, int cycle, int expected);
  if (cycle != expected)
    error($sformatf("%s: %s written in cycle %0d, the trace has %0d", name, what, cycle, expected));
endfunction

// R2: a learn enqueued with a free row that a static add wrote after the lookup's read
task automatic replay_no_history();
  key_t key1;
  key_t key2;
  key_t key3;
  string name;
  name = "no_history";
  $display("replaying model counterexample %s", name);
  replay_rows.delete();
  key2 = replay_key(-1, 0);
  key1 = replay_key(0, row_of(key2, 0));
  key3 = replay_key(1, row_of(key2, 1));
  learn_into(key3, 3, 0, name);

  // add written in cycle 5, key 2 read in cycle 4
  held_add(key1, 5);
  trace_hold(1, 2);
  trace_set(1, 3, lookup(key2, 4, 1));
  for (int c = 2; c <= 6; c++)
    trace_set(0, c, lookup(key1, 0, 0));
  trace_set(1, 16, idle_slot());
  trace_run();
  wait (replay_add_done);
  settle_pipes();
  check_write(name, "the add of key 1", first_read(key1, 5), 5);

  // outcome
  check_static(key1, 5, name);
  check_once(key1, 0, name);
  check_once(key2, -1, name);
  check_once(key3, 0, name);
  keep_seen = 0;
endtask

// R2: the add's write falls in the third cycle after the lookup's read
task automatic replay_short_history();
  key_t key1;
  string name;
  name = "short_history";
  $display("replaying model counterexample %s", name);
  replay_rows.delete();
  key1 = replay_key(-1, 0);
  held_add(key1, 5);
  trace_hold(1, 2);
  trace_set(1, 3, lookup(key1, 4, 1));
  for (int c = 2; c <= 10; c++)
    trace_set(0, c, lookup(key1, 0, 0));
  trace_set(1, 16, idle_slot());
  trace_run();
  wait (replay_add_done);
  settle_pipes();
  check_write(name, "the add of key 1", first_read(key1, 5), 5);
  check_static(key1, 5, name);
  check_once(key1, 0, name);
  keep_seen = 0;
endtask

// R4: a refresh read before a static add of its key and queued after it
task automatic replay_refresh_no_history();
  key_t key1;
  key_t key2;
  key_t aged[$];
  string name;
  name = "refresh_no_history";
  $display("replaying model counterexample %s", name);
  replay_rows.delete();
  key1 = replay_key(-1, 0);
  key2 = replay_key(0, row_of(key1, 0));
  learn_into(key1, 1, 0, name);
  learn_into(key2, 2, 1, name);
  aged = {key1};
  age_once(aged, name);

  // hit in cycle 2, add written in cycle 5
  held_add(key1, 5);
  trace_hold(1, 1);
  trace_set(1, 2, lookup(key1, 1, 1));
  trace_hold(3, 3);
  for (int c = 2; c <= 12; c++)
    trace_set(0, c, lookup(key1, 0, 0));
  trace_set(1, 16, idle_slot());
  trace_run();
  wait (replay_add_done);
  settle_pipes();
  check_write(name, "the add of key 1", first_read(key1, 5), 5);
  check_static(key1, 5, name);
  check_once(key1, 0, name);
  check_once(key2, 1, name);
  keep_seen = 0;
endtask

// rule 3: a refresh read before a relocation wrote its row
task automatic replay_relocation_no_history();
  localparam int WRITE_CYCLE = 40;
  key_t key1[$];
  key_t key2[$];
  key_t key3[$];
  key_t aged[$];
  key_t temporary;
  logic [7:0] status;
  bit replayed;
  int write_cycle;
  int copies;
  int bank;
  string name;
  name = "relocation_no_history";
  $display("replaying model counterexample %s", name);
  replay_rows.delete();

  // The victim bank rotates, so the trace is repeated on new rows until it takes key 3's bank.
  for (int set = 0; set < NUM_BANKS; set++) begin
    key2.push_back(replay_key(-1, 0));
    key1.push_back(replay_key(0, row_of(key2[set], 0)));
    key3.push_back(replay_key(1, row_of(key2[set], 1)));
    temporary = replay_key(0, row_of(key3[set], 0));
    for (int b = 2; b < NUM_BANKS; b++)
      fill_static(b, row_of(key2[set], b));
    learn_into(key1[set], 1, 0, name);
    learn_into(temporary, 2, 0, name);
    learn_into(key3[set], 3, 1, name);
    host_delete(temporary, status);
    aged.push_back(key1[set]);
    aged.push_back(key3[set]);
  end
  age_once(aged, name);

  replayed = 0;
  for (int set = 0; set < NUM_BANKS && !replayed; set++) begin
    // relocation held until WRITE_CYCLE
    trace_set(0, 1, lookup(key1[set], 1, 1));
    trace_set(1, 1, lookup(key2[set], 4, 1));
    trace_hold(8, WRITE_CYCLE - 2);
    trace_set(0, WRITE_CYCLE - 3, lookup(key3[set], 3, 1));
    for (int c = WRITE_CYCLE - 2; c <= WRITE_CYCLE + 1; c++)
      trace_set(0, c, lookup(key2[set], 0, 0));
    trace_set(1, WRITE_CYCLE + 16, idle_slot());
    trace_run();
    settle_pipes();
    write_cycle = first_read(key2[set]);
    check_once(key1[set], -1, name);
    check_once(key2[set], -1, name);
    find_copies(key3[set], copies, bank);
    if (copies != 1)
      error($sformatf("%s: %s valid in %0d rows", name, key_text(key3[set]), copies));
    if (bank == 0) begin
      check_write(name, "the relocation", write_cycle, WRITE_CYCLE);
      check_once(key2[set], 1, name);
      replayed = 1;
    end
    $display("%s: attempt %0d, relocation written in cycle %0d, key 3 in bank %0d", name, set, write_cycle, bank);
  end
  if (!replayed)
    error($sformatf("%s: no attempt took its victim from bank 1", name));
  keep_seen = 0;
endtask

// R3: a learn enqueued in the cycle in which the first learn of its key leaves the queue
task automatic replay_no_cancel();
  key_t key1[$];
  key_t key2[$];
  key_t key3[$];
  key_t aged[$];
  result_t second;
  int learn_write;
  string name;
  name = "no_cancel";
  $display("replaying model counterexample %s", name);
  replay_rows.delete();
  for (int set = 0; set < 4; set++) begin
    key2.push_back(replay_key(-1, 0));
    key1.push_back(replay_key(0, row_of(key2[set], 0)));
    key3.push_back(replay_key(1, row_of(key2[set], 1)));
    for (int b = 2; b < NUM_BANKS; b++)
      fill_static(b, row_of(key2[set], b));
    learn_into(key1[set], 1, 0, name);
    learn_into(key3[set], 3, 0, name);
    aged.push_back(key1[set]);
    aged.push_back(key3[set]);
  end
  age_once(aged, name);

  // The engine takes longer than the model from an enqueue to the grant, so pipe 1 leaves cycles 12
  // and 13 to key 1's refresh and then holds the first learn until its grant. Case 0 is the trace:
  // the second lookup is in S1 in the cycle of the first enqueue, and its own enqueue meets the
  // first learn's grant. Case 1 grants the first learn as early as the engine can, so that the second
  // enqueue meets its write. Cases 2 and 3 move the second lookup after the first enqueue.
  for (int index = 0; index < 4; index++) begin
    int second_cycle;
    int grant_cycle;
    second_cycle = (index < 2) ? 15 : 14 + index;
    grant_cycle = (index == 1) ? 18 : 19;
    held_add(key3[index], 5);
    trace_hold(1, 3);
    trace_set(1, 6, lookup(key1[index], 1, 1));
    for (int c = 2; c <= 6; c++)
      trace_set(0, c, lookup(key3[index], 0, 0));
    trace_set(0, 11, lookup(key2[index], 2, 1));
    trace_hold(14, grant_cycle - 1);
    trace_set(1, second_cycle, lookup(key2[index], 2, 1));
    for (int c = 16; c <= 22; c++)
      trace_set(0, c, lookup(key2[index], 0, 0));
    trace_set(1, 40, idle_slot());
    trace_run();
    wait (replay_add_done);
    settle_pipes();
    check_write(name, "the add of key 3", first_read(key3[index], 5), 5);
    learn_write = first_read(key2[index]);
    check_write(name, "the first learn of key 2", learn_write, grant_cycle + 1);
    second = result_of(1, key2[index], second_cycle);
    $display("%s: case %0d, second lookup in cycle %0d, first learn written in cycle %0d, second lookup's action %0d",
             name, index, second_cycle, learn_write, second.action);
    check_static(key3[index], 5, name);
    check_once(key1[index], -1, name);
    check_once(key2[index], -1, name);
    check_once(key3[index], 0, name);
  end
  keep_seen = 0;
endtask

// ORDERING CASES OF THE INTERFACE NOTE
task automatic test_ordering();
  key_t key;
  logic [7:0] status;
  bytes_t response;
  string only;
  only = "";
  void'($value$plusargs("case=%s", only));
  watchdog_edges = 120000;
  if (only == "" || only == "no_history") begin
    start_clean();
    authorize_all();
    replay_no_history();
  end
  if (only == "" || only == "short_history") begin
    start_clean();
    authorize_all();
    replay_short_history();
  end
  if (only == "" || only == "refresh_no_history") begin
    start_clean();
    authorize_all();
    replay_refresh_no_history();
  end
  if (only == "" || only == "relocation_no_history") begin
    start_clean();
    authorize_all();
    replay_relocation_no_history();
  end
  if (only == "" || only == "no_cancel") begin
    start_clean();
    authorize_all();
    replay_no_cancel();
  end
  if (only != "")
    return;
  start_clean();
  authorize_all();

  // delete and pending learn: the learn may store the key again after the delete
  for (int i = 0; i < 4; i++) begin
    key = random_key();
    direct0.push_back(lookup(key, 2, 1));
    settle_pipes();
    blocker[1] = 1;
    wait_core(4);
    direct0.push_back(lookup(key, 6, 1));
    wait_core(10);
    fork
      begin
        wait_core(150 + 50 * i);
        blocker[1] = 0;
      end
    join_none
    host_delete(key, status);
    wait (!blocker[1]);
    settle_pipes();
    host_read_key(key, 1, response);
  end

  // learn and static add on both pipes in one cycle, then lookups of the key
  for (int i = 0; i < 4; i++) begin
    key = random_key();
    direct0.push_back(lookup(key, 2, 1));
    direct1.push_back(lookup(key, 14, 1));
    fork
      host_add(key, 9, 0, status);
    join_none
    for (int j = 0; j < 30; j++)
      direct1.push_back(lookup(random_key(), 14, 0));
    wait_mgmt(80);
    settle_pipes();
    host_read_key(key, 1, response);
  end
  check_table(16, 1);
endtask


// AGING PERIODS OF 4096 CYCLES OR MORE
// Every row of bank 0 holds a learned entry of port 9 raised to age 6 by raw write, so that each row
// visit removes exactly one entry wherever the scanner stands. Half an age_tick after each visit that the
// model predicts, port 9's count and a lookup of every key must show exactly that many removals.

localparam int AGING_PORT = 9;
localparam int AGING_VISITS = 3;                // visits watched at each age_tick

key_t aging_keys[$];

// learns the keys that are absent into their free rows and raises them to age 6
task automatic aging_refill();
  key_state_t s;
  key_t learned[$];
  int count;
  logic [63:0] entry;
  foreach (aging_keys[i]) begin
    s = model.get(aging_keys[i], core_edge);
    if (s.presence != ABSENT)
      continue;
    learned.push_back(aging_keys[i]);
    direct0.push_back(lookup(aging_keys[i], AGING_PORT, 1));
    // one learn every eight cycles, so the learn queue never fills
    repeat (7)
      direct0.push_back(idle_slot());
  end
  sweep_lookups();
  host_read_port(AGING_PORT, 1, count);
  if (count != ROWS)
    error($sformatf("aging: port %0d count %0d after the learns, expected %0d", AGING_PORT, count, ROWS));

  // A row that the scanner has not visited since the last raw write still holds age 6.
  foreach (learned[i]) begin
    s = model.get(learned[i], core_edge);
    if (s.presence != PRESENT || !s.loc_known || s.bank != 0) begin
      error($sformatf("aging: %s not learned into bank 0", key_text(learned[i])));
      continue;
    end
    host_raw_write(s.bank, s.row, make_entry(learned[i], 5'(AGING_PORT), 1, 0, 0, 3'd6));
    model.raw_at.delete(s.bank * ROWS + s.row);
  end

  // the raw writes keep the count and store age 6
  host_read_port(AGING_PORT, 1, count);
  if (learned.size() == 0)
    return;
  s = model.get(learned[0], core_edge);
  host_read_location(s.bank, s.row, entry);
  if (entry[32 + W1_AGE_LSB +: 3] != 3'd6)
    error($sformatf("aging: row %0d/%0d has age %0d after the raw write, expected 6", s.bank, s.row,
                    entry[32 + W1_AGE_LSB +: 3]));
endtask

// port 9's count and a lookup of every key, against the visits that the model predicts
task automatic aging_observe(int tick, int step);
  fdb_model::range_t early;
  fdb_model::range_t late;
  longint start;
  longint first;
  longint hits;
  int count;
  int pipe;

  start = core_edge;
  host_read_port(AGING_PORT, 1, count);
  early = model.visits(start);
  late = model.visits(core_edge);
  if (count < ROWS - late.high || count > ROWS - early.low)
    error($sformatf("aging: age_tick %0d, step %0d: port %0d count %0d, expected %0d to %0d", tick, step,
                    AGING_PORT, count, ROWS - late.high, ROWS - early.low));

  // destination lookups refresh nothing
  hits = hit_results;
  first = core_edge + 1;
  pipe = 0;
  foreach (aging_keys[i]) begin
    if (pipe == 0)
      direct0.push_back(lookup(aging_keys[i], 0, 0));
    else
      direct1.push_back(lookup(aging_keys[i], 0, 0));
    pipe = 1 - pipe;
  end
  wait (direct0.size() == 0 && direct1.size() == 0);
  wait_core(LATENCY + 4);
  hits = hit_results - hits;
  early = model.visits(first);
  late = model.visits(core_edge - LATENCY - 4);
  if (ROWS - hits < early.low || ROWS - hits > late.high)
    error($sformatf("aging: age_tick %0d, step %0d: %0d keys removed, expected %0d to %0d", tick, step,
                    ROWS - hits, early.low, late.high));

  // Each step lies between two predicted visits, so both checks above expect a single number.
  early = model.visits(start);
  if (early.low != late.high)
    error($sformatf("aging: age_tick %0d, step %0d: the step spans a predicted visit", tick, step));
  $display("aging: age_tick %0d, step %0d: count %0d, %0d keys removed, %0d visits predicted", tick, step,
           count, ROWS - hits, early.low);
endtask

// one age_tick: no removal before the first visit, then exactly one removal a visit
task automatic aging_period(int tick);
  host_set_aging(tick);
  foreach (aging_keys[i])
    model.age_known(aging_keys[i], 6);
  for (int step = 0; step <= AGING_VISITS; step++) begin
    wait (core_edge >= model.tick_sent + longint'(step) * tick + tick / 2);
    aging_observe(tick, step);
  end
  host_set_aging(0);
  sweep_lookups();
endtask

task automatic test_aging();
  logic [50:0] tag;
  int counters[4];
  watchdog_edges = 100000;
  start_clean();
  host_set_port(AGING_PORT, 1, 4095);
  for (int row = 0; row < ROWS; row++) begin
    tag = 51'(random64());
    tag[31] = 1'b0;                             // key bit 40, unicast
    aging_keys.push_back(key_for_row(tag, 0, 9'(row)));
  end

  // 4096 has an empty low half, 5000 needs both halves of the timer
  aging_refill();
  aging_period(4096);
  aging_refill();
  aging_period(5000);
  host_read_counters(1, counters);
endtask
