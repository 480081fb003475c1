// ----------------------------------------------------------------------------
// bank.sv: ring buffer SRAM bank with read capture register
// ----------------------------------------------------------------------------

module bank (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] sram_read_data;
  logic [31:0] sram_write_unused;

  // RW port carries writes only
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk),
    .csb0   (~write_enable),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (sram_write_unused),
    .clk1   (clk),
    .csb1   (~read_enable),
    .addr1  (read_address),
    .dout1  (sram_read_data)
  );

  // The read data settles about half a cycle after the sampling edge, so
  // this register sits beside the bank and takes it at the next edge.
  always_ff @(posedge clk) begin
    read_data <= sram_read_data;
  end

endmodule
