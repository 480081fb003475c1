// ----------------------------------------------------------------------------
// scan_shift_tb.sv: scan shift through every chain of the netlist
// ----------------------------------------------------------------------------

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  CHAINS         = 17;
  localparam real PERIOD_NS      = 40.0;
  localparam real PORT_BUDGET_NS = 16.0;
  localparam int  FLUSH_MARGIN   = 64;
  localparam int  EXTRA_BITS     = 256;

  // ==========================================================================
  // Design in shift mode
  // ==========================================================================
  logic              core_clk   = 1'b1;
  logic              reg_clk    = 1'b1;
  logic              core_rst_n = 1'b1;
  logic              reg_rst_n  = 1'b1;
  logic              test_mode  = 1'b1;
  logic              scan_en    = 1'b1;
  logic [CHAINS-1:0] scan_in    = '0;
  wire  [CHAINS-1:0] scan_out;

  roir dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .ing_valid   (24'd0),
    .ing_ready   (),
    .ing_data    (768'd0),
    .l1a_valid   (1'b0),
    .l1a_ready   (),
    .l1a_id      (16'd0),
    .l1a_bcid    (12'd0),
    .l1a_mask    (24'd0),
    .lane_tvalid (),
    .lane_tready (4'd0),
    .lane_tlast  (),
    .lane_tdata  (),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (1'b0),
    .reg_we      (1'b0),
    .reg_addr    (8'd0),
    .reg_wdata   (32'd0),
    .reg_ack     (),
    .reg_rdata   (),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // One shift cycle
  // ==========================================================================
  // Both clocks rise together. The cycle runs from one port budget after a rising edge to the
  // same point after the next: the inputs change there, and the outputs are sampled one port
  // budget before the next rising edge, as the shift constraints allow.
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] sampled);
    scan_in  = bits;
    #(PERIOD_NS / 2.0 - PORT_BUDGET_NS);
    core_clk = 1'b0;
    reg_clk  = 1'b0;
    #(PERIOD_NS / 2.0 - PORT_BUDGET_NS);
    sampled  = scan_out;
    #(PORT_BUDGET_NS);
    core_clk = 1'b1;
    reg_clk  = 1'b1;
    #(PORT_BUDGET_NS);
  endtask

  // ==========================================================================
  // Check
  // ==========================================================================
  int                expected [CHAINS];
  int                measured [CHAINS];
  logic [CHAINS-1:0] sent     [];
  logic [CHAINS-1:0] seen     [];

  initial begin
    int                longest;
    int                flush_cycles;
    int                pattern_bits;
    int                cycles;
    int                failures;
    int                flops;
    logic [CHAINS-1:0] bits;
    logic [CHAINS-1:0] sampled;
    logic [CHAINS-1:0] flushed;
    string             reason;

    // expected lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), expected[chain])) begin
        $fatal(1, "scan shift: no expected length for chain %0d (+length_%0d=N)", chain, chain);
      end
      if (expected[chain] > longest) longest = expected[chain];
    end
    flush_cycles = longest + FLUSH_MARGIN;
    pattern_bits = longest + EXTRA_BITS;
    cycles       = pattern_bits + longest + FLUSH_MARGIN;

    // zero flush from the unknown start
    #(PORT_BUDGET_NS);
    for (int cycle = 0; cycle < flush_cycles; cycle++) begin
      shift('0, sampled);
    end
    flushed = scan_out;

    // marker bit, pseudo-random pattern, then zeros
    sent = new[cycles];
    seen = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle == 0) begin
          bits[chain] = 1'b1;
        end else if (cycle < pattern_bits) begin
          bits[chain] = 1'($urandom);
        end else begin
          bits[chain] = 1'b0;
        end
      end
      shift(bits, sampled);
      sent[cycle] = bits;
      seen[cycle] = sampled;
    end

    // Each chain's length is the cycle in which the marker leaves it. Every later output bit
    // must be the bit sent exactly that many cycles before.
    failures = 0;
    flops    = 0;
    $display("chain  length  expected  verdict");
    for (int chain = 0; chain < CHAINS; chain++) begin
      reason = "";
      measured[chain] = -1;
      if (flushed[chain] !== 1'b0) begin
        reason = $sformatf("output %b after a flush of %0d cycles", flushed[chain], flush_cycles);
      end else begin
        for (int cycle = 0; cycle < cycles; cycle++) begin
          if (seen[cycle][chain] === 1'b1) begin
            measured[chain] = cycle;
            break;
          end
          if (seen[cycle][chain] !== 1'b0) begin
            reason = $sformatf("output %b in cycle %0d before the marker", seen[cycle][chain], cycle);
            break;
          end
        end
        if (reason == "" && measured[chain] < 0) begin
          reason = $sformatf("marker not out within %0d cycles", cycles);
        end
      end

      if (reason == "") begin
        for (int cycle = measured[chain]; cycle < cycles; cycle++) begin
          if (seen[cycle][chain] !== sent[cycle - measured[chain]][chain]) begin
            reason = $sformatf("bit %0d of the pattern came out %b, sent %b", cycle - measured[chain],
                               seen[cycle][chain], sent[cycle - measured[chain]][chain]);
            break;
          end
        end
      end

      if (reason == "" && measured[chain] != expected[chain]) begin
        reason = "length differs from the stitched chain";
      end

      if (reason == "") begin
        $display("%5d  %6d  %8d  pass", chain, measured[chain], expected[chain]);
        flops += measured[chain];
      end else begin
        $display("%5d  %6d  %8d  FAIL  %s", chain, measured[chain], expected[chain], reason);
        failures++;
      end
    end

    if (failures > 0) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d pattern bits a chain, %0d cycles",
             CHAINS, flops, pattern_bits, flush_cycles + cycles);
    $finish;
  end

endmodule
