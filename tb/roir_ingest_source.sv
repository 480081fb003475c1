// ----------------------------------------------------------------------------
// roir_ingest_source.sv: senders of the 24 ingest channels
// ----------------------------------------------------------------------------

module roir_ingest_source
  import roir_tb_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  int                       cycle,
  input  logic [CHANNELS-1:0]      ing_ready,
  output logic [CHANNELS-1:0]      ing_valid,
  output logic [32*CHANNELS-1:0]   ing_data
);

  // Loop bounds held in variables, so that loops with task calls are not unrolled
  int channel_count = CHANNELS;

  // --------------------------------------------------------------------------
  // Words waiting to be sent
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [31:0] not_before;
    logic        header;
    logic [31:0] data;
  } ingest_word_t;

  ingest_word_t        pending [CHANNEL_SLOTS][$];

  // Set by the tests
  logic [CHANNELS-1:0] hold_header = '0;
  int                  gap_percent [CHANNELS];
  int unsigned         random_state = 32'h1357_9BDF;

  // Seen by the tests
  logic [CHANNELS-1:0] presenting_header = '0;
  int                  sent_words [CHANNELS];

  bit                  reset_seen_high = 1'b0;

  initial begin
    ing_valid = '0;
    ing_data  = '0;
    for (int channel = 0; channel < channel_count; channel++) begin
      gap_percent[channel] = 0;
      sent_words[channel]  = 0;
    end
  end

  // --------------------------------------------------------------------------
  // Test interface
  // --------------------------------------------------------------------------
  function automatic void push_word(input int channel, input bit header, input logic [31:0] data,
                                    input int not_before);
    ingest_word_t word;
    word.not_before = not_before;
    word.header     = header;
    word.data       = data;
    pending[channel].push_back(word);
  endfunction

  function automatic int waiting(input int channel);
    return pending[channel].size();
  endfunction

  function automatic int waiting_all();
    int total;
    total = 0;
    for (int channel = 0; channel < channel_count; channel++)
      total += pending[channel].size();
    return total;
  endfunction

  function automatic void drop_all();
    for (int channel = 0; channel < channel_count; channel++)
      pending[channel].delete();
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // --------------------------------------------------------------------------
  // Senders
  // --------------------------------------------------------------------------
  // A fragment in progress is abandoned once as the core reset is asserted, so that
  // the first word after the reset is a header. Words pushed during the reset are
  // presented at once, so they transfer at the first ready edge after it.
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n && reset_seen_high) begin
      reset_seen_high = 1'b0;
      for (int channel = 0; channel < channel_count; channel++)
        pending[channel].delete();
      ing_valid         <= '0;
      presenting_header <= '0;
    end else begin
      if (core_rst_n)
        reset_seen_high = 1'b1;
      for (int channel = 0; channel < channel_count; channel++) begin
        bit transfer;
        bit offer;
        transfer = ing_valid[channel] && ing_ready[channel];
        if (transfer) begin
          pending[channel].pop_front();
          sent_words[channel]++;
        end

        // held until the transfer
        if (ing_valid[channel] && !transfer)
          continue;

        offer = pending[channel].size() > 0;
        if (offer)
          offer = int'(pending[channel][0].not_before) <= cycle + 1;
        if (offer && pending[channel][0].header && hold_header[channel])
          offer = 1'b0;
        if (offer && gap_percent[channel] > 0)
          offer = (next_random() % 100) >= gap_percent[channel];

        ing_valid[channel] <= offer;
        if (offer) begin
          ing_data[32*channel +: 32]  <= pending[channel][0].data;
          presenting_header[channel]  <= pending[channel][0].header;
        end else begin
          presenting_header[channel]  <= 1'b0;
        end
      end
    end
  end

endmodule
