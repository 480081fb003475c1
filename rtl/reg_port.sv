// ----------------------------------------------------------------------------
// reg_port.sv: register-port handshake on the register clock
// ----------------------------------------------------------------------------

module reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // master side
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  // no register has bits above 23
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core side
  output logic        request_level,
  output logic        hold_we,
  output logic [7:0]  hold_addr,
  output logic [23:0] hold_wdata,
  input  logic        ack_level,
  input  logic [31:0] core_rdata
);

  logic ack_seen;
  logic start;

  sync_2ff u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (ack_level),
    .q     (ack_seen)
  );

  // a new access starts only after the core has dropped the last acknowledge
  assign start = reg_req && !request_level && !reg_ack && !ack_seen;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request_level <= 1'b0;
      reg_ack       <= 1'b0;
    end else begin
      if (start) begin
        request_level <= 1'b1;
      end else if (reg_ack && !reg_req) begin
        request_level <= 1'b0;
      end

      if (reg_ack) begin
        reg_ack <= request_level || ack_seen;
      end else begin
        reg_ack <= request_level && ack_seen;
      end
    end
  end

  // The access fields are held without reset, so a register-port reset in
  // mid-access leaves the core a whole access or none.
  always_ff @(posedge reg_clk) begin
    if (start) begin
      hold_we    <= reg_we;
      hold_addr  <= reg_addr;
      hold_wdata <= reg_wdata[23:0];
    end
    if (request_level && ack_seen && !reg_ack) begin
      reg_rdata <= core_rdata;
    end
  end

endmodule
