// ----------------------------------------------------------------------------
// reset_x_tb.sv: control outputs known after reset from unknown state
// ----------------------------------------------------------------------------

module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS   = 9.26;
  localparam real REG_PERIOD_NS    = 40.0;
  localparam real REG_PHASE_NS     = 3.1;
  localparam int  CORE_RESET_EDGES = 4;
  localparam int  REG_RESET_EDGES  = 4;
  localparam int  CORE_CHECK_EDGES = 64;
  localparam int  REG_CHECK_EDGES  = 16;
  localparam int  UNKNOWN_EDGES    = 3;
  localparam real TIME_LIMIT_NS    = 20000.0;

  // The cell models delay each flop by 1 ns, and a reset passes its
  // synchronizer's flop and then the output's flop.
  localparam real SETTLE_NS = 3.0;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic core_clk = 1'b0;
  logic reg_clk  = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  logic         core_rst_n;
  logic         reg_rst_n;
  logic [23:0]  ing_valid;
  wire  [23:0]  ing_ready;
  logic [767:0] ing_data;
  logic         l1a_valid;
  wire          l1a_ready;
  logic [15:0]  l1a_id;
  logic [11:0]  l1a_bcid;
  logic [23:0]  l1a_mask;
  wire  [3:0]   lane_tvalid;
  logic [3:0]   lane_tready;
  wire  [3:0]   lane_tlast;
  wire  [127:0] lane_tdata;
  logic         reg_req;
  logic         reg_we;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         test_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [16:0]  scan_in;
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
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Checked outputs (Glacier-ROIR Interface Specification, sections 2, 6.1, 8.1 and 8.2):
  //   ing_ready, l1a_ready, lane_tvalid  handshakes of the core, 0 while core_rst_n is low
  //                                      and known from its release on
  //   lane_tlast                         framing that the serializer reads, known from the core
  //                                      reset's release on, since no value is specified in it
  //   reg_ack                            handshake of the register port, 0 while reg_rst_n is
  //                                      low and known from its release on
  // The block has no interrupt or status port. lane_tdata and reg_rdata mean nothing while their
  // lane_tvalid or reg_ack is 0, and scan_out carries no data in function, so those are only
  // reported.
  typedef enum {UNKNOWN, IN_RESET, RELEASED} phase_t;

  phase_t      core_phase = UNKNOWN;
  phase_t      reg_phase  = UNKNOWN;
  int unsigned failures [string];
  int unsigned core_samples [phase_t];
  int unsigned reg_samples [phase_t];

  function automatic string phase_text(phase_t phase, string reset);
    return phase == IN_RESET ? {"while ", reset, " is low"} : {"after ", reset, " is released"};
  endfunction

  // The first miss of each output bit in each phase is an error, later ones are counted
  function automatic void check_bit(string name, logic value, phase_t phase, string reset);
    string key;
    logic  missed;
    key    = {name, " ", phase_text(phase, reset)};
    missed = (phase == IN_RESET) ? (value !== 1'b0) : $isunknown(value);
    if (missed) begin
      if (!failures.exists(key)) begin
        $error("%s is %b at %0.2f ns %s", name, value, $realtime, phase_text(phase, reset));
        failures[key] = 0;
      end
      failures[key]++;
    end
  endfunction

  function automatic void check_core(phase_t phase);
    core_samples[phase]++;
    for (int c = 0; c < 24; c++) begin
      check_bit($sformatf("ing_ready[%0d]", c), ing_ready[c], phase, "core_rst_n");
    end
    check_bit("l1a_ready", l1a_ready, phase, "core_rst_n");
    for (int n = 0; n < 4; n++) begin
      check_bit($sformatf("lane_tvalid[%0d]", n), lane_tvalid[n], phase, "core_rst_n");
      if (phase == RELEASED) begin
        check_bit($sformatf("lane_tlast[%0d]", n), lane_tlast[n], phase, "core_rst_n");
      end
    end
  endfunction

  function automatic void check_reg(phase_t phase);
    reg_samples[phase]++;
    check_bit("reg_ack", reg_ack, phase, "reg_rst_n");
  endfunction

  // mid-cycle samples
  always @(negedge core_clk) begin
    if (core_phase != UNKNOWN) begin
      check_core(core_phase);
    end
  end

  always @(negedge reg_clk) begin
    if (reg_phase != UNKNOWN) begin
      check_reg(reg_phase);
    end
  end

  // ==========================================================================
  // Data outputs
  // ==========================================================================
  function automatic int unknown_bits(logic [31:0] value, int width);
    int count = 0;
    for (int i = 0; i < width; i++) begin
      count += $isunknown(value[i]);
    end
    return count;
  endfunction

  function automatic void report_data();
    for (int n = 0; n < 4; n++) begin
      if (lane_tvalid[n] === 1'b0 && $isunknown(lane_tdata[32*n +: 32])) begin
        $display("INFO  lane_tdata[%0d:%0d] has %0d unknown bits while lane_tvalid[%0d] is 0",
                 32*n + 31, 32*n, unknown_bits(lane_tdata[32*n +: 32], 32), n);
      end
    end
    if (reg_ack === 1'b0 && $isunknown(reg_rdata)) begin
      $display("INFO  reg_rdata has %0d unknown bits while reg_ack is 0",
               unknown_bits(reg_rdata, 32));
    end
    if ($isunknown(scan_out)) begin
      $display("INFO  scan_out has %0d unknown bits in function", unknown_bits(32'(scan_out), 17));
    end
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================
  bit reg_first;
  int start_unknown;

  // Each input is unknown until the specification needs it (Glacier-ROIR Interface
  // Specification, sections 8.1 and 8.2): the core's inputs until core_rst_n is released,
  // since a transfer may happen at the first edge after, and the register master's until
  // reg_rst_n is released, since the master is reset with it and starts again with
  // reg_req low. scan_in stays unknown throughout, as scan_en at 0 must shut it out.
  initial begin
    reg_first   = $test$plusargs("reg_first");
    core_rst_n  = 1'bx;
    reg_rst_n   = 1'bx;
    ing_valid   = 'x;
    ing_data    = 'x;
    l1a_valid   = 1'bx;
    l1a_id      = 'x;
    l1a_bcid    = 'x;
    l1a_mask    = 'x;
    lane_tready = 'x;
    reg_req     = 1'bx;
    reg_we      = 1'bx;
    reg_addr    = 'x;
    reg_wdata   = 'x;
    scan_in     = 'x;

    repeat (UNKNOWN_EDGES) @(negedge reg_clk);

    // A start that is already known would make every later check pass
    start_unknown = unknown_bits(32'(ing_ready), 24) + unknown_bits(32'(lane_tvalid), 4) +
                    unknown_bits(32'(lane_tlast), 4) + $isunknown(l1a_ready) + $isunknown(reg_ack);
    $display("INFO  %0d of 34 control output bits unknown before reset", start_unknown);
    if (start_unknown == 0) begin
      $error("every control output is known before reset, so the run did not start unknown");
      failures["known start"] = 1;
    end

    // both resets together, asynchronously
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    #(SETTLE_NS);
    core_phase = IN_RESET;
    reg_phase  = IN_RESET;
    check_core(core_phase);
    check_reg(reg_phase);

    // Each reset is held for its minimum length and released at a falling edge of its
    // clock. The samples at that edge still hold the outputs to their reset values. The
    // core's reset ends first, or with +reg_first it is held until after the register
    // port's.
    fork
      begin
        if (reg_first) begin
          wait (reg_rst_n === 1'b1);
        end
        repeat (CORE_RESET_EDGES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n  = 1'b1;
        ing_valid   = '0;
        ing_data    = '0;
        l1a_valid   = 1'b0;
        l1a_id      = '0;
        l1a_bcid    = '0;
        l1a_mask    = '0;
        lane_tready = '0;
        core_phase  <= RELEASED;
        repeat (CORE_CHECK_EDGES) @(negedge core_clk);
      end
      begin
        repeat (REG_RESET_EDGES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        reg_req   = 1'b0;
        reg_we    = 1'b0;
        reg_addr  = '0;
        reg_wdata = '0;
        reg_phase <= RELEASED;
        repeat (REG_CHECK_EDGES) @(negedge reg_clk);
      end
    join

    report_data();
    if (failures.size() == 0) begin
      $display("RESET X PASS  core %0d samples in reset and %0d after, register port %0d and %0d",
               core_samples[IN_RESET], core_samples[RELEASED],
               reg_samples[IN_RESET], reg_samples[RELEASED]);
    end else begin
      foreach (failures[key]) begin
        $display("MISS  %s, samples: %0d", key, failures[key]);
      end
      $display("RESET X FAIL  %0d misses", failures.size());
    end
    $finish;
  end

  // watchdog
  initial begin
    #(TIME_LIMIT_NS);
    $error("time limit of %0.0f ns reached", TIME_LIMIT_NS);
    $finish;
  end

endmodule
