// ----------------------------------------------------------------------------
// ingest_channel.sv: input register and header parse of one channel
// ----------------------------------------------------------------------------

module ingest_channel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,

  // stream from the front end
  input  logic        ing_valid,
  output logic        ing_ready,
  input  logic [31:0] ing_data,

  // index entry for a header
  output logic        alloc_request,
  output logic [11:0] alloc_bcid,
  output logic [7:0]  alloc_length,
  input  logic        alloc_grant,
  input  logic [7:0]  alloc_start,

  // payload word to the bank writer
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic [7:0]  word_address,
  output logic        word_last,

  // counter events
  output logic        header_pulse,
  output logic        drop_pulse
);

  logic        in_valid;
  logic [31:0] in_data;
  logic [7:0]  payload_left;
  logic [7:0]  payload_address;
  logic        fragment_enabled;
  logic        waiting;
  logic        arrived;
  logic        enable_last;

  logic transfer;
  logic is_header;
  logic header_enabled;
  logic consume;
  logic in_valid_next;

  assign transfer  = ing_valid && ing_ready;
  assign is_header = payload_left == 8'd0;

  // A header is judged in the cycle after its transfer, by the enable of its transfer cycle, as an
  // accept's region is. Once it waits for space its enable is settled, so a later change of the
  // enable bit applies to the next header only.
  assign header_enabled = waiting || enable_last;

  assign alloc_request = in_valid && is_header && header_enabled;
  assign alloc_bcid    = in_data[11:0];
  assign alloc_length  = in_data[19:12];

  assign consume = in_valid && (!is_header || !header_enabled || alloc_grant);

  assign in_valid_next = transfer || (in_valid && !consume);

  // payload word out
  assign word_valid   = consume && !is_header && fragment_enabled;
  assign word_data    = in_data;
  assign word_address = payload_address;
  assign word_last    = payload_left == 8'd1;

  // A header counts in the cycle after its transfer, also while it waits for space
  assign header_pulse = arrived && is_header;
  assign drop_pulse   = consume && (is_header ? !header_enabled : !fragment_enabled);

  // input register
  always_ff @(posedge clk) begin
    if (transfer) begin
      in_data <= ing_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid     <= 1'b0;
      arrived      <= 1'b0;
      ing_ready    <= 1'b0;
      payload_left <= 8'd0;
      waiting      <= 1'b0;
      enable_last  <= 1'b1;
    end else begin
      in_valid    <= in_valid_next;
      arrived     <= transfer;
      ing_ready   <= !in_valid_next;
      waiting     <= alloc_request && !alloc_grant;
      enable_last <= enable;

      if (consume) begin
        if (is_header) begin
          payload_left <= in_data[19:12];
        end else begin
          payload_left <= payload_left - 1'b1;
        end
      end
    end
  end

  // fragment state
  always_ff @(posedge clk) begin
    if (consume && is_header) begin
      fragment_enabled <= header_enabled;
      payload_address  <= alloc_start;
    end else if (word_valid) begin
      payload_address <= payload_address + 1'b1;
    end
  end

endmodule
