// ----------------------------------------------------------------------------
// channel_index.sv: fragment index of one ingest channel
// ----------------------------------------------------------------------------

module channel_index #(
  parameter int INDEX_DEPTH     = 16,
  parameter int TRIGGER_ENTRIES = 8,
  parameter int SLOT_BITS       = $clog2(INDEX_DEPTH),
  parameter int CLAIM_BITS      = $clog2(TRIGGER_ENTRIES + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  enable,
  input  logic                  age_tick,

  // accept compare, with the BCID one edge ahead
  input  logic [11:0]           accept_bcid,
  input  logic                  compare_valid,
  output logic                  hit,
  output logic [SLOT_BITS-1:0]  hit_slot,
  output logic [7:0]            hit_start,
  output logic [7:0]            hit_length,
  output logic                  hit_complete,

  // entry allocation for a new header
  input  logic                  alloc_request,
  input  logic [11:0]           alloc_bcid,
  input  logic [7:0]            alloc_length,
  output logic                  alloc_grant,
  output logic [7:0]            alloc_start,
  input  logic                  last_stored,

  // new entry for the header check
  output logic                  new_valid,
  output logic [SLOT_BITS-1:0]  new_slot,
  output logic [7:0]            new_start,
  output logic [7:0]            new_length,
  input  logic [TRIGGER_ENTRIES-1:0] header_claims,

  // claim release after a read
  input  logic                  release_valid,
  input  logic [SLOT_BITS-1:0]  release_slot,

  // entry still being written, as the trigger table sees it
  output logic                  table_open_valid,
  output logic [SLOT_BITS-1:0]  table_open_slot,

  output logic                  evict_pulse
);

  localparam int DEPTH = INDEX_DEPTH;

  // entry state, on the core clock
  logic [DEPTH-1:0]                 entry_valid;
  logic [DEPTH-1:0]                 entry_complete;
  logic [DEPTH-1:0][CLAIM_BITS-1:0] entry_claims;
  logic [DEPTH-1:0][1:0]            entry_age;
  logic [DEPTH-1:0]                 leaving;
  logic                             leaving_visible;

  // entry contents, on one gated clock per entry
  logic [DEPTH-1:0][11:0] entry_bcid;
  logic [DEPTH-1:0][7:0]  entry_start;
  logic [DEPTH-1:0][7:0]  entry_length;

  // ring and slot pointers
  logic [SLOT_BITS-1:0] head;
  logic [SLOT_BITS-1:0] tail;
  logic [SLOT_BITS:0]   occupancy;
  logic [8:0]           free_words;
  logic [7:0]           write_pointer;
  logic [DEPTH-1:0]     below_tail;
  logic [1:0]           fresh_count;
  logic                 open_valid;
  logic [SLOT_BITS-1:0] open_slot;
  logic                 tick;
  logic [1:0]           waiting_age;
  logic [1:0]           written_age;
  logic                 enable_last;

  // ==========================================================================
  // Accept compare and newest pick
  // ==========================================================================

  logic [DEPTH-1:0] match;
  logic [DEPTH-1:0] match_new;
  logic [DEPTH-1:0] match_old;
  logic [DEPTH-1:0] pick;
  logic [DEPTH-1:0] pick_new;
  logic [DEPTH-1:0] pick_old;

  // The stored BCIDs, and the BCID of a header being indexed, are compared with the accept's
  // while it is broadcast, one cycle ahead of the match, so that the match cycle holds the pick
  // alone. The entry written at the last edge takes the header's result.
  logic [DEPTH-1:0] early_equal;
  logic             new_equal;

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      early_equal[i] <= entry_bcid[i] == accept_bcid;
    end
    new_equal <= alloc_bcid == accept_bcid;
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      match[i] = compare_valid && entry_valid[i] && (entry_age[i] != 2'd3)
                 && (!leaving[i] || leaving_visible)
                 && ((new_valid && (new_slot == SLOT_BITS'(i))) ? new_equal : early_equal[i]);
    end
  end

  // Slots below the tail were written after those at or above it, so the
  // newest match is the highest one below the tail, else the highest above.
  assign match_new = match & below_tail;
  assign match_old = match & ~below_tail;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      pick_new[i] = match_new[i] && ((match_new >> (i + 1)) == '0);
      pick_old[i] = match_old[i] && ((match_old >> (i + 1)) == '0);
    end
  end

  assign pick = (match_new != '0) ? pick_new : pick_old;

  // hit registers
  logic [SLOT_BITS-1:0] pick_slot;
  logic [7:0]           pick_start;
  logic [7:0]           pick_length;
  logic                 pick_complete;

  always_comb begin
    pick_slot     = '0;
    pick_start    = '0;
    pick_length   = '0;
    pick_complete = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (pick[i]) begin
        pick_slot     = pick_slot | SLOT_BITS'(i);
        pick_start    = pick_start | entry_start[i];
        pick_length   = pick_length | entry_length[i];
        pick_complete = pick_complete | entry_complete[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    hit          <= match != '0;
    hit_slot     <= pick_slot;
    hit_start    <= pick_start;
    hit_length   <= pick_length;
    hit_complete <= pick_complete;
  end

  // ==========================================================================
  // Space for a new header and eviction
  // ==========================================================================

  logic                  head_valid;
  logic [CLAIM_BITS-1:0] head_claims;
  logic [7:0]            head_length;
  logic                  space_ok;
  logic                  fresh;
  logic                  evict;
  logic                  ring_victim;
  logic                  leaving_held;
  logic [DEPTH-1:0]      claimed;
  logic [DEPTH-1:0]      from_head;
  logic [DEPTH-1:0]      claimed_older;
  logic [DEPTH-1:0]      claimed_pick;
  logic [7:0]            claimed_start;
  logic                  claimed_head;
  logic [7:0]            claimed_distance;
  logic                  claimed_victim;
  logic                  head_advance;
  logic [DEPTH-1:0]      free_candidate;
  logic [DEPTH-1:0]      free_pick;
  logic [SLOT_BITS-1:0]  head_next;
  logic [SLOT_BITS-1:0]  tail_next;

  // oldest slot
  always_comb begin
    head_valid  = 1'b0;
    head_claims = '0;
    head_length = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (head == SLOT_BITS'(i)) begin
        head_valid  = entry_valid[i];
        head_claims = entry_claims[i];
        head_length = entry_length[i];
      end
    end
  end

  assign space_ok    = (occupancy < (SLOT_BITS + 1)'(DEPTH))
                       && ({1'b0, alloc_length} <= free_words);
  assign alloc_start = write_pointer;

  // An entry evicted for its index place, or one without words, leaves when the new header is
  // indexed. While the header waits for a claimed entry these leaving entries stay matchable, and
  // a claim on one of them holds the header as well. Otherwise they are not matched, so that a
  // header that waits for no claim is indexed within its few cycles.
  always_comb begin
    leaving_held = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      leaving_held = leaving_held | (leaving[i] && (entry_claims[i] != '0));
    end
  end

  // A compare in the cycle of the grant waits for the next while leaving entries are matchable,
  // so that no entry is claimed and removed at one edge.
  assign alloc_grant = alloc_request && space_ok && !leaving_held
                       && !(compare_valid && leaving_visible && (leaving != '0));

  // Whether the header will wait for a claim is decided from its first cycle, before eviction
  // reaches the claimed entry. The oldest claimed entry is taken if its index place is needed or
  // the new fragment reaches its start. A distance of 0 is a full ring only without free words.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      claimed[i]   = entry_valid[i] && !leaving[i] && (entry_claims[i] != '0);
      from_head[i] = SLOT_BITS'(i) >= head;
    end
  end

  assign claimed_older = claimed & from_head;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (claimed_older != '0) begin
        claimed_pick[i] = claimed_older[i]
                          && ((claimed_older & ((DEPTH'(1) << i) - DEPTH'(1))) == '0);
      end else begin
        claimed_pick[i] = claimed[i] && ((claimed & ((DEPTH'(1) << i) - DEPTH'(1))) == '0);
      end
    end
    claimed_start = '0;
    claimed_head  = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      claimed_start = claimed_start | (entry_start[i] & {8{claimed_pick[i]}});
      claimed_head  = claimed_head | (claimed_pick[i] && (head == SLOT_BITS'(i)));
    end
  end

  assign claimed_distance = claimed_start - write_pointer;

  assign claimed_victim = (claimed != '0)
                          && ((claimed_head && (occupancy == (SLOT_BITS + 1)'(DEPTH)))
                              || ((alloc_length != 8'd0)
                                  && ((claimed_distance != 8'd0) ? (claimed_distance < alloc_length)
                                                                 : (free_words == 9'd0))));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leaving_visible <= 1'b0;
    end else if (!alloc_request || alloc_grant) begin
      leaving_visible <= 1'b0;
    end else if (claimed_victim) begin
      leaving_visible <= 1'b1;
    end
  end

  // The table's claims of a new entry arrive two edges after it is written,
  // so that entry is kept from eviction and freeing until then.
  assign fresh = fresh_count != 2'd0;

  // Eviction and freeing wait out a compare of this channel, so that no
  // entry is claimed and removed at one edge.
  assign evict = alloc_request && !space_ok && (occupancy != '0) && !compare_valid
                 && head_valid && (head_claims == '0)
                 && !(fresh && (head == new_slot))
                 && !(open_valid && (head == open_slot));

  assign head_advance = (occupancy != '0) && (!head_valid || evict);

  // words of the oldest entry taken by the new fragment
  assign ring_victim = ({1'b0, alloc_length} > free_words) && (head_length != 8'd0);

  // Disabled channel frees its complete unclaimed entries, one a cycle, also while a header waits
  // for space. An eviction in the same cycle goes first, and the free follows a cycle later.
  // Freeing starts one cycle after the disable lands, because an accept that transferred at that
  // edge took the channel as enabled and compares only in the cycle after. It stops as soon as the
  // enable is set again.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      free_candidate[i] = !enable && !enable_last && !compare_valid && !leaving[i]
                          && entry_valid[i] && entry_complete[i] && (entry_claims[i] == '0)
                          && !(fresh && (new_slot == SLOT_BITS'(i)))
                          && !(open_valid && (open_slot == SLOT_BITS'(i)));
    end
    for (int i = 0; i < DEPTH; i++) begin
      free_pick[i] = free_candidate[i] && ((free_candidate & ((DEPTH'(1) << i) - DEPTH'(1))) == '0);
    end
  end

  assign head_next = (head == SLOT_BITS'(DEPTH - 1)) ? '0 : head + 1'b1;
  assign tail_next = (tail == SLOT_BITS'(DEPTH - 1)) ? '0 : tail + 1'b1;

  // ==========================================================================
  // Pointers
  // ==========================================================================

  logic [SLOT_BITS-1:0] tail_after;
  logic [8:0]           words_taken;
  logic [8:0]           words_freed;
  logic [8:0]           words_swapped;

  assign tail_after = alloc_grant ? tail_next : tail;

  // free words after a grant, an advance of the head or both, chosen once those settle
  assign words_taken   = free_words - {1'b0, alloc_length};
  assign words_freed   = free_words + {1'b0, head_length};
  assign words_swapped = words_taken + {1'b0, head_length};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head             <= '0;
      tail             <= '0;
      occupancy        <= '0;
      free_words       <= 9'd256;
      write_pointer    <= '0;
      below_tail       <= '0;
      fresh_count      <= '0;
      open_valid       <= 1'b0;
      table_open_valid <= 1'b0;
      new_valid        <= 1'b0;
      evict_pulse      <= 1'b0;
      tick             <= 1'b0;
      waiting_age      <= '0;
      enable_last      <= 1'b1;
    end else begin
      tick        <= age_tick;
      enable_last <= enable;
      evict_pulse <= evict || (free_pick != '0);

      // A header that waited for space past the lifetime makes an entry that no accept may match,
      // so it is not offered to the header check either.
      new_valid <= alloc_grant && (written_age != 2'd3);

      if (head_advance) begin
        head <= head_next;
      end
      tail <= tail_after;

      occupancy <= occupancy + (SLOT_BITS + 1)'(alloc_grant) - (SLOT_BITS + 1)'(head_advance);

      if (alloc_grant) begin
        free_words <= head_advance ? words_swapped : words_taken;
      end else if (head_advance) begin
        free_words <= words_freed;
      end

      if (alloc_grant) begin
        write_pointer <= write_pointer + alloc_length;
      end

      for (int i = 0; i < DEPTH; i++) begin
        below_tail[i] <= SLOT_BITS'(i) < tail_after;
      end

      // Entry taking payload words. The table's copy is loaded alike, so that it can sit beside the
      // table's compares across the die while the index keeps its own.
      if (alloc_grant && (alloc_length != 8'd0)) begin
        open_valid       <= 1'b1;
        table_open_valid <= 1'b1;
      end else if (last_stored) begin
        open_valid       <= 1'b0;
        table_open_valid <= 1'b0;
      end

      if (alloc_grant) begin
        fresh_count <= 2'd2;
      end else if (fresh) begin
        fresh_count <= fresh_count - 1'b1;
      end

      // A header that waits for space ages from its transfer, so its entry starts with the ticks
      // seen while it waited. The request drops for at least a cycle after every grant.
      if (!alloc_request) begin
        waiting_age <= '0;
      end else if (tick && (waiting_age != 2'd3)) begin
        waiting_age <= waiting_age + 1'b1;
      end
    end
  end

  // A tick in the cycle that the entry is written counts too, or a header that waited would
  // live one age period longer.
  assign written_age = (tick && (waiting_age != 2'd3)) ? waiting_age + 1'b1 : waiting_age;

  // new entry, held for the header check and its claims
  always_ff @(posedge clk) begin
    if (alloc_grant) begin
      new_slot   <= tail;
      new_start  <= write_pointer;
      new_length <= alloc_length;
    end
    if (alloc_grant && (alloc_length != 8'd0)) begin
      open_slot       <= tail;
      table_open_slot <= tail;
    end
  end

  // claims of the newest entry by the table
  logic [CLAIM_BITS-1:0] claim_count;

  always_comb begin
    claim_count = '0;
    for (int e = 0; e < TRIGGER_ENTRIES; e++) begin
      claim_count = claim_count + CLAIM_BITS'(header_claims[e]);
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  write;
    logic                  clear;
    logic                  claim_add;
    logic                  claim_release;
    logic [CLAIM_BITS-1:0] claim_held;
    logic                  entry_clk;
    logic [11:0]           bcid;
    logic [7:0]            start;
    logic [7:0]            length;

    assign write         = alloc_grant && (tail == SLOT_BITS'(i));
    assign clear         = (evict && ring_victim && (head == SLOT_BITS'(i)))
                           || (alloc_grant && leaving[i]) || (free_pick[i] && !evict);
    assign claim_add     = new_slot == SLOT_BITS'(i);
    assign claim_release = release_valid && (release_slot == SLOT_BITS'(i));

    // The accept's pick and the engines' release settle last, so the header check's claims are
    // added ahead of them.
    assign claim_held    = entry_claims[i] + (claim_add ? claim_count : '0);

    // state
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
      end else if (write) begin
        entry_valid[i] <= 1'b1;
      end else if (clear) begin
        entry_valid[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        leaving[i] <= 1'b0;
      end else if (alloc_grant) begin
        leaving[i] <= 1'b0;
      end else if (evict && !ring_victim && (head == SLOT_BITS'(i))) begin
        leaving[i] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (write) begin
        entry_complete[i] <= alloc_length == 8'd0;
        entry_claims[i]   <= '0;
        entry_age[i]      <= written_age;
      end else begin
        if (last_stored && open_valid && (open_slot == SLOT_BITS'(i))) begin
          entry_complete[i] <= 1'b1;
        end
        if (pick[i] && !claim_release) begin
          entry_claims[i] <= claim_held + 1'b1;
        end else if (!pick[i] && claim_release) begin
          entry_claims[i] <= claim_held - 1'b1;
        end else begin
          entry_claims[i] <= claim_held;
        end
        if (tick && (entry_age[i] != 2'd3)) begin
          entry_age[i] <= entry_age[i] + 1'b1;
        end
      end
    end

    // contents
    clock_gate u_gate (
      .clk       (clk),
      .enable    (write),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      bcid   <= alloc_bcid;
      start  <= write_pointer;
      length <= alloc_length;
    end

    assign entry_bcid[i]   = bcid;
    assign entry_start[i]  = start;
    assign entry_length[i] = length;
  end

endmodule
