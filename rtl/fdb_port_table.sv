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
  output logic                                 limits_settling,   // port_at_limit lags a new limit or a recount
  output logic [NUM_PORTS-1:0]                 count_pending,     // port_at_limit lags a count event of the port
  output logic                                 event_inc_valid,   // live events of the last cycle
  output logic [PORT_BITS-1:0]                 event_inc_port,
  output logic                                 event_dec_valid,
  output logic [PORT_BITS-1:0]                 event_dec_port,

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
  logic [NUM_PORTS-1:0][COUNT_BITS-1:0] count_now;         // count with the pending events
  logic [NUM_PORTS-1:0][COUNT_BITS-1:0] recount_now;
  logic [NUM_PORTS-1:0][COUNT_BITS-1:0] count_live;         // count with the pending live events
  logic [NUM_PORTS-1:0]                 authorized_next;
  logic                                 settings_clk;
  logic                                 set_valid_q;
  logic [PORT_BITS-1:0]                 set_port_q;
  logic                                 set_authorized_q;
  logic [COUNT_BITS-1:0]                set_limit_q;
  logic [NUM_PORTS-1:0]                 at_limit_next;
  logic                                 live_inc_q;
  logic [PORT_BITS-1:0]                 live_inc_port_q;
  logic                                 live_dec_q;
  logic [PORT_BITS-1:0]                 live_dec_port_q;
  logic                                 live_inc_qq;
  logic [PORT_BITS-1:0]                 live_inc_port_qq;
  logic                                 live_dec_qq;
  logic [PORT_BITS-1:0]                 live_dec_port_qq;
  logic                                 recount_inc_q;
  logic [PORT_BITS-1:0]                 recount_inc_port_q;
  logic                                 recount_dec_q;
  logic [PORT_BITS-1:0]                 recount_dec_port_q;
  logic                                 recount_clear_q;
  logic                                 recount_switch_q;

  // SETTINGS
  // A set port command is registered once before it is applied, to keep its decode off the
  // settings' enables.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_valid_q <= 1'b0;
      set_port_q <= '0;
      set_authorized_q <= 1'b0;
      set_limit_q <= '0;
    end else begin
      set_valid_q <= set_valid;
      set_port_q <= set_port;
      set_authorized_q <= set_authorized;
      set_limit_q <= set_limit;
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      authorized_next[p] = port_authorized[p];
      limit_next[p] = limit[p];
      if (set_valid_q && (set_port_q == PORT_BITS'(p))) begin
        authorized_next[p] = set_authorized_q;
        limit_next[p] = set_limit_q;
      end
    end
  end

  // The gate also opens during reset, so that the settings take their defaults even when the reset
  // is held from power-up and never shows an edge to the registers behind the gate.
  fdb_clock_gate u_settings_gate (
    .clk     (clk),
    .enable  (set_valid_q || !rst_n),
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

  // COUNT EVENTS, applied one cycle late
  // The events arrive late in the cycle, so they are registered first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_inc_q <= 1'b0;
      live_inc_port_q <= '0;
      live_dec_q <= 1'b0;
      live_dec_port_q <= '0;
      live_inc_qq <= 1'b0;
      live_inc_port_qq <= '0;
      live_dec_qq <= 1'b0;
      live_dec_port_qq <= '0;
      recount_inc_q <= 1'b0;
      recount_inc_port_q <= '0;
      recount_dec_q <= 1'b0;
      recount_dec_port_q <= '0;
      recount_clear_q <= 1'b0;
      recount_switch_q <= 1'b0;
    end else begin
      live_inc_q <= live_inc_valid;
      live_inc_port_q <= live_inc_port;
      live_dec_q <= live_dec_valid;
      live_dec_port_q <= live_dec_port;
      live_inc_qq <= live_inc_q;
      live_inc_port_qq <= live_inc_port_q;
      live_dec_qq <= live_dec_q;
      live_dec_port_qq <= live_dec_port_q;
      recount_inc_q <= recount_inc_valid;
      recount_inc_port_q <= recount_inc_port;
      recount_dec_q <= recount_dec_valid;
      recount_dec_port_q <= recount_dec_port;
      recount_clear_q <= recount_clear;
      recount_switch_q <= recount_switch;
    end
  end

  assign event_inc_valid = live_inc_q;
  assign event_inc_port = live_inc_port_q;
  assign event_dec_valid = live_dec_q;
  assign event_dec_port = live_dec_port_q;

  // COUNTS
  // An increment and a decrement of one port in one cycle cancel. Counts saturate at both
  // ends so that a corrupted entry can never wrap a port's count. A recount pass that ends
  // replaces the live counts and drops the live events of its last cycle.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_count
    logic                  live_up;
    logic                  live_down;
    logic                  recount_up;
    logic                  recount_down;
    logic [COUNT_BITS-1:0] count_above;
    logic [COUNT_BITS-1:0] count_below;
    logic [COUNT_BITS-1:0] recount_above;
    logic [COUNT_BITS-1:0] recount_below;

    assign live_up = live_inc_q && (live_inc_port_q == PORT_BITS'(p)) && !(live_dec_q && (live_dec_port_q == PORT_BITS'(p)));
    assign live_down = live_dec_q && (live_dec_port_q == PORT_BITS'(p)) && !(live_inc_q && (live_inc_port_q == PORT_BITS'(p)));
    assign recount_up = recount_inc_q && (recount_inc_port_q == PORT_BITS'(p)) && !(recount_dec_q && (recount_dec_port_q == PORT_BITS'(p)));
    assign recount_down = recount_dec_q && (recount_dec_port_q == PORT_BITS'(p)) && !(recount_inc_q && (recount_inc_port_q == PORT_BITS'(p)));

    // Each count steps in two halves of six bits, the upper half on the carry that the lower
    // half shows in its register, so that no carry runs through all twelve bits.
    always_comb begin
      count_above = count[p];
      count_below = count[p];
      recount_above = recount[p];
      recount_below = recount[p];
      if (count[p] != COUNT_MAX) begin
        count_above = {count[p][11:6] + 6'(&count[p][5:0]), count[p][5:0] + 6'd1};
      end
      if (count[p] != '0) begin
        count_below = {count[p][11:6] - 6'(count[p][5:0] == '0), count[p][5:0] - 6'd1};
      end
      if (recount[p] != COUNT_MAX) begin
        recount_above = {recount[p][11:6] + 6'(&recount[p][5:0]), recount[p][5:0] + 6'd1};
      end
      if (recount[p] != '0) begin
        recount_below = {recount[p][11:6] - 6'(recount[p][5:0] == '0), recount[p][5:0] - 6'd1};
      end
    end

    always_comb begin
      recount_now[p] = recount[p];
      if (recount_up) begin
        recount_now[p] = recount_above;
      end else if (recount_down) begin
        recount_now[p] = recount_below;
      end

      count_live[p] = count[p];
      if (live_up) begin
        count_live[p] = count_above;
      end else if (live_down) begin
        count_live[p] = count_below;
      end
      count_now[p] = recount_switch_q ? recount_now[p] : count_live[p];
    end

    // LIMIT FLAG
    // The flag is a compare of registers, so it lags a write by two cycles more than the count
    // events. count_pending marks the ports whose flag lags a live event, and limits_settling
    // the cycle after a new limit and the two cycles after a recount.
    assign at_limit_next[p] = count[p] >= limit[p];
    assign count_pending[p] = (live_inc_q && (live_inc_port_q == PORT_BITS'(p))) || (live_dec_q && (live_dec_port_q == PORT_BITS'(p)))
                              || (live_inc_qq && (live_inc_port_qq == PORT_BITS'(p))) || (live_dec_qq && (live_dec_port_qq == PORT_BITS'(p)));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      recount <= '0;
      port_at_limit <= '0;
      limits_settling <= 1'b0;
    end else begin
      count <= count_now;
      recount <= recount_clear_q ? '0 : recount_now;
      port_at_limit <= at_limit_next;
      limits_settling <= recount_switch || recount_switch_q || set_valid_q;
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
