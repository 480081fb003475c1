// ----------------------------------------------------------------------------
// read_crossbar.sv: bank read arbitration and engine read buses
// ----------------------------------------------------------------------------

module read_crossbar #(
  parameter int SLOT_BITS  = 4,
  parameter int ENTRY_BITS = 3
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // trigger-table entry taken by each accept
  input  logic                          order_write,
  input  logic [ENTRY_BITS-1:0]         order_entry,

  // engine requests
  input  logic [3:0]                    request,
  input  logic [3:0]                    request_read,
  input  logic [3:0][3:0]               request_bank,
  input  logic [3:0][8:0]               request_address,
  input  logic [3:0]                    request_release,
  input  logic [3:0][SLOT_BITS-1:0]     request_slot,
  input  logic [3:0][ENTRY_BITS-1:0]    request_entry,
  input  logic [3:0]                    request_young,
  output logic [3:0]                    grant,

  // bank read ports
  output logic [11:0]                   read_enable,
  output logic [11:0][8:0]              read_address,
  input  logic [11:0][31:0]             bank_data,

  // read data to each engine
  output logic [3:0][31:0]              engine_data,

  // claim releases to the indexes
  output logic [23:0]                   release_valid,
  output logic [23:0][SLOT_BITS-1:0]    release_slot
);

  // ==========================================================================
  // Arbitration, oldest event first
  // ==========================================================================

  localparam int ENTRIES = 1 << ENTRY_BITS;

  // Accepts are ordered by the table entries they hold. An event can wait on a held lane while
  // any number of later accepts pass it, so no count of accepts can order the live events, and
  // an age matrix is kept instead. An entry taken by an accept is younger than every other.
  logic [ENTRIES-1:0][ENTRIES-1:0] entry_older;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_older <= '0;
    end else if (order_write) begin
      for (int a = 0; a < ENTRIES; a++) begin
        for (int b = 0; b < ENTRIES; b++) begin
          if (a == int'(order_entry)) begin
            entry_older[a][b] <= 1'b0;
          end else if (b == int'(order_entry)) begin
            entry_older[a][b] <= 1'b1;
          end
        end
      end
    end
  end

  // The order of the engines' events is looked up one edge ahead, once for each pair, so that
  // exactly one engine of a pair is the older. An engine that loaded its event straight into
  // the head at the last edge holds the youngest event of all, since events go to the engines
  // in acceptance order, and the others' events keep their order.
  logic [3:0][3:0] order;
  logic [3:0][3:0] older;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      for (int j = e + 1; j < 4; j++) begin
        order[e][j] <= entry_older[request_entry[e]][request_entry[j]];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      for (int j = 0; j < 4; j++) begin
        if (e == j) begin
          older[e][j] = 1'b0;
        end else if (e < j) begin
          older[e][j] = !request_young[e] && (request_young[j] || order[e][j]);
        end else begin
          older[e][j] = !request_young[e] && (request_young[j] || !order[j][e]);
        end
      end
    end
  end

  // A request that only releases a claim, for an empty or closed fragment, uses no read and goes
  // ahead of the reads, so that an older event reading the bank cannot hold the claim.
  logic [3:0][3:0] first;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      for (int j = 0; j < 4; j++) begin
        first[e][j] = (request_read[e] == request_read[j]) ? older[e][j] : !request_read[e];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      grant[e] = request[e];
      for (int j = 0; j < 4; j++) begin
        if ((j != e) && request[j] && (request_bank[j] == request_bank[e]) && !first[e][j]) begin
          grant[e] = 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Engine address buses
  // ==========================================================================

  logic [3:0][8:0]  address_bus;
  logic [3:0][11:0] bank_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_select <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        bank_select[e] <= (12'(1) << request_bank[e]) & {12{grant[e] && request_read[e]}};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (grant[e] && request_read[e]) begin
        address_bus[e] <= request_address[e];
      end
    end
  end

  // per-bank select
  always_comb begin
    for (int b = 0; b < 12; b++) begin
      read_enable[b]  = 1'b0;
      read_address[b] = '0;
      for (int e = 0; e < 4; e++) begin
        read_enable[b]  = read_enable[b] | bank_select[e][b];
        read_address[b] = read_address[b] | (address_bus[e] & {9{bank_select[e][b]}});
      end
    end
  end

  // ==========================================================================
  // Read data buses
  // ==========================================================================

  // owner of each bank's read, aligned with its capture register
  logic [11:0][3:0] owner_sampled;
  logic [11:0][3:0] owner_captured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner_sampled  <= '0;
      owner_captured <= '0;
    end else begin
      for (int b = 0; b < 12; b++) begin
        for (int e = 0; e < 4; e++) begin
          owner_sampled[b][e] <= bank_select[e][b];
        end
      end
      owner_captured <= owner_sampled;
    end
  end

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      engine_data[e] = '0;
      for (int b = 0; b < 12; b++) begin
        engine_data[e] = engine_data[e] | (bank_data[b] & {32{owner_captured[b][e]}});
      end
    end
  end

  // ==========================================================================
  // Claim releases
  // ==========================================================================

  // A granted release is registered by engine and decoded to its channel after the edge, so that
  // the grant does not have to reach the channels' registers across the die in its own cycle.
  logic [3:0]                release_taken;
  logic [3:0][4:0]           release_channel;
  logic [3:0][SLOT_BITS-1:0] release_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_taken <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        release_taken[e] <= grant[e] && request_release[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      release_channel[e] <= {request_bank[e], request_address[e][8]};
      release_entry[e]   <= request_slot[e];
    end
  end

  always_comb begin
    release_valid = '0;
    release_slot  = '0;
    for (int e = 0; e < 4; e++) begin
      for (int c = 0; c < 24; c++) begin
        if (release_taken[e] && (release_channel[e] == 5'(c))) begin
          release_valid[c] = 1'b1;
          release_slot[c]  = release_entry[e];
        end
      end
    end
  end

endmodule
