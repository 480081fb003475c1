// ----------------------------------------------------------------------------
// roir.sv: region-of-interest readout router, top level
// ----------------------------------------------------------------------------

module roir #(
  parameter int INDEX_DEPTH     = 16,
  parameter int TRIGGER_ENTRIES = 8
) (
  // clock and reset
  input  logic         core_clk,
  input  logic         core_rst_n,

  // ingest channels
  input  logic [23:0]  ing_valid,
  output logic [23:0]  ing_ready,
  input  logic [767:0] ing_data,

  // level-one accepts
  input  logic         l1a_valid,
  output logic         l1a_ready,
  input  logic [15:0]  l1a_id,
  input  logic [11:0]  l1a_bcid,
  input  logic [23:0]  l1a_mask,

  // output lanes
  output logic [3:0]   lane_tvalid,
  input  logic [3:0]   lane_tready,
  output logic [3:0]   lane_tlast,
  output logic [127:0] lane_tdata,

  // register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  logic core_reset_n;
  logic reg_reset_n;

  // ==========================================================================
  // Resets
  // ==========================================================================

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_reset_n)
  );

  // Scan chains are stitched in layout
  assign scan_out = '0;

  assign ing_ready   = '0;
  assign l1a_ready   = 1'b0;
  assign lane_tvalid = '0;
  assign lane_tlast  = '0;
  assign lane_tdata  = '0;
  assign reg_ack     = 1'b0;
  assign reg_rdata   = '0;

endmodule
