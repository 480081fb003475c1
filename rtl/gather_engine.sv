// ----------------------------------------------------------------------------
// gather_engine.sv: event builder and output lane of one engine
// ----------------------------------------------------------------------------

module gather_engine #(
  parameter int SLOT_BITS  = 4,
  parameter int ENTRY_BITS = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // assignment from the trigger table
  input  logic                  assign_load,
  input  logic [ENTRY_BITS-1:0] assign_entry,
  input  logic [15:0]           assign_id,
  input  logic [11:0]           assign_bcid,
  input  logic [23:0]           assign_region,
  input  logic [4:0]            assign_first,
  input  logic                  assign_info_valid,
  input  logic                  assign_info_found,
  input  logic                  assign_info_complete,
  input  logic [SLOT_BITS-1:0]  assign_info_slot,
  input  logic [7:0]            assign_info_start,
  input  logic [7:0]            assign_info_length,
  output logic                  engine_free,
  output logic                  engine_idle,

  // channel fetch
  output logic                  fetch_request,
  output logic [ENTRY_BITS-1:0] fetch_entry,
  output logic [4:0]            fetch_channel,
  input  logic                  fetch_grant,
  input  logic                  result_valid,
  input  logic [ENTRY_BITS-1:0] result_entry,
  input  logic [4:0]            result_channel,
  input  logic                  result_found,
  input  logic                  result_timeout,
  input  logic                  result_complete,
  input  logic [SLOT_BITS-1:0]  result_slot,
  input  logic [7:0]            result_start,
  input  logic [7:0]            result_length,

  // bank reads
  output logic                  request,
  output logic                  request_read,
  output logic [3:0]            request_bank,
  output logic [8:0]            request_address,
  output logic                  request_release,
  output logic [SLOT_BITS-1:0]  request_slot,
  output logic [ENTRY_BITS-1:0] request_entry,
  output logic                  request_young,
  input  logic                  grant,
  input  logic [31:0]           read_data,

  // output lane
  output logic                  lane_tvalid,
  input  logic                  lane_tready,
  output logic                  lane_tlast,
  output logic [31:0]           lane_tdata,

  // events
  output logic                  event_done,
  output logic [ENTRY_BITS-1:0] event_done_entry
);

  typedef enum logic [2:0] {
    IDLE,
    HEAD,
    CHAN,
    PAY,
    REL,
    TRAIL1,
    TRAIL2
  } walk_state_t;

  // words issued but not yet sent, lane register and FIFO included
  localparam int CAPACITY = 5;

  walk_state_t state;
  walk_state_t state_next;

  // current event
  logic [ENTRY_BITS-1:0] current_entry;
  logic [15:0]           current_id;
  logic [11:0]           current_bcid;
  logic [23:0]           region_left;
  logic [4:0]            next_channel;
  logic [15:0]           word_count;
  logic [23:0]           timeout_mask;

  // next event
  logic                  pending_valid;
  logic [ENTRY_BITS-1:0] pending_entry;
  logic [15:0]           pending_id;
  logic [11:0]           pending_bcid;
  logic [23:0]           pending_region;
  logic [4:0]            pending_first;

  // State of the next channel to start. Whether it can start is kept in a register of its own,
  // since the bank request starts from it.
  logic                  info_ready;
  logic                  info_found;
  logic                  info_timeout;
  logic [SLOT_BITS-1:0]  info_slot;
  logic [7:0]            info_start;
  logic [7:0]            info_length;
  logic                  fetch_outstanding;

  // fragment being read
  logic [7:0]            pay_address;
  logic [7:0]            pay_remaining;
  logic [4:0]            pay_channel;
  logic [SLOT_BITS-1:0]  pay_slot;

  // issue pipeline, stage 3 issued last
  logic [3:1]                 stage_valid;
  logic [3:1]                 stage_read;
  logic [3:1][31:0]           stage_word;
  logic [3:1]                 stage_last;
  logic [3:1][ENTRY_BITS-1:0] stage_entry;

  // output FIFO
  logic [31:0]           fifo_word  [4];
  logic [3:0]            fifo_last;
  logic [ENTRY_BITS-1:0] fifo_entry [4];
  logic [1:0]            fifo_head;
  logic [1:0]            fifo_tail;
  logic [2:0]            fifo_count;

  // event of the word on the lane
  logic [ENTRY_BITS-1:0] lane_entry;

  // ==========================================================================
  // Credits and issue positions
  // ==========================================================================

  logic [2:0]      in_flight;
  logic [1:0]      credit_step;
  logic [3:0][2:0] credit_after;
  logic [3:0]      local_ok_after;
  logic [3:0]      two_free_after;
  logic            local_ok;
  logic            two_free;
  logic            read_with_local_ok;
  logic [1:0]      local_position;

  // Words in the pipeline, the FIFO and the lane register are counted as they are issued and
  // sent, and the credit flags are registered. The count and flags are worked out ahead for
  // each step, since the read grant, the lane handshake and the assignment all settle late.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      credit_after[k]   = in_flight + 3'(k) - 3'd1;
      local_ok_after[k] = credit_after[k] <= 3'(CAPACITY - 1);
      two_free_after[k] = credit_after[k] <= 3'(CAPACITY - 2);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
      local_ok  <= 1'b1;
      two_free  <= 1'b1;
    end else begin
      in_flight <= credit_after[credit_step];
      local_ok  <= local_ok_after[credit_step];
      two_free  <= two_free_after[credit_step];
    end
  end

  assign read_with_local_ok = !stage_valid[3] && two_free;

  // A local word goes right behind the last word in the pipeline, so words
  // leave in order while reads are issued three cycles ahead of the lane.
  assign local_position = stage_valid[3] ? 2'd3 : (stage_valid[2] ? 2'd2 : 2'd1);

  // ==========================================================================
  // Walk through the event
  // ==========================================================================

  logic [23:0] next_channel_bit;
  logic [23:0] region_rest;
  logic        acting_head;
  logic [15:0] head_id;
  logic [11:0] head_bcid;
  logic [23:0] head_region;

  assign next_channel_bit = 24'(1) << next_channel;
  assign region_rest      = region_left & ~next_channel_bit;

  // an idle engine starts its event header in the cycle it is assigned
  assign acting_head = (state == HEAD) || ((state == IDLE) && assign_load);
  assign head_id     = (state == IDLE) ? assign_id     : current_id;
  assign head_bcid   = (state == IDLE) ? assign_bcid   : current_bcid;
  assign head_region = (state == IDLE) ? assign_region : region_left;

  logic        local_issue;
  logic [31:0] local_word;
  logic        local_last;
  logic        channel_start;
  logic        pay_load;
  logic        read_granted;
  logic [23:0] region_after;

  always_comb begin
    state_next      = state;
    local_issue     = 1'b0;
    local_word      = '0;
    local_last      = 1'b0;
    channel_start   = 1'b0;
    pay_load        = 1'b0;
    request         = 1'b0;
    request_read    = 1'b0;
    request_release = 1'b0;
    request_bank    = pay_channel[4:1];
    request_address = {pay_channel[0], pay_address};
    request_slot    = pay_slot;
    region_after    = region_left;

    if (acting_head) begin
      if (local_ok) begin
        local_issue = 1'b1;
        local_word  = {4'hA, head_id, head_bcid};
        state_next  = (head_region != '0) ? CHAN : TRAIL1;
      end else begin
        state_next = HEAD;
      end
    end

    case (state)
      CHAN: begin
        if (info_ready && local_ok) begin
          local_issue   = 1'b1;
          channel_start = 1'b1;
          region_after  = region_rest;
          local_word    = {4'hB, info_timeout, next_channel, 2'b00,
                           info_timeout ? 8'd0 : info_length, current_bcid};
          request_bank  = next_channel[4:1];
          request_slot  = info_slot;
          state_next    = (region_after != '0) ? CHAN : TRAIL1;

          if (info_timeout || (info_length == 8'd0)) begin
            // release-only grant for a claim with nothing to read
            if (info_found) begin
              request         = 1'b1;
              request_release = 1'b1;
              request_address = {next_channel[0], 8'd0};
              if (!grant) begin
                state_next = REL;
              end
            end
          end else begin
            pay_load        = 1'b1;
            request_address = {next_channel[0], info_start};
            if (read_with_local_ok) begin
              request         = 1'b1;
              request_read    = 1'b1;
              request_release = info_length == 8'd1;
            end
            if (!(grant && (info_length == 8'd1))) begin
              state_next = PAY;
            end
          end
        end
      end

      PAY: begin
        if (local_ok) begin
          request         = 1'b1;
          request_read    = 1'b1;
          request_release = pay_remaining == 8'd1;
          if (grant && (pay_remaining == 8'd1)) begin
            state_next = (region_left != '0) ? CHAN : TRAIL1;
          end
        end
      end

      REL: begin
        request         = 1'b1;
        request_release = 1'b1;
        if (grant) begin
          state_next = (region_left != '0) ? CHAN : TRAIL1;
        end
      end

      TRAIL1: begin
        if (local_ok) begin
          local_issue = 1'b1;
          local_word  = {4'hC, 12'h000, word_count};
          state_next  = TRAIL2;
        end
      end

      TRAIL2: begin
        if (local_ok) begin
          local_issue = 1'b1;
          local_last  = 1'b1;
          local_word  = {4'hD, 4'h0, timeout_mask};
          if (pending_valid || assign_load) begin
            state_next = HEAD;
          end else begin
            state_next = IDLE;
          end
        end
      end

      default: begin
      end
    endcase
  end

  assign read_granted = request && request_read && grant;

  // words issued this cycle, plus one less the word sent
  assign credit_step = 2'(local_issue) + 2'(read_granted) + 2'(!(lane_tvalid && lane_tready));
  assign request_entry = current_entry;

  assign engine_free = !pending_valid
                       && ((state == IDLE) || (state == TRAIL1) || (state == TRAIL2));

  // Idle with no word of the last event left, so that a new event starts at once. The flag is
  // registered, since the table's choice of engine starts from it. An idle engine that is not
  // assigned issues nothing, so it is empty after this edge when nothing is in flight or its one
  // word is sent now.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_idle <= 1'b1;
    end else begin
      engine_idle <= (state == IDLE) && !assign_load
                     && ((in_flight == 3'd0)
                         || ((in_flight == 3'd1) && lane_tvalid && lane_tready));
    end
  end

  // ==========================================================================
  // Event and channel registers
  // ==========================================================================

  // The lowest channel left in the region is kept in a register beside the region, loaded with
  // the first channel that the table found for the event, so that the bank request starts from
  // flops.
  logic [23:0] after_first;
  logic [4:0]  after_channel;

  assign after_first = region_rest & ~(region_rest - 24'd1);

  always_comb begin
    after_channel = 5'd0;
    for (int c = 0; c < 24; c++) begin
      if (after_first[c]) begin
        after_channel = after_channel | 5'(c);
      end
    end
  end

  logic [7:0] address_held;
  logic [7:0] address_granted;
  logic [7:0] remaining_held;
  logic [7:0] remaining_granted;

  assign address_held      = pay_load ? info_start  : pay_address;
  assign remaining_held    = pay_load ? info_length : pay_remaining;
  assign address_granted   = address_held + 1'b1;
  assign remaining_granted = remaining_held - 1'b1;

  logic switch_event;
  logic load_current;
  logic take_pending;
  logic info_from_result;

  assign switch_event = (state == TRAIL2) && local_issue;
  assign take_pending = switch_event && pending_valid;
  assign load_current = ((state == IDLE) && assign_load) || (switch_event && !pending_valid && assign_load);

  assign info_from_result = result_valid && (result_entry == current_entry)
                            && (result_channel == next_channel) && (state != IDLE)
                            && !channel_start && !switch_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= IDLE;
      pending_valid     <= 1'b0;
      info_ready        <= 1'b0;
      fetch_outstanding <= 1'b0;
      request_young     <= 1'b0;
    end else begin
      state         <= state_next;
      request_young <= load_current && (state == IDLE);

      if (take_pending) begin
        pending_valid <= 1'b0;
      end else if (assign_load && !load_current) begin
        pending_valid <= 1'b1;
      end

      if (load_current) begin
        info_ready <= assign_info_valid && assign_info_found && assign_info_complete;
      end else if (take_pending || channel_start) begin
        info_ready <= 1'b0;
      end else if (info_from_result) begin
        info_ready <= result_timeout || (result_found && result_complete);
      end

      if (fetch_request && fetch_grant) begin
        fetch_outstanding <= 1'b1;
      end else if (result_valid) begin
        fetch_outstanding <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_current) begin
      current_entry <= assign_entry;
      current_id    <= assign_id;
      current_bcid  <= assign_bcid;
      region_left   <= assign_region;
      next_channel  <= assign_first;
      word_count    <= 16'd3;
      timeout_mask  <= '0;
    end else if (take_pending) begin
      current_entry <= pending_entry;
      current_id    <= pending_id;
      current_bcid  <= pending_bcid;
      region_left   <= pending_region;
      next_channel  <= pending_first;
      word_count    <= 16'd3;
      timeout_mask  <= '0;
    end else if (channel_start) begin
      region_left  <= region_after;
      next_channel <= after_channel;
      word_count   <= word_count + 16'd1 + (info_timeout ? 16'd0 : {8'd0, info_length});
      if (info_timeout) begin
        timeout_mask <= timeout_mask | next_channel_bit;
      end
    end

    if (assign_load && !load_current) begin
      pending_entry  <= assign_entry;
      pending_id     <= assign_id;
      pending_bcid   <= assign_bcid;
      pending_region <= assign_region;
      pending_first  <= assign_first;
    end

    if (load_current) begin
      info_found    <= assign_info_found;
      info_timeout  <= 1'b0;
      info_slot     <= assign_info_slot;
      info_start    <= assign_info_start;
      info_length   <= assign_info_length;
    end else if (info_from_result) begin
      info_found    <= result_found;
      info_timeout  <= result_timeout;
      info_slot     <= result_slot;
      info_start    <= result_start;
      info_length   <= result_length;
    end

    // fragment reads, with the grant choosing last between the advanced and held values
    if (channel_start) begin
      pay_channel <= next_channel;
      pay_slot    <= info_slot;
    end
    pay_address   <= read_granted ? address_granted : address_held;
    pay_remaining <= read_granted ? remaining_granted : remaining_held;
  end

  // fetch of the next channel's state
  assign fetch_request = (state != IDLE) && (state != TRAIL1) && (state != TRAIL2)
                         && (region_left != '0) && !info_ready && !fetch_outstanding;
  assign fetch_entry   = current_entry;
  assign fetch_channel = next_channel;

  // ==========================================================================
  // Issue pipeline
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid[1] <= stage_valid[2] || (local_issue && (local_position == 2'd1));
      stage_valid[2] <= stage_valid[3] || (local_issue && (local_position == 2'd2));
      stage_valid[3] <= (local_issue && (local_position == 2'd3)) || read_granted;
    end
  end

  always_ff @(posedge clk) begin
    stage_read[1]  <= stage_read[2];
    stage_word[1]  <= stage_word[2];
    stage_last[1]  <= stage_last[2];
    stage_entry[1] <= stage_entry[2];
    stage_read[2]  <= stage_read[3];
    stage_word[2]  <= stage_word[3];
    stage_last[2]  <= stage_last[3];
    stage_entry[2] <= stage_entry[3];
    stage_read[3]  <= read_granted;
    stage_last[3]  <= 1'b0;
    stage_entry[3] <= current_entry;

    if (local_issue) begin
      stage_read[local_position]  <= 1'b0;
      stage_word[local_position]  <= local_word;
      stage_last[local_position]  <= local_last;
      stage_entry[local_position] <= current_entry;
    end
  end

  // ==========================================================================
  // Output FIFO and lane register
  // ==========================================================================

  logic        arrival_valid;
  logic [31:0] arrival_word;
  logic        lane_take;
  logic        fifo_push;
  logic        fifo_pop;

  assign arrival_valid = stage_valid[1];
  assign arrival_word  = stage_read[1] ? read_data : stage_word[1];

  // the FIFO is bypassed when empty
  assign lane_take = !lane_tvalid || lane_tready;
  assign fifo_pop  = lane_take && (fifo_count != 3'd0);
  assign fifo_push = arrival_valid && ((fifo_count != 3'd0) || !lane_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_tvalid <= 1'b0;
      lane_tlast  <= 1'b0;
      fifo_head   <= '0;
      fifo_tail   <= '0;
      fifo_count  <= '0;
      event_done  <= 1'b0;
    end else begin
      if (lane_take) begin
        lane_tvalid <= (fifo_count != 3'd0) || arrival_valid;
        lane_tlast  <= (fifo_count != 3'd0) ? fifo_last[fifo_head] : (arrival_valid && stage_last[1]);
      end
      if (fifo_pop) begin
        fifo_head <= fifo_head + 1'b1;
      end
      if (fifo_push) begin
        fifo_tail <= fifo_tail + 1'b1;
      end
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
      event_done <= lane_tvalid && lane_tready && lane_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_word[fifo_tail]  <= arrival_word;
      fifo_last[fifo_tail]  <= stage_last[1];
      fifo_entry[fifo_tail] <= stage_entry[1];
    end
    if (fifo_pop) begin
      lane_tdata <= fifo_word[fifo_head];
      lane_entry <= fifo_entry[fifo_head];
    end else if (lane_take && arrival_valid) begin
      lane_tdata <= arrival_word;
      lane_entry <= stage_entry[1];
    end
    event_done_entry <= lane_entry;
  end

endmodule
