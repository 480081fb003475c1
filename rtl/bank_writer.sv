// ----------------------------------------------------------------------------
// bank_writer.sv: write port sharing between two channels of a bank
// ----------------------------------------------------------------------------

module bank_writer (
  input  logic        clk,
  input  logic        rst_n,

  // payload words of channels 2b and 2b+1
  input  logic [1:0]        word_valid,
  input  logic [1:0][31:0]  word_data,
  input  logic [1:0][7:0]   word_address,
  input  logic [1:0]        word_last,

  // bank write port
  output logic        write_enable,
  output logic [8:0]  write_address,
  output logic [31:0] write_data,

  // last word of a fragment written this cycle
  output logic [1:0]  last_stored
);

  logic [1:0]       hold_valid;
  logic [1:0][31:0] hold_data;
  logic [1:0][7:0]  hold_address;
  logic [1:0]       hold_last;
  logic             turn;
  logic             select;
  logic [1:0]       written;

  // Each channel moves at most one word every other cycle, so a held word
  // always reaches the port before its channel's next word arrives.
  assign select = hold_valid[1] && (!hold_valid[0] || turn);

  assign written[0] = hold_valid[0] && !select;
  assign written[1] = hold_valid[1] && select;

  assign write_enable  = hold_valid != 2'b00;
  assign write_address = {select, hold_address[select]};
  assign write_data    = hold_data[select];
  assign last_stored   = written & hold_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 2'b00;
      turn       <= 1'b0;
    end else begin
      turn <= !turn;
      for (int k = 0; k < 2; k++) begin
        if (word_valid[k]) begin
          hold_valid[k] <= 1'b1;
        end else if (written[k]) begin
          hold_valid[k] <= 1'b0;
        end
      end
    end
  end

  // holding words
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (word_valid[k]) begin
        hold_data[k]    <= word_data[k];
        hold_address[k] <= word_address[k];
        hold_last[k]    <= word_last[k];
      end
    end
  end

endmodule
