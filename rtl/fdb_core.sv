// Lookup pipes, table banks and update engine on clk_core.
module fdb_core
  import fdb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // PIPE 0
  input  logic        p0_req_valid,
  input  logic [47:0] p0_req_mac,
  input  logic [11:0] p0_req_vid,
  input  logic [4:0]  p0_req_port,
  input  logic        p0_req_sa,
  output logic        p0_res_valid,
  output logic [23:0] p0_res_data,

  // PIPE 1
  input  logic        p1_req_valid,
  input  logic [47:0] p1_req_mac,
  input  logic [11:0] p1_req_vid,
  input  logic [4:0]  p1_req_port,
  input  logic        p1_req_sa,
  output logic        p1_res_valid,
  output logic [23:0] p1_res_data,

  // CONFIGURATION MESSAGES
  input  logic        command_valid,
  input  command_t    command,
  output logic        command_take,
  output logic        message_push,
  output message_t    message,
  input  logic [2:0]  message_free,
  input  logic        mgmt_in_reset,
  output logic        clearing
);

  // REQUESTS BY PIPE
  logic [1:0] req_valid;
  logic [1:0][47:0] req_mac;
  logic [1:0][11:0] req_vid;
  logic [1:0][PORT_BITS-1:0] req_port;
  logic [1:0] req_sa;

  // S1
  logic [1:0] s1_valid;
  logic [1:0] s1_clear;
  logic [1:0] s1_sa;
  logic [1:0][PORT_BITS-1:0] s1_port;
  logic [1:0][KEY_BITS-1:0] s1_key;
  logic [1:0][NUM_BANKS-1:0][ROW_BITS-1:0] s1_row;
  logic [1:0] s1_check;
  logic [1:0] s1_match;
  logic [1:0] pipe_read;

  // S2 TO S4
  logic [1:0] s2_valid;
  logic [1:0] s2_clear;
  logic [1:0] s2_sa;
  logic [1:0][PORT_BITS-1:0] s2_port;
  logic [1:0][KEY_BITS-1:0] s2_key;
  logic [1:0] s2_match;
  logic [1:0][NUM_BANKS-1:0][ROW_BITS-1:0] s2_row;
  logic [1:0] s3_valid;
  logic [1:0] s3_clear;
  logic [1:0] s3_sa;
  logic [1:0][PORT_BITS-1:0] s3_port;
  logic [1:0][KEY_BITS-1:0] s3_key;
  logic [1:0] s3_match;
  logic [1:0][NUM_BANKS-1:0][ROW_BITS-1:0] s3_row;
  logic [1:0] s4_valid;
  logic [1:0] s4_clear;
  logic [1:0] s4_sa;
  logic [1:0][PORT_BITS-1:0] s4_port;
  logic [1:0][KEY_BITS-1:0] s4_key;
  logic [1:0] s4_match;
  logic [1:0][NUM_BANKS-1:0][ROW_BITS-1:0] s4_row;
  logic [1:0] s4_compare;

  // S5 AND S6
  logic [1:0] s5_valid;
  logic [1:0] s5_clear;
  logic [1:0] s5_sa;
  logic [1:0][PORT_BITS-1:0] s5_port;
  logic [1:0][KEY_BITS-1:0] s5_key;
  logic [1:0] s5_match;
  logic [1:0][NUM_BANKS-1:0][ROW_BITS-1:0] s5_rows;
  logic [1:0][NUM_BANKS-1:0] s5_hit;
  logic [1:0][NUM_BANKS-1:0] s5_free;
  logic [1:0][NUM_BANKS-1:0][31:W1_PORT_LSB] s5_fields;
  logic [1:0][NUM_BANKS-1:0] s5_parity;
  logic [1:0][NUM_BANKS-1:0][1:0] s5_word_match;          // by word
  logic [1:0][NUM_BANKS-1:0][1:0] s5_word_good;
  logic [1:0] s5_learn;
  logic [1:0] s5_move;
  logic [1:0] s5_refresh;
  logic [1:0] s5_trap;
  logic [1:0] s5_trap_secure;
  logic [1:0][BANK_BITS-1:0] s5_hit_bank;
  logic [1:0][63:0] s5_hit_entry;
  logic [1:0] s5_accepted;
  logic [1:0] s5_queue_full;
  logic [1:0] s6_valid;
  logic [1:0][23:0] s6_result;
  logic [1:0] res_valid;
  logic [1:0][23:0] res_data;

  // ENGINE ACCESSES
  logic write_slot;
  logic write_valid;
  logic write_granted;
  logic [NUM_BANKS-1:0] write_bank;
  logic [NUM_BANKS-1:0] write_moved_bank;
  logic [ROW_BITS-1:0] write_row;
  logic [63:0] write_entry;
  logic [ROW_BITS-1:0] moved_row;
  logic [63:0] moved_entry;
  logic read_slot;
  logic read_valid;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0] read_row;
  logic engine_read_port1;
  logic engine_read_port0;
  logic engine_read_s2;
  logic engine_read_s3;
  logic read_data_valid;
  logic engine_port1_s2;
  logic engine_port1_s3;
  logic engine_port1_s4;
  logic [NUM_BANKS-1:0] read_free;
  logic [NUM_BANKS-1:0] read_movable;
  logic [NUM_BANKS-1:0] read_select;
  logic [NUM_BANKS-1:0][63:0] read_data;
  logic [63:0] read_bus;
  logic [NUM_PORTS-1:0] port_authorized;
  logic [NUM_PORTS-1:0] port_at_limit;

  assign req_valid = {p1_req_valid, p0_req_valid};
  assign req_mac = {p1_req_mac, p0_req_mac};
  assign req_vid = {p1_req_vid, p0_req_vid};
  assign req_port = {p1_req_port, p0_req_port};
  assign req_sa = {p1_req_sa, p0_req_sa};

  // LOOKUP PIPES
  for (genvar p = 0; p < 2; p++) begin : g_pipe
    fdb_ingress u_ingress (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .req_valid (req_valid[p]),
      .req_mac   (req_mac[p]),
      .req_vid   (req_vid[p]),
      .req_port  (req_port[p]),
      .req_sa    (req_sa[p]),
      .clearing  (clearing),
      .s1_valid  (s1_valid[p]),
      .s1_clear  (s1_clear[p]),
      .s1_sa     (s1_sa[p]),
      .s1_port   (s1_port[p]),
      .s1_key    (s1_key[p]),
      .s1_row    (s1_row[p])
    );

    // Requests of the clear read nothing and learn nothing.
    assign pipe_read[p] = s1_valid[p] && !s1_clear[p];
    assign s1_check[p] = pipe_read[p] && s1_sa[p];

    fdb_request_stage u_stage1 (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (s1_valid[p]),
      .in_clear  (s1_clear[p]),
      .in_sa     (s1_sa[p]),
      .in_port   (s1_port[p]),
      .in_key    (s1_key[p]),
      .in_match  (s1_match[p]),
      .in_row    (s1_row[p]),
      .out_valid (s2_valid[p]),
      .out_clear (s2_clear[p]),
      .out_sa    (s2_sa[p]),
      .out_port  (s2_port[p]),
      .out_key   (s2_key[p]),
      .out_match (s2_match[p]),
      .out_row   (s2_row[p])
    );

    fdb_request_stage u_stage2 (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (s2_valid[p]),
      .in_clear  (s2_clear[p]),
      .in_sa     (s2_sa[p]),
      .in_port   (s2_port[p]),
      .in_key    (s2_key[p]),
      .in_match  (s2_match[p]),
      .in_row    (s2_row[p]),
      .out_valid (s3_valid[p]),
      .out_clear (s3_clear[p]),
      .out_sa    (s3_sa[p]),
      .out_port  (s3_port[p]),
      .out_key   (s3_key[p]),
      .out_match (s3_match[p]),
      .out_row   (s3_row[p])
    );

    fdb_request_stage u_stage3 (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (s3_valid[p]),
      .in_clear  (s3_clear[p]),
      .in_sa     (s3_sa[p]),
      .in_port   (s3_port[p]),
      .in_key    (s3_key[p]),
      .in_match  (s3_match[p]),
      .in_row    (s3_row[p]),
      .out_valid (s4_valid[p]),
      .out_clear (s4_clear[p]),
      .out_sa    (s4_sa[p]),
      .out_port  (s4_port[p]),
      .out_key   (s4_key[p]),
      .out_match (s4_match[p]),
      .out_row   (s4_row[p])
    );

    assign s4_compare[p] = s4_valid[p] && !s4_clear[p];

    fdb_request_stage u_stage4 (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (s4_valid[p]),
      .in_clear  (s4_clear[p]),
      .in_sa     (s4_sa[p]),
      .in_port   (s4_port[p]),
      .in_key    (s4_key[p]),
      .in_match  (s4_match[p]),
      .in_row    (s4_row[p]),
      .out_valid (s5_valid[p]),
      .out_clear (s5_clear[p]),
      .out_sa    (s5_sa[p]),
      .out_port  (s5_port[p]),
      .out_key   (s5_key[p]),
      .out_match (s5_match[p]),
      .out_row   (s5_rows[p])
    );

    fdb_merge u_merge (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .s5_valid        (s5_valid[p]),
      .s5_clear        (s5_clear[p]),
      .s5_sa           (s5_sa[p]),
      .s5_port         (s5_port[p]),
      .s5_tag          (s5_key[p][KEY_BITS-1:9]),
      .s5_match        (s5_match[p]),
      .s5_row          (s5_rows[p]),
      .bank_hit        (s5_hit[p]),
      .bank_fields     (s5_fields[p]),
      .bank_parity     (s5_parity[p]),
      .port_authorized (port_authorized),
      .port_at_limit   (port_at_limit),
      .learn           (s5_learn[p]),
      .move            (s5_move[p]),
      .refresh         (s5_refresh[p]),
      .trap            (s5_trap[p]),
      .trap_secure     (s5_trap_secure[p]),
      .hit_bank        (s5_hit_bank[p]),
      .hit_entry       (s5_hit_entry[p]),
      .accepted        (s5_accepted[p]),
      .queue_full      (s5_queue_full[p]),
      .s6_valid        (s6_valid[p]),
      .s6_result       (s6_result[p])
    );

    fdb_result u_result (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .s6_valid  (s6_valid[p]),
      .s6_result (s6_result[p]),
      .res_valid (res_valid[p]),
      .res_data  (res_data[p])
    );
  end

  assign p0_res_valid = res_valid[0];
  assign p0_res_data = res_data[0];
  assign p1_res_valid = res_valid[1];
  assign p1_res_data = res_data[1];

  // S1 PORT GRANTS
  // Port 0 serves either the engine's write or its read when pipe 0 holds port 1, and the write goes first.
  assign write_slot = !pipe_read[1];
  assign write_granted = write_valid && write_slot;
  assign read_slot = !pipe_read[0] || (!pipe_read[1] && !write_valid);
  assign engine_read_port1 = read_valid && !pipe_read[0];
  assign engine_read_port0 = read_valid && pipe_read[0] && !pipe_read[1] && !write_valid;

  // ENGINE READ RETURN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_read_s2 <= 1'b0;
      engine_read_s3 <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      engine_read_s2 <= engine_read_port1 || engine_read_port0;
      engine_read_s3 <= engine_read_s2;
      read_data_valid <= engine_read_s3;
    end
  end

  always_ff @(posedge clk) begin
    engine_port1_s2 <= engine_read_port1;
    engine_port1_s3 <= engine_port1_s2;
    engine_port1_s4 <= engine_port1_s3;
  end

  // TABLE BANKS
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic bank_write;

    assign bank_write = write_granted && write_bank[b];

    fdb_bank u_bank (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .pipe0_read        (pipe_read[0]),
      .pipe0_row         (s1_row[0][b]),
      .pipe1_read        (pipe_read[1]),
      .pipe1_row         (s1_row[1][b]),
      .engine_read_port1 (engine_read_port1),
      .engine_read_port0 (engine_read_port0),
      .engine_read_row   (read_row[b]),
      .write             (bank_write),
      .write_moved       (write_moved_bank[b]),
      .write_row         (write_row),
      .write_entry       (write_entry),
      .moved_row         (moved_row),
      .moved_entry       (moved_entry),
      .engine_read_s4    (read_data_valid),
      .engine_port1_s4   (engine_port1_s4),
      .engine_free       (read_free[b]),
      .engine_movable    (read_movable[b]),
      .engine_select     (read_select[b]),
      .engine_data       (read_data[b]),
      .pipe0_compare     (s4_compare[0]),
      .pipe0_tag         (s4_key[0][KEY_BITS-1:9]),
      .pipe1_compare     (s4_compare[1]),
      .pipe1_tag         (s4_key[1][KEY_BITS-1:9]),
      .pipe0_match       (s5_word_match[0][b]),
      .pipe0_good        (s5_word_good[0][b]),
      .pipe0_parity      (s5_parity[0][b]),
      .pipe0_fields      (s5_fields[0][b]),
      .pipe1_match       (s5_word_match[1][b]),
      .pipe1_good        (s5_word_good[1][b]),
      .pipe1_parity      (s5_parity[1][b]),
      .pipe1_fields      (s5_fields[1][b])
    );

    // S5 HIT AND FREE FROM BOTH WORDS
    for (genvar p = 0; p < 2; p++) begin : g_result
      assign s5_hit[p][b] = &s5_word_match[p][b];
      assign s5_free[p][b] = (&s5_word_good[p][b]) && !s5_fields[p][b][W1_VALID];
    end
  end

  // ENGINE READ BUS
  // Banks that are not selected drive zeros.
  always_comb begin
    read_bus = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      read_bus = read_bus | read_data[b];
    end
  end

  // UPDATE ENGINE
  fdb_engine u_engine (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .clearing        (clearing),
    .s1_valid        (s1_check),
    .s1_key          (s1_key),
    .s1_match        (s1_match),
    .write_slot      (write_slot),
    .write_valid     (write_valid),
    .write_bank      (write_bank),
    .write_moved_bank (write_moved_bank),
    .write_row       (write_row),
    .write_entry     (write_entry),
    .moved_row       (moved_row),
    .moved_entry     (moved_entry),
    .read_slot       (read_slot),
    .read_valid      (read_valid),
    .read_row        (read_row),
    .read_data_valid (read_data_valid),
    .read_free       (read_free),
    .read_movable    (read_movable),
    .read_select     (read_select),
    .read_bus        (read_bus),
    .s5_learn        (s5_learn),
    .s5_move         (s5_move),
    .s5_refresh      (s5_refresh),
    .s5_key          (s5_key),
    .s5_port         (s5_port),
    .s5_rows         (s5_rows),
    .s5_free         (s5_free),
    .s5_hit_bank     (s5_hit_bank),
    .s5_hit_entry    (s5_hit_entry),
    .s5_accepted     (s5_accepted),
    .s5_queue_full   (s5_queue_full),
    .s5_trap         (s5_trap),
    .s5_trap_secure  (s5_trap_secure),
    .port_authorized (port_authorized),
    .port_at_limit   (port_at_limit),
    .command_valid   (command_valid),
    .command         (command),
    .command_take    (command_take),
    .message_push    (message_push),
    .message         (message),
    .message_free    (message_free),
    .mgmt_in_reset   (mgmt_in_reset)
  );

endmodule
