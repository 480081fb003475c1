// ----------------------------------------------------------------------------
// roir_scoreboard.sv: port monitors and specification model of the router
// ----------------------------------------------------------------------------

module roir_scoreboard
  import roir_tb_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     reg_clk,
  input  logic                     reg_rst_n,
  input  int                       cycle,

  input  logic [CHANNELS-1:0]      ing_valid,
  input  logic [CHANNELS-1:0]      ing_ready,
  input  logic [32*CHANNELS-1:0]   ing_data,

  input  logic                     l1a_valid,
  input  logic                     l1a_ready,
  input  logic [15:0]              l1a_id,
  input  logic [11:0]              l1a_bcid,
  input  logic [23:0]              l1a_mask,

  input  logic [LANES-1:0]         lane_tvalid,
  input  logic [LANES-1:0]         lane_tready,
  input  logic [LANES-1:0]         lane_tlast,
  input  logic [32*LANES-1:0]      lane_tdata,

  input  logic                     reg_req,
  input  logic                     reg_we,
  input  logic [7:0]               reg_addr,
  input  logic [31:0]              reg_wdata,
  input  logic                     reg_ack,
  input  logic [31:0]              reg_rdata
);

  // --------------------------------------------------------------------------
  // Capacities of the bench
  // --------------------------------------------------------------------------
  localparam int MAX_ENTRIES   = 65536;
  localparam int MAX_WORDS     = 1 << 21;
  localparam int MAX_ACCEPTS   = 4096;
  localparam int MAX_CAND      = 8;
  localparam int MAX_ERRORS    = 30;
  localparam int STATUS_SLACK  = 4;     // cycles from a transfer to the table count
  localparam int WRITE_CYCLES  = 64;    // core cycles from a register request to its acknowledge, at most

  localparam int LIVE          = 0;
  localparam int MAYBE         = 1;
  localparam int DEAD          = 2;

  localparam int MODE_STORED   = 0;
  localparam int MODE_DOUBTFUL = 1;
  localparam int MODE_DROPPED  = 2;

  // How a candidate entry came to an accept's channel
  localparam int KIND_COMPARE  = 0;     // indexed surely before the compare
  localparam int KIND_WINDOW   = 1;     // indexed around the compare, by the compare or the header check
  localparam int KIND_LATE     = 2;     // indexed after the compare, by the header check alone

  // Loop bounds held in variables, so that loops with task calls are not unrolled
  int channel_count = CHANNELS;
  int lane_count    = LANES;
  int counter_count = COUNTERS;

  // --------------------------------------------------------------------------
  // Results read by the tests
  // --------------------------------------------------------------------------
  int          error_count     = 0;
  int          accept_total    = 0;
  int          event_total     = 0;
  int          outstanding     = 0;
  int          lane_words      [LANES];
  int          channel_words   [CHANNELS];
  int          channel_headers [CHANNELS];
  int          core_release_time = 0;
  bit          core_started    = 1'b0;
  bit          print_events    = 1'b0;
  bit          print_trace     = 1'b0;
  int          timeout_seen    = 0;
  int          found_seen      = 0;

  // --------------------------------------------------------------------------
  // Index entries, one for each stored header
  // --------------------------------------------------------------------------
  int          entry_total = 0;
  int          entry_channel  [MAX_ENTRIES];
  int          entry_bcid     [MAX_ENTRIES];
  int          entry_length   [MAX_ENTRIES];
  int          entry_header   [MAX_ENTRIES];
  int          entry_complete [MAX_ENTRIES];
  int          entry_base     [MAX_ENTRIES];
  int          entry_start    [MAX_ENTRIES];
  int          entry_gone_lo  [MAX_ENTRIES];
  int          entry_gone_hi  [MAX_ENTRIES];
  int          entry_doom     [MAX_ENTRIES];
  int          entry_slack    [MAX_ENTRIES];
  int          entry_claims   [MAX_ENTRIES];
  int          entry_release  [MAX_ENTRIES];
  int          entry_evictor  [MAX_ENTRIES];
  bit          entry_doubtful [MAX_ENTRIES];
  bit          entry_left     [MAX_ENTRIES];
  bit          entry_ring     [MAX_ENTRIES];

  // A header that may wait for space held by a claim is indexed at an unknown cycle, bounded by
  // its transfer, the last cycle that its channel was seen waiting and the next word's transfer.
  bit          entry_waited   [MAX_ENTRIES];
  int          entry_index_lo [MAX_ENTRIES];
  int          entry_index_hi [MAX_ENTRIES];
  logic [31:0] word_pool      [MAX_WORDS];
  int          pool_total = 0;

  // --------------------------------------------------------------------------
  // Channels
  // --------------------------------------------------------------------------
  int          index_list        [CHANNEL_SLOTS][$];
  int          present_list      [CHANNEL_SLOTS][$];
  int          write_pointer     [CHANNELS];
  int          index_places      [CHANNELS];
  bit          channel_uncertain [CHANNELS];
  bit          in_fragment       [CHANNELS];
  int          words_left        [CHANNELS];
  int          current_entry     [CHANNELS];
  int          fragment_mode     [CHANNELS];
  int          fragment_position [CHANNELS];
  bit          header_waiting    [CHANNELS];
  int          waiting_entry     [CHANNELS];
  int          space_header      [CHANNELS];
  int          space_victims     [CHANNELS];
  int          space_accepts     [CHANNELS];
  int          last_transfer     [CHANNELS];
  bit          ready_seen        [CHANNELS];

  // --------------------------------------------------------------------------
  // Accepts and the allowed outcome of each of their channels
  // --------------------------------------------------------------------------
  int          acc_l1id          [MAX_ACCEPTS];
  int          acc_bcid          [MAX_ACCEPTS];
  logic [23:0] acc_mask          [MAX_ACCEPTS];
  logic [23:0] acc_region_sure   [MAX_ACCEPTS];
  logic [23:0] acc_region_maybe  [MAX_ACCEPTS];
  int          acc_time          [MAX_ACCEPTS];
  int          acc_expiry_lo     [MAX_ACCEPTS];
  int          acc_expiry_hi     [MAX_ACCEPTS];
  int          acc_lane          [MAX_ACCEPTS];
  int          acc_done_time     [MAX_ACCEPTS];
  int          acc_first_payload [MAX_ACCEPTS];
  bit          acc_lost          [MAX_ACCEPTS];
  bit          acc_started       [MAX_ACCEPTS];
  bit          acc_done          [MAX_ACCEPTS];
  string       acc_text          [MAX_ACCEPTS];
  int          active_accepts    [$];
  int          print_next = 0;

  int          cand       [MAX_ACCEPTS*CHANNELS][MAX_CAND];
  int          cand_kind  [MAX_ACCEPTS*CHANNELS][MAX_CAND];
  int          cand_count [MAX_ACCEPTS*CHANNELS];
  int          sure_entry [MAX_ACCEPTS*CHANNELS];
  int          held_entry [MAX_ACCEPTS*CHANNELS];
  bit          settled    [MAX_ACCEPTS*CHANNELS];
  bit          resolved   [MAX_ACCEPTS*CHANNELS];
  int          outcome    [MAX_ACCEPTS*CHANNELS];

  // Trigger-table entries in use, as a history of changes
  int          occupancy_time  [$];
  int          occupancy_value [$];

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  int          lane_acc      [LANES];
  int          lane_phase    [LANES];
  int          lane_event_words [LANES];
  int          lane_next     [LANES];
  logic [23:0] lane_closed   [LANES];
  int          lane_channel  [LANES];
  int          lane_left     [LANES];
  int          lane_position [LANES];
  int          lane_match    [LANES];
  int          lane_release  [LANES];
  int          lane_last_acc [LANES];
  bit          lane_held     [LANES];
  logic [31:0] lane_held_data[LANES];
  logic        lane_held_last[LANES];

  localparam int PHASE_EVENT   = 0;
  localparam int PHASE_CHANNEL = 1;
  localparam int PHASE_PAYLOAD = 2;
  localparam int PHASE_MASK    = 3;
  localparam int PHASE_SKIP    = 4;

  // --------------------------------------------------------------------------
  // Register values as seen by the core
  // --------------------------------------------------------------------------
  // Each write opens an epoch whose value takes effect somewhere between its low and
  // high time. An epoch with high time NEVER may not have happened at all.
  int          epoch_lo     [REGISTER_SLOTS][$];
  int          epoch_hi     [REGISTER_SLOTS][$];
  logic [31:0] epoch_value  [REGISTER_SLOTS][$];
  int          epoch_settle [REGISTER_SLOTS][$];
  logic [31:0] found_values [$];
  logic [23:0] enable_sure;
  logic [23:0] enable_maybe;

  // Counter events, each between a low and a high time
  int          count_lo   [COUNTER_SLOTS][$];
  int          count_hi   [COUNTER_SLOTS][$];
  int          count_ref  [COUNTER_SLOTS][$];
  bit          count_sure [COUNTER_SLOTS][$];
  int          clear_lo = 0;
  int          clear_hi = 0;

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------
  int          reg_cycles      = 0;
  bit          reg_started     = 1'b0;
  bit          reg_in_reset    = 1'b0;
  bit          prev_req        = 1'b0;
  bit          prev_ack        = 1'b0;
  bit          access_active   = 1'b0;
  bit          access_acked    = 1'b0;
  bit          access_we;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  int          access_start_cycle;
  int          access_base_reg;
  int          access_limit;
  bit          access_core_reset;
  bit          access_in_reset;
  bit          access_late_reported;
  bit          after_reg_reset = 1'b0;
  bit          access_saw_core_reset;
  bit          before_reset_known;
  logic [31:0] before_reset_values [$];
  int          before_reset_lo;
  int          before_reset_hi;
  int          req_fall_reg    = 0;
  int          edge_cycle      = 0;
  int          previous_edge   = 0;
  bit          release_late_reported;
  logic [31:0] ack_data;
  int          register_reads  = 0;
  int          register_writes = 0;

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------
  bit          core_in_reset   = 1'b0;
  int          core_reset_time = 0;
  int          core_resets     = 0;
  bit          last_core_clk   = 1'b0;
  bit          last_reg_clk    = 1'b0;

  initial begin
    print_events = $test$plusargs("stim");
    print_trace  = $test$plusargs("trace");
    for (int channel = 0; channel < channel_count; channel++) begin
      channel_words[channel]   = 0;
      channel_headers[channel] = 0;
    end
    for (int lane = 0; lane < lane_count; lane++) begin
      lane_words[lane]    = 0;
      lane_last_acc[lane] = -1;
    end
    clear_model();
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================
  function automatic void fail(input string message);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic int max2(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int min2(input int a, input int b);
    return (a < b) ? a : b;
  endfunction

  // ==========================================================================
  // Register epochs
  // ==========================================================================
  function automatic logic [31:0] reset_value(input int register);
    case (register)
      REGISTER_TIMEOUT: return TIMEOUT_RESET;
      REGISTER_ENABLE:  return ENABLE_RESET;
      default:          return AGE_PERIOD_RESET;
    endcase
  endfunction

  function automatic void push_epoch(input int register, input int lo, input int hi,
                                     input logic [31:0] value, input bit at_reset);
    int settle;
    if (at_reset) begin
      epoch_lo[register].delete();
      epoch_hi[register].delete();
      epoch_value[register].delete();
      epoch_settle[register].delete();
      settle = hi;
    end else if (hi == NEVER) begin
      settle = NEVER;
    end else begin
      settle = hi + max2(int'(value), int'(epoch_value[register][$])) + 8;
    end
    epoch_lo[register].push_back(lo);
    epoch_hi[register].push_back(hi);
    epoch_value[register].push_back(value);
    epoch_settle[register].push_back(settle);
    if (epoch_lo[register].size() > 48) begin
      epoch_lo[register].pop_front();
      epoch_hi[register].pop_front();
      epoch_value[register].pop_front();
      epoch_settle[register].pop_front();
    end
  endfunction

  // Time by which every later epoch has surely replaced this one
  function automatic int cover_end(input int register, input int index);
    int limit;
    limit = NEVER;
    for (int later = index + 1; later < epoch_hi[register].size(); later++)
      limit = min2(limit, epoch_hi[register][later]);
    return limit;
  endfunction

  function automatic void values_between(input int register, input int first, input int last);
    found_values.delete();
    for (int index = 0; index < epoch_lo[register].size(); index++) begin
      bit known;
      if (epoch_lo[register][index] > last || cover_end(register, index) <= first)
        continue;
      known = 1'b0;
      foreach (found_values[seen])
        if (found_values[seen] == epoch_value[register][index])
          known = 1'b1;
      if (!known)
        found_values.push_back(epoch_value[register][index]);
    end
  endfunction

  function automatic void enable_bits(input int first, input int last);
    values_between(REGISTER_ENABLE, first, last);
    enable_sure  = '1;
    enable_maybe = '0;
    foreach (found_values[index]) begin
      enable_sure  &= found_values[index][23:0];
      enable_maybe |= found_values[index][23:0];
    end
  endfunction

  // Liveness of an entry at an accept, by the age rules
  function automatic int age_state(input int entry, input int accept_cycle);
    int header;
    int last;
    int period;
    int shortest;
    header = entry_header[entry];
    last   = -1;
    for (int index = 0; index < epoch_lo[REGISTER_AGE].size(); index++)
      if (epoch_lo[REGISTER_AGE][index] <= accept_cycle)
        last = index;
    if (last < 0)
      return MAYBE;
    period = int'(epoch_value[REGISTER_AGE][last]);

    // one settled period since before the header
    if (epoch_hi[REGISTER_AGE][last] < header && epoch_settle[REGISTER_AGE][last] <= header) begin
      if (period == 0 || accept_cycle + 4 < header + 2 * period)
        return LIVE;
      if (accept_cycle - 4 > header + 3 * period)
        return DEAD;
      return MAYBE;
    end

    // a change in between: ticks are at least the shortest period apart
    shortest = NEVER;
    for (int index = 0; index < epoch_lo[REGISTER_AGE].size(); index++)
      if (epoch_lo[REGISTER_AGE][index] <= accept_cycle && cover_end(REGISTER_AGE, index) > header
          && epoch_value[REGISTER_AGE][index] != 0)
        shortest = min2(shortest, int'(epoch_value[REGISTER_AGE][index]));
    if (shortest == NEVER || accept_cycle + 4 < header + 2 * shortest)
      return LIVE;
    if (period != 0 && epoch_settle[REGISTER_AGE][last] != NEVER
        && accept_cycle - 4 > max2(header, epoch_settle[REGISTER_AGE][last]) + 3 * period)
      return DEAD;
    return MAYBE;
  endfunction

  // ==========================================================================
  // Counters
  // ==========================================================================
  function automatic void add_count(input int counter, input int lo, input int hi, input int ref_entry,
                                    input bit sure);
    count_lo[counter].push_back(lo);
    count_hi[counter].push_back(hi);
    count_ref[counter].push_back(ref_entry);
    count_sure[counter].push_back(sure);
  endfunction

  function automatic int count_high_time(input int counter, input int index);
    int entry;
    entry = count_ref[counter][index];
    if (entry < 0)
      return count_hi[counter][index];
    if (entry_gone_hi[entry] >= NEVER - 8)
      return NEVER;
    return entry_gone_hi[entry] + 4;
  endfunction

  function automatic void clear_counts(input int lo, input int hi);
    clear_lo = lo;
    clear_hi = hi;
    for (int counter = 0; counter < counter_count; counter++) begin
      while (count_lo[counter].size() > 0 && count_high_time(counter, 0) + COUNT_SLACK < lo) begin
        count_lo[counter].pop_front();
        count_hi[counter].pop_front();
        count_ref[counter].pop_front();
        count_sure[counter].pop_front();
      end
    end
  endfunction

  int bound_lo;
  int bound_hi;

  function automatic void count_bounds(input int counter, input int first, input int last);
    bound_lo = 0;
    bound_hi = 0;
    for (int index = 0; index < count_lo[counter].size(); index++) begin
      int high;
      high = count_high_time(counter, index);
      if (count_sure[counter][index] && count_lo[counter][index] > clear_hi && high + COUNT_SLACK < first)
        bound_lo++;
      if ((high >= NEVER || high + COUNT_SLACK >= clear_lo) && count_lo[counter][index] <= last)
        bound_hi++;
    end

    // closures that may still come
    if (counter == COUNT_TIMEOUT) begin
      foreach (active_accepts[position]) begin
        int accept;
        accept = active_accepts[position];
        if (acc_expiry_lo[accept] > last)
          continue;
        for (int channel = 0; channel < channel_count; channel++)
          if (acc_region_maybe[accept][channel] && !resolved[accept * CHANNELS + channel]
              && closed_possible(accept, channel))
            bound_hi++;
      end
    end
  endfunction

  function automatic void occupancy_change(input int delta);
    int value;
    value = (occupancy_value.size() > 0) ? occupancy_value[$] : 0;
    occupancy_time.push_back(cycle);
    occupancy_value.push_back(value + delta);
    if (occupancy_time.size() > 4096) begin
      occupancy_time.pop_front();
      occupancy_value.pop_front();
    end
  endfunction

  // ==========================================================================
  // Model state at a core reset
  // ==========================================================================
  function automatic void clear_model();
    foreach (active_accepts[position])
      acc_lost[active_accepts[position]] = 1'b1;
    active_accepts.delete();
    outstanding = 0;
    occupancy_time.delete();
    occupancy_value.delete();
    occupancy_time.push_back(cycle);
    occupancy_value.push_back(0);
    for (int channel = 0; channel < channel_count; channel++) begin
      index_list[channel].delete();
      present_list[channel].delete();
      write_pointer[channel]     = 0;
      index_places[channel]      = 0;
      channel_uncertain[channel] = 1'b0;
      in_fragment[channel]       = 1'b0;
      words_left[channel]        = 0;
      current_entry[channel]     = -1;
      fragment_mode[channel]     = MODE_DROPPED;
      fragment_position[channel] = 0;
      header_waiting[channel]    = 1'b0;
      waiting_entry[channel]     = -1;
      space_header[channel]      = -100;
      space_victims[channel]     = 0;
      space_accepts[channel]     = 0;
      last_transfer[channel]     = -100;
      ready_seen[channel]        = 1'b0;
    end
    for (int lane = 0; lane < lane_count; lane++) begin
      lane_acc[lane]   = -1;
      lane_phase[lane] = PHASE_EVENT;
      lane_held[lane]  = 1'b0;
    end
    for (int register = 0; register < RW_REGISTERS; register++)
      push_epoch(register, cycle, cycle, reset_value(register), 1'b1);
    for (int counter = 0; counter < counter_count; counter++) begin
      count_lo[counter].delete();
      count_hi[counter].delete();
      count_ref[counter].delete();
      count_sure[counter].delete();
    end
    clear_lo = cycle;
    clear_hi = cycle;
  endfunction

  // ==========================================================================
  // Entries
  // ==========================================================================
  // A victim of index space leaves when the new header is indexed. A victim of ring space may
  // stay until the new fragment's words reach it.
  function automatic void update_gone(input int entry);
    int evictor;
    int leave;
    if (entry_doom[entry] < 0)
      return;
    evictor = entry_evictor[entry];
    leave   = max2(entry_doom[entry], entry_release[entry]);
    leave   = max2(leave, entry_index_hi[evictor]);
    if (entry_ring[entry])
      leave = max2(leave, entry_complete[evictor]);
    if (channel_uncertain[entry_channel[entry]] || entry_claims[entry] > 0
        || entry_index_hi[evictor] >= NEVER || (entry_ring[entry] && entry_complete[evictor] < 0))
      entry_gone_hi[entry] = NEVER;
    else
      entry_gone_hi[entry] = leave + entry_slack[entry];
  endfunction

  function automatic void free_entry(input int entry, input int lo, input int hi);
    int channel;
    channel = entry_channel[entry];
    for (int position = 0; position < index_list[channel].size(); position++)
      if (index_list[channel][position] == entry) begin
        index_list[channel].delete(position);
        break;
      end
    entry_left[entry]    = 1'b1;
    entry_gone_lo[entry] = min2(entry_gone_lo[entry], lo - 2);
    entry_gone_hi[entry] = channel_uncertain[channel] ? NEVER : hi;
    add_count(COUNT_EVICT, lo, hi + 4, -1, !channel_uncertain[channel]);
  endfunction

  // An idle entry of a disabled channel is freed
  function automatic void idle_check(input int entry, input int since);
    int channel;
    channel = entry_channel[entry];
    if (entry_left[entry] || entry_complete[entry] < 0 || entry_claims[entry] > 0)
      return;
    enable_bits(since, cycle);
    if (!enable_maybe[channel])
      free_entry(entry, since, cycle + 6);
    else if (!enable_sure[channel])
      channel_uncertain[channel] = 1'b1;
  endfunction

  // Oldest entries leave for the index entry and ring words of a new header, which waits for its
  // space when a victim may be claimed. A victim whose words the new fragment needs is taken as a
  // victim of ring space, even when it also gives up the index place.
  function automatic int make_room(input int channel, input int length, input int entry,
                                   output bit wait_possible);
    int victims;
    victims       = 0;
    wait_possible = 1'b0;
    while (index_list[channel].size() > 0) begin
      int oldest;
      int used;
      oldest = index_list[channel][0];
      used   = write_pointer[channel] - entry_start[oldest];
      if (index_list[channel].size() < INDEX_DEPTH && used + length <= RING_WORDS)
        break;
      entry_ring[oldest]    = entry_length[oldest] > 0 && used + length > RING_WORDS;
      entry_evictor[oldest] = entry;
      void'(index_list[channel].pop_front());
      victims++;
      if (entry_claims[oldest] > 0)
        wait_possible = 1'b1;
      entry_left[oldest]    = 1'b1;
      entry_doom[oldest]    = cycle;
      entry_slack[oldest]   = 8 + 2 * victims;
      entry_gone_lo[oldest] = min2(entry_gone_lo[oldest], cycle - 2);
      add_count(COUNT_EVICT, cycle, 0, oldest, !channel_uncertain[channel]);
    end
    if (channel_uncertain[channel])
      for (int position = 0; position < present_list[channel].size(); position++)
        entry_gone_lo[present_list[channel][position]] =
          min2(entry_gone_lo[present_list[channel][position]], cycle - 2);
    return victims;
  endfunction

  // Victims whose evictor has just been indexed or completed
  function automatic void update_victims(input int evictor);
    int channel;
    channel = entry_channel[evictor];
    for (int position = 0; position < present_list[channel].size(); position++)
      if (entry_doom[present_list[channel][position]] >= 0
          && entry_evictor[present_list[channel][position]] == evictor)
        update_gone(present_list[channel][position]);
  endfunction

  // A header is checked against the accepts as it is indexed, so its age counts up to then, and a
  // header that waited for space may be indexed past its lifetime
  function automatic bit checked_live(input int accept, input int entry);
    return !entry_doubtful[entry] && entry_index_hi[entry] < acc_expiry_lo[accept] - EXPIRY_WINDOW
           && age_state(entry, entry_index_hi[entry]) == LIVE;
  endfunction

  // A waiting header's next word bounds its indexing, which may settle the accepts it answers
  function automatic void index_known(input int channel);
    int entry;
    entry = waiting_entry[channel];
    header_waiting[channel] = 1'b0;
    waiting_entry[channel]  = -1;
    if (entry < 0)
      return;
    entry_index_hi[entry] = cycle;
    update_victims(entry);
    foreach (active_accepts[position]) begin
      int accept;
      int key;
      accept = active_accepts[position];
      key    = accept * CHANNELS + channel;
      if (resolved[key] || settled[key] || !checked_live(accept, entry))
        continue;
      for (int index = 0; index < cand_count[key]; index++)
        if (cand[key][index] == entry)
          settled[key] = 1'b1;
    end
  endfunction

  // A channel makes space for its last header in a few cycles for each entry evicted and each
  // accept compared meanwhile, and for longer only while a claim holds a victim. An accept at or
  // after the header's transfer may claim a victim before eviction reaches it, so the claims are
  // checked also when the header was not expected to wait at its transfer.
  function automatic bit stall_allowed(input int channel);
    int entry;
    int released;
    int making;
    if (channel_uncertain[channel])
      return 1'b1;
    if (space_victims[channel] == 0)
      return 1'b0;
    making = SPACE_CYCLES + space_victims[channel] + space_accepts[channel];
    if (cycle <= space_header[channel] + making)
      return 1'b1;

    // victims of the last header, which is still the channel's current entry
    entry    = current_entry[channel];
    released = -1;
    for (int position = 0; position < present_list[channel].size(); position++) begin
      int victim;
      victim = present_list[channel][position];
      if (entry_doom[victim] < 0 || entry_evictor[victim] != entry)
        continue;
      if (entry_claims[victim] > 0)
        return 1'b1;
      released = max2(released, entry_release[victim]);
    end
    return released >= 0 && cycle <= released + making;
  endfunction

  function automatic void add_candidate(input int key, input int entry, input int kind);
    for (int index = 0; index < cand_count[key]; index++)
      if (cand[key][index] == entry)
        return;
    if (cand_count[key] >= MAX_CAND) begin
      fail("bench capacity: too many candidate entries for one accept and channel");
      return;
    end
    cand[key][cand_count[key]]      = entry;
    cand_kind[key][cand_count[key]] = kind;
    cand_count[key]++;
    entry_claims[entry]++;
  endfunction

  // A new header is checked against the outstanding accepts
  function automatic void header_check(input int entry);
    int channel;
    channel = entry_channel[entry];
    foreach (active_accepts[position]) begin
      int accept;
      int key;
      bit window;
      accept = active_accepts[position];
      key    = accept * CHANNELS + channel;
      if (!acc_region_maybe[accept][channel] || acc_bcid[accept] != entry_bcid[entry])
        continue;
      if (resolved[key] || cycle >= acc_expiry_hi[accept])
        continue;
      window = cycle <= acc_time[accept] + COMPARE_LATE;
      if (settled[key] && !window)
        continue;
      add_candidate(key, entry, window ? KIND_WINDOW : KIND_LATE);
      if (checked_live(accept, entry))
        settled[key] = 1'b1;
    end
  endfunction

  // ==========================================================================
  // Ingest
  // ==========================================================================
  function automatic void finish_fragment(input int channel);
    int entry;
    in_fragment[channel] = 1'b0;
    if (fragment_mode[channel] == MODE_DROPPED)
      return;
    entry = current_entry[channel];
    entry_complete[entry] = cycle;
    update_victims(entry);
    idle_check(entry, cycle);
  endfunction

  function automatic void on_header(input int channel, input logic [31:0] word);
    int bcid;
    int length;
    int entry;
    bcid   = int'(word[11:0]);
    length = int'(word[19:12]);
    if (print_trace)
      $display("trace %0d: channel %0d header BCID %03x length %0d", cycle, channel, bcid, length);
    channel_headers[channel]++;
    add_count(COUNT_FRAGMENT + channel, cycle, cycle, -1, 1'b1);
    fragment_position[channel] = 0;
    space_header[channel]      = cycle;
    enable_bits(cycle - 1, cycle + 1);

    if (!enable_maybe[channel]) begin
      fragment_mode[channel] = MODE_DROPPED;
      current_entry[channel] = -1;
      add_count(COUNT_DROP, cycle, cycle, -1, 1'b1);
    end else begin
      if (entry_total >= MAX_ENTRIES || pool_total + length > MAX_WORDS) begin
        fail("bench capacity: too many stored fragments");
        return;
      end
      entry = entry_total;
      entry_total++;
      entry_channel[entry]  = channel;
      entry_bcid[entry]     = bcid;
      entry_length[entry]   = length;
      entry_header[entry]   = cycle;
      entry_complete[entry] = -1;
      entry_base[entry]     = pool_total;
      entry_gone_lo[entry]  = NEVER;
      entry_gone_hi[entry]  = NEVER;
      entry_doom[entry]     = -1;
      entry_evictor[entry]  = -1;
      entry_slack[entry]    = 0;
      entry_claims[entry]   = 0;
      entry_release[entry]  = -1;
      entry_doubtful[entry] = !enable_sure[channel];
      entry_left[entry]     = 1'b0;
      entry_ring[entry]     = 1'b0;
      entry_index_lo[entry] = cycle;
      entry_index_hi[entry] = cycle;
      pool_total += length;
      if (entry_doubtful[entry]) begin
        channel_uncertain[channel] = 1'b1;
        add_count(COUNT_DROP, cycle, cycle, -1, 1'b0);
      end

      space_victims[channel] = make_room(channel, length, entry, entry_waited[entry]);
      space_accepts[channel] = 0;

      // a header that makes space is indexed once the space is made
      if (space_victims[channel] > 0)
        entry_index_hi[entry] = cycle + SPACE_CYCLES + space_victims[channel];
      if (entry_waited[entry]) begin
        entry_index_hi[entry]   = NEVER;
        header_waiting[channel] = 1'b1;
        waiting_entry[channel]  = entry;
        if (print_trace)
          $display("trace %0d: channel %0d header may wait for space held by a claim", cycle, channel);
      end
      update_victims(entry);
      entry_start[entry] = write_pointer[channel];
      write_pointer[channel] += length;
      index_places[channel]++;
      index_list[channel].push_back(entry);
      present_list[channel].push_back(entry);
      current_entry[channel] = entry;
      fragment_mode[channel] = entry_doubtful[entry] ? MODE_DOUBTFUL : MODE_STORED;
      header_check(entry);
    end

    if (length == 0) begin
      finish_fragment(channel);
    end else begin
      in_fragment[channel] = 1'b1;
      words_left[channel]  = length;
    end
  endfunction

  function automatic void on_payload(input int channel, input logic [31:0] word);
    int entry;
    entry = current_entry[channel];
    if (fragment_mode[channel] == MODE_DROPPED) begin
      add_count(COUNT_DROP, cycle, cycle, -1, 1'b1);
    end else begin
      word_pool[entry_base[entry] + fragment_position[channel]] = word;
      if (fragment_mode[channel] == MODE_DOUBTFUL)
        add_count(COUNT_DROP, cycle, cycle, -1, 1'b0);
    end
    fragment_position[channel]++;
    words_left[channel]--;
    if (words_left[channel] == 0)
      finish_fragment(channel);
  endfunction

  // ==========================================================================
  // Accepts
  // ==========================================================================
  function automatic void compute_candidates(input int accept, input int channel);
    int key;
    key = accept * CHANNELS + channel;
    cand_count[key] = 0;
    settled[key]    = 1'b0;
    resolved[key]   = 1'b0;
    outcome[key]    = -2;
    sure_entry[key] = -1;
    held_entry[key] = -1;

    // compare: the newest live entry indexed early enough to be seen for sure. A victim of index
    // space whose header may still wait for a claim is seen for sure if that header is later
    // found to have waited past the compare, which only the lane check can tell.
    for (int position = present_list[channel].size() - 1; position >= 0; position--) begin
      int entry;
      int state;
      entry = present_list[channel][position];
      if (entry_index_hi[entry] > cycle - COMPARE_SURE || entry_bcid[entry] != acc_bcid[accept])
        continue;
      if (cycle > entry_gone_hi[entry])
        continue;
      state = age_state(entry, cycle);
      if (state == DEAD)
        continue;
      add_candidate(key, entry, KIND_COMPARE);
      if (state == LIVE && !entry_doubtful[entry] && cycle < entry_gone_lo[entry]) begin
        settled[key]    = 1'b1;
        sure_entry[key] = entry;
        break;
      end
      if (state == LIVE && !entry_doubtful[entry] && !channel_uncertain[channel] && held_entry[key] < 0
          && entry_doom[entry] >= 0 && !entry_ring[entry] && entry_waited[entry_evictor[entry]])
        held_entry[key] = entry;
    end

    // headers around the accept, taken by the compare or by the header check
    for (int position = 0; position < present_list[channel].size(); position++) begin
      int entry;
      entry = present_list[channel][position];
      if (entry_index_hi[entry] <= cycle - COMPARE_SURE || entry_bcid[entry] != acc_bcid[accept])
        continue;
      add_candidate(key, entry, KIND_WINDOW);
      if (checked_live(accept, entry))
        settled[key] = 1'b1;
    end
  endfunction

  function automatic void on_accept();
    int accept;
    int timeout_lo;
    int timeout_hi;
    if (accept_total >= MAX_ACCEPTS) begin
      fail("bench capacity: too many accepts");
      return;
    end
    if (outstanding >= TABLE_ENTRIES)
      fail($sformatf("accept taken while %0d accepts are outstanding", outstanding));
    accept = accept_total;
    accept_total++;

    if (print_trace)
      $display("trace %0d: accept L1 ID %04x BCID %03x mask %06x", cycle, l1a_id, l1a_bcid, l1a_mask);
    acc_l1id[accept]          = int'(l1a_id);
    acc_bcid[accept]          = int'(l1a_bcid);
    acc_mask[accept]          = l1a_mask;
    acc_time[accept]          = cycle;
    acc_lane[accept]          = -1;
    acc_done_time[accept]     = -1;
    acc_first_payload[accept] = -1;
    acc_lost[accept]          = 1'b0;
    acc_started[accept]       = 1'b0;
    acc_done[accept]          = 1'b0;
    acc_text[accept]          = "";

    // region and timer as they stand at the transfer
    enable_bits(cycle - 1, cycle + 1);
    acc_region_sure[accept]  = l1a_mask & enable_sure;
    acc_region_maybe[accept] = l1a_mask & enable_maybe;
    values_between(REGISTER_TIMEOUT, cycle - 1, cycle + 1);
    timeout_lo = NEVER;
    timeout_hi = 0;
    foreach (found_values[index]) begin
      timeout_lo = min2(timeout_lo, int'(found_values[index]));
      timeout_hi = max2(timeout_hi, int'(found_values[index]));
    end
    acc_expiry_lo[accept] = cycle + timeout_lo;
    acc_expiry_hi[accept] = cycle + timeout_hi;

    // each accept compared while a channel makes space delays the header's indexing
    for (int channel = 0; channel < channel_count; channel++) begin
      int entry;
      entry = current_entry[channel];
      if (space_victims[channel] == 0 || entry < 0)
        continue;
      if (cycle > space_header[channel] + SPACE_CYCLES + space_victims[channel] + space_accepts[channel]
          && !entry_waited[entry])
        continue;
      space_accepts[channel]++;
      if (!entry_waited[entry]) begin
        entry_index_hi[entry]++;
        update_victims(entry);
      end
    end

    for (int channel = 0; channel < channel_count; channel++)
      if (acc_region_maybe[accept][channel])
        compute_candidates(accept, channel);
      else
        resolved[accept * CHANNELS + channel] = 1'b1;

    // a claim on a victim holds a header that is still making space
    for (int channel = 0; channel < channel_count; channel++) begin
      int entry;
      entry = current_entry[channel];
      if (space_victims[channel] == 0 || entry < 0 || entry_waited[entry] || cycle > entry_index_hi[entry])
        continue;
      foreach (present_list[channel][position]) begin
        int victim;
        victim = present_list[channel][position];
        if (entry_doom[victim] < 0 || entry_evictor[victim] != entry || entry_claims[victim] == 0)
          continue;
        entry_waited[entry]     = 1'b1;
        entry_index_hi[entry]   = NEVER;
        header_waiting[channel] = 1'b1;
        waiting_entry[channel]  = entry;
        update_victims(entry);
        if (print_trace)
          $display("trace %0d: channel %0d header held by a claim on a victim", cycle, channel);
        break;
      end
    end

    active_accepts.push_back(accept);
    outstanding++;
    occupancy_change(1);
    add_count(COUNT_ACCEPT, cycle, cycle, -1, 1'b1);
  endfunction

  // A victim that was still waiting for its evictor's indexing after the compare was seen
  function automatic bit held_confirmed(input int accept, input int key);
    int entry;
    entry = held_entry[key];
    if (entry < 0)
      return 1'b0;
    return entry_index_lo[entry_evictor[entry]] > acc_time[accept] + COMPARE_LATE;
  endfunction

  // Candidates that the rules still allow, given what the ports have shown since the accept
  function automatic int allowed_mask(input int accept, input int channel);
    int key;
    int sure;
    int mask;
    key  = accept * CHANNELS + channel;
    sure = held_confirmed(accept, key) ? held_entry[key] : sure_entry[key];
    mask = 0;
    for (int index = 0; index < cand_count[key]; index++) begin
      int entry;
      int kind;
      entry = cand[key][index];
      kind  = cand_kind[key][index];
      if (kind != KIND_COMPARE && age_state(entry, entry_index_lo[entry]) == DEAD)
        continue;
      if (sure >= 0) begin
        // an entry seen for sure is found first: older entries, later headers, and a waiting
        // header indexed after the compare are not taken
        if (kind == KIND_LATE || (kind == KIND_COMPARE && entry < sure))
          continue;
        if (kind == KIND_WINDOW && entry_waited[entry] && entry_index_lo[entry] > acc_time[accept] + COMPARE_LATE)
          continue;
      end
      mask |= 1 << index;
    end
    return mask;
  endfunction

  function automatic bit closed_possible(input int accept, input int channel);
    int key;
    int mask;
    key = accept * CHANNELS + channel;
    if (!settled[key] && !held_confirmed(accept, key))
      return 1'b1;
    mask = allowed_mask(accept, channel);
    for (int index = 0; index < cand_count[key]; index++) begin
      int entry;
      entry = cand[key][index];
      if (mask[index] && (entry_complete[entry] < 0
                          || entry_complete[entry] >= acc_expiry_lo[accept] - EXPIRY_WINDOW))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // A channel's fragment has left on its lane
  function automatic void resolve(input int accept, input int channel, input int chosen, input int since);
    int key;
    key = accept * CHANNELS + channel;
    resolved[key] = 1'b1;
    outcome[key]  = chosen;
    for (int index = 0; index < cand_count[key]; index++) begin
      int entry;
      entry = cand[key][index];
      entry_claims[entry]--;
      entry_release[entry] = max2(entry_release[entry], cycle);
      update_gone(entry);
      idle_check(entry, since);
    end
    if (chosen < 0) begin
      add_count(COUNT_TIMEOUT, acc_expiry_lo[accept], acc_expiry_hi[accept], -1, 1'b1);
      timeout_seen++;
    end else begin
      found_seen++;
    end
  endfunction

  function automatic string describe(input int accept, input int channel);
    int key;
    string text;
    int mask;
    key  = accept * CHANNELS + channel;
    mask = allowed_mask(accept, channel);
    text = $sformatf("L1 ID %04x BCID %03x accepted at %0d, channel %0d allows", acc_l1id[accept],
                     acc_bcid[accept], acc_time[accept], channel);
    for (int index = 0; index < cand_count[key]; index++) begin
      int entry;
      entry = cand[key][index];
      if (!mask[index])
        continue;
      text = {text, $sformatf(" [header %0d length %0d complete %0d", entry_header[entry],
                              entry_length[entry], entry_complete[entry])};
      if (entry_waited[entry])
        text = {text, $sformatf(" indexed %0d to %0d", entry_index_lo[entry], entry_index_hi[entry])};
      text = {text, "]"};
    end
    if (closed_possible(accept, channel))
      text = {text, $sformatf(" [closed from %0d]", acc_expiry_lo[accept])};
    return text;
  endfunction

  // ==========================================================================
  // Lanes
  // ==========================================================================
  function automatic void print_ready_events();
    while (print_next < accept_total && (acc_done[print_next] || acc_lost[print_next])) begin
      if (acc_done[print_next])
        $display("%s", acc_text[print_next]);
      print_next++;
    end
  endfunction

  function automatic void complete_event(input int lane);
    int accept;
    accept = lane_acc[lane];
    acc_done[accept]      = 1'b1;
    acc_done_time[accept] = cycle;
    foreach (active_accepts[position])
      if (active_accepts[position] == accept) begin
        active_accepts.delete(position);
        break;
      end
    outstanding--;
    event_total++;
    occupancy_change(-1);
    add_count(COUNT_EVENT, cycle, cycle, -1, 1'b1);
    lane_acc[lane]   = -1;
    lane_phase[lane] = PHASE_EVENT;
    if (print_events)
      print_ready_events();
  endfunction

  function automatic void start_event(input int lane, input logic [31:0] word);
    int accept;
    accept = -1;
    foreach (active_accepts[position]) begin
      int candidate;
      candidate = active_accepts[position];
      if (!acc_started[candidate] && acc_l1id[candidate] == int'(word[27:12])
          && acc_bcid[candidate] == int'(word[11:0])) begin
        accept = candidate;
        break;
      end
    end
    if (accept < 0) begin
      fail($sformatf("lane %0d: event header %08x matches no waiting accept", lane, word));
      lane_phase[lane] = PHASE_SKIP;
      return;
    end
    if (accept <= lane_last_acc[lane])
      fail($sformatf("lane %0d: L1 ID %04x leaves after a later accept", lane, acc_l1id[accept]));
    lane_last_acc[lane] = accept;
    acc_started[accept] = 1'b1;
    acc_lane[accept]    = lane;
    lane_acc[lane]      = accept;
    lane_event_words[lane]    = 1;
    lane_next[lane]     = 0;
    lane_closed[lane]   = '0;
    lane_phase[lane]    = PHASE_CHANNEL;
  endfunction

  // Channels that an event leaves out before the given one. One that may have been disabled at the
  // accept was not in its region, so its entries were never claimed for it, and a channel still
  // disabled has freed them since.
  function automatic void skip_channels(input int lane, input int channel);
    int accept;
    accept = lane_acc[lane];
    enable_bits(cycle, cycle);
    for (int skipped = lane_next[lane]; skipped < channel; skipped++) begin
      int key;
      key = accept * CHANNELS + skipped;
      if (acc_region_sure[accept][skipped])
        fail($sformatf("lane %0d: L1 ID %04x has no fragment for channel %0d", lane, acc_l1id[accept],
                       skipped));
      if (!acc_region_maybe[accept][skipped] || resolved[key])
        continue;
      resolved[key] = 1'b1;
      for (int index = 0; index < cand_count[key]; index++) begin
        int entry;
        entry = cand[key][index];
        entry_claims[entry]--;
        update_gone(entry);
        if (!enable_maybe[skipped] && !entry_left[entry] && entry_complete[entry] >= 0
            && entry_claims[entry] == 0)
          free_entry(entry, acc_time[accept] - WRITE_CYCLES, cycle + 6);
      end
    end
  endfunction

  function automatic void fragment_header(input int lane, input logic [31:0] word);
    int accept;
    int channel;
    int length;
    int key;
    int match;
    int allowed;
    accept  = lane_acc[lane];
    channel = int'(word[26:22]);
    length  = int'(word[19:12]);
    if (word[21:20] != 2'b00)
      fail($sformatf("lane %0d: fragment header %08x has bits 21:20 set", lane, word));
    if (channel >= CHANNELS || channel < lane_next[lane] || !acc_region_maybe[accept][channel]) begin
      fail($sformatf("lane %0d: L1 ID %04x, fragment header %08x for a channel outside the region or out of order",
                     lane, acc_l1id[accept], word));
      lane_phase[lane] = PHASE_SKIP;
      return;
    end
    skip_channels(lane, channel);
    lane_next[lane] = channel + 1;
    key = accept * CHANNELS + channel;

    // closed channel
    if (word[27]) begin
      if (length != 0 || int'(word[11:0]) != acc_bcid[accept])
        fail($sformatf("lane %0d: closed fragment header %08x must carry length 0 and BCID %03x", lane,
                       word, acc_bcid[accept]));
      if (!closed_possible(accept, channel))
        fail($sformatf("lane %0d: channel closed although found and complete: %s", lane,
                       describe(accept, channel)));
      else if (cycle < acc_expiry_lo[accept])
        fail($sformatf("lane %0d: channel closed before its timeout: %s", lane, describe(accept, channel)));
      lane_closed[lane][channel] = 1'b1;
      resolve(accept, channel, -1, acc_expiry_lo[accept]);
      return;
    end

    // found fragment
    allowed = allowed_mask(accept, channel);
    match   = 0;
    for (int index = 0; index < cand_count[key]; index++) begin
      int entry;
      entry = cand[key][index];
      if (allowed[index] && entry_length[entry] == length && entry_bcid[entry] == int'(word[11:0])
          && entry_complete[entry] >= 0 && entry_complete[entry] < acc_expiry_hi[accept]
          && entry_complete[entry] < cycle)
        match |= 1 << index;
    end
    if (match == 0) begin
      fail($sformatf("lane %0d: fragment header %08x not allowed: %s", lane, word, describe(accept, channel)));
      lane_phase[lane] = PHASE_SKIP;
      return;
    end
    lane_channel[lane] = channel;
    lane_match[lane]   = match;
    if (length == 0) begin
      resolve(accept, channel, matching_entry(key, match), cycle - 8);
      return;
    end
    lane_left[lane]     = length;
    lane_position[lane] = 0;
    lane_release[lane]  = cycle - 8;
    lane_phase[lane]    = PHASE_PAYLOAD;
  endfunction

  function automatic int matching_entry(input int key, input int match);
    for (int index = 0; index < MAX_CAND; index++)
      if (match[index])
        return cand[key][index];
    return -1;
  endfunction

  function automatic void payload(input int lane, input logic [31:0] word);
    int accept;
    int key;
    int match;
    accept = lane_acc[lane];
    key    = accept * CHANNELS + lane_channel[lane];
    match  = lane_match[lane];
    if (acc_first_payload[accept] < 0)
      acc_first_payload[accept] = cycle;
    for (int index = 0; index < cand_count[key]; index++)
      if (match[index] && word_pool[entry_base[cand[key][index]] + lane_position[lane]] != word)
        match &= ~(1 << index);
    if (match == 0) begin
      fail($sformatf("lane %0d: L1 ID %04x channel %0d payload word %0d is %08x, expected %08x", lane,
                     acc_l1id[accept], lane_channel[lane], lane_position[lane], word,
                     word_pool[entry_base[matching_entry(key, lane_match[lane])] + lane_position[lane]]));
      lane_phase[lane] = PHASE_SKIP;
      return;
    end
    lane_match[lane] = match;
    lane_position[lane]++;

    // the claim is released once the last word is read, up to a FIFO ahead of the lane
    if (lane_left[lane] - lane_position[lane] == 6)
      lane_release[lane] = cycle - 8;
    if (lane_position[lane] == lane_left[lane]) begin
      resolve(accept, lane_channel[lane], matching_entry(key, match), lane_release[lane]);
      lane_phase[lane] = PHASE_CHANNEL;
    end
  endfunction

  function automatic void lane_word(input int lane, input logic [31:0] word, input logic last);
    int accept;
    if (print_trace)
      $display("trace %0d: lane %0d word %08x%s", cycle, lane, word, last ? " last" : "");
    lane_words[lane]++;
    if (lane_phase[lane] == PHASE_SKIP) begin
      if (last) begin
        if (lane_acc[lane] >= 0)
          complete_event(lane);
        lane_phase[lane] = PHASE_EVENT;
      end
      return;
    end
    if (lane_phase[lane] == PHASE_EVENT) begin
      if (word[31:28] != TYPE_EVENT_HEADER) begin
        fail($sformatf("lane %0d: %08x where an event header was due", lane, word));
        lane_phase[lane] = PHASE_SKIP;
        return;
      end
      start_event(lane, word);
      if (lane_phase[lane] == PHASE_CHANNEL && print_events)
        acc_text[lane_acc[lane]] = $sformatf("EVENT %04x %08x", word[27:12], word);
      if (last)
        fail($sformatf("lane %0d: tlast with an event header", lane));
      return;
    end

    accept = lane_acc[lane];
    lane_event_words[lane]++;
    if (print_events)
      acc_text[accept] = {acc_text[accept], $sformatf(" %08x", word)};
    if (last && lane_phase[lane] != PHASE_MASK)
      fail($sformatf("lane %0d: tlast with %08x before the end of L1 ID %04x", lane, word, acc_l1id[accept]));

    case (lane_phase[lane])
      PHASE_CHANNEL: begin
        if (word[31:28] == TYPE_FRAGMENT_HEADER) begin
          fragment_header(lane, word);
        end else if (word[31:28] == TYPE_WORD_COUNT) begin
          skip_channels(lane, channel_count);
          if (word[27:16] != 0 || int'(word[15:0]) != lane_event_words[lane] + 1)
            fail($sformatf("lane %0d: L1 ID %04x word count %08x, expected %0d", lane, acc_l1id[accept],
                           word, lane_event_words[lane] + 1));
          lane_phase[lane] = PHASE_MASK;
        end else begin
          fail($sformatf("lane %0d: L1 ID %04x has %08x where a fragment header or word count was due",
                         lane, acc_l1id[accept], word));
          lane_phase[lane] = PHASE_SKIP;
        end
      end
      PHASE_PAYLOAD: begin
        payload(lane, word);
      end
      default: begin
        if (word[31:28] != TYPE_TIMEOUT_MASK || word[27:24] != 0 || word[23:0] != lane_closed[lane])
          fail($sformatf("lane %0d: L1 ID %04x timeout mask word %08x, expected %08x", lane,
                         acc_l1id[accept], word, {TYPE_TIMEOUT_MASK, 4'h0, lane_closed[lane]}));
        if (!last)
          fail($sformatf("lane %0d: L1 ID %04x last word without tlast", lane, acc_l1id[accept]));
        complete_event(lane);
      end
    endcase
  endfunction

  // ==========================================================================
  // Register reads and writes
  // ==========================================================================
  function automatic int register_of(input logic [7:0] addr);
    case (addr)
      ADDR_TIMEOUT:        return REGISTER_TIMEOUT;
      ADDR_CHANNEL_ENABLE: return REGISTER_ENABLE;
      ADDR_AGE_PERIOD:     return REGISTER_AGE;
      default:             return -1;
    endcase
  endfunction

  function automatic logic [31:0] field_mask(input int register);
    case (register)
      REGISTER_TIMEOUT: return TIMEOUT_MASK;
      REGISTER_ENABLE:  return ENABLE_MASK;
      default:          return AGE_PERIOD_MASK;
    endcase
  endfunction

  // Disabling a channel frees its idle entries
  function automatic void enable_change(input logic [31:0] previous, input logic [31:0] after,
                                        input int lo, input int hi, input bit certain);
    for (int channel = 0; channel < channel_count; channel++) begin
      if (!previous[channel] || after[channel])
        continue;
      if (!certain) begin
        channel_uncertain[channel] = 1'b1;
        continue;
      end
      for (int position = index_list[channel].size() - 1; position >= 0; position--) begin
        int entry;
        entry = index_list[channel][position];
        if (entry_complete[entry] >= 0 && entry_claims[entry] == 0)
          free_entry(entry, lo, hi + 6);
      end
    end
  endfunction

  function automatic void apply_write(input logic [7:0] addr, input logic [31:0] data, input int lo,
                                      input int hi);
    int register;
    logic [31:0] previous;
    logic [31:0] value;
    register = register_of(addr);
    if (register >= 0) begin
      values_between(register, lo, lo);
      previous = '0;
      foreach (found_values[index])
        previous |= found_values[index];
      value = data & field_mask(register);
      push_epoch(register, lo, hi, value, 1'b0);
      if (register == REGISTER_ENABLE)
        enable_change(previous, value, lo, hi, hi != NEVER);
    end else if (addr == ADDR_COUNTER_CLEAR && data[0]) begin
      clear_counts(lo, hi);
    end
  endfunction

  // A write may land from its request on, so traffic sees both values until the acknowledge
  logic [31:0] access_previous;

  function automatic void begin_write(input logic [7:0] addr, input logic [31:0] data, input int lo);
    int register;
    register = register_of(addr);
    if (register >= 0) begin
      values_between(register, lo, lo);
      access_previous = '0;
      foreach (found_values[index])
        access_previous |= found_values[index];
      push_epoch(register, lo, NEVER, data & field_mask(register), 1'b0);
    end else if (addr == ADDR_COUNTER_CLEAR && data[0]) begin
      clear_counts(lo, NEVER);
    end
  endfunction

  function automatic void finish_write(input logic [7:0] addr, input logic [31:0] data, input int lo,
                                       input int hi);
    int register;
    register = register_of(addr);
    if (register >= 0) begin
      for (int index = epoch_lo[register].size() - 1; index >= 0; index--)
        if (epoch_lo[register][index] == lo && epoch_hi[register][index] == NEVER) begin
          epoch_hi[register][index]     = hi;
          epoch_settle[register][index] = hi + 8 + max2(int'(epoch_value[register][index]),
                                          (index > 0) ? int'(epoch_value[register][index - 1]) : 0);
          break;
        end
      if (register == REGISTER_ENABLE)
        enable_change(access_previous, data & ENABLE_MASK, lo, hi, 1'b1);
    end else if (addr == ADDR_COUNTER_CLEAR && data[0]) begin
      clear_hi = hi;
    end
  endfunction

  // A read settles a write that a register-port reset may have cut
  function automatic void settle_epochs(input int register, input logic [31:0] value, input int last);
    for (int index = epoch_lo[register].size() - 1; index >= 0; index--) begin
      if (epoch_hi[register][index] != NEVER || epoch_lo[register][index] > last)
        continue;
      if (epoch_value[register][index] == value) begin
        epoch_hi[register][index]     = last;
        epoch_settle[register][index] = last + 8 + max2(int'(value),
                                        (index > 0) ? int'(epoch_value[register][index - 1]) : 0);
      end else if (index == epoch_lo[register].size() - 1) begin
        epoch_lo[register].delete(index);
        epoch_hi[register].delete(index);
        epoch_value[register].delete(index);
        epoch_settle[register].delete(index);
      end
    end
  endfunction

  // Values that a read may return, as a list for the read-write registers and as a range
  // for the counters and the table count
  logic [31:0] read_values [$];
  int          read_lo;
  int          read_hi;
  bit          read_is_range;

  function automatic int counter_of(input logic [7:0] addr);
    case (addr)
      ADDR_ACCEPT_COUNT:  return COUNT_ACCEPT;
      ADDR_EVENT_COUNT:   return COUNT_EVENT;
      ADDR_TIMEOUT_COUNT: return COUNT_TIMEOUT;
      ADDR_EVICT_COUNT:   return COUNT_EVICT;
      ADDR_DROP_COUNT:    return COUNT_DROP;
      default:            return (addr >= ADDR_FRAGMENT_COUNT && addr < ADDR_FRAGMENT_COUNT + CHANNELS)
                                 ? COUNT_FRAGMENT + int'(addr - ADDR_FRAGMENT_COUNT) : -1;
    endcase
  endfunction

  // Returns 0 when the value cannot be judged, as for evictions on a channel of uncertain enable
  function automatic bit read_range(input logic [7:0] addr, input int first, input int last);
    int register;
    int counter;
    register = register_of(addr);
    counter  = counter_of(addr);
    read_values.delete();
    read_is_range = 1'b0;
    if (register >= 0) begin
      values_between(register, first - 1, last + 1);
      foreach (found_values[index])
        read_values.push_back(found_values[index]);
      return 1'b1;
    end

    read_is_range = 1'b1;
    if (addr == ADDR_STATUS) begin
      int value_at;
      read_lo  = NEVER;
      read_hi  = -1;
      value_at = 0;
      for (int index = 0; index < occupancy_time.size(); index++) begin
        if (occupancy_time[index] <= first - STATUS_SLACK)
          value_at = occupancy_value[index];
        else if (occupancy_time[index] <= last + STATUS_SLACK) begin
          read_lo = min2(read_lo, occupancy_value[index]);
          read_hi = max2(read_hi, occupancy_value[index]);
        end
      end
      read_lo = min2(read_lo, value_at);
      read_hi = max2(read_hi, value_at);
      return 1'b1;
    end

    if (counter >= 0) begin
      if (counter == COUNT_EVICT)
        for (int channel = 0; channel < channel_count; channel++)
          if (channel_uncertain[channel])
            return 1'b0;
      count_bounds(counter, first, last);
      read_lo = bound_lo;
      read_hi = bound_hi;
      return 1'b1;
    end

    read_is_range = 1'b0;
    read_values.push_back((addr == ADDR_ID) ? ID_VALUE : 32'h0);
    return 1'b1;
  endfunction

  function automatic bit read_matches(input logic [31:0] value);
    if (read_is_range)
      return int'(value) >= read_lo && int'(value) <= read_hi;
    foreach (read_values[index])
      if (read_values[index] == value)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string read_text();
    string text;
    if (read_is_range)
      return $sformatf("%0d to %0d", read_lo, read_hi);
    text = "";
    foreach (read_values[index])
      text = {text, $sformatf(" %08x", read_values[index])};
    return text;
  endfunction

  // A read cut by a core reset may return its value from before the reset
  function automatic void keep_before_reset(input logic [7:0] addr, input int first, input int last);
    if (!read_range(addr, first, last)) begin
      before_reset_lo = -1;
      before_reset_hi = NEVER;
    end else if (read_is_range) begin
      before_reset_lo = before_reset_known ? min2(before_reset_lo, read_lo) : read_lo;
      before_reset_hi = before_reset_known ? max2(before_reset_hi, read_hi) : read_hi;
    end else begin
      foreach (read_values[index])
        before_reset_values.push_back(read_values[index]);
    end
    before_reset_known = 1'b1;
  endfunction

  function automatic void check_read(input logic [7:0] addr, input logic [31:0] value, input int first,
                                     input int last);
    int register;
    bit judged;
    bit allowed;
    string text;
    register = register_of(addr);
    register_reads++;
    judged  = read_range(addr, first, last);
    allowed = !judged || read_matches(value);
    text    = read_text();
    if (!allowed && before_reset_known) begin
      if (read_is_range)
        allowed = int'(value) >= before_reset_lo && int'(value) <= before_reset_hi;
      foreach (before_reset_values[index])
        if (before_reset_values[index] == value)
          allowed = 1'b1;
      text = {text, " after the reset, or the value before it"};
    end
    if (!allowed) begin
      if (read_is_range)
        fail($sformatf("register %02x read %0d, allowed %s", addr, value, text));
      else
        fail($sformatf("register %02x read %08x, allowed:%s", addr, value, text));
    end else if (register >= 0 && !before_reset_known) begin
      settle_epochs(register, value, last);
    end
  endfunction

  function automatic void complete_access();
    int first;
    first = access_start_cycle;
    if (access_core_reset || access_in_reset)
      first = max2(first, core_release_time);
    if (print_trace)
      $display("trace %0d: register %s %02x data %08x from %0d", cycle, access_we ? "write" : "read",
               access_addr, access_we ? access_wdata : reg_rdata, first);
    if (access_we) begin
      register_writes++;

      // a write that a core reset cut may have landed before the reset, and been cleared
      if (access_core_reset)
        apply_write(access_addr, access_wdata, first, NEVER);
      else if (access_in_reset)
        apply_write(access_addr, access_wdata, first, cycle);
      else
        finish_write(access_addr, access_wdata, first, cycle);
    end else begin
      check_read(access_addr, reg_rdata, first, cycle);
    end
  endfunction

  // ==========================================================================
  // Clock edges
  // ==========================================================================
  function automatic void core_reset_assert();
    core_in_reset   = 1'b1;
    core_reset_time = cycle;
    core_resets++;
    if (access_active)
      access_saw_core_reset = 1'b1;
    if (access_active && !access_acked) begin
      if (!access_we)
        keep_before_reset(access_addr, access_core_reset ? max2(access_start_cycle, core_release_time)
                                                         : access_start_cycle, cycle);
      access_core_reset = 1'b1;
    end
    clear_model();

    // the core may see the request again after the reset and repeat a finished write
    if (access_active && access_acked && access_we)
      apply_write(access_addr, access_wdata, cycle, NEVER);
  endfunction

  function automatic void core_edge();
    if (!core_rst_n) begin
      if (ing_ready != '0 || l1a_ready || lane_tvalid != '0)
        fail($sformatf("ready or valid high in core reset: ing_ready %06x l1a_ready %0d lane_tvalid %01x",
                       ing_ready, l1a_ready, lane_tvalid));
      return;
    end
    if (core_in_reset) begin
      core_in_reset     = 1'b0;
      core_release_time = cycle;
      core_started      = 1'b1;
      if (access_active && !access_acked)
        access_base_reg = max2(access_base_reg, reg_cycles + 2);
    end
    if (!core_started)
      return;

    // no unknown control output
    if ($isunknown(ing_ready) || $isunknown(l1a_ready) || $isunknown(lane_tvalid))
      fail("unknown ready or valid after core reset");

    // ingest readiness: a channel seen waiting has not yet indexed its last header
    for (int channel = 0; channel < channel_count; channel++) begin
      if (ing_ready[channel] && last_transfer[channel] == cycle - 1)
        fail($sformatf("channel %0d: ing_ready high in the cycle after a transfer", channel));
      if (ing_valid[channel] && !ing_ready[channel] && ready_seen[channel]
          && last_transfer[channel] != cycle - 1) begin
        if (!stall_allowed(channel))
          fail($sformatf("channel %0d: ing_ready low while no space is being made for its last header",
                         channel));
        else if (header_waiting[channel])
          entry_index_lo[waiting_entry[channel]] = max2(entry_index_lo[waiting_entry[channel]],
                                                        cycle - INDEX_SLACK);
      end
      if (ing_ready[channel])
        ready_seen[channel] = 1'b1;
    end
    if (l1a_ready && outstanding >= TABLE_ENTRIES)
      fail($sformatf("l1a_ready high with %0d accepts outstanding", outstanding));

    // ingest transfers
    for (int channel = 0; channel < channel_count; channel++) begin
      if (!(ing_valid[channel] && ing_ready[channel]))
        continue;
      last_transfer[channel] = cycle;
      channel_words[channel]++;
      space_victims[channel] = 0;
      space_accepts[channel] = 0;
      if (header_waiting[channel])
        index_known(channel);
      if (in_fragment[channel])
        on_payload(channel, ing_data[32*channel +: 32]);
      else
        on_header(channel, ing_data[32*channel +: 32]);
    end

    // accept transfer
    if (l1a_valid && l1a_ready)
      on_accept();

    // lane transfers
    for (int lane = 0; lane < lane_count; lane++) begin
      if (lane_held[lane]) begin
        if (!lane_tvalid[lane])
          fail($sformatf("lane %0d: tvalid fell before the transfer", lane));
        else if (lane_tdata[32*lane +: 32] != lane_held_data[lane] || lane_tlast[lane] != lane_held_last[lane])
          fail($sformatf("lane %0d: tdata or tlast changed before the transfer", lane));
      end
      lane_held[lane]      = lane_tvalid[lane] && !lane_tready[lane];
      lane_held_data[lane] = lane_tdata[32*lane +: 32];
      lane_held_last[lane] = lane_tlast[lane];
      if (lane_tvalid[lane] && lane_tready[lane])
        lane_word(lane, lane_tdata[32*lane +: 32], lane_tlast[lane]);
    end

    // forget entries that are surely gone
    if (cycle % 64 == 0)
      for (int channel = 0; channel < channel_count; channel++)
        while (present_list[channel].size() > 0
               && entry_gone_hi[present_list[channel][0]] < cycle - 64
               && entry_claims[present_list[channel][0]] == 0)
          void'(present_list[channel].pop_front());
  endfunction

  function automatic void reg_reset_assert();
    reg_in_reset = 1'b1;
    if (access_active && !access_acked && access_we) begin
      register_writes++;
      if (access_core_reset || access_in_reset)
        apply_write(access_addr, access_wdata, access_start_cycle, NEVER);
      else if (register_of(access_addr) == REGISTER_ENABLE)
        enable_change(access_previous, access_wdata & ENABLE_MASK, access_start_cycle, NEVER, 1'b0);
    end
    access_active   = 1'b0;
    access_acked    = 1'b0;
    after_reg_reset = 1'b1;
    prev_req        = 1'b0;
    prev_ack        = 1'b0;
  endfunction

  function automatic void reg_edge();
    if (!reg_rst_n) begin
      if (reg_ack)
        fail("reg_ack high in register-port reset");
      return;
    end
    if (reg_in_reset) begin
      reg_in_reset = 1'b0;
      reg_started  = 1'b1;
    end
    reg_cycles++;
    edge_cycle      = previous_edge;
    previous_edge   = cycle;
    if (!reg_started || !core_started) begin
      prev_req = reg_req;
      prev_ack = reg_ack;
      return;
    end
    if ($isunknown(reg_ack))
      fail("unknown reg_ack after register-port reset");

    // request rise, driven at the edge before the one that sees it
    if (reg_req && !prev_req) begin
      access_active         = 1'b1;
      access_acked          = 1'b0;
      access_we             = reg_we;
      access_addr           = reg_addr;
      access_wdata          = reg_wdata;
      access_start_cycle    = edge_cycle;
      access_base_reg       = reg_cycles;
      access_limit          = REG_ACK_LIMIT + (after_reg_reset ? REG_RELEASE_LIMIT : 0);
      access_core_reset     = 1'b0;
      access_saw_core_reset = 1'b0;
      before_reset_known    = 1'b0;
      before_reset_values.delete();
      access_in_reset       = core_in_reset;
      access_late_reported  = 1'b0;
      after_reg_reset       = 1'b0;
      if (reg_we && !core_in_reset)
        begin_write(reg_addr, reg_wdata, edge_cycle);
    end

    // acknowledge
    if (reg_ack && !prev_ack) begin
      if (!reg_req || !access_active || access_acked) begin
        fail("reg_ack rose without a request");
      end else begin
        access_acked = 1'b1;
        complete_access();
      end
      ack_data = reg_rdata;
    end else if (reg_ack && prev_ack && !access_we && reg_rdata != ack_data) begin
      fail("reg_rdata changed while reg_ack was high");
    end
    if (!reg_ack && prev_ack && reg_req && !access_saw_core_reset)
      fail("reg_ack fell while the request was high");

    // limits
    if (!reg_req && prev_req) begin
      req_fall_reg          = reg_cycles;
      release_late_reported = 1'b0;
    end
    if (access_active && !access_acked && reg_cycles - access_base_reg > access_limit && !access_late_reported) begin
      fail($sformatf("no reg_ack within %0d register cycles of the request", access_limit));
      access_late_reported = 1'b1;
    end
    if (!reg_req && reg_ack && reg_cycles - req_fall_reg > REG_RELEASE_LIMIT && !release_late_reported) begin
      fail($sformatf("reg_ack still high %0d register cycles after the request fell", REG_RELEASE_LIMIT));
      release_late_reported = 1'b1;
    end
    if (access_acked && !reg_req && !reg_ack)
      access_active = 1'b0;
    prev_req = reg_req;
    prev_ack = reg_ack;
  endfunction

  // Outputs are sampled before the design's own updates of the same edge
  always @(core_clk or reg_clk or core_rst_n or reg_rst_n) begin
    if (!core_rst_n && !core_in_reset)
      core_reset_assert();
    if (!reg_rst_n && !reg_in_reset)
      reg_reset_assert();
    if (core_clk && !last_core_clk)
      core_edge();
    if (reg_clk && !last_reg_clk)
      reg_edge();
    last_core_clk = core_clk;
    last_reg_clk  = reg_clk;
  end

  // ==========================================================================
  // End of a run
  // ==========================================================================
  function automatic void final_check();
    foreach (active_accepts[position]) begin
      int accept;
      accept = active_accepts[position];
      fail($sformatf("L1 ID %04x BCID %03x accepted at %0d never completed", acc_l1id[accept],
                     acc_bcid[accept], acc_time[accept]));
    end
    for (int lane = 0; lane < lane_count; lane++)
      if (lane_phase[lane] != PHASE_EVENT)
        fail($sformatf("lane %0d ends inside an event", lane));
    if (print_events)
      print_ready_events();
  endfunction

endmodule
