// ----------------------------------------------------------------------------
// roir_tb_pkg.sv: testbench constants, register map and word formats
// ----------------------------------------------------------------------------

package roir_tb_pkg;

  // --------------------------------------------------------------------------
  // Sizes of this revision
  // --------------------------------------------------------------------------
  // The bench cannot read the design's parameters, so the index depth is the
  // specification's value for this revision.
  localparam int CHANNELS       = 24;
  localparam int LANES          = 4;
  localparam int INDEX_DEPTH    = 8;
  localparam int TABLE_ENTRIES  = 8;
  localparam int RING_WORDS     = 256;

  // Arrays of queues get a power-of-two size: Verilator 5.046 loses the contents of a
  // queue pushed through an index that it cannot prove to be in range.
  localparam int CHANNEL_SLOTS  = 32;
  localparam int REGISTER_SLOTS = 4;
  localparam int COUNTER_SLOTS  = 32;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [7:0] ADDR_ID             = 8'h00;
  localparam logic [7:0] ADDR_TIMEOUT        = 8'h01;
  localparam logic [7:0] ADDR_CHANNEL_ENABLE = 8'h02;
  localparam logic [7:0] ADDR_AGE_PERIOD     = 8'h03;
  localparam logic [7:0] ADDR_COUNTER_CLEAR  = 8'h04;
  localparam logic [7:0] ADDR_STATUS         = 8'h05;
  localparam logic [7:0] ADDR_ACCEPT_COUNT   = 8'h08;
  localparam logic [7:0] ADDR_EVENT_COUNT    = 8'h09;
  localparam logic [7:0] ADDR_TIMEOUT_COUNT  = 8'h0A;
  localparam logic [7:0] ADDR_EVICT_COUNT    = 8'h0B;
  localparam logic [7:0] ADDR_DROP_COUNT     = 8'h0C;
  localparam logic [7:0] ADDR_FRAGMENT_COUNT = 8'h20;

  localparam logic [31:0] ID_VALUE           = 32'h524F_4952;
  localparam logic [31:0] TIMEOUT_RESET      = 32'h0000_0800;
  localparam logic [31:0] ENABLE_RESET       = 32'h00FF_FFFF;
  localparam logic [31:0] AGE_PERIOD_RESET   = 32'h0000_0800;
  localparam logic [31:0] TIMEOUT_MASK       = 32'h0000_FFFF;
  localparam logic [31:0] ENABLE_MASK        = 32'h00FF_FFFF;
  localparam logic [31:0] AGE_PERIOD_MASK    = 32'h0000_FFFF;

  // RW registers as the scoreboard numbers them
  localparam int REGISTER_TIMEOUT = 0;
  localparam int REGISTER_ENABLE  = 1;
  localparam int REGISTER_AGE     = 2;
  localparam int RW_REGISTERS     = 3;

  // Counters as the scoreboard numbers them
  localparam int COUNT_ACCEPT     = 0;
  localparam int COUNT_EVENT      = 1;
  localparam int COUNT_TIMEOUT    = 2;
  localparam int COUNT_EVICT      = 3;
  localparam int COUNT_DROP       = 4;
  localparam int COUNT_FRAGMENT   = 5;
  localparam int COUNTERS         = COUNT_FRAGMENT + CHANNELS;

  // --------------------------------------------------------------------------
  // Lane word types
  // --------------------------------------------------------------------------
  localparam logic [3:0] TYPE_EVENT_HEADER    = 4'hA;
  localparam logic [3:0] TYPE_FRAGMENT_HEADER = 4'hB;
  localparam logic [3:0] TYPE_WORD_COUNT      = 4'hC;
  localparam logic [3:0] TYPE_TIMEOUT_MASK    = 4'hD;

  // --------------------------------------------------------------------------
  // Timing rules of the specification, in cycles of their clock
  // --------------------------------------------------------------------------
  localparam int EXPIRY_WINDOW       = 4;   // header or last word this close to expiry may go either way
  localparam int COMPARE_SURE        = 3;   // entries this many cycles older than the accept are compared
  localparam int COMPARE_LATE        = 3;   // headers up to this many cycles after may still be compared
  localparam int REG_ACK_LIMIT       = 12;  // register cycles from request to acknowledge
  localparam int REG_RELEASE_LIMIT   = 8;   // register cycles from request fall to acknowledge fall
  localparam int RESET_MINIMUM       = 4;   // cycles of its clock for either reset
  localparam int PIPELINE_LATENCY    = 8;   // accept's transfer to first payload word's transfer, idle lane
  localparam int COUNT_SLACK         = 4;   // cycles from an event to its counter
  localparam int INDEX_SLACK         = 2;   // cycles from a waiting header's indexing to ing_ready
  localparam int SPACE_CYCLES        = 4;   // cycles to make space for a header, and one for each entry evicted
  localparam int NEVER               = 32'h3FFF_FFFF;

  // --------------------------------------------------------------------------
  // Word builders
  // --------------------------------------------------------------------------
  function automatic logic [31:0] header_word(input int bcid, input int length);
    return {12'h000, length[7:0], bcid[11:0]};
  endfunction

  // Payload word i of the k-th fragment of channel c
  function automatic logic [31:0] payload_word(input int channel, input int serial, input int index);
    return {channel[7:0], serial[7:0], index[15:0]};
  endfunction

  function automatic int ones(input logic [31:0] value);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < 32; bit_index++)
      count += value[bit_index];
    return count;
  endfunction

endpackage
