// Port authorization, address limits, live counts and the recount.
module fdb_port_table
  import fdb_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // SET PORT COMMAND
  input  logic                                 set_valid,
  input  logic [PORT_BITS-1:0]                 set_port,
  input  logic                                 set_authorized,
  input  logic [COUNT_BITS-1:0]                set_limit,

  // LIVE COUNT EVENTS
  input  logic                                 live_inc_valid,
  input  logic [PORT_BITS-1:0]                 live_inc_port,
  input  logic                                 live_dec_valid,
  input  logic [PORT_BITS-1:0]                 live_dec_port,

  // RECOUNT EVENTS
  input  logic                                 recount_inc_valid,
  input  logic [PORT_BITS-1:0]                 recount_inc_port,
  input  logic                                 recount_dec_valid,
  input  logic [PORT_BITS-1:0]                 recount_dec_port,
  input  logic                                 recount_clear,     // a recount pass starts
  input  logic                                 recount_switch,    // the recount pass ends

  // STATE FOR S5 AND THE ENGINE
  output logic [NUM_PORTS-1:0]                 port_authorized,
  output logic [NUM_PORTS-1:0]                 port_at_limit,

  // READ PORT COMMAND
  input  logic [PORT_BITS-1:0]                 read_port,
  output logic                                 read_authorized,
  output logic [COUNT_BITS-1:0]                read_limit,
  output logic [COUNT_BITS-1:0]                read_count
);

  localparam logic [COUNT_BITS-1:0] COUNT_MAX = '1;

  logic [NUM_PORTS-1:0][COUNT_BITS-1:0] limit;
  logic [NUM_PORTS-1:0][COUNT_BITS-1:0] count;
  logic [NUM_PORTS-1:0][COUNT_BITS-1:0] recount;
  logic [NUM_PORTS-1:0][COUNT_BITS-1:0] limit_next;
  logic [NUM_PORTS-1:0][COUNT_BITS-1:0] count_next;
  logic [NUM_PORTS-1:0][COUNT_BITS-1:0] recount_next;
  logic [NUM_PORTS-1:0]                 authorized_next;
  logic                                 settings_clk;

  // SETTINGS
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      authorized_next[p] = port_authorized[p];
      limit_next[p] = limit[p];
      if (set_valid && (set_port == PORT_BITS'(p))) begin
        authorized_next[p] = set_authorized;
        limit_next[p] = set_limit;
      end
    end
  end

  fdb_clock_gate u_settings_gate (
    .clk     (clk),
    .enable  (set_valid),
    .scan_en (scan_en),
    .gclk    (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_authorized <= '0;
      limit <= {NUM_PORTS{COUNT_MAX}};
    end else begin
      port_authorized <= authorized_next;
      limit <= limit_next;
    end
  end

  // COUNTS
  // An increment and a decrement of one port in one cycle cancel. Counts saturate at both
  // ends so that a corrupted entry can never wrap a port's count.
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic live_up;
      logic live_down;
      logic recount_up;
      logic recount_down;
      live_up = live_inc_valid && (live_inc_port == PORT_BITS'(p));
      live_down = live_dec_valid && (live_dec_port == PORT_BITS'(p));
      recount_up = recount_inc_valid && (recount_inc_port == PORT_BITS'(p));
      recount_down = recount_dec_valid && (recount_dec_port == PORT_BITS'(p));

      recount_next[p] = recount[p];
      if (recount_up && !recount_down && (recount[p] != COUNT_MAX)) begin
        recount_next[p] = recount[p] + 1'b1;
      end else if (recount_down && !recount_up && (recount[p] != '0)) begin
        recount_next[p] = recount[p] - 1'b1;
      end

      count_next[p] = count[p];
      if (recount_switch) begin
        count_next[p] = recount_next[p];
      end else if (live_up && !live_down && (count[p] != COUNT_MAX)) begin
        count_next[p] = count[p] + 1'b1;
      end else if (live_down && !live_up && (count[p] != '0)) begin
        count_next[p] = count[p] - 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      recount <= '0;
      port_at_limit <= '0;
    end else begin
      count <= count_next;
      recount <= recount_clear ? '0 : recount_next;
      for (int p = 0; p < NUM_PORTS; p++) begin
        port_at_limit[p] <= count_next[p] >= limit_next[p];
      end
    end
  end

  // READ BACK
  always_comb begin
    read_authorized = 1'b0;
    read_limit = '0;
    read_count = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (read_port == PORT_BITS'(p)) begin
        read_authorized = port_authorized[p];
        read_limit = limit[p];
        read_count = count[p];
      end
    end
  end

endmodule
