// Merge across banks, port checks, update requests and the result of one pipe.
module fdb_merge
  import fdb_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // S5 REQUEST
  input  logic                               s5_valid,
  input  logic                               s5_clear,
  input  logic                               s5_sa,
  input  logic [PORT_BITS-1:0]               s5_port,
  input  logic [TAG_BITS-1:0]                s5_tag,
  input  logic                               s5_match,
  input  logic [NUM_BANKS-1:0][ROW_BITS-1:0] s5_row,

  // S5 BANK MATCHES
  input  logic [NUM_BANKS-1:0]               bank_hit,
  input  logic [NUM_BANKS-1:0][31:W1_PORT_LSB] bank_fields,
  input  logic [NUM_BANKS-1:0]               bank_parity,

  // PORT STATE
  input  logic [NUM_PORTS-1:0]               port_authorized,
  input  logic [NUM_PORTS-1:0]               port_at_limit,

  // UPDATE REQUESTS AND ANSWERS
  output logic                               learn,
  output logic                               move,
  output logic                               refresh,
  output logic                               trap,
  output logic                               trap_secure,
  output logic [BANK_BITS-1:0]               hit_bank,
  output logic [63:0]                        hit_entry,
  input  logic                               accepted,
  input  logic                               queue_full,

  // S6 RESULT
  output logic                               s6_valid,
  output logic [23:0]                        s6_result
);

  localparam int PORT_SPAN = 2 ** PORT_BITS;

  logic [PORT_SPAN-1:0] authorized_span;
  logic [PORT_SPAN-1:0] at_limit_span;
  logic authorized;
  logic at_limit;

  logic hit_any;
  logic [ROW_BITS-1:0] hit_row;
  logic [31:W1_PORT_LSB] hit_fields;
  logic hit_parity;
  logic [31:0] hit_word0;
  logic [31:0] hit_word1;
  logic [PORT_BITS-1:0] hit_port;
  logic hit_dynamic;

  logic unauthorized;
  logic init;
  logic destination;
  logic source;
  logic source_hit_own;
  logic source_hit_other;
  logic other_secure;
  logic other_static;
  logic other_limit;
  logic move_wanted;
  logic source_miss;
  logic miss_limit;
  logic learn_wanted;
  logic update_wanted;
  logic queued;
  logic refused;
  logic show_hit;

  logic result_hit;
  logic result_flood;
  logic result_learn;
  logic result_trap;
  logic result_drop;
  logic [2:0] result_action;
  logic [2:0] result_reason;
  logic [11:0] result_location;
  logic [23:0] result;
  logic result_clk;

  // PORT STATE OF THE SOURCE PORT
  // Ports 24 to 31 are never authorized, so their limit is never consulted.
  assign authorized_span = PORT_SPAN'(port_authorized);
  assign at_limit_span = {{(PORT_SPAN - NUM_PORTS){1'b1}}, port_at_limit};
  assign authorized = authorized_span[s5_port];
  assign at_limit = at_limit_span[s5_port];

  // MERGE ACROSS BANKS, LOWEST BANK FIRST
  assign hit_any = |bank_hit;

  always_comb begin
    hit_bank = '0;
    hit_row = '0;
    hit_fields = '0;
    hit_parity = 1'b0;
    for (int b = NUM_BANKS - 1; b >= 0; b--) begin
      if (bank_hit[b]) begin
        hit_bank = BANK_BITS'(b);
        hit_row = s5_row[b];
        hit_fields = bank_fields[b];
        hit_parity = bank_parity[b];
      end
    end
  end

  // The tag bits of a hit equal the key's, so the entry is rebuilt from the tag.
  assign hit_word0 = {hit_parity, s5_tag[W0_TAG_BITS-1:0]};
  assign hit_word1 = {hit_fields, s5_tag[TAG_BITS-1:W0_TAG_BITS]};
  assign hit_entry = {hit_word1, hit_word0};
  assign hit_port = hit_word1[W1_PORT_LSB +: PORT_BITS];
  assign hit_dynamic = !hit_word1[W1_STATIC] && !hit_word1[W1_SECURE];

  // OUTCOME BY PRECEDENCE
  assign unauthorized = s5_sa && !authorized;
  assign init = s5_clear && !unauthorized;
  assign destination = !s5_sa && !s5_clear;
  assign source = s5_sa && authorized && !s5_clear;

  assign source_hit_own = source && hit_any && (hit_port == s5_port);
  assign source_hit_other = source && hit_any && (hit_port != s5_port);
  assign other_secure = source_hit_other && hit_word1[W1_SECURE];
  assign other_static = source_hit_other && !hit_word1[W1_SECURE] && hit_word1[W1_STATIC];
  assign other_limit = source_hit_other && hit_dynamic && at_limit;
  assign move_wanted = source_hit_other && hit_dynamic && !at_limit;

  assign source_miss = source && !hit_any;
  assign miss_limit = source_miss && at_limit;
  assign learn_wanted = source_miss && !at_limit && !s5_match;

  // UPDATE REQUESTS
  assign learn = s5_valid && learn_wanted;
  assign move = s5_valid && move_wanted;
  assign refresh = s5_valid && source_hit_own && hit_dynamic && (hit_word1[W1_AGE_LSB +: 3] != 3'd0);
  assign trap = s5_valid && (unauthorized || other_secure);
  assign trap_secure = s5_valid && other_secure;

  // The engine answers neither for a learn that it finds pending, and the result then shows nothing.
  assign update_wanted = learn_wanted || move_wanted;
  assign queued = update_wanted && accepted;
  assign refused = update_wanted && queue_full && !accepted;

  // RESULT WORD
  assign show_hit = hit_any && (destination || source);
  assign result_hit = show_hit;
  assign result_flood = init || (destination && !hit_any);
  assign result_learn = queued;
  assign result_trap = unauthorized || other_secure;
  assign result_drop = other_static || other_limit || miss_limit;

  // Below five banks the bank needs two bits, and the top bit of the word shows a static entry instead.
  if (BANK_BITS == 3) begin : g_location_wide
    assign result_location = show_hit ? {hit_bank, hit_row} : 12'd0;
  end else begin : g_location_static
    assign result_location = show_hit ? {hit_word1[W1_STATIC], 2'(hit_bank), hit_row} : 12'd0;
  end

  // The four actions exclude each other, so they are coded in three bits.
  always_comb begin
    if (result_trap) begin
      result_action = ACTION_TRAP;
    end else if (result_drop) begin
      result_action = ACTION_DROP;
    end else if (result_learn) begin
      result_action = ACTION_LEARN;
    end else if (result_flood) begin
      result_action = ACTION_FLOOD;
    end else begin
      result_action = ACTION_NONE;
    end
  end

  always_comb begin
    if (unauthorized) begin
      result_reason = REASON_UNAUTHORIZED;
    end else if (init) begin
      result_reason = REASON_INIT;
    end else if (other_secure) begin
      result_reason = REASON_SECURE;
    end else if (other_static) begin
      result_reason = REASON_STATIC;
    end else if (other_limit || miss_limit) begin
      result_reason = REASON_LIMIT;
    end else if (refused) begin
      result_reason = REASON_QUEUE_FULL;
    end else if (move_wanted && queued) begin
      result_reason = REASON_MOVE;
    end else begin
      result_reason = REASON_NONE;
    end
  end

  assign result = {
    result_location,
    result_reason,
    result_action,
    result_hit,
    show_hit ? hit_port : 5'd0
  };

  // S5 REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  fdb_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (s5_valid),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    s6_result <= result;
  end

endmodule
