// ----------------------------------------------------------------------------
// trigger_table.sv: outstanding accepts, header check, timers, engine choice
// ----------------------------------------------------------------------------

module trigger_table #(
  parameter int INDEX_DEPTH     = 16,
  parameter int TRIGGER_ENTRIES = 8,
  parameter int SLOT_BITS       = $clog2(INDEX_DEPTH),
  parameter int ENTRY_BITS      = $clog2(TRIGGER_ENTRIES)
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // accept, one edge after its transfer
  input  logic                            accept_valid,
  input  logic [15:0]                     accept_id,
  input  logic [11:0]                     accept_bcid,
  input  logic [23:0]                     accept_region,
  input  logic [15:0]                     timeout_value,
  output logic                            free_one,
  output logic                            free_two,
  output logic [ENTRY_BITS:0]             entries_used,

  // entry taken by each accept, for the engines' read order
  output logic                            order_write,
  output logic [ENTRY_BITS-1:0]           order_entry,

  // hit registers of the indexes
  input  logic [23:0]                     hit,
  input  logic [23:0][SLOT_BITS-1:0]      hit_slot,
  input  logic [23:0][7:0]                hit_start,
  input  logic [23:0][7:0]                hit_length,
  input  logic [23:0]                     hit_complete,

  // headers being indexed, and the new index entries, for the header check
  input  logic [23:0][11:0]               alloc_bcid,
  input  logic [23:0]                     new_valid,
  input  logic [23:0][SLOT_BITS-1:0]      new_slot,
  input  logic [23:0][7:0]                new_start,
  input  logic [23:0][7:0]                new_length,
  output logic [23:0][TRIGGER_ENTRIES-1:0] header_claims,

  // entries still being written
  input  logic [23:0]                     open_valid,
  input  logic [23:0][SLOT_BITS-1:0]      open_slot,

  // engine assignment
  input  logic [3:0]                      engine_free,
  input  logic [3:0]                      engine_idle,
  output logic [3:0]                      assign_load,
  output logic [ENTRY_BITS-1:0]           assign_entry,
  output logic [15:0]                     assign_id,
  output logic [11:0]                     assign_bcid,
  output logic [23:0]                     assign_region,
  output logic [4:0]                      assign_first,
  output logic                            assign_info_valid,
  output logic                            assign_info_found,
  output logic                            assign_info_complete,
  output logic [SLOT_BITS-1:0]            assign_info_slot,
  output logic [7:0]                      assign_info_start,
  output logic [7:0]                      assign_info_length,

  // channel fetch for the engines
  input  logic [3:0]                      fetch_request,
  input  logic [3:0][ENTRY_BITS-1:0]      fetch_entry,
  input  logic [3:0][4:0]                 fetch_channel,
  output logic [3:0]                      fetch_grant,
  output logic                            result_valid,
  output logic [1:0]                      result_engine,
  output logic [ENTRY_BITS-1:0]           result_entry,
  output logic [4:0]                      result_channel,
  output logic                            result_found,
  output logic                            result_timeout,
  output logic                            result_complete,
  output logic [SLOT_BITS-1:0]            result_slot,
  output logic [7:0]                      result_start,
  output logic [7:0]                      result_length,

  // events whose last word has left the lane
  input  logic [3:0]                      event_done,
  input  logic [3:0][ENTRY_BITS-1:0]      event_done_entry,

  // channels closed by each entry's expiry
  output logic [TRIGGER_ENTRIES-1:0][4:0] closed_number
);

  localparam int ENTRIES = TRIGGER_ENTRIES;

  // entry state
  logic [ENTRIES-1:0]         entry_valid;
  logic [ENTRIES-1:0]         entry_compared;
  logic [ENTRIES-1:0]         entry_closed;
  logic [ENTRIES-1:0][15:0]   entry_timer;
  logic [ENTRIES-1:0]         entry_running;
  logic [ENTRIES-1:0][23:0]   entry_found;
  logic [ENTRIES-1:0][23:0]   entry_timeout;
  logic [ENTRIES-1:0][23:0]   entry_read;

  // accept fields, gated per entry
  logic [ENTRIES-1:0][15:0]                entry_id;
  logic [ENTRIES-1:0][11:0]                entry_bcid;
  logic [ENTRIES-1:0][23:0]                entry_region;

  // claimed index entry, gated per entry and channel
  logic [ENTRIES-1:0][23:0][SLOT_BITS-1:0] entry_slot;
  logic [ENTRIES-1:0][23:0][7:0]           entry_start;
  logic [ENTRIES-1:0][23:0][7:0]           entry_length;

  // accept pipeline
  logic                  compare_stage_valid;
  logic [ENTRY_BITS-1:0] compare_stage_entry;
  logic [ENTRIES-1:0]    hit_write;

  // ==========================================================================
  // Allocation
  // ==========================================================================

  logic [ENTRY_BITS-1:0] alloc_entry;
  logic [ENTRY_BITS:0]   used_count;
  logic [ENTRIES-1:0]    alloc_write;
  logic [ENTRIES-1:0]    done_clear;

  always_comb begin
    alloc_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        alloc_entry = ENTRY_BITS'(e);
      end
    end
  end

  always_comb begin
    used_count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      used_count = used_count + (ENTRY_BITS + 1)'(entry_valid[e]);
    end
  end

  assign entries_used = used_count;

  // The accept registered last edge is not in the table yet, so it counts as used.
  assign free_one = (used_count + (ENTRY_BITS + 1)'(accept_valid)) <= (ENTRY_BITS + 1)'(ENTRIES - 1);
  assign free_two = (used_count + (ENTRY_BITS + 1)'(accept_valid)) <= (ENTRY_BITS + 1)'(ENTRIES - 2);

  // The read crossbar orders the engines' events by the entries' allocation, so each allocation
  // is registered here and sent on to it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_write <= 1'b0;
    end else begin
      order_write <= accept_valid;
    end
  end

  always_ff @(posedge clk) begin
    order_entry <= alloc_entry;
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      alloc_write[e] = accept_valid && (alloc_entry == ENTRY_BITS'(e));
      done_clear[e]  = 1'b0;
      for (int n = 0; n < 4; n++) begin
        done_clear[e] = done_clear[e] || (event_done[n] && (event_done_entry[n] == ENTRY_BITS'(e)));
      end
    end
  end

  // ==========================================================================
  // Header check
  // ==========================================================================

  // A header is claimed for entries already compared and for the accept in
  // its hit stage, whose compare ran before the header's entry was written.
  // The accept still in its compare stage sees that entry itself.
  logic [ENTRIES-1:0][23:0]  claim;
  logic [ENTRIES-1:0][23:0]  header_equal;

  // Each header's BCID is compared with the entries as the header is indexed, one cycle ahead of
  // its check, with the accept that takes an entry at that edge in place of the entry's old one.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int c = 0; c < 24; c++) begin
        header_equal[e][c] <= (alloc_write[e] ? accept_bcid : entry_bcid[e]) == alloc_bcid[c];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int c = 0; c < 24; c++) begin
        claim[e][c] = new_valid[c] && entry_valid[e] && entry_region[e][c]
                      && entry_running[e]
                      && header_equal[e][c]
                      && (entry_compared[e] ? !entry_found[e][c] : (hit_write[e] && !hit[c]));
      end
    end
  end

  // Claims to each channel's newest entry, one bit for each table entry. The index counts them,
  // so that the sum is not added to the path across the die.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_claims <= '0;
    end else begin
      for (int c = 0; c < 24; c++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          header_claims[c][e] <= claim[e][c];
        end
      end
    end
  end

  // ==========================================================================
  // Timers and closing
  // ==========================================================================

  logic [ENTRIES-1:0]       close_now;
  logic                     read_granted;

  // A channel whose fetch found its fragment complete is read by its engine, and may then lose
  // its index slot to a new header, so it is never taken for a missing one at the expiry.
  assign read_granted = result_valid && result_found && result_complete && !result_timeout;
  logic [ENTRIES-1:0][23:0] closed_channels;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      close_now[e] = entry_valid[e] && entry_compared[e] && !entry_closed[e]
                     && !entry_running[e];
      for (int c = 0; c < 24; c++) begin
        closed_channels[e][c] = entry_region[e][c] && !entry_read[e][c]
                                && !(entry_found[e][c]
                                     && !(open_valid[c] && (open_slot[c] == entry_slot[e][c])));
      end
    end
  end

  // Channels closed at an expiry are counted at the closing edge, every entry on its own, since a
  // TIMEOUT write can make two entries expire in one cycle.
  logic [ENTRIES-1:0][4:0] closed_sum;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      closed_sum[e] = '0;
      for (int c = 0; c < 24; c++) begin
        closed_sum[e] = closed_sum[e] + 5'(closed_channels[e][c]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed_number <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        closed_number[e] <= close_now[e] ? closed_sum[e] : 5'd0;
      end
    end
  end

  // ==========================================================================
  // Entry state
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid    <= '0;
      entry_compared <= '0;
      entry_closed   <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (alloc_write[e]) begin
          entry_valid[e]    <= 1'b1;
          entry_compared[e] <= 1'b0;
          entry_closed[e]   <= 1'b0;
        end else begin
          if (done_clear[e]) begin
            entry_valid[e] <= 1'b0;
          end
          if (hit_write[e]) begin
            entry_compared[e] <= 1'b1;
          end
          if (close_now[e]) begin
            entry_closed[e] <= 1'b1;
          end
        end
      end
    end
  end

  // A running timer is flagged in a register of its own, so that the header check and the close
  // start from a flop instead of a 16-bit zero test.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (alloc_write[e]) begin
        entry_timer[e]   <= timeout_value;
        entry_running[e] <= timeout_value != 16'd0;
        entry_found[e]   <= '0;
        entry_timeout[e] <= '0;
        entry_read[e]    <= '0;
      end else begin
        if (entry_running[e]) begin
          entry_timer[e]   <= entry_timer[e] - 1'b1;
          entry_running[e] <= entry_timer[e] != 16'd1;
        end
        if (hit_write[e]) begin
          entry_found[e] <= hit | claim[e];
        end else begin
          entry_found[e] <= entry_found[e] | claim[e];
        end
        if (close_now[e]) begin
          entry_timeout[e] <= closed_channels[e];
        end
        for (int c = 0; c < 24; c++) begin
          if (read_granted && (result_entry == ENTRY_BITS'(e)) && (result_channel == 5'(c))) begin
            entry_read[e][c] <= 1'b1;
          end
        end
      end
    end
  end

  // accept fields
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        entry_clk;
    logic [15:0] id;
    logic [11:0] bcid;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (alloc_write[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      id   <= accept_id;
      bcid <= accept_bcid;
    end

    assign entry_id[e]   = id;
    assign entry_bcid[e] = bcid;

    // The region bits stand at their channels, which span the die, so the bits of each bank
    // column have a gate of their own: column k holds channels 2k and 2k+1 of row A's bank and
    // 2k+12 and 2k+13 of row B's.
    for (genvar k = 0; k < 6; k++) begin : g_region
      logic       region_clk;
      logic [1:0] row_a;
      logic [1:0] row_b;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (alloc_write[e]),
        .scan_en   (scan_en),
        .gated_clk (region_clk)
      );

      always_ff @(posedge region_clk) begin
        row_a <= accept_region[2 * k +: 2];
        row_b <= accept_region[12 + 2 * k +: 2];
      end

      assign entry_region[e][2 * k +: 2]      = row_a;
      assign entry_region[e][12 + 2 * k +: 2] = row_b;
    end

    // claimed index entry of each channel
    for (genvar c = 0; c < 24; c++) begin : g_channel
      logic                 claim_clk;
      logic                 from_hit;
      logic [SLOT_BITS-1:0] slot;
      logic [7:0]           start;
      logic [7:0]           length;

      assign from_hit = hit_write[e] && hit[c];

      clock_gate u_gate (
        .clk       (clk),
        .enable    (from_hit || claim[e][c]),
        .scan_en   (scan_en),
        .gated_clk (claim_clk)
      );

      always_ff @(posedge claim_clk) begin
        slot   <= from_hit ? hit_slot[c]   : new_slot[c];
        start  <= from_hit ? hit_start[c]  : new_start[c];
        length <= from_hit ? hit_length[c] : new_length[c];
      end

      assign entry_slot[e][c]   = slot;
      assign entry_start[e][c]  = start;
      assign entry_length[e][c] = length;
    end
  end

  // accept pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_stage_valid <= 1'b0;
      hit_write           <= '0;
    end else begin
      compare_stage_valid <= accept_valid;
      for (int e = 0; e < ENTRIES; e++) begin
        hit_write[e] <= compare_stage_valid && (compare_stage_entry == ENTRY_BITS'(e));
      end
    end
  end

  always_ff @(posedge clk) begin
    compare_stage_entry <= alloc_entry;
  end

  // ==========================================================================
  // Engine assignment
  // ==========================================================================

  // accepts waiting for an engine, oldest first
  logic [ENTRY_BITS-1:0] wait_queue [ENTRIES];
  logic [ENTRY_BITS-1:0] wait_head;
  logic [ENTRY_BITS-1:0] wait_tail;
  logic [ENTRY_BITS:0]   wait_count;

  // The oldest waiting entry, its accept fields, the first channel of its region and whether it
  // has passed its compare are kept in registers, set up one edge ahead for either outcome of
  // this cycle's assignment. The hit select and the engine's load then start from flops.
  logic [ENTRY_BITS-1:0] oldest;
  logic [15:0]           oldest_id;
  logic [11:0]           oldest_bcid;
  logic [23:0]           oldest_region;
  logic [23:0]           oldest_first;
  logic [4:0]            oldest_first_channel;
  logic                  oldest_ready;
  logic                  oldest_in_hit_stage;

  logic                  assign_any;
  logic [1:0]            assign_engine;
  logic [3:0]            engine_choice;

  assign assign_any = oldest_ready && (engine_free != 4'b0000);

  // An idle engine with an empty lane is taken first, and a busy engine's second context only
  // when there is none. An idle engine is always free too, so engine_free alone decides whether
  // the oldest entry is assigned.
  assign engine_choice = (engine_idle != 4'b0000) ? engine_idle : engine_free;

  always_comb begin
    assign_engine = 2'd0;
    for (int n = 3; n >= 0; n--) begin
      if (engine_choice[n]) begin
        assign_engine = 2'(n);
      end
    end
  end

  always_comb begin
    assign_load = '0;
    if (assign_any) begin
      assign_load[assign_engine] = 1'b1;
    end
  end

  assign assign_entry  = oldest;
  assign assign_id     = oldest_id;
  assign assign_bcid   = oldest_bcid;
  assign assign_region = oldest_region;
  assign assign_first  = oldest_first_channel;

  // An accept taken straight from its hit stage brings its first channel
  // from the hit registers, since the table is written at this edge.
  always_comb begin
    assign_info_valid    = oldest_in_hit_stage && (oldest_first != '0);
    assign_info_found    = 1'b0;
    assign_info_complete = 1'b0;
    assign_info_slot     = '0;
    assign_info_start    = '0;
    assign_info_length   = '0;
    for (int c = 0; c < 24; c++) begin
      assign_info_found    = assign_info_found    | (hit[c]          & oldest_first[c]);
      assign_info_complete = assign_info_complete | (hit_complete[c] & oldest_first[c]);
      assign_info_slot     = assign_info_slot     | (hit_slot[c]     & {SLOT_BITS{oldest_first[c]}});
      assign_info_start    = assign_info_start    | (hit_start[c]    & {8{oldest_first[c]}});
      assign_info_length   = assign_info_length   | (hit_length[c]   & {8{oldest_first[c]}});
    end
  end

  // oldest entry after this edge, staying or advanced by an assignment
  logic [ENTRY_BITS-1:0] head_after;
  logic                  head_written;
  logic                  after_written;
  logic [ENTRY_BITS-1:0] stay_entry;
  logic [ENTRY_BITS-1:0] advance_entry;
  logic [ENTRY_BITS-1:0] advance_slot_entry;
  logic [23:0]           accept_first;
  logic [23:0]           advance_region;
  logic [23:0]           stay_first;
  logic [23:0]           advance_first;
  logic [23:0]           next_first;
  logic [4:0]            next_first_channel;
  logic [ENTRY_BITS-1:0] next_oldest;
  logic [ENTRIES-1:0]    compared_after;
  logic [ENTRIES-1:0]    in_hit_after;
  logic                  stay_waiting;
  logic                  advance_waiting;

  assign head_after    = wait_head + 1'b1;
  assign head_written  = accept_valid && (wait_tail == wait_head);
  assign after_written = accept_valid && (wait_tail == head_after);
  assign advance_slot_entry = wait_queue[head_after];
  assign stay_entry         = head_written  ? alloc_entry : oldest;
  assign advance_entry      = after_written ? alloc_entry : advance_slot_entry;

  assign advance_region = entry_region[advance_slot_entry];
  assign accept_first   = accept_region & ~(accept_region - 24'd1);
  assign stay_first     = head_written  ? accept_first : oldest_first;
  assign advance_first  = after_written ? accept_first : (advance_region & ~(advance_region - 24'd1));

  assign next_oldest = assign_any ? advance_entry : stay_entry;
  assign next_first  = assign_any ? advance_first : stay_first;

  always_comb begin
    next_first_channel = 5'd0;
    for (int c = 0; c < 24; c++) begin
      if (next_first[c]) begin
        next_first_channel = next_first_channel | 5'(c);
      end
    end
  end

  // compare state of every entry after this edge
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      compared_after[e] = !alloc_write[e] && (entry_compared[e] || hit_write[e]);
      in_hit_after[e]   = compare_stage_valid && (compare_stage_entry == ENTRY_BITS'(e));
    end
  end

  assign stay_waiting    = (wait_count != '0) || accept_valid;
  assign advance_waiting = (wait_count > (ENTRY_BITS + 1)'(1)) || accept_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_head           <= '0;
      wait_tail           <= '0;
      wait_count          <= '0;
      oldest_ready        <= 1'b0;
      oldest_in_hit_stage <= 1'b0;
    end else begin
      if (accept_valid) begin
        wait_tail <= wait_tail + 1'b1;
      end
      if (assign_any) begin
        wait_head           <= head_after;
        oldest_ready        <= advance_waiting && (compared_after[advance_entry] || in_hit_after[advance_entry]);
        oldest_in_hit_stage <= in_hit_after[advance_entry];
      end else begin
        oldest_ready        <= stay_waiting && (compared_after[stay_entry] || in_hit_after[stay_entry]);
        oldest_in_hit_stage <= in_hit_after[stay_entry];
      end
      wait_count <= wait_count + (ENTRY_BITS + 1)'(accept_valid) - (ENTRY_BITS + 1)'(assign_any);
    end
  end

  always_ff @(posedge clk) begin
    if (accept_valid) begin
      wait_queue[wait_tail] <= alloc_entry;
    end
    oldest               <= next_oldest;
    oldest_first         <= next_first;
    oldest_first_channel <= next_first_channel;

    // accept fields of the oldest entry
    if (assign_any ? after_written : head_written) begin
      oldest_id     <= accept_id;
      oldest_bcid   <= accept_bcid;
      oldest_region <= accept_region;
    end else if (assign_any) begin
      oldest_id     <= entry_id[advance_slot_entry];
      oldest_bcid   <= entry_bcid[advance_slot_entry];
      oldest_region <= advance_region;
    end
  end

  // ==========================================================================
  // Channel fetch
  // ==========================================================================

  logic                  fetch_valid;
  logic [1:0]            fetch_engine;
  logic [ENTRY_BITS-1:0] fetch_stage_entry;
  logic [4:0]            fetch_stage_channel;
  logic [1:0]            round_robin;
  logic [1:0]            fetch_pick;
  logic                  fetch_any;

  // round robin from the engine after the last one served
  always_comb begin
    fetch_pick = round_robin;
    fetch_any  = 1'b0;
    for (int k = 3; k >= 0; k--) begin
      if (fetch_request[2'(round_robin + 2'(k))]) begin
        fetch_pick = 2'(round_robin + 2'(k));
        fetch_any  = 1'b1;
      end
    end
  end

  // an assignment fetches its first channel ahead of the engines' requests
  always_comb begin
    fetch_grant = '0;
    if (!assign_any && fetch_any) begin
      fetch_grant[fetch_pick] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid  <= 1'b0;
      result_valid <= 1'b0;
      round_robin  <= '0;
    end else begin
      fetch_valid  <= assign_any || fetch_any;
      result_valid <= fetch_valid;
      if (!assign_any && fetch_any) begin
        round_robin <= fetch_pick + 1'b1;
      end
    end
  end

  // The claimed entry is selected in two steps, within each group of four channels at the end of
  // the fetch stage and between the groups on the way to the engine, so that neither cycle
  // spans the whole table. Each group takes the entry and channel from one-hot copies of its
  // own. The entry's completion comes from the channel's open slot.
  localparam int GROUPS = 6;

  logic [ENTRY_BITS-1:0]            next_fetch_entry;
  logic [4:0]                       next_fetch_channel;
  logic [GROUPS-1:0][ENTRIES-1:0]   group_entry_pick;
  logic [GROUPS-1:0][3:0]           group_channel_pick;

  assign next_fetch_entry   = assign_any ? oldest : fetch_entry[fetch_pick];
  assign next_fetch_channel = assign_any ? oldest_first_channel : fetch_channel[fetch_pick];

  always_ff @(posedge clk) begin
    fetch_engine        <= assign_any ? assign_engine : fetch_pick;
    fetch_stage_entry   <= next_fetch_entry;
    fetch_stage_channel <= next_fetch_channel;
    for (int g = 0; g < GROUPS; g++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        group_entry_pick[g][e] <= next_fetch_entry == ENTRY_BITS'(e);
      end
      for (int k = 0; k < 4; k++) begin
        group_channel_pick[g][k] <= next_fetch_channel == 5'(4 * g + k);
      end
    end
  end

  logic [GROUPS-1:0]                selected_found;
  logic [GROUPS-1:0]                selected_timeout;
  logic [GROUPS-1:0]                selected_open;
  logic [GROUPS-1:0][SLOT_BITS-1:0] selected_slot;
  logic [GROUPS-1:0][7:0]           selected_start;
  logic [GROUPS-1:0][7:0]           selected_length;

  logic [GROUPS-1:0]                group_found;
  logic [GROUPS-1:0]                group_timeout;
  logic [GROUPS-1:0]                group_open;
  logic [GROUPS-1:0][SLOT_BITS-1:0] group_slot;
  logic [GROUPS-1:0][7:0]           group_start;
  logic [GROUPS-1:0][7:0]           group_length;

  logic [GROUPS-1:0]                selected_open_valid;
  logic [GROUPS-1:0][SLOT_BITS-1:0] selected_open_slot;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      selected_found[g]      = 1'b0;
      selected_timeout[g]    = 1'b0;
      selected_slot[g]       = '0;
      selected_start[g]      = '0;
      selected_length[g]     = '0;
      selected_open_valid[g] = 1'b0;
      selected_open_slot[g]  = '0;
      for (int k = 0; k < 4; k++) begin
        selected_open_valid[g] = selected_open_valid[g] | (open_valid[4 * g + k] & group_channel_pick[g][k]);
        selected_open_slot[g]  = selected_open_slot[g]
                                 | (open_slot[4 * g + k] & {SLOT_BITS{group_channel_pick[g][k]}});
        for (int e = 0; e < ENTRIES; e++) begin
          if (group_entry_pick[g][e] && group_channel_pick[g][k]) begin
            selected_found[g]   = selected_found[g]   | entry_found[e][4 * g + k];
            selected_timeout[g] = selected_timeout[g] | entry_timeout[e][4 * g + k];
            selected_slot[g]    = selected_slot[g]    | entry_slot[e][4 * g + k];
            selected_start[g]   = selected_start[g]   | entry_start[e][4 * g + k];
            selected_length[g]  = selected_length[g]  | entry_length[e][4 * g + k];
          end
        end
      end
      selected_open[g] = selected_open_valid[g] && (selected_open_slot[g] == selected_slot[g]);
    end
  end

  always_ff @(posedge clk) begin
    result_engine  <= fetch_engine;
    result_entry   <= fetch_stage_entry;
    result_channel <= fetch_stage_channel;
    group_found    <= selected_found;
    group_timeout  <= selected_timeout;
    group_open     <= selected_open;
    group_slot     <= selected_slot;
    group_start    <= selected_start;
    group_length   <= selected_length;
  end

  always_comb begin
    result_found    = 1'b0;
    result_timeout  = 1'b0;
    result_complete = 1'b1;
    result_slot     = '0;
    result_start    = '0;
    result_length   = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (result_channel[4:2] == 3'(g)) begin
        result_found    = group_found[g];
        result_timeout  = group_timeout[g];
        result_complete = !group_open[g];
        result_slot     = group_slot[g];
        result_start    = group_start[g];
        result_length   = group_length[g];
      end
    end
  end

endmodule
