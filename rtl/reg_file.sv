// ----------------------------------------------------------------------------
// reg_file.sv: configuration registers and event counters
// ----------------------------------------------------------------------------

module reg_file #(
  parameter int USED_BITS       = 4,
  parameter int TRIGGER_ENTRIES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // access from the register port
  input  logic        request_level,
  input  logic        hold_we,
  input  logic [7:0]  hold_addr,
  input  logic [23:0] hold_wdata,
  output logic        ack_level,
  output logic [31:0] read_data,

  // configuration
  output logic [15:0] timeout_value,
  output logic [23:0] channel_enable,
  output logic [23:0] ingest_enable,
  output logic        age_tick,

  // status and events
  input  logic [USED_BITS-1:0] entries_used,
  input  logic        accept_pulse,
  input  logic [3:0]  event_done,
  input  logic [TRIGGER_ENTRIES-1:0][4:0] closed_number,
  input  logic [23:0] evict_pulse,
  input  logic [23:0] drop_pulse,
  input  logic [23:0] header_pulse
);

  localparam logic [31:0] BLOCK_ID = 32'h524F4952;

  localparam int COUNTERS = 29;
  localparam int ACCEPT   = 24;
  localparam int EVENT    = 25;
  localparam int TIMEOUTS = 26;
  localparam int EVICT    = 27;
  localparam int DROP     = 28;

  logic        request_seen;
  logic        access;
  logic        reading;
  logic        read_we;
  logic        write;
  logic        clear;
  logic [15:0] age_period;
  logic [15:0] age_count;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_level),
    .q     (request_seen)
  );

  // An access is taken in one cycle and its read data made in the next from the address decoded
  // into core registers, so that the read select does not start from the register clock's flops.
  assign access = request_seen && !ack_level && !reading;
  assign write  = access && hold_we;
  assign clear  = write && (hold_addr == 8'h04) && hold_wdata[0];

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_level      <= 1'b0;
      timeout_value  <= 16'h0800;
      channel_enable <= 24'hFFFFFF;
      age_period     <= 16'h0800;
    end else begin
      if (reading) begin
        ack_level <= 1'b1;
      end else if (!request_seen) begin
        ack_level <= 1'b0;
      end
      if (write && (hold_addr == 8'h01)) begin
        timeout_value <= hold_wdata[15:0];
      end
      if (write && (hold_addr == 8'h02)) begin
        channel_enable <= hold_wdata[23:0];
      end
      if (write && (hold_addr == 8'h03)) begin
        age_period <= hold_wdata[15:0];
      end
    end
  end

  // The ingest channels and their indexes take the enables from a copy that the same write loads,
  // so that each bit can sit beside its channel across the die.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ingest_enable <= 24'hFFFFFF;
    end else if (write && (hold_addr == 8'h02)) begin
      ingest_enable <= hold_wdata[23:0];
    end
  end

  // age ticks, stopped by a period of 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_count <= '0;
      age_tick  <= 1'b0;
    end else begin
      age_tick <= 1'b0;
      if (age_period != 16'd0) begin
        if ((age_count + 1'b1) >= age_period) begin
          age_count <= '0;
          age_tick  <= 1'b1;
        end else begin
          age_count <= age_count + 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [4:0] evict_sum;
  logic [4:0] drop_sum;
  logic [2:0] event_sum;
  logic [7:0] timeout_sum;

  // Channel events come from across the die, so they are registered as they arrive, the drops and
  // evictions already summed by groups of six channels, and added up after the edge.
  logic [23:0]     header_seen;
  logic [3:0][2:0] drop_seen;
  logic [3:0][2:0] evict_seen;
  logic [3:0][2:0] drop_group;
  logic [3:0][2:0] evict_group;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      drop_group[g]  = '0;
      evict_group[g] = '0;
      for (int c = 6 * g; c < 6 * g + 6; c++) begin
        drop_group[g]  = drop_group[g] + 3'(drop_pulse[c]);
        evict_group[g] = evict_group[g] + 3'(evict_pulse[c]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_seen <= '0;
      drop_seen   <= '0;
      evict_seen  <= '0;
    end else begin
      header_seen <= header_pulse;
      drop_seen   <= drop_group;
      evict_seen  <= evict_group;
    end
  end

  always_comb begin
    evict_sum   = '0;
    drop_sum    = '0;
    event_sum   = '0;
    timeout_sum = '0;
    for (int g = 0; g < 4; g++) begin
      evict_sum = evict_sum + 5'(evict_seen[g]);
      drop_sum  = drop_sum + 5'(drop_seen[g]);
    end
    for (int n = 0; n < 4; n++) begin
      event_sum   = event_sum + 3'(event_done[n]);
    end
    for (int e = 0; e < TRIGGER_ENTRIES; e++) begin
      timeout_sum = timeout_sum + 8'(closed_number[e]);
    end
  end

  // Each event count is registered before it is added.
  logic [COUNTERS-1:0][7:0]  increment;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      for (int c = 0; c < 24; c++) begin
        increment[c] <= 8'(header_seen[c]);
      end
      increment[ACCEPT]   <= 8'(accept_pulse);
      increment[EVENT]    <= 8'(event_sum);
      increment[TIMEOUTS] <= timeout_sum;
      increment[EVICT]    <= 8'(evict_sum);
      increment[DROP]     <= 8'(drop_sum);
    end
  end

  // Each counter adds into its low byte, and a carry out of it reaches the
  // upper bits one edge later. An increment is below 256 (at most eight
  // expiries of 24 channels), so the low byte carries at most once an edge,
  // and reads add a pending carry back in.
  logic [COUNTERS-1:0][23:0] counter_high;
  logic [COUNTERS-1:0]       counter_carry;
  logic [COUNTERS-1:0][7:0]  counter_low;

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic        counter_clk;
    logic [7:0]  low;
    logic [23:0] high;
    logic        carry;
    logic [8:0]  low_sum;

    assign low_sum = {1'b0, low} + {1'b0, increment[k]};

    clock_gate u_gate (
      .clk       (clk),
      .enable    (clear || carry || (increment[k] != 8'd0)),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        low   <= '0;
        high  <= '0;
        carry <= 1'b0;
      end else if (clear) begin
        low   <= '0;
        high  <= '0;
        carry <= 1'b0;
      end else begin
        low   <= low_sum[7:0];
        carry <= low_sum[8];
        high  <= high + 24'(carry);
      end
    end

    assign counter_high[k]  = high;
    assign counter_carry[k] = carry;
    assign counter_low[k]   = low;
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // The address is decoded at the access into one-hot selects, so that the read cycle only
  // selects and adds.
  localparam int REGISTERS        = 5;
  localparam int ID_REGISTER      = 0;
  localparam int TIMEOUT_REGISTER = 1;
  localparam int ENABLE_REGISTER  = 2;
  localparam int AGE_REGISTER     = 3;
  localparam int STATUS_REGISTER  = 4;

  logic [COUNTERS-1:0]  address_counter;
  logic [REGISTERS-1:0] address_register;
  logic                 read_counter;
  logic [COUNTERS-1:0]  read_counter_pick;
  logic [REGISTERS-1:0] read_register_pick;

  always_comb begin
    address_counter  = '0;
    address_register = '0;
    case (hold_addr)
      8'h00:   address_register[ID_REGISTER]      = 1'b1;
      8'h01:   address_register[TIMEOUT_REGISTER] = 1'b1;
      8'h02:   address_register[ENABLE_REGISTER]  = 1'b1;
      8'h03:   address_register[AGE_REGISTER]     = 1'b1;
      8'h05:   address_register[STATUS_REGISTER]  = 1'b1;
      8'h08:   address_counter[ACCEPT]            = 1'b1;
      8'h09:   address_counter[EVENT]             = 1'b1;
      8'h0A:   address_counter[TIMEOUTS]          = 1'b1;
      8'h0B:   address_counter[EVICT]             = 1'b1;
      8'h0C:   address_counter[DROP]              = 1'b1;
      default: begin
        for (int c = 0; c < 24; c++) begin
          if (hold_addr == 8'(8'h20 + c)) begin
            address_counter[c] = 1'b1;
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
    end else begin
      reading <= access;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_we            <= hold_we;
      read_counter       <= address_counter != '0;
      read_counter_pick  <= address_counter;
      read_register_pick <= address_register;
    end
  end

  // read selects
  logic [31:0] register_value;
  logic [23:0] read_high;
  logic        read_carry;
  logic [7:0]  read_low;

  always_comb begin
    register_value = ({32{read_register_pick[ID_REGISTER]}}      & BLOCK_ID)
                     | ({32{read_register_pick[TIMEOUT_REGISTER]}} & {16'h0000, timeout_value})
                     | ({32{read_register_pick[ENABLE_REGISTER]}}  & {8'h00, channel_enable})
                     | ({32{read_register_pick[AGE_REGISTER]}}     & {16'h0000, age_period})
                     | ({32{read_register_pick[STATUS_REGISTER]}}  & 32'(entries_used));

    read_high  = '0;
    read_carry = 1'b0;
    read_low   = '0;
    for (int k = 0; k < COUNTERS; k++) begin
      read_high  = read_high  | (counter_high[k] & {24{read_counter_pick[k]}});
      read_carry = read_carry | (counter_carry[k] & read_counter_pick[k]);
      read_low   = read_low   | (counter_low[k] & {8{read_counter_pick[k]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reading) begin
      if (read_we) begin
        read_data <= '0;
      end else if (read_counter) begin
        read_data <= {read_high + 24'(read_carry), read_low};
      end else begin
        read_data <= register_value;
      end
    end
  end

endmodule
