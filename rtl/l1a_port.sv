// ----------------------------------------------------------------------------
// l1a_port.sv: accept input register and BCID broadcast copies
// ----------------------------------------------------------------------------

module l1a_port (
  input  logic        clk,
  input  logic        rst_n,

  // west pins
  input  logic        l1a_valid,
  output logic        l1a_ready,
  input  logic [15:0] l1a_id,
  input  logic [11:0] l1a_bcid,
  input  logic [23:0] l1a_mask,

  input  logic [23:0] channel_enable,
  input  logic        free_one,
  input  logic        free_two,

  // accept, one edge after its transfer
  output logic        accept_valid,
  output logic [15:0] accept_id,
  output logic [11:0] accept_bcid,
  output logic [23:0] accept_region,

  // the accept's BCID again, one copy for each third of the indexes
  output logic [2:0][11:0] index_bcid,

  // compare enable of each channel
  output logic [23:0]       compare_enable
);

  logic transfer;

  assign transfer = l1a_valid && l1a_ready;

  // ready stays high only while an entry is left after this transfer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l1a_ready    <= 1'b0;
      accept_valid <= 1'b0;
    end else begin
      l1a_ready    <= transfer ? free_two : free_one;
      accept_valid <= transfer;
    end
  end

  // input register
  always_ff @(posedge clk) begin
    if (transfer) begin
      accept_id     <= l1a_id;
      accept_bcid   <= l1a_bcid;
      accept_region <= l1a_mask & channel_enable;
    end
  end

  // The indexes compare their stored BCIDs with the accept's in the cycle after its transfer, so
  // the BCID is registered again for each third of them, and each copy's wire runs to its own
  // part of the die instead of past every comparator.
  always_ff @(posedge clk) begin
    if (transfer) begin
      index_bcid <= {3{l1a_bcid}};
    end
  end

  // compare enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_enable <= '0;
    end else begin
      compare_enable <= accept_valid ? accept_region : '0;
    end
  end

endmodule
