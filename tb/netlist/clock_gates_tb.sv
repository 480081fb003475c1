// ----------------------------------------------------------------------------
// clock_gates_tb.sv: every gated clock in phase with the core clock
// ----------------------------------------------------------------------------

module clock_gates_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 9.26;
  localparam real REG_PERIOD_NS  = 40.0;
  localparam real REG_PHASE_NS   = 3.1;
  localparam int  RESET_EDGES    = 4;
  localparam int  TIMEOUT_CYCLES = 96;
  localparam int  HEADERS        = 9;
  localparam int  ACCEPTS        = 8;
  localparam real TIME_LIMIT_NS  = 100000.0;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Each edge time is set before the edge, so that every load of the clock sees it.
  logic    core_clk  = 1'b0;
  logic    reg_clk   = 1'b0;
  realtime core_rise = -1.0;
  realtime core_fall = -1.0;
  int      cycle     = 0;

  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      core_rise = $realtime;
      core_clk  = 1'b1;
      #(CORE_PERIOD_NS / 2.0);
      core_fall = $realtime;
      core_clk  = 1'b0;
    end
  end

  initial begin
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  logic         core_rst_n  = 1'b0;
  logic         reg_rst_n   = 1'b0;
  logic [23:0]  ing_valid   = '0;
  wire  [23:0]  ing_ready;
  logic [767:0] ing_data    = '0;
  logic         l1a_valid   = 1'b0;
  wire          l1a_ready;
  logic [15:0]  l1a_id      = '0;
  logic [11:0]  l1a_bcid    = '0;
  logic [23:0]  l1a_mask    = '0;
  wire  [3:0]   lane_tvalid;
  logic [3:0]   lane_tready = '0;
  wire  [3:0]   lane_tlast;
  wire  [127:0] lane_tdata;
  logic         reg_req     = 1'b0;
  logic         reg_we      = 1'b0;
  logic [7:0]   reg_addr    = '0;
  logic [31:0]  reg_wdata   = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [16:0]  scan_out;

  roir dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .ing_valid   (ing_valid),
    .ing_ready   (ing_ready),
    .ing_data    (ing_data),
    .l1a_valid   (l1a_valid),
    .l1a_ready   (l1a_ready),
    .l1a_id      (l1a_id),
    .l1a_bcid    (l1a_bcid),
    .l1a_mask    (l1a_mask),
    .lane_tvalid (lane_tvalid),
    .lane_tready (lane_tready),
    .lane_tlast  (lane_tlast),
    .lane_tdata  (lane_tdata),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (17'h0),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Gated clocks
  // ==========================================================================
  // With the clock network's cells free of delay, a gate that is clocked by the core clock opens
  // and closes exactly at the core clock's own edges. A gate clocked by the inverse opens at a
  // falling edge, one on another clock at neither, and a gate that glitches between edges.
  int unsigned gate_rises [int];
  string       gate_miss  [int];
  int unsigned rises      = 0;
  bit          watching   = 1'b0;

  function automatic void gate_edge(input int gate, input logic value);
    string miss;
    if (!watching) begin
      return;
    end
    miss = "";
    if (value === 1'b1) begin
      gate_rises[gate]++;
      rises++;
      if ($realtime != core_rise) begin
        miss = $sformatf("rose at %0.3f ns, %0.3f ns after the core clock's rising edge", $realtime,
                         $realtime - core_rise);
      end
    end else if (value === 1'b0) begin
      if ($realtime != core_fall) begin
        miss = $sformatf("fell at %0.3f ns, %0.3f ns after the core clock's falling edge", $realtime,
                         $realtime - core_fall);
      end
    end else begin
      miss = $sformatf("went to %b at %0.3f ns", value, $realtime);
    end
    if (miss != "" && !gate_miss.exists(gate)) begin
      gate_miss[gate] = miss;
    end
  endfunction

  `include "gate_monitors.svh"

  // ==========================================================================
  // Ingest senders
  // ==========================================================================
  // Inputs change at falling edges, from the transfers seen at the rising edge before.
  logic [31:0] pending [24][$];
  logic [23:0] ing_taken = '0;

  always @(posedge core_clk) begin
    ing_taken <= ing_valid & ing_ready;
  end

  always @(negedge core_clk) begin
    for (int c = 0; c < 24; c++) begin
      if (ing_taken[c]) begin
        void'(pending[c].pop_front());
      end
      ing_valid[c] = pending[c].size() > 0;
      ing_data[32*c +: 32] = (pending[c].size() > 0) ? pending[c][0] : 32'h0;
    end
  end

  // a header with one payload word
  task automatic send_fragment(input int channel, input int bcid);
    pending[channel].push_back({12'h000, 8'd1, bcid[11:0]});
    pending[channel].push_back({8'(channel), 24'(bcid)});
  endtask

  function automatic int pending_words();
    int total = 0;
    for (int c = 0; c < 24; c++) begin
      total += pending[c].size();
    end
    return total;
  endfunction

  // ==========================================================================
  // Accepts and lanes
  // ==========================================================================
  int accepts_taken = 0;
  int events_done   = 0;

  always @(posedge core_clk) begin
    if (l1a_valid && l1a_ready) begin
      accepts_taken <= accepts_taken + 1;
    end
    for (int n = 0; n < 4; n++) begin
      if (lane_tvalid[n] && lane_tready[n] && lane_tlast[n]) begin
        events_done <= events_done + 1;
      end
    end
  end

  task automatic offer_accept(input int id, input int bcid, input logic [23:0] mask);
    int taken;
    taken = accepts_taken;
    @(negedge core_clk);
    l1a_valid = 1'b1;
    l1a_id    = 16'(id);
    l1a_bcid  = 12'(bcid);
    l1a_mask  = mask;
    while (accepts_taken == taken) begin
      @(negedge core_clk);
    end
    l1a_valid = 1'b0;
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================
  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    @(negedge reg_clk);
    reg_we    = 1'b1;
    reg_addr  = addr;
    reg_wdata = data;
    reg_req   = 1'b1;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
    end
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // ==========================================================================
  // Traffic that opens every gate
  // ==========================================================================
  // Nine fragments on every channel write each index entry and evict one. Eight accepts of
  // stored BCIDs with the lanes held take every trigger-table entry, and each claims a fragment
  // of every channel. Events, a timeout and a dropped fragment count in the other counters.
  int failures = 0;

  initial begin
    repeat (RESET_EDGES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_cycles(4);
    watching = 1'b1;

    reg_write(8'h01, TIMEOUT_CYCLES);

    // index entries, fragment counters and an eviction
    for (int number = 0; number < HEADERS; number++) begin
      for (int c = 0; c < 24; c++) begin
        send_fragment(c, 'h100 + number);
      end
    end
    while (pending_words() > 0) begin
      wait_cycles(1);
    end
    wait_cycles(10);

    // table entries and claims, then the events
    lane_tready = '0;
    for (int number = 0; number < ACCEPTS; number++) begin
      offer_accept(number, 'h100 + HEADERS - ACCEPTS + number, 24'hFFFFFF);
    end
    wait_cycles(20);
    lane_tready = '1;
    while (events_done < ACCEPTS && cycle < 4000) begin
      wait_cycles(1);
    end

    // a channel closed by the timer
    offer_accept(ACCEPTS, 'h3FF, 24'h000001);
    while (events_done < ACCEPTS + 1 && cycle < 4000) begin
      wait_cycles(1);
    end

    // a fragment dropped by a disabled channel
    reg_write(8'h02, 32'h00FFFFFE);
    send_fragment(0, 'h200);
    while (pending_words() > 0 && cycle < 4000) begin
      wait_cycles(1);
    end
    wait_cycles(20);
    watching = 1'b0;

    // verdict
    if (accepts_taken != ACCEPTS + 1 || events_done != ACCEPTS + 1) begin
      $display("MISS  traffic: %0d accepts taken and %0d events done of %0d", accepts_taken, events_done,
               ACCEPTS + 1);
      failures++;
    end
    for (int gate = 0; gate < GATES; gate++) begin
      if (gate_miss.exists(gate)) begin
        $display("MISS  %s %s", gate_name[gate], gate_miss[gate]);
        failures++;
      end else if (!gate_rises.exists(gate)) begin
        $display("MISS  %s never opened, so its phase was not seen", gate_name[gate]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("CLOCK GATES PASS  %0d gates, %0d gated edges, every one at the core clock's rising edge, in %0d cycles",
               GATES, rises, cycle);
    end else begin
      $display("CLOCK GATES FAIL  %0d misses of %0d gates", failures, GATES);
      $error("clock gate phase check failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(TIME_LIMIT_NS);
    $display("CLOCK GATES FAIL  time limit of %0.0f ns reached", TIME_LIMIT_NS);
    $error("clock gate phase check ran out of time");
    $finish;
  end

endmodule
