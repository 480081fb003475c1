// ----------------------------------------------------------------------------
// roir_tb.sv: self-checking top-level testbench of the router
// ----------------------------------------------------------------------------

module roir_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import roir_tb_pkg::*;

  // Loop bounds held in variables, so that loops with task calls are not unrolled
  int channel_count = CHANNELS;
  int lane_count    = LANES;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  real  core_period_ns = 9.26;
  real  reg_period_ns  = 40.0;
  logic core_clk       = 1'b0;
  logic reg_clk        = 1'b0;
  logic core_rst_n     = 1'b0;
  logic reg_rst_n      = 1'b0;
  int   cycle          = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // The register clock starts out of phase so that its edges sweep the core's
  initial begin
    #3.1;
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // register clock edges, for the register port's timing
  int reg_edges = 0;

  always @(posedge reg_clk)
    reg_edges <= reg_edges + 1;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic [CHANNELS-1:0]    ing_valid;
  logic [CHANNELS-1:0]    ing_ready;
  logic [32*CHANNELS-1:0] ing_data;
  logic                   l1a_valid = 1'b0;
  logic                   l1a_ready;
  logic [15:0]            l1a_id    = '0;
  logic [11:0]            l1a_bcid  = '0;
  logic [23:0]            l1a_mask  = '0;
  logic [LANES-1:0]       lane_tvalid;
  logic [LANES-1:0]       lane_tready = '1;
  logic [LANES-1:0]       lane_tlast;
  logic [32*LANES-1:0]    lane_tdata;
  logic                   reg_req;
  logic                   reg_we;
  logic [7:0]             reg_addr;
  logic [31:0]            reg_wdata;
  logic                   reg_ack;
  logic [31:0]            reg_rdata;
  logic [16:0]            scan_out;

  roir dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .ing_valid   (ing_valid),
    .ing_ready   (ing_ready),
    .ing_data    (ing_data),
    .l1a_valid   (l1a_valid),
    .l1a_ready   (l1a_ready),
    .l1a_id      (l1a_id),
    .l1a_bcid    (l1a_bcid),
    .l1a_mask    (l1a_mask),
    .lane_tvalid (lane_tvalid),
    .lane_tready (lane_tready),
    .lane_tlast  (lane_tlast),
    .lane_tdata  (lane_tdata),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (17'h0),
    .scan_out    (scan_out)
  );

  roir_ingest_source u_ingest (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cycle      (cycle),
    .ing_ready  (ing_ready),
    .ing_valid  (ing_valid),
    .ing_data   (ing_data)
  );

  roir_reg_master u_reg (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata)
  );

  roir_scoreboard u_scoreboard (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .cycle       (cycle),
    .ing_valid   (ing_valid),
    .ing_ready   (ing_ready),
    .ing_data    (ing_data),
    .l1a_valid   (l1a_valid),
    .l1a_ready   (l1a_ready),
    .l1a_id      (l1a_id),
    .l1a_bcid    (l1a_bcid),
    .l1a_mask    (l1a_mask),
    .lane_tvalid (lane_tvalid),
    .lane_tready (lane_tready),
    .lane_tlast  (lane_tlast),
    .lane_tdata  (lane_tdata),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata)
  );

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  // A generator of the bench's own, so that a run repeats whatever seeds the simulator
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int below(input int limit);
    return (limit <= 1) ? 0 : int'(next_random() % limit);
  endfunction

  function automatic bit chance(input int percent);
    return below(100) < percent;
  endfunction

  // ==========================================================================
  // Accept source
  // ==========================================================================
  typedef struct packed {
    logic [31:0] not_before;
    logic [15:0] l1id;
    logic [11:0] bcid;
    logic [23:0] mask;
  } accept_offer_t;

  accept_offer_t accept_queue [$];
  int            next_l1id = 1;

  always @(posedge core_clk) begin
    bit transfer;
    transfer = l1a_valid && l1a_ready;
    if (transfer)
      void'(accept_queue.pop_front());
    if (!(l1a_valid && !transfer)) begin
      if (accept_queue.size() > 0 && int'(accept_queue[0].not_before) <= cycle + 1) begin
        l1a_valid <= 1'b1;
        l1a_id    <= accept_queue[0].l1id;
        l1a_bcid  <= accept_queue[0].bcid;
        l1a_mask  <= accept_queue[0].mask;
      end else begin
        l1a_valid <= 1'b0;
      end
    end
  end

  function automatic int offer_accept(input int bcid, input logic [23:0] mask, input int not_before = 0);
    accept_offer_t offer;
    offer.not_before = not_before;
    offer.l1id       = next_l1id[15:0];
    offer.bcid       = bcid[11:0];
    offer.mask       = mask;
    accept_queue.push_back(offer);
    next_l1id = (next_l1id + 1) & 16'hFFFF;
    return int'(offer.l1id);
  endfunction

  // ==========================================================================
  // Lane sinks
  // ==========================================================================
  int          ready_percent [LANES];
  int          hold_permille [LANES];
  int          hold_longest  [LANES];
  int          hold_left     [LANES];
  logic [LANES-1:0] lane_force_low = '0;

  initial
    for (int lane = 0; lane < lane_count; lane++) begin
      ready_percent[lane] = 100;
      hold_permille[lane] = 0;
      hold_longest[lane]  = 1;
      hold_left[lane]     = 0;
    end

  always @(posedge core_clk)
    for (int lane = 0; lane < lane_count; lane++) begin
      if (lane_force_low[lane]) begin
        lane_tready[lane] <= 1'b0;
      end else if (hold_left[lane] > 0) begin
        hold_left[lane]--;
        lane_tready[lane] <= 1'b0;
      end else if (hold_permille[lane] > 0 && below(1000) < hold_permille[lane]) begin
        hold_left[lane]   = below(hold_longest[lane]);
        lane_tready[lane] <= 1'b0;
      end else begin
        lane_tready[lane] <= (ready_percent[lane] >= 100) || chance(ready_percent[lane]);
      end
    end

  function automatic void lanes_ready(input int percent, input int permille, input int longest);
    for (int lane = 0; lane < lane_count; lane++) begin
      ready_percent[lane] = percent;
      hold_permille[lane] = permille;
      hold_longest[lane]  = longest;
    end
  endfunction

  // ==========================================================================
  // Run control
  // ==========================================================================
  string test_name = "random";
  int    seed      = 1;
  int    watchdog  = 400000;
  bit    run_over  = 1'b0;

  always @(posedge core_clk) begin
    if (!run_over && cycle > watchdog) begin
      $display("BENCH FAIL watchdog: test %s still running at cycle %0d", test_name, cycle);
      $fatal(1, "watchdog");
    end
    if (!run_over && u_scoreboard.error_count >= 30) begin
      $display("BENCH FAIL: test %s stopped after %0d errors", test_name, u_scoreboard.error_count);
      $fatal(1, "errors");
    end
  end

  function automatic void check(input bit condition, input string message);
    if (!condition)
      u_scoreboard.fail(message);
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_accepts_taken(input int limit = 20000);
    int start;
    start = cycle;
    while (accept_queue.size() > 0 || l1a_valid) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        u_scoreboard.fail("accepts not taken in time");
        return;
      end
    end
  endtask

  task automatic wait_ingest(input int limit = 20000);
    int start;
    start = cycle;
    while (u_ingest.waiting_all() > 0 || ing_valid != '0) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        u_scoreboard.fail($sformatf("ingest words not taken in time, channels waiting %06x", ing_valid));
        return;
      end
    end
  endtask

  task automatic wait_channel(input int channel, input int limit = 20000);
    int start;
    start = cycle;
    while (u_ingest.waiting(channel) > 0 || ing_valid[channel]) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        u_scoreboard.fail($sformatf("channel %0d words not taken in time", channel));
        return;
      end
    end
  endtask

  task automatic wait_registers(input int limit = 20000);
    int start;
    start = cycle;
    while (u_reg.busy()) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        u_scoreboard.fail("register access not finished in time");
        return;
      end
    end
  endtask

  // Every offered word and accept taken and every event out
  task automatic drain(input int limit = 40000);
    int start;
    start = cycle;
    wait_ingest(limit);
    wait_accepts_taken(limit);
    wait_registers(limit);
    while (u_scoreboard.outstanding > 0) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        u_scoreboard.fail($sformatf("%0d events still outstanding after %0d cycles", u_scoreboard.outstanding,
                                    limit));
        return;
      end
    end
    wait_cycles(4);
  endtask

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================
  int fragment_serial [CHANNELS];

  initial
    for (int channel = 0; channel < channel_count; channel++)
      fragment_serial[channel] = 0;

  // A header, then payload words as fast as the channel takes them
  function automatic void send_fragment(input int channel, input int bcid, input int length,
                                        input int not_before = 0, input int last_not_before = 0,
                                        input int sent_words = -1);
    int words;
    words = (sent_words < 0) ? length : sent_words;
    u_ingest.push_word(channel, 1'b1, header_word(bcid, length), not_before);
    for (int index = 0; index < words; index++)
      u_ingest.push_word(channel, 1'b0, payload_word(channel, fragment_serial[channel], index),
                         (index == length - 1) ? last_not_before : 0);
    fragment_serial[channel]++;
  endfunction

  // The rest of a fragment whose sender stopped after some words
  function automatic void resume_fragment(input int channel, input int length, input int sent_words);
    for (int index = sent_words; index < length; index++)
      u_ingest.push_word(channel, 1'b0, payload_word(channel, fragment_serial[channel] - 1, index), 0);
  endfunction

  // Register accesses
  task automatic reg_access(input bit we, input logic [7:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output bit aborted);
    int ticket;
    int start;
    ticket = u_reg.submit(we, addr, data);
    start  = cycle;
    while (u_reg.finished <= ticket) begin
      @(posedge core_clk);
      if (cycle - start > 20000) begin
        u_scoreboard.fail($sformatf("register access to %02x never finished", addr));
        rdata   = '0;
        aborted = 1'b1;
        return;
      end
    end
    rdata   = u_reg.result_data[ticket];
    aborted = u_reg.result_aborted[ticket];
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit          aborted;
    reg_access(1'b1, addr, data, rdata, aborted);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    bit aborted;
    reg_access(1'b0, addr, '0, data, aborted);
  endtask

  // The senders hold back headers of the channels that change while the write may land,
  // so that every header sees either the old or the new enable for sure.
  logic [23:0] enables = ENABLE_RESET[23:0];

  task automatic write_enables(input logic [23:0] value);
    logic [23:0] changed;
    changed = value ^ enables;
    u_ingest.hold_header |= changed;
    while ((u_ingest.presenting_header & changed) != '0)
      @(posedge core_clk);
    reg_write(ADDR_CHANNEL_ENABLE, {8'h00, value});
    enables = value;
    wait_cycles(2);
    u_ingest.hold_header &= ~changed;
  endtask

  // Returns where a request submitted now rises in the given part of the core period, since the
  // master raises it at its next register edge
  task automatic wait_request_phase(input int part, input int parts);
    forever begin
      real since_edge;
      @(posedge reg_clk);
      since_edge = $realtime + reg_period_ns - core_period_ns / 2.0;
      since_edge = since_edge - core_period_ns * $floor(since_edge / core_period_ns);
      if (int'($floor(since_edge * parts / core_period_ns)) == part) begin
        #(reg_period_ns * 0.3);
        return;
      end
    end
  endtask

  task automatic core_reset_pulse(input int length);
    @(posedge core_clk);
    #(core_period_ns * 0.3);
    core_rst_n = 1'b0;
    repeat (length) @(posedge core_clk);
    #(core_period_ns * 0.3);
    core_rst_n = 1'b1;
    enables = ENABLE_RESET[23:0];
  endtask

  task automatic reg_reset_pulse(input int length);
    @(posedge reg_clk);
    #(reg_period_ns * 0.3);
    reg_rst_n = 1'b0;
    repeat (length) @(posedge reg_clk);
    #(reg_period_ns * 0.3);
    reg_rst_n = 1'b1;
  endtask

  function automatic int accept_index(input int l1id);
    for (int accept = u_scoreboard.accept_total - 1; accept >= 0; accept--)
      if (u_scoreboard.acc_l1id[accept] == l1id)
        return accept;
    return -1;
  endfunction

  // ==========================================================================
  // Random traffic
  // ==========================================================================
  logic [23:0] traffic_channels  = '1;
  int          traffic_fragments = 25;     // per mille a cycle and channel
  int          traffic_accepts   = 12;     // per mille a cycle
  int          traffic_long      = 5;      // percent of fragments up to 255 words
  int          traffic_registers = 0;      // per mille a cycle
  int          traffic_bcid_base = 16'h010;
  bit          traffic_stop      = 1'b0;
  bit          traffic_running   = 1'b0;
  int          recent_bcids [$];

  function automatic int pick_length();
    int roll;
    roll = below(100);
    if (roll < 45)
      return below(9);
    if (roll < 100 - traffic_long - 10)
      return 9 + below(32);
    if (roll < 100 - traffic_long)
      return 41 + below(80);
    return 121 + below(135);
  endfunction

  function automatic int pick_bcid();
    return (traffic_bcid_base + below(12)) & 'h3FF;
  endfunction

  function automatic logic [23:0] pick_mask();
    int roll;
    int first;
    int width;
    logic [23:0] mask;
    roll = below(100);
    if (roll < 30)
      mask = 24'h1 << below(24);
    else if (roll < 70) begin
      first = below(24);
      width = 2 + below(7);
      mask  = ((24'h1 << width) - 1) << first;
    end else if (roll < 92)
      mask = next_random() & next_random();
    else
      mask = '1;
    return mask & traffic_channels;
  endfunction

  function automatic int pick_accept_bcid();
    int roll;
    roll = below(100);
    if (roll < 70 && recent_bcids.size() > 0)
      return recent_bcids[below(recent_bcids.size())];
    if (roll < 85)
      return (traffic_bcid_base + 12 + below(4)) & 'h3FF;
    return 'h400 | below('h100);
  endfunction

  task automatic random_registers();
    logic [31:0] data;
    int          roll;
    roll = below(100);
    if (roll < 25) begin
      reg_write(ADDR_TIMEOUT, 150 + below(1200));
    end else if (roll < 45) begin
      logic [23:0] value;
      value = enables;
      if (ones(~value & 24'hFFFFFF) >= 2 || (chance(50) && value != 24'hFFFFFF))
        value = value | (24'h1 << below(24));
      else
        value = value & ~(24'h1 << below(24));
      write_enables(value);
    end else if (roll < 50) begin
      reg_write(ADDR_COUNTER_CLEAR, below(2));
    end else if (roll < 53) begin
      reg_write(ADDR_AGE_PERIOD, 300 + below(1500));
    end else begin
      int choice;
      choice = below(16);
      if (choice < 12)
        reg_read(8'(ADDR_TIMEOUT + choice), data);
      else
        reg_read(8'(ADDR_FRAGMENT_COUNT + below(CHANNELS)), data);
    end
  endtask

  // Fragments, accepts, lane patterns and register accesses until stopped or for a time
  task automatic random_traffic(input int duration);
    int stop_at;
    int next_lanes;
    int next_base;
    stop_at = cycle + duration;
    next_lanes = cycle;
    next_base  = cycle + 400;
    traffic_running = 1'b1;
    while (cycle < stop_at && !traffic_stop) begin
      @(posedge core_clk);

      // fragments
      for (int channel = 0; channel < channel_count; channel++)
        if (traffic_channels[channel] && u_ingest.waiting(channel) < 3 && below(1000) < traffic_fragments) begin
          int bcid;
          bcid = pick_bcid();
          send_fragment(channel, bcid, pick_length());
          recent_bcids.push_back(bcid);
          if (recent_bcids.size() > 48)
            void'(recent_bcids.pop_front());
        end

      // accepts
      if (accept_queue.size() == 0 && below(1000) < traffic_accepts)
        void'(offer_accept(pick_accept_bcid(), pick_mask()));

      // slow turn of the BCIDs, so that old ones come back
      if (cycle >= next_base) begin
        traffic_bcid_base = (traffic_bcid_base + 1) & 'h3FF;
        next_base = cycle + 300 + below(400);
      end

      // lane patterns
      if (cycle >= next_lanes) begin
        for (int lane = 0; lane < lane_count; lane++) begin
          case (below(5))
            0:       begin ready_percent[lane] = 100; hold_permille[lane] = 0; end
            1:       begin ready_percent[lane] = 30 + below(70); hold_permille[lane] = 0; end
            2:       begin ready_percent[lane] = 100; hold_permille[lane] = 2 + below(6); hold_longest[lane] = 400; end
            3:       begin ready_percent[lane] = 60; hold_permille[lane] = 10; hold_longest[lane] = 60; end
            default: begin ready_percent[lane] = 90; hold_permille[lane] = 1; hold_longest[lane] = 1200; end
          endcase
        end
        next_lanes = cycle + 500 + below(1500);
      end

      // registers
      if (traffic_registers > 0 && !u_reg.busy() && below(1000) < traffic_registers)
        random_registers();
    end
    traffic_running = 1'b0;
  endtask

  task automatic start_traffic(input int duration);
    traffic_stop = 1'b0;
    fork
      random_traffic(duration);
    join_none
    wait_cycles(1);
  endtask

  task automatic stop_traffic();
    traffic_stop = 1'b1;
    while (traffic_running)
      @(posedge core_clk);
    traffic_stop = 1'b0;
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================
  // Cycles per completed accept from the warm-up on
  function automatic real accept_interval(input int first, input int last);
    real span;
    span = real'(u_scoreboard.acc_done_time[last] - u_scoreboard.acc_done_time[first]);
    return span / real'(last - first);
  endfunction

  // ==========================================================================
  // Test: latency
  // ==========================================================================
  task automatic test_latency();
    int worst;
    int measured;
    worst    = 0;
    measured = 0;

    // stored fragments of four BCIDs on every channel
    for (int round = 0; round < 4; round++)
      for (int channel = 0; channel < channel_count; channel++)
        send_fragment(channel, 'h100 + round, 1 + (channel * 7 + round * 5) % 24);
    wait_ingest();
    wait_cycles(10);

    // single accepts, each first channel in turn, lanes and banks idle
    for (int number = 0; number < 48; number++) begin
      int first;
      int accept;
      int latency;
      logic [23:0] mask;
      first = number % CHANNELS;
      mask  = 24'h1 << first;
      if (number >= CHANNELS)
        mask |= (next_random() & 24'hFFFFFF) & ~((24'h2 << first) - 1);
      void'(offer_accept('h100 + number % 4, mask));
      wait_accepts_taken();
      accept = u_scoreboard.accept_total - 1;
      drain();
      latency = u_scoreboard.acc_first_payload[accept] - u_scoreboard.acc_time[accept];
      check(u_scoreboard.acc_first_payload[accept] >= 0, "latency accept gave no payload");
      if (latency > PIPELINE_LATENCY)
        $display("latency: %0d cycles for mask %06x, first channel %0d, lane %0d", latency, mask, first,
                 u_scoreboard.acc_lane[accept]);
      if (latency > worst)
        worst = latency;
      measured++;
      wait_cycles(8);
    end

    // Two to four accepts one or two cycles apart, each on its own bank, so that each finds an
    // idle lane
    for (int group = 0; group < 12; group++) begin
      int count;
      int spacing;
      int first_accept;
      int at;
      count        = 2 + group % 3;
      spacing      = 1 + group / 6;
      first_accept = u_scoreboard.accept_total;
      at           = cycle + 4;
      for (int number = 0; number < count; number++)
        void'(offer_accept('h100 + (group + number) % 4, 24'h1 << ((2 * (group + 3 * number) + number) % CHANNELS),
                           at + spacing * number));
      wait_accepts_taken();
      drain();
      for (int accept = first_accept; accept < first_accept + count; accept++) begin
        int latency;
        latency = u_scoreboard.acc_first_payload[accept] - u_scoreboard.acc_time[accept];
        check(u_scoreboard.acc_first_payload[accept] >= 0, "latency accept gave no payload");
        if (latency > PIPELINE_LATENCY)
          $display("latency: %0d cycles for accept %0d of %0d, %0d cycles apart, lane %0d", latency,
                   accept - first_accept, count, spacing, u_scoreboard.acc_lane[accept]);
        if (latency > worst)
          worst = latency;
        measured++;
      end
      wait_cycles(8);
    end

    // An accept that comes while an event sends its last payload words goes to an idle lane, not
    // behind that event. It is swept over the cycles around the event's last payload read.
    send_fragment(0, 'h140, 100);
    send_fragment(10, 'h141, 20);
    wait_ingest();
    wait_cycles(10);
    for (int offset = 96; offset <= 110; offset++) begin
      int at;
      int first_accept;
      int second_accept;
      int latency;
      at           = cycle + 4;
      first_accept = u_scoreboard.accept_total;
      void'(offer_accept('h140, 24'h000001, at));
      void'(offer_accept('h141, 24'h000400, at + offset));
      wait_accepts_taken();
      drain();
      second_accept = first_accept + 1;
      check(u_scoreboard.acc_time[second_accept] - u_scoreboard.acc_time[first_accept] == offset,
            $sformatf("second accept transferred %0d cycles after the first, planned %0d",
                      u_scoreboard.acc_time[second_accept] - u_scoreboard.acc_time[first_accept], offset));
      for (int accept = first_accept; accept <= second_accept; accept++) begin
        latency = u_scoreboard.acc_first_payload[accept] - u_scoreboard.acc_time[accept];
        check(u_scoreboard.acc_first_payload[accept] >= 0, "latency accept gave no payload");
        if (latency > worst)
          worst = latency;
        measured++;
      end
      latency = u_scoreboard.acc_first_payload[second_accept] - u_scoreboard.acc_time[second_accept];
      check(latency <= PIPELINE_LATENCY,
            $sformatf("accept %0d cycles after a 100-word event took %0d cycles on lane %0d, that event's lane %0d",
                      offset, latency, u_scoreboard.acc_lane[second_accept], u_scoreboard.acc_lane[first_accept]));
    end

    $display("latency: %0d accepts, worst %0d cycles", measured, worst);
    $display("FIGURE l1a_latency %0d", worst);
    check(worst <= PIPELINE_LATENCY,
          $sformatf("accept to first payload word took %0d cycles, the pipeline gives %0d", worst, PIPELINE_LATENCY));
  endtask

  // ==========================================================================
  // Test: sustained workload, and its late-fragment and moving-region variants
  // ==========================================================================
  task automatic test_workload(input int variant);
    localparam int ACCEPTS = 58;
    localparam int WARM    = 10;
    localparam int PERIOD  = 65;
    int start;
    int base_accept;
    real interval;
    string figure;

    start       = cycle + 20;
    base_accept = u_scoreboard.accept_total;

    // every channel streams 32-word fragments, one BCID a period
    for (int slot = 0; slot < ACCEPTS + 4; slot++)
      for (int channel = 0; channel < channel_count; channel++) begin
        int number;
        number = slot;
        // one fragment of channel 0 comes two periods late
        if (variant == 1 && channel == 0 && slot >= 3 && slot <= 5)
          number = (slot == 5) ? 3 : slot + 1;
        send_fragment(channel, 'h200 + number, 31, start + PERIOD * slot + (channel * 5) % 11);
      end

    // accepts every period, each once its fragments are stored
    for (int number = 0; number < ACCEPTS; number++) begin
      logic [23:0] mask;
      if (variant == 2)
        mask = 24'hFF << (2 * (number % 9));
      else
        mask = 24'h0000FF;
      void'(offer_accept('h200 + number, mask, start + PERIOD * number + 72));
    end
    drain(60000);

    interval = accept_interval(base_accept + WARM, base_accept + ACCEPTS - 1);
    case (variant)
      1:       figure = "accept_interval_late";
      2:       figure = "accept_interval_moving";
      default: figure = "accept_interval";
    endcase
    $display("workload: %0d accepts, %0d measured after %0d", ACCEPTS, ACCEPTS - WARM, WARM);
    $display("FIGURE %s %0.2f", figure, interval);

    // Only the fixed region is held to the specification's interval. A region that moves by
    // one bank per accept is reported, since its events queue for the same banks.
    if (variant == 0)
      check(interval <= real'(PERIOD), $sformatf("accept interval %0.2f over %0d cycles", interval, PERIOD));
    if (variant == 2)
      $display("%s %s %s", "moving_region: each event reads each of its 4 banks for 2 x 32 = 64 cycles in channel",
               "order and the next starts on its second bank, so a run of one-bank moves leaves 128 cycles apart;",
               "the wrap to bank 0 every 9 accepts starts the next run 253 cycles early: (9 x 128 - 253) / 9 = 100");
  endtask

  // ==========================================================================
  // Test: matching rules
  // ==========================================================================
  // More headers than the index holds on every channel, so that every earlier entry is evicted
  task automatic flush_indexes(input int bcid);
    for (int number = 0; number <= INDEX_DEPTH; number++)
      for (int channel = 0; channel < channel_count; channel++)
        send_fragment(channel, bcid + number, 1);
    wait_ingest();
  endtask

  task automatic test_match();
    logic [31:0] data;
    int accept;
    int offset_seen [int];
    reg_write(ADDR_TIMEOUT, 400);

    // basic match, miss and partial region
    send_fragment(5, 'h801, 6);
    send_fragment(6, 'h801, 0);
    send_fragment(7, 'h801, 255);
    wait_ingest();
    void'(offer_accept('h801, 24'h0000E0));
    void'(offer_accept('h802, 24'h000208));
    void'(offer_accept('h803, 24'h00001C));
    wait_accepts_taken();
    wait_cycles(100);
    send_fragment(3, 'h803, 4);
    drain();

    // empty region
    void'(offer_accept('h804, 24'h000000));
    drain();

    // newest of three entries, and first found of two later headers
    send_fragment(9, 'h805, 1);
    send_fragment(9, 'h805, 2);
    send_fragment(9, 'h805, 3);
    wait_ingest();
    wait_cycles(5);
    void'(offer_accept('h805, 24'h000200));
    void'(offer_accept('h806, 24'h000100));
    wait_accepts_taken();
    wait_cycles(20);
    send_fragment(8, 'h806, 2);
    wait_cycles(30);
    send_fragment(8, 'h806, 3);
    drain();
    void'(offer_accept('h806, 24'h000100));
    drain();

    // header swept around the accept, with and without an older entry of the BCID
    for (int older = 0; older < 2; older++)
      for (int offset = -4; offset <= 4; offset++) begin
        int channel;
        int bcid;
        int at;
        int header_time;
        channel = 10 + offset + 4;
        bcid    = 'h810 + 16 * older + offset + 4;
        if (older) begin
          send_fragment(channel, bcid, 2);
          wait_ingest();
          wait_cycles(30);
        end
        at = cycle + 12;
        void'(offer_accept(bcid, 24'h1 << channel, at));
        send_fragment(channel, bcid, 3, at + offset);
        drain();
        accept = u_scoreboard.accept_total - 1;
        header_time = u_scoreboard.entry_header[u_scoreboard.present_list[channel][$]];
        offset_seen[16 * older + header_time - u_scoreboard.acc_time[accept]] = 1;
      end
    for (int older = 0; older < 2; older++)
      for (int offset = -4; offset <= 4; offset++)
        check(offset_seen.exists(16 * older + offset),
              $sformatf("header offset %0d around the accept not reached (older entry %0d)", offset, older));

    // Two and three accepts of one BCID on consecutive cycles, with a header swept around them, a
    // channel found by the compare and one that misses
    reg_write(ADDR_TIMEOUT, 100);
    for (int count = 2; count <= 3; count++)
      for (int offset = -3; offset <= 5; offset++) begin
        int channel;
        int bcid;
        int at;
        channel = 4 + offset + 3;
        bcid    = 'h9A0 + 16 * count + offset + 3;
        send_fragment(20, bcid, 2);
        wait_ingest();
        wait_cycles(5);
        at = cycle + 12;
        for (int number = 0; number < count; number++)
          void'(offer_accept(bcid, (24'h1 << channel) | 24'h300000, at + number));
        send_fragment(channel, bcid, 3, at + offset);
        drain();
      end
    reg_write(ADDR_TIMEOUT, 400);

    // shared fragments: three accepts of a stored fragment, two of a later one
    send_fragment(3, 'h830, 10);
    wait_ingest();
    wait_cycles(5);
    for (int number = 0; number < 3; number++)
      void'(offer_accept('h830, 24'h000008 | (24'h1 << (4 + number))));
    void'(offer_accept('h831, 24'h000010));
    void'(offer_accept('h831, 24'h000030));
    wait_accepts_taken();
    wait_cycles(50);
    send_fragment(4, 'h831, 7);
    send_fragment(5, 'h831, 3);
    drain();

    // different fragments of one bank read by several engines at once
    for (int number = 0; number < 4; number++) begin
      send_fragment(16, 'h838 + number, 40 + number);
      send_fragment(17, 'h838 + number, 30 + number);
    end
    wait_ingest();
    wait_cycles(5);
    for (int round = 0; round < 3; round++) begin
      lanes_ready(100 - 35 * round, 0, 1);
      for (int number = 0; number < 4; number++)
        void'(offer_accept('h838 + number, (number % 2) ? 24'h020000 : 24'h030000));
      drain();
    end
    lanes_ready(100, 0, 1);

    // a stored entry, a later header that the first accept leaves, then an accept of the newer
    send_fragment(11, 'h832, 4);
    wait_ingest();
    wait_cycles(5);
    void'(offer_accept('h832, 24'h000800));
    wait_accepts_taken();
    wait_cycles(20);
    send_fragment(11, 'h832, 6);
    drain();
    void'(offer_accept('h832, 24'h000800));
    drain();

    // a second accept after the first was read still finds the fragment
    void'(offer_accept('h830, 24'h000008));
    drain();

    // claims held on a fragment whose ring words the next fragments need
    send_fragment(12, 'h833, 120);
    wait_ingest();
    lane_force_low = '1;
    void'(offer_accept('h833, 24'h001000));
    void'(offer_accept('h833, 24'h003000));
    wait_accepts_taken();
    send_fragment(12, 'h834, 120);
    send_fragment(12, 'h835, 120);
    send_fragment(13, 'h833, 20);
    wait_cycles(600);
    check(u_ingest.waiting(12) > 0, "channel 12 overwrote ring words that two claims still hold");
    lane_force_low = '0;
    drain();
    void'(offer_accept('h835, 24'h001000));
    drain();

    // channels read long after the match, with lanes stalled part of the time
    for (int channel = 0; channel < channel_count; channel++) begin
      send_fragment(channel, 'h840, 20);
      send_fragment(channel, 'h841, 12);
    end
    wait_ingest();
    lanes_ready(40, 5, 150);
    void'(offer_accept('h840, 24'hFFFFFF));
    void'(offer_accept('h841, 24'hFFFFFF));
    void'(offer_accept('h840, 24'hF0F0F0));
    void'(offer_accept('h841, 24'h0F0F0F));
    wait_accepts_taken();
    for (int channel = 0; channel < channel_count; channel += 3)
      send_fragment(channel, 'h840, 5);
    drain();
    lanes_ready(100, 0, 1);

    // Extra claims left by the header check would keep entries from eviction: every index is
    // refilled and each of its earlier entries evicted.
    flush_indexes('h8B0);

    // Accepts on consecutive cycles and a few cycles apart, with the engines idle, each taking
    // stored fragments, headers that arrive around its compare, and misses. A disable first
    // empties the indexes of the channels that take the late headers.
    write_enables(ENABLE_RESET[23:0] & ~24'h924924);
    wait_cycles(20);
    write_enables(ENABLE_RESET[23:0]);
    for (int spacing = 1; spacing <= 4; spacing++) begin
      int at;
      for (int channel = 0; channel < channel_count; channel++)
        if (channel % 3 != 2)
          send_fragment(channel, 'h8C0 + 4 * spacing + channel % 2, 3);
      wait_ingest();
      wait_cycles(5);
      at = cycle + 10;
      for (int number = 0; number < 6; number++)
        void'(offer_accept('h8C0 + 4 * spacing + number % 2, 24'hFFFFFF, at + spacing * number));
      for (int channel = 2; channel < channel_count; channel += 3)
        send_fragment(channel, 'h8C0 + 4 * spacing + (channel / 3) % 2, 2, at + channel / 3 - 2);
      drain();
    end
    flush_indexes('h8D0);

    // Every channel's header transfers one cycle after an accept of its BCID, so that it is
    // indexed while the accept is between its compare and its table entry and is found by the
    // header check alone. With the lanes held, eight such accepts take every table entry in turn.
    // A disable first empties the indexes, so that no header waits for space.
    write_enables(24'h000000);
    wait_cycles(20);
    write_enables(ENABLE_RESET[23:0]);
    lane_force_low = '1;
    begin
      int at;
      int first_accept;
      first_accept = u_scoreboard.accept_total;
      at = cycle + 10;
      for (int number = 0; number < TABLE_ENTRIES; number++) begin
        void'(offer_accept('h8A0 + number, 24'hFFFFFF, at + 2 * number));
        for (int channel = 0; channel < channel_count; channel++)
          send_fragment(channel, 'h8A0 + number, 0, at + 2 * number + 1);
      end
      wait_accepts_taken();
      wait_ingest();
      wait_cycles(20);
      lane_force_low = '0;
      drain();
      for (int number = 0; number < TABLE_ENTRIES; number++)
        check(u_scoreboard.acc_time[first_accept + number] == at + 2 * number,
              $sformatf("accept %0d of the header-check sweep transferred at %0d, planned %0d", number,
                        u_scoreboard.acc_time[first_accept + number], at + 2 * number));
      for (int channel = 0; channel < channel_count; channel++)
        for (int number = 0; number < TABLE_ENTRIES; number++) begin
          int entry;
          int position;
          position = u_scoreboard.present_list[channel].size() - TABLE_ENTRIES + number;
          entry    = u_scoreboard.present_list[channel][position];
          check(u_scoreboard.entry_header[entry] == at + 2 * number + 1,
                $sformatf("channel %0d header %0d of the header-check sweep transferred at %0d, planned %0d",
                          channel, number, u_scoreboard.entry_header[entry], at + 2 * number + 1));
        end
    end

    // An accept whose only channel is found by the compare while its fragment is still being
    // written, with every engine free, reads the fragment only after its last word. Four channels
    // at a time, and each index slot of every channel in turn.
    for (int round = 0; round < INDEX_DEPTH; round++)
      for (int group = 0; group < CHANNELS / LANES; group++) begin
        int at;
        at = cycle + 10;
        for (int number = 0; number < LANES; number++) begin
          send_fragment(LANES * group + number, 'h850 + round, 4, at, at + 40);
          void'(offer_accept('h850 + round, 24'h1 << (LANES * group + number), at + 12 + 2 * number));
        end
        drain();
      end

    // Lanes held past the expiry, every channel's fragment is complete or has its last word
    // after the expiry. Each index slot of every channel takes both kinds.
    reg_write(ADDR_TIMEOUT, 120);
    for (int round = 0; round < 2 * INDEX_DEPTH; round++) begin
      int at;
      int bcid;
      bcid = 'h8E0 + round;
      at   = cycle + 20;
      for (int channel = 0; channel < channel_count; channel++)
        if ((channel + round / INDEX_DEPTH) % 2 == 0)
          send_fragment(channel, bcid, 3);
        else
          send_fragment(channel, bcid, 3, 0, at + 150);
      lane_force_low = '1;
      void'(offer_accept(bcid, 24'hFFFFFF, at));
      wait_accepts_taken();
      wait_cycles(140);
      lane_force_low = '0;
      drain();
    end
    reg_write(ADDR_TIMEOUT, 400);

    reg_read(ADDR_TIMEOUT_COUNT, data);
    $display("match: %0d channels found, %0d closed by timeout", u_scoreboard.found_seen,
             u_scoreboard.timeout_seen);
  endtask

  // ==========================================================================
  // Test: flow control (both channels of a bank in phase, table full, random tready)
  // ==========================================================================
  task automatic test_flow();
    int start;
    int taken;
    logic [31:0] data;

    // both channels of every bank at full rate, in phase and one cycle apart
    for (int shift = 0; shift < 2; shift++) begin
      start = cycle + 10;
      for (int number = 0; number < 3; number++)
        for (int channel = 0; channel < channel_count; channel++)
          send_fragment(channel, 'h600 + 4 * shift + number, 40, (number == 0) ? start + shift * (channel % 2) : 0);
      wait_ingest();
      for (int number = 0; number < 3; number++)
        void'(offer_accept('h600 + 4 * shift + number, 24'hFFFFFF));
      drain();
    end

    // table filled by back-pressure, accepts offered on consecutive cycles
    lane_force_low = '1;
    start = u_scoreboard.accept_total;
    for (int number = 0; number < 12; number++)
      void'(offer_accept('h600 + number % 3, 24'h1 << number, cycle + 2 + number));
    wait_cycles(60);
    taken = u_scoreboard.accept_total - start;
    check(taken == TABLE_ENTRIES, $sformatf("%0d accepts taken with every lane held, table holds %0d", taken,
                                            TABLE_ENTRIES));
    check(!l1a_ready, "l1a_ready high with the table full");
    reg_read(ADDR_STATUS, data);
    wait_cycles(300);
    check(u_scoreboard.accept_total - start == taken, "accept taken while the table was full");
    lane_force_low = '0;
    drain();

    // random tready with long holds on every lane, word-exact
    traffic_fragments = 30;
    traffic_accepts   = 14;
    random_traffic(24000);
    lanes_ready(100, 0, 1);
    drain(60000);
  endtask

  // ==========================================================================
  // Test: channel enables, and the claims that disables and expiry must not strand
  // ==========================================================================
  task automatic test_enable();
    int channel;
    int accept;
    logic [31:0] data;
    reg_write(ADDR_TIMEOUT, 300);

    // A fragment in progress when its channel is disabled is freed once its last word is stored,
    // and not before. The complete fragments ahead of it in the first rounds, and the rounds
    // themselves in the later ones, move it through every index slot of every channel, whether
    // slots are taken in turn or lowest first.
    for (int round = 0; round < 2 * INDEX_DEPTH; round++) begin
      int at;
      at = cycle + 10;
      for (int number = 0; number < ((round < INDEX_DEPTH) ? round : 0); number++)
        for (int sender = 0; sender < channel_count; sender++)
          send_fragment(sender, 'hA50 + number, 1);
      for (int sender = 0; sender < channel_count; sender++)
        send_fragment(sender, 'hA60 + round, 3, 0, at + 300);
      while (u_ingest.waiting_all() > channel_count)
        @(posedge core_clk);
      wait_cycles(4);
      write_enables(24'h000000);
      wait_cycles(20);
      reg_read(ADDR_EVICT_COUNT, data);
      wait_ingest();
      wait_cycles(20);
      reg_read(ADDR_EVICT_COUNT, data);
      write_enables(ENABLE_RESET[23:0]);
    end

    // a disabled channel drops its fragments and leaves the region
    write_enables(ENABLE_RESET[23:0] & ~24'h000200);
    send_fragment(9, 'h870, 5);
    send_fragment(10, 'h870, 5);
    send_fragment(9, 'h871, 0);
    wait_ingest();
    void'(offer_accept('h870, 24'h000600));
    void'(offer_accept('h870, 24'h000200));
    void'(offer_accept('h872, 24'h000600));
    drain();
    reg_read(ADDR_TIMEOUT_COUNT, data);
    reg_read(ADDR_DROP_COUNT, data);
    reg_read(ADDR_FRAGMENT_COUNT + 9, data);
    write_enables(ENABLE_RESET[23:0]);

    // enable and disable written at every word position of a fragment, under traffic
    channel = 4;
    traffic_channels  = ~(24'h1 << channel);
    traffic_fragments = 12;
    traffic_accepts   = 6;
    start_traffic(1 << 30);
    for (int position = 0; position <= 24; position++)
      for (int disable_case = 1; disable_case >= 0; disable_case--) begin
        int bcid;
        int start_words;
        bcid = 'h880 + 4 * position + 2 * disable_case;
        if (disable_case != 0) begin
          void'(offer_accept(bcid, 24'h1 << channel));
          wait_accepts_taken();
        end
        start_words = u_scoreboard.channel_words[channel];
        send_fragment(channel, bcid, 24);
        while (u_scoreboard.channel_words[channel] < start_words + 1 + position)
          @(posedge core_clk);
        if (disable_case != 0)
          write_enables(enables & ~(24'h1 << channel));
        else
          write_enables(enables | (24'h1 << channel));
        send_fragment(channel, bcid + 1, 5);
        wait_channel(channel);
        void'(offer_accept(bcid + 1, (24'h1 << channel) | 24'h000020));
        if (disable_case == 0)
          void'(offer_accept(bcid, 24'h1 << channel));
        wait_accepts_taken();
        while (u_scoreboard.outstanding > 2)
          @(posedge core_clk);
      end
    stop_traffic();
    drain();
    traffic_channels = '1;

    // a disable after a claim: the claimed fragment still leaves whole
    write_enables(ENABLE_RESET[23:0]);
    send_fragment(6, 'h8F0, 30);
    send_fragment(7, 'h8F0, 30);
    send_fragment(7, 'h8F1, 3);
    wait_ingest();
    lane_force_low = '1;
    void'(offer_accept('h8F0, 24'h0000C0));
    wait_accepts_taken();
    write_enables(ENABLE_RESET[23:0] & ~24'h000080);
    wait_cycles(200);
    lane_force_low = '0;
    drain();
    reg_read(ADDR_EVICT_COUNT, data);
    write_enables(ENABLE_RESET[23:0]);
    send_fragment(7, 'h8F2, 8);
    wait_ingest();
    void'(offer_accept('h8F2, 24'h000080));
    void'(offer_accept('h8F1, 24'h000080));
    drain();

    // header in each cycle around the timer's expiry, then the last word likewise
    reg_write(ADDR_TIMEOUT, 200);
    for (int late = 0; late < 2; late++)
      for (int offset = -8; offset <= 3; offset++) begin
        int at;
        int expiry;
        int target;
        int bcid;
        target  = 14 + (offset + 8) % 8;
        bcid    = 'h850 + 16 * late + offset + 8;
        at = cycle + 10;
        void'(offer_accept(bcid, 24'h1 << target, at));
        wait_accepts_taken();
        accept = u_scoreboard.accept_total - 1;
        expiry = u_scoreboard.acc_time[accept] + 200;
        if (late)
          send_fragment(target, bcid, 4, expiry - 60, expiry + offset);
        else
          send_fragment(target, bcid, 2, expiry + offset);
        drain();
      end

    // A disable that lands as an accept transfers. The accept takes the enables of its transfer
    // cycle, so it either leaves the channel out or takes its stored fragment, and never closes it.
    // Seven channels hold a fragment each, and seven accepts of one channel each transfer on
    // consecutive cycles from a start that is swept across the write up to its acknowledge. The
    // request rises in each third of the core period in turn, since that sets the core edge at
    // which the write lands. Seven accepts leave a table entry free, so none waits.
    reg_write(ADDR_TIMEOUT, 100);
    for (int phase = 0; phase < 3; phase++)
      for (int start = 1; start < 48; start += 7) begin
        int rise;
        int bcid;
        int first_accept;
        bcid = 'hA80 + 8 * phase + start / 7;
        for (int number = 0; number < 7; number++)
          send_fragment(16 + number, bcid, 3);
        wait_ingest();
        wait_cycles(12);
        wait_request_phase(phase, 3);
        void'(u_reg.submit(1'b1, ADDR_CHANNEL_ENABLE, {8'h00, ENABLE_RESET[23:0] & ~24'h7F0000}));
        while (!reg_req)
          @(posedge core_clk);
        rise         = cycle;
        first_accept = u_scoreboard.accept_total;
        for (int number = 0; number < 7; number++)
          void'(offer_accept(bcid, 24'h010000 << number, rise + start + number));
        wait_registers();
        enables = ENABLE_RESET[23:0] & ~24'h7F0000;
        drain();
        for (int number = 0; number < 7; number++) begin
          int accept;
          accept = first_accept + number;
          check(u_scoreboard.acc_time[accept] == rise + start + number,
                $sformatf("accept %0d of the disable sweep transferred %0d cycles after the request, planned %0d",
                          number, u_scoreboard.acc_time[accept] - rise, start + number));
          check(u_scoreboard.outcome[accept * CHANNELS + 16 + number] != -1,
                $sformatf("accept %0d cycles after the request of a disable closed channel %0d",
                          u_scoreboard.acc_time[accept] - rise, 16 + number));
        end
        write_enables(ENABLE_RESET[23:0]);
      end

    reg_read(ADDR_TIMEOUT_COUNT, data);
    $display("enable: %0d channels found, %0d closed by timeout", u_scoreboard.found_seen,
             u_scoreboard.timeout_seen);
  endtask

  // ==========================================================================
  // Test: storage (eviction, ring wrap, lifetime, stopped sender)
  // ==========================================================================
  // The lane that presents the event header of an accept, or -1
  function automatic int presenting_lane(input int l1id);
    for (int lane = 0; lane < lane_count; lane++)
      if (lane_tvalid[lane] && lane_tdata[32*lane+28 +: 4] == TYPE_EVENT_HEADER
          && int'(lane_tdata[32*lane+12 +: 16]) == l1id)
        return lane;
    return -1;
  endfunction

  // A header that needs the words of a claimed fragment waits, and the empty fragment that it
  // evicts on the way stays matchable until the header is indexed. After a disable has emptied
  // the indexes, each channel holds an empty fragment, two 4-word fragments that held accepts
  // claim and a 200-word one, and its next header needs the first claimed fragment's words. An
  // accept of the empty fragment's BCID finds it on every channel, and its claim holds each header
  // after the first claim is read. Later headers wrap each index past the empty fragment's place
  // and evict every entry after it, so that a claim count left behind by an early release would
  // keep an entry from eviction. Each round moves the fragments by three index places, so that
  // every place takes each role, and a filler first puts each empty fragment's ring place at a
  // multiple of 8 words.
  task automatic victim_claims();
    reg_write(ADDR_TIMEOUT, 1500);
    for (int round = 0; round < INDEX_DEPTH; round++) begin
      int first;
      int second;
      int holder;
      int lane;
      int bcid;
      bcid = 'h7B0 + 16 * round;

      // filler, then empty indexes
      for (int channel = 0; channel < channel_count; channel++)
        send_fragment(channel, bcid + 15, (8 - u_scoreboard.write_pointer[channel] % 8) % 8);
      wait_ingest();
      write_enables(24'h000000);
      wait_cycles(20);
      write_enables(ENABLE_RESET[23:0]);

      // empty, claimed, claimed and unclaimed fragments
      for (int channel = 0; channel < channel_count; channel++) begin
        send_fragment(channel, bcid, 0);
        send_fragment(channel, bcid + 1, 4);
        send_fragment(channel, bcid + 2, 4);
        send_fragment(channel, bcid + 3, 200);
      end
      wait_ingest();
      wait_cycles(10);
      lane_force_low = '1;
      first  = offer_accept(bcid + 1, 24'hFFFFFF);
      second = offer_accept(bcid + 2, 24'hFFFFFF);
      wait_accepts_taken();
      wait_cycles(20);

      // headers that need 2 of the first claimed fragment's 4 words, then the holder's accept
      for (int channel = 0; channel < channel_count; channel++)
        send_fragment(channel, bcid + 4, 50);
      wait_cycles(40);
      holder = offer_accept(bcid, 24'hFFFFFF);
      wait_accepts_taken();
      wait_cycles(20);

      // every lane but the holder's runs, and headers queue behind the waiting ones
      lane = presenting_lane(holder);
      check(lane >= 0, "the event of the accept that claims the empty fragments is not presented");
      lane_force_low = (lane >= 0) ? LANES'(1 << lane) : '0;
      while (!u_scoreboard.acc_done[accept_index(first)] || !u_scoreboard.acc_done[accept_index(second)])
        @(posedge core_clk);
      for (int number = 0; number < 5; number++)
        for (int channel = 0; channel < channel_count; channel++)
          send_fragment(channel, bcid + 5 + number, 0);
      wait_cycles(200);

      // the holder's event, then headers that evict every entry
      lane_force_low = '0;
      for (int number = 0; number < INDEX_DEPTH; number++)
        for (int channel = 0; channel < channel_count; channel++)
          send_fragment(channel, bcid + 5 + number, 0);
      drain();
    end
  endtask

  // A claim made on the oldest entry while a header evicts towards it holds the header, and the
  // empty fragment that the header evicted before it stays matchable. After a disable has emptied
  // the indexes, each channel holds an empty fragment, then an 8-word fragment that the next
  // header needs, an 8-word fragment that a held accept claims and a 200-word one. The next
  // header needs 44 words, so it evicts the empty fragment and the first 8-word one. An accept of
  // the first 8-word fragment transfers in the cycle of that header, so that its compare comes
  // while eviction stands at that fragment and claims it there. An accept of the empty fragment's
  // BCID then comes while the headers wait, and it must find the empty fragment. Fillers before
  // the disable put the first 8-word fragment on index place 0, 2, 4 and 6 in turn.
  task automatic claim_at_head();
    reg_write(ADDR_TIMEOUT, 400);
    for (int round = 0; round < INDEX_DEPTH / 2; round++) begin
      int bcid;
      int start;
      bcid = 'h6C0 + 16 * round;

      // fillers to the empty fragment's index place, then empty indexes
      for (int channel = 0; channel < channel_count; channel++)
        while ((u_scoreboard.index_places[channel] + u_ingest.waiting(channel)) % INDEX_DEPTH
               != (2 * round + INDEX_DEPTH - 1) % INDEX_DEPTH)
          send_fragment(channel, bcid + 15, 0);
      wait_ingest();
      write_enables(24'h000000);
      wait_cycles(20);
      write_enables(ENABLE_RESET[23:0]);

      // empty, needed, claimed and long fragments
      for (int channel = 0; channel < channel_count; channel++) begin
        send_fragment(channel, bcid, 0);
        send_fragment(channel, bcid + 1, 8);
        send_fragment(channel, bcid + 2, 8);
        send_fragment(channel, bcid + 3, 200);
      end
      wait_ingest();
      wait_cycles(10);
      lane_force_low = '1;
      void'(offer_accept(bcid + 2, 24'hFFFFFF));
      wait_accepts_taken();
      wait_cycles(20);

      // headers that need the first 8-word fragment, and the accept of it in the same cycle
      start = cycle + 10;
      for (int channel = 0; channel < channel_count; channel++)
        send_fragment(channel, bcid + 4, 44, start);
      void'(offer_accept(bcid + 1, 24'hFFFFFF, start));
      wait_accepts_taken();
      wait_cycles(40);

      // the empty fragment's accept while the headers wait
      void'(offer_accept(bcid, 24'hFFFFFF));
      wait_accepts_taken();
      wait_cycles(40);
      lane_force_low = '0;
      drain();
    end
  endtask

  // An age tick in the cycle in which a waiting header is indexed counts toward its age. In each
  // trial channels 4 and 6 hold a claimed 8-word fragment at the head of a full index, and their
  // next headers, sent in one cycle, wait for the claims. Channel 6's claim is read at once, and an
  // accept one period after its header must take the fragment. Channel 4's claim is read after
  // more than two periods, and an accept more than three periods after the header must close the
  // channel. The tick phase is not seen at the ports, so each trial starts one cycle later against
  // the ticks, and in one trial of the period channel 4's header is indexed in the cycle of its
  // third tick.
  task automatic tick_at_indexing();
    int period;
    int spacing;
    int first;
    int release_early;
    int release_late;
    int found_at;
    int closed_at;
    int held   [2][$];
    int found  [$];
    int closed [$];
    period        = 24;
    spacing       = 7 * period + 1;
    release_early = 4;
    release_late  = 2 * period + 7;
    found_at      = period;
    closed_at     = 3 * period + 6;
    lanes_ready(100, 0, 1);
    for (int lane = 0; lane < lane_count; lane++)
      hold_left[lane] = 0;
    reg_write(ADDR_TIMEOUT, 8);
    reg_write(ADDR_AGE_PERIOD, period);
    wait_cycles(120);
    first = cycle + 60;
    for (int trial = 0; trial < period; trial++) begin
      int at;
      int bcid;
      int lane    [2];
      int headers [2];
      int words   [2];
      int indexed [2];
      at   = first + trial * spacing;
      bcid = 'h300 + 8 * trial;
      check(cycle < at - 50, $sformatf("trial %0d: no time left to set up its headers at %0d", trial, at));
      while (cycle < at - 50)
        @(posedge core_clk);

      // claimed fragment at the head of each index, then the waiting headers
      lane_force_low = '1;
      for (int side = 0; side < 2; side++) begin
        send_fragment(4 + 2 * side, bcid + side, 8);
        for (int number = 0; number < INDEX_DEPTH - 1; number++)
          send_fragment(4 + 2 * side, bcid + 7, 0);
        send_fragment(4 + 2 * side, bcid + 2 + side, 2, at);
      end
      while (u_ingest.waiting(4) > 3 || u_ingest.waiting(6) > 3)
        @(posedge core_clk);
      for (int side = 0; side < 2; side++)
        held[side].push_back(offer_accept(bcid + side, 24'h000010 << (2 * side)));
      found.push_back(offer_accept(bcid + 3, 24'h000040, at + found_at));
      closed.push_back(offer_accept(bcid + 2, 24'h000010, at + closed_at));
      for (int side = 0; side < 2; side++) begin
        lane[side] = -1;
        while (lane[side] < 0 && cycle < at - 1) begin
          lane[side] = presenting_lane(held[side][trial]);
          @(posedge core_clk);
        end
        check(lane[side] >= 0, $sformatf("trial %0d: the held event of channel %0d is not presented",
                                         trial, 4 + 2 * side));
      end

      // headers in the scheduled cycle
      while (cycle < at)
        @(posedge core_clk);
      for (int side = 0; side < 2; side++)
        headers[side] = u_scoreboard.channel_headers[4 + 2 * side];
      @(posedge core_clk);
      for (int side = 0; side < 2; side++) begin
        check(u_scoreboard.channel_headers[4 + 2 * side] == headers[side] + 1,
              $sformatf("trial %0d: channel %0d's header did not transfer at %0d", trial, 4 + 2 * side, at));
        words[side]   = u_scoreboard.channel_words[4 + 2 * side];
        indexed[side] = -1;
      end

      // claims read, and each header's indexing seen at its first payload word
      while (cycle < at + closed_at) begin
        if (cycle == at + release_early && lane[1] >= 0)
          lane_force_low[lane[1]] = 1'b0;
        if (cycle == at + release_late)
          lane_force_low = '0;
        for (int side = 0; side < 2; side++)
          if (indexed[side] < 0 && u_scoreboard.channel_words[4 + 2 * side] > words[side])
            indexed[side] = cycle - at;
        @(posedge core_clk);
      end
      check(indexed[1] >= 0 && indexed[1] <= found_at - COMPARE_SURE,
            $sformatf("trial %0d: channel 6's header not indexed before the accept of its BCID", trial));

      // Channel 4's header waits over two periods, and is indexed early enough that a tick lost at
      // its indexing would keep the entry live at the closing accept's compare.
      check(indexed[0] >= closed_at - period + 5 && indexed[0] <= 3 * period,
            $sformatf("trial %0d: channel 4's header indexed %0d cycles after its transfer, outside %0d to %0d",
                      trial, indexed[0], closed_at - period + 5, 3 * period));
      drain();
    end

    // outcomes
    for (int trial = 0; trial < period; trial++) begin
      for (int side = 0; side < 2; side++)
        check(u_scoreboard.outcome[accept_index(held[side][trial]) * CHANNELS + 4 + 2 * side] >= 0,
              $sformatf("trial %0d: channel %0d's fragment that held the index not found", trial, 4 + 2 * side));
      check(u_scoreboard.outcome[accept_index(found[trial]) * CHANNELS + 6] >= 0,
            $sformatf("trial %0d: L1 ID %04x did not find channel 6's fragment one period after its header",
                      trial, found[trial]));
      check(u_scoreboard.outcome[accept_index(closed[trial]) * CHANNELS + 4] == -1,
            $sformatf("trial %0d: L1 ID %04x did not close channel 4, %0d cycles after its header",
                      trial, closed[trial], closed_at));
    end
  endtask

  task automatic test_storage();
    logic [31:0] data;
    int start;
    int events_before;
    victim_claims();
    claim_at_head();
    reg_write(ADDR_TIMEOUT, 300);

    // index full: the oldest of twice the index depth leave
    for (int number = 0; number < 2 * INDEX_DEPTH; number++)
      send_fragment(10, 'h700 + number, 2);
    wait_ingest();
    wait_cycles(20);
    void'(offer_accept('h700, 24'h000400));
    void'(offer_accept('h700 + INDEX_DEPTH - 1, 24'h000400));
    void'(offer_accept('h700 + INDEX_DEPTH, 24'h000400));
    void'(offer_accept('h700 + 2 * INDEX_DEPTH - 1, 24'h000400));
    drain();
    reg_read(ADDR_EVICT_COUNT, data);

    // ring space: 100-word fragments, then 255 and 1 words, across the ring's end
    send_fragment(11, 'h720, 100);
    send_fragment(11, 'h721, 100);
    send_fragment(11, 'h722, 100);
    wait_ingest();
    wait_cycles(20);
    for (int number = 0; number < 3; number++)
      void'(offer_accept('h720 + number, 24'h000800));
    drain();
    send_fragment(11, 'h723, 255);
    send_fragment(11, 'h724, 1);
    send_fragment(11, 'h725, 255);
    send_fragment(11, 'h726, 0);
    wait_ingest();
    wait_cycles(20);
    for (int number = 1; number < 7; number++)
      void'(offer_accept('h720 + number, 24'h000800));
    drain();
    reg_read(ADDR_EVICT_COUNT, data);

    // A claimed oldest entry holds the next header's index place. The header is taken at its
    // transfer and waits. Until it is indexed its victim is still matched, and an accept of its
    // own BCID is found by the header check. Fragments are longer than an engine's output FIFO,
    // so that held lanes keep the claims.
    reg_write(ADDR_TIMEOUT, 1000);
    for (int number = 0; number < INDEX_DEPTH; number++)
      send_fragment(13, 'h730 + number, 8);
    wait_ingest();
    lane_force_low = '1;
    void'(offer_accept('h730, 24'h002000));
    wait_accepts_taken();
    wait_cycles(20);
    start = u_scoreboard.channel_words[13];
    send_fragment(13, 'h740, 8);
    wait_cycles(40);
    void'(offer_accept('h730, 24'h002000));
    void'(offer_accept('h740, 24'h002000));
    wait_accepts_taken();
    wait_cycles(260);
    check(u_scoreboard.channel_words[13] == start + 1, "channel 13 did not take the header alone at its transfer");
    check(u_ingest.waiting(13) > 0, "channel 13 evicted a claimed entry");
    lane_force_low = '0;
    drain();
    void'(offer_accept('h740, 24'h002000));
    void'(offer_accept('h730, 24'h002000));
    void'(offer_accept('h731, 24'h002000));
    drain();

    // A header that waits for ring space held by a claim is counted at its transfer, and an accept
    // of its BCID in the wait takes the older entry of that BCID.
    send_fragment(2, 'h7A1, 200);
    send_fragment(2, 'h7A0, 1);
    wait_ingest();
    lane_force_low = '1;
    void'(offer_accept('h7A1, 24'h000004));
    wait_accepts_taken();
    send_fragment(2, 'h7A0, 100);
    wait_cycles(40);
    void'(offer_accept('h7A0, 24'h000004));
    wait_accepts_taken();
    reg_read(ADDR_FRAGMENT_COUNT + 2, data);
    wait_cycles(200);
    lane_force_low = '0;
    drain();
    void'(offer_accept('h7A0, 24'h000004));
    drain();

    // sender stops mid-fragment after the accept found it, other channels flow on
    reg_write(ADDR_TIMEOUT, 500);
    send_fragment(15, 'h750, 20, 0, 0, 5);
    send_fragment(16, 'h750, 3);
    wait_ingest();
    void'(offer_accept('h750, 24'h018000));
    wait_accepts_taken();
    events_before = u_scoreboard.event_total;
    traffic_channels = ~24'h008000;
    random_traffic(900);
    traffic_channels = '1;
    check(u_scoreboard.event_total - events_before >= 3, "other channels stopped while channel 15 waited");
    drain();
    resume_fragment(15, 20, 5);
    wait_ingest();
    void'(offer_accept('h750, 24'h008000));
    drain();

    // lifetime of 128 to 192 cycles, once the old period has run out
    reg_write(ADDR_TIMEOUT, 150);
    reg_write(ADDR_AGE_PERIOD, 64);
    wait_cycles(2200);
    send_fragment(14, 'h760, 2);
    wait_ingest();
    start = cycle;
    void'(offer_accept('h760, 24'h004000, start + 60));
    void'(offer_accept('h760, 24'h004000, start + 320));
    drain();

    // the BCID comes back after the lifetime: the new fragment is taken, not the old
    void'(offer_accept('h760, 24'h004000));
    wait_accepts_taken();
    wait_cycles(30);
    send_fragment(14, 'h760, 3);
    drain();
    void'(offer_accept('h760, 24'h004000));
    drain();

    // Every index slot of every channel ages: entries older than three periods are closed, and
    // a young one is found.
    for (int number = 0; number < INDEX_DEPTH; number++)
      for (int channel = 0; channel < channel_count; channel++)
        send_fragment(channel, 'h768 + number, 1);
    wait_ingest();
    wait_cycles(3 * 64 + 40);
    for (int channel = 0; channel < channel_count; channel += 2)
      send_fragment(channel, 'h767, 1);
    wait_ingest();
    for (int number = 0; number < INDEX_DEPTH - 1; number++)
      void'(offer_accept('h768 + number, 24'hFFFFFF));
    wait_accepts_taken();
    void'(offer_accept('h767, 24'hFFFFFF));
    void'(offer_accept('h768 + INDEX_DEPTH - 1, 24'hFFFFFF));
    drain();

    // A header that waits for ring space held by a claim ages from its transfer. Indexed past its
    // lifetime, it is taken neither by the header check for an accept that came while it waited
    // nor by the compare of an accept after it, so both accepts close the channel.
    reg_write(ADDR_TIMEOUT, 600);
    reg_write(ADDR_AGE_PERIOD, 100);
    wait_cycles(200);
    begin
      int at;
      int held_accept;
      int waiting_accept;
      int later_accept;
      int headers;
      int header_time;
      at = cycle + 10;
      lane_force_low = '1;
      headers = u_scoreboard.channel_headers[19];
      send_fragment(19, 'h790, 200, at);
      send_fragment(19, 'h791, 100);
      held_accept = offer_accept('h790, 24'h080000, at + 4);
      while (u_scoreboard.channel_headers[19] < headers + 2)
        @(posedge core_clk);
      header_time    = cycle;
      waiting_accept = offer_accept('h791, 24'h080000, header_time + 450);
      wait_accepts_taken();
      check(!ing_ready[19], "channel 19's header no longer waits at the accept of its BCID");
      wait_cycles(20);
      lane_force_low = '0;
      while (!ing_ready[19])
        @(posedge core_clk);
      check(cycle - header_time > 4 * 100, "channel 19's header did not wait past its lifetime");
      later_accept = offer_accept('h791, 24'h080000, cycle + 5);
      drain();
      check(u_scoreboard.outcome[accept_index(held_accept) * CHANNELS + 19] >= 0,
            "channel 19's fragment that held the ring not found");
      for (int number = 0; number < 2; number++) begin
        int l1id;
        l1id = (number == 0) ? waiting_accept : later_accept;
        check(u_scoreboard.outcome[accept_index(l1id) * CHANNELS + 19] == -1,
              $sformatf("L1 ID %04x did not close channel 19, whose header was indexed past its lifetime", l1id));
      end
    end

    tick_at_indexing();

    // a period of 0 stops ageing
    reg_write(ADDR_AGE_PERIOD, 0);
    wait_cycles(100);
    send_fragment(14, 'h761, 2);
    wait_ingest();
    wait_cycles(800);
    void'(offer_accept('h761, 24'h004000));
    drain();
    reg_write(ADDR_AGE_PERIOD, AGE_PERIOD_RESET);
    reg_read(ADDR_EVICT_COUNT, data);
    reg_read(ADDR_TIMEOUT_COUNT, data);
  endtask

  // ==========================================================================
  // Test: register port
  // ==========================================================================
  task automatic read_all_counters();
    logic [31:0] data;
    for (int addr = ADDR_STATUS; addr <= ADDR_DROP_COUNT; addr++)
      reg_read(8'(addr), data);
    for (int channel = 0; channel < channel_count; channel += 5)
      reg_read(8'(ADDR_FRAGMENT_COUNT + channel), data);
  endtask

  task automatic read_every_counter();
    logic [31:0] data;
    for (int addr = ADDR_ACCEPT_COUNT; addr <= ADDR_DROP_COUNT; addr++)
      reg_read(8'(addr), data);
    for (int channel = 0; channel < channel_count; channel++)
      reg_read(8'(ADDR_FRAGMENT_COUNT + channel), data);
  endtask

  // Headers alone, the same number on every channel
  function automatic void send_headers(input int count, input int bcid);
    for (int number = 0; number < count; number++)
      for (int channel = 0; channel < channel_count; channel++)
        send_fragment(channel, bcid + number % 16, 0);
  endfunction

  // Every counter is taken past 255 and 511 and read. The counters are cleared between phases and
  // left at different upper bits, so that a read of one counter cannot pass for another's.
  task automatic count_past_carries();
    logic [31:0] data;

    // each counter right after a core reset
    core_reset_pulse(RESET_MINIMUM);
    read_every_counter();

    // disabled channels by bits of their number: fragment and drop counters
    write_enables(24'h000000);
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      reg_write(ADDR_COUNTER_CLEAR, 32'h0000_0001);
      for (int number = 0; number < 260; number++)
        for (int channel = 0; channel < channel_count; channel++)
          if (channel[bit_index])
            send_fragment(channel, 'h3E0 + number % 16, 0);
      wait_ingest();
      read_every_counter();
    end
    write_enables(ENABLE_RESET[23:0]);

    // headers on every channel: fragment and eviction counters
    reg_write(ADDR_COUNTER_CLEAR, 32'h0000_0001);
    send_headers(520, 'h300);
    wait_ingest(40000);
    wait_cycles(10);
    read_every_counter();

    // Empty regions: accept and event counters. The last accepts of the first 256 wait on held
    // lanes, so that the two counters stand on either side of 256.
    reg_write(ADDR_COUNTER_CLEAR, 32'h0000_0001);
    for (int number = 0; number < 250; number++)
      void'(offer_accept('h3F0, 24'h000000));
    drain(40000);
    lane_force_low = '1;
    for (int number = 0; number < 6; number++)
      void'(offer_accept('h3F0, 24'h000000));
    wait_accepts_taken();
    wait_cycles(10);
    reg_read(ADDR_ACCEPT_COUNT, data);
    reg_read(ADDR_EVENT_COUNT, data);
    lane_force_low = '0;
    for (int number = 0; number < 264; number++)
      void'(offer_accept('h3F0, 24'h000000));
    drain(40000);
    read_every_counter();

    // closed regions: timeout counter
    reg_write(ADDR_COUNTER_CLEAR, 32'h0000_0001);
    reg_write(ADDR_TIMEOUT, 40);
    for (int number = 0; number < 22; number++)
      void'(offer_accept('h3F1, 24'hFFFFFF));
    drain(40000);
    read_every_counter();
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [7:0]  ignored [$];

    // every address after reset
    for (int addr = 0; addr < 8'h40; addr++)
      reg_read(8'(addr), data);
    reg_read(8'h40, data);
    reg_read(8'h7F, data);
    reg_read(8'h80, data);
    reg_read(8'hFF, data);

    // read-write registers and their unused bits
    reg_write(ADDR_TIMEOUT, 32'hFFFF_FFFF);
    reg_read(ADDR_TIMEOUT, data);
    reg_write(ADDR_TIMEOUT, 32'h1234_5678);
    reg_read(ADDR_TIMEOUT, data);
    reg_write(ADDR_AGE_PERIOD, 32'hFFFF_FFFF);
    reg_read(ADDR_AGE_PERIOD, data);
    reg_write(ADDR_AGE_PERIOD, 32'hA5A5_0000);
    reg_read(ADDR_AGE_PERIOD, data);
    reg_write(ADDR_CHANNEL_ENABLE, 32'hFFFF_FFFF);
    reg_read(ADDR_CHANNEL_ENABLE, data);
    reg_write(ADDR_CHANNEL_ENABLE, 32'h5A5A_5A5A);
    reg_read(ADDR_CHANNEL_ENABLE, data);
    enables = 24'h5A5A5A;
    write_enables(ENABLE_RESET[23:0]);
    reg_write(ADDR_TIMEOUT, 32'h0000_0300);
    reg_write(ADDR_AGE_PERIOD, AGE_PERIOD_RESET);

    // read-only and unlisted addresses ignore writes
    ignored = '{8'h00, 8'h05, 8'h06, 8'h07, 8'h08, 8'h0A, 8'h0C, 8'h0D, 8'h1F, 8'h23, 8'h37, 8'h38, 8'h41, 8'hFE};
    foreach (ignored[index])
      reg_write(ignored[index], 32'hFFFF_FFFF);
    for (int addr = 0; addr < 8'h10; addr++)
      reg_read(8'(addr), data);
    reg_read(ADDR_FRAGMENT_COUNT + 3, data);

    // counters under traffic, clears with and without bit 0
    traffic_fragments = 20;
    traffic_accepts   = 10;
    start_traffic(1 << 30);
    for (int round = 0; round < 6; round++) begin
      read_all_counters();
      if (round == 2) begin
        reg_write(ADDR_COUNTER_CLEAR, 32'h0000_0001);
        reg_read(ADDR_COUNTER_CLEAR, data);
      end
      if (round == 4)
        reg_write(ADDR_COUNTER_CLEAR, 32'hFFFF_FFFE);
      reg_write(ADDR_TIMEOUT, 200 + 100 * round);
      write_enables(enables ^ (24'h1 << (3 * round)));
    end
    stop_traffic();
    drain(60000);
    read_all_counters();
    write_enables(ENABLE_RESET[23:0]);
    reg_write(ADDR_COUNTER_CLEAR, 32'h0000_0001);
    read_all_counters();

    // register-port reset in some cycles of a write; the full sweep is in the reset test
    for (int offset = 0; offset < 12; offset += 3) begin
      logic [31:0] previous;
      reg_read(ADDR_AGE_PERIOD, previous);
      void'(u_reg.submit(1'b1, ADDR_AGE_PERIOD, 32'h0000_0700 + offset));
      while (!reg_req)
        @(posedge reg_clk);
      repeat (offset) @(posedge reg_clk);
      reg_reset_pulse(RESET_MINIMUM);
      wait_registers();
      reg_read(ADDR_AGE_PERIOD, data);
      check(data == previous || data == 32'h0000_0700 + offset,
            $sformatf("AGE_PERIOD %08x after a write cut by a register-port reset", data));
      reg_read(ADDR_TIMEOUT, data);
      reg_read(ADDR_CHANNEL_ENABLE, data);
    end
    reg_write(ADDR_AGE_PERIOD, AGE_PERIOD_RESET);

    count_past_carries();
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================
  // Words and an accept wait through the reset, so they transfer at the first ready edge after it
  task automatic access_after_reset(input int bcid);
    void'(offer_accept(bcid, 24'h000003));
    send_fragment(0, bcid, 3);
    send_fragment(1, bcid, 0);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] timeout_now;

    // core reset alone in mid-traffic, at its minimum length
    traffic_fragments = 30;
    traffic_accepts   = 15;
    for (int round = 0; round < 6; round++) begin
      start_traffic(1 << 30);
      wait_cycles(300 + below(500));
      fork
        core_reset_pulse(RESET_MINIMUM);
        begin
          wait (!core_rst_n);
          @(posedge core_clk);
          access_after_reset('h900 + round);
          void'(u_reg.submit(1'b0, ADDR_TIMEOUT, '0));
        end
      join
      wait_cycles(200);
      stop_traffic();
      drain(60000);
    end

    // register-port reset alone in mid-traffic
    for (int round = 0; round < 4; round++) begin
      start_traffic(1 << 30);
      wait_cycles(200 + below(300));
      void'(u_reg.submit(1'b0, ADDR_ACCEPT_COUNT, '0));
      wait_cycles(below(40));
      reg_reset_pulse(RESET_MINIMUM);
      void'(u_reg.submit(1'b0, ADDR_EVENT_COUNT, '0));
      wait_cycles(300);
      stop_traffic();
      drain(60000);
    end

    // both resets together, released in either order
    for (int round = 0; round < 4; round++) begin
      start_traffic(1 << 30);
      wait_cycles(300);
      @(posedge reg_clk);
      #(reg_period_ns * 0.3);
      core_rst_n = 1'b0;
      reg_rst_n  = 1'b0;
      access_after_reset('h910 + round);
      void'(u_reg.submit(1'b0, ADDR_CHANNEL_ENABLE, '0));
      if (round % 2 == 0) begin
        repeat (RESET_MINIMUM) @(posedge core_clk);
        #(core_period_ns * 0.3);
        core_rst_n = 1'b1;
        repeat (RESET_MINIMUM) @(posedge reg_clk);
        #(reg_period_ns * 0.3);
        reg_rst_n = 1'b1;
      end else begin
        repeat (RESET_MINIMUM) @(posedge reg_clk);
        #(reg_period_ns * 0.3);
        reg_rst_n = 1'b1;
        repeat (RESET_MINIMUM + 3) @(posedge core_clk);
        #(core_period_ns * 0.3);
        core_rst_n = 1'b1;
      end
      enables = ENABLE_RESET[23:0];
      wait_cycles(300);
      stop_traffic();
      drain(60000);
    end

    // core reset in each core cycle of a register write and of a read
    timeout_now = TIMEOUT_RESET;
    for (int offset = 0; offset < 100; offset++) begin
      bit is_write;
      is_write = (offset % 3) != 2;
      void'(u_reg.submit(is_write, ADDR_TIMEOUT, 32'h0000_0400 + offset));
      while (!reg_req)
        @(posedge core_clk);
      repeat (offset) @(posedge core_clk);
      if (!u_reg.busy())
        break;
      core_reset_pulse(RESET_MINIMUM);
      access_after_reset('h920 + offset);
      wait_registers();
      reg_read(ADDR_TIMEOUT, data);
      drain();
    end

    // register-port reset in each register cycle of a write and of a read, under traffic
    traffic_fragments = 15;
    traffic_accepts   = 6;
    start_traffic(1 << 30);
    for (int offset = 0; offset < 24; offset++) begin
      bit is_write;
      is_write = (offset % 4) != 3;
      reg_read(ADDR_TIMEOUT, timeout_now);
      void'(u_reg.submit(is_write, ADDR_TIMEOUT, 32'h0000_0600 + offset));
      while (!reg_req)
        @(posedge reg_clk);
      repeat (offset) @(posedge reg_clk);
      if (!u_reg.busy())
        break;
      reg_reset_pulse(RESET_MINIMUM);
      wait_registers();
      reg_read(ADDR_TIMEOUT, data);
      check(data == timeout_now || (is_write && data == 32'h0000_0600 + offset),
            $sformatf("TIMEOUT %08x after a write of %08x cut by a register-port reset (was %08x)", data,
                      32'h0000_0600 + offset, timeout_now));
      reg_read(ADDR_CHANNEL_ENABLE, data);
      reg_read(ADDR_AGE_PERIOD, data);
    end
    stop_traffic();
    drain(60000);

    // both resets in some cycles of a write
    for (int offset = 0; offset < 16; offset += 3) begin
      void'(u_reg.submit(1'b1, ADDR_TIMEOUT, 32'h0000_0700 + offset));
      while (!reg_req)
        @(posedge reg_clk);
      repeat (offset) @(posedge reg_clk);
      #(reg_period_ns * 0.3);
      core_rst_n = 1'b0;
      reg_rst_n  = 1'b0;
      repeat (RESET_MINIMUM) @(posedge reg_clk);
      #(reg_period_ns * 0.3);
      core_rst_n = 1'b1;
      reg_rst_n  = 1'b1;
      enables = ENABLE_RESET[23:0];
      access_after_reset('h980 + offset);
      wait_registers();
      reg_read(ADDR_TIMEOUT, data);
      drain();
    end

    // A read raised at the first register edge after a register-port reset of minimum length is
    // taken at the third, since the reset is released through a two-stage synchronizer. It is
    // then acknowledged one register cycle later than a read raised with the port idle, when both
    // reads are taken in the same phase of the core clock. Each reference read comes a whole
    // number of both clocks' periods before, so that the core answers both in the same number of
    // its cycles. Three phases are taken.
    begin
      int repeat_edges;
      int first_raise;
      int reference_ack [3];
      repeat_edges = phase_repeat();
      check(repeat_edges > 100, "no common multiple of the two clock periods for the register port's timing");
      wait_registers();
      first_raise = reg_edges + 4;
      for (int number = 0; number < 3; number++)
        timed_read(first_raise + 30 * number, 1'b0, reference_ack[number]);
      for (int number = 0; number < 3; number++) begin
        int raise_edge;
        int ack_edge;
        int expected;
        raise_edge = first_raise + 30 * number + repeat_edges - 1;
        expected   = reference_ack[number] - (first_raise + 30 * number) + 1;
        timed_read(raise_edge, 1'b1, ack_edge);
        check(ack_edge - raise_edge == expected,
              $sformatf("read after a register-port reset acknowledged %0d cycles after its request, %0d expected",
                        ack_edge - raise_edge, expected));
      end
    end
  endtask

  // Register-clock cycles after which both clocks stand in the same phase again, or -1. The
  // clocks' half periods are whole picoseconds.
  function automatic int phase_repeat();
    longint core_ps;
    longint reg_ps;
    core_ps = 2 * longint'($rtoi(core_period_ns * 500.0 + 0.5));
    reg_ps  = 2 * longint'($rtoi(reg_period_ns * 500.0 + 0.5));
    for (int count = 1; count <= 2000; count++)
      if ((count * reg_ps) % core_ps == 0)
        return count;
    return -1;
  endfunction

  // A read of ID whose request rises at a given register edge, with or without a register-port
  // reset of minimum length released in the register cycle before. Gives the edge at which the
  // acknowledge rises. Signals are sampled at falling edges, where they are settled.
  task automatic timed_read(input int raise_edge, input bit after_reset, output int ack_edge);
    ack_edge = -1;
    if (reg_edges >= raise_edge - (after_reset ? RESET_MINIMUM + 1 : 1)) begin
      u_scoreboard.fail($sformatf("register edge %0d for a timed read already passed", raise_edge));
      return;
    end
    while (reg_edges < raise_edge - (after_reset ? RESET_MINIMUM + 1 : 1))
      @(negedge reg_clk);
    check(!u_reg.busy() && !reg_req && !reg_ack, "register port busy before a timed read");
    if (after_reset) begin
      reg_rst_n = 1'b0;
      void'(u_reg.submit(1'b0, ADDR_ID, '0));
      while (reg_edges < raise_edge - 1)
        @(negedge reg_clk);
      reg_rst_n = 1'b1;
    end else begin
      void'(u_reg.submit(1'b0, ADDR_ID, '0));
    end
    @(negedge reg_clk);
    check(reg_req && reg_edges == raise_edge,
          $sformatf("timed read raised at register edge %0d, planned %0d", reg_edges, raise_edge));
    while (!reg_ack && reg_edges < raise_edge + 40)
      @(negedge reg_clk);
    check(reg_ack, "timed read not acknowledged");
    ack_edge = reg_edges;
    wait_registers();
  endtask

  // ==========================================================================
  // Test: random traffic with register accesses and resets
  // ==========================================================================
  task automatic test_random();
    traffic_fragments = 20 + below(20);
    traffic_accepts   = 8 + below(10);
    traffic_registers = 4;
    traffic_long      = 3 + below(6);
    reg_write(ADDR_AGE_PERIOD, 400 + below(400));
    for (int round = 0; round < 4; round++) begin
      random_traffic(6000);
      if (round == 1)
        core_reset_pulse(RESET_MINIMUM + below(3));
      if (round == 2)
        reg_reset_pulse(RESET_MINIMUM + below(3));
    end
    traffic_registers = 0;
    lanes_ready(100, 0, 1);
    drain(60000);
    read_all_counters();
  endtask

  // ==========================================================================
  // Stimulus file
  // ==========================================================================
  task automatic run_stimulus(input string path);
    int    file;
    int    line_number;
    int    base;
    string line;
    int    cycles [$];
    string kinds [$];
    int    first [$];
    int    second [$];
    int    third [$];
    int    serial [CHANNELS];

    file = $fopen(path, "r");
    if (file == 0) begin
      u_scoreboard.fail($sformatf("cannot open stimulus file %s", path));
      return;
    end
    for (int channel = 0; channel < channel_count; channel++)
      serial[channel] = 0;

    // read every command
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      int    at;
      string kind;
      int    value_a;
      int    value_b;
      int    value_c;
      int    fields;
      int    cut;
      line_number++;
      cut = line.len();
      for (int index = 0; index < line.len(); index++)
        if (line[index] == "#") begin
          cut = index;
          break;
        end
      line = line.substr(0, cut - 1);
      value_a = 0;
      value_b = 0;
      value_c = 0;
      kind    = "";
      fields = $sscanf(line, "%d %s", at, kind);
      if (fields < 2)
        continue;
      case (kind)
        "frag":  fields = $sscanf(line, "%d %s %d %h %d", at, kind, value_a, value_b, value_c) - 2;
        "l1a":   fields = $sscanf(line, "%d %s %h %h %h", at, kind, value_a, value_b, value_c) - 2;
        "write": fields = $sscanf(line, "%d %s %h %h", at, kind, value_a, value_b) - 1;
        "end":   fields = 3;
        default: fields = 0;
      endcase
      if (fields != 3) begin
        u_scoreboard.fail($sformatf("%s:%0d: cannot read '%s'", path, line_number, line));
        continue;
      end
      cycles.push_back(at);
      kinds.push_back(kind);
      first.push_back(value_a);
      second.push_back(value_b);
      third.push_back(value_c);
    end
    $fclose(file);

    // cycle 0 is the first edge after the reset ends
    base = cycle;
    foreach (kinds[index]) begin
      if (kinds[index] == "frag") begin
        int channel;
        channel = first[index];
        u_ingest.push_word(channel, 1'b1, header_word(second[index], third[index]), base + cycles[index]);
        for (int word = 0; word < third[index]; word++)
          u_ingest.push_word(channel, 1'b0, payload_word(channel, serial[channel], word), 0);
        serial[channel]++;
      end else if (kinds[index] == "l1a") begin
        accept_offer_t offer;
        offer.not_before = base + cycles[index];
        offer.l1id       = first[index][15:0];
        offer.bcid       = second[index][11:0];
        offer.mask       = third[index][23:0];
        accept_queue.push_back(offer);
      end
    end

    // register writes at their cycles, then the end
    foreach (kinds[index]) begin
      if (kinds[index] == "write") begin
        while (cycle < base + cycles[index])
          @(posedge core_clk);
        void'(u_reg.submit(1'b1, first[index][7:0], second[index]));
      end else if (kinds[index] == "end") begin
        while (cycle < base + cycles[index])
          @(posedge core_clk);
        break;
      end
    end
    drain(200000);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    string stimulus;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    u_ingest.random_state = random_state ^ 32'h5bd1_e995;

    // both resets from the start, longer than their minimum
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    repeat (6) @(posedge reg_clk);
    #(reg_period_ns * 0.3);
    reg_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;

    if ($value$plusargs("stim=%s", stimulus)) begin
      test_name = "stim";
      watchdog  = 4000000;
      run_stimulus(stimulus);
    end else begin
      wait_cycles(4);
      case (test_name)
        "latency":         test_latency();
        "workload":        test_workload(0);
        "late_fragment":   test_workload(1);
        "moving_region":   test_workload(2);
        "match":           test_match();
        "flow":            test_flow();
        "enable":          test_enable();
        "storage":         test_storage();
        "registers":       test_registers();
        "resets":          test_resets();
        "random":          test_random();
        default:           u_scoreboard.fail($sformatf("unknown test %s", test_name));
      endcase
      drain(60000);
    end

    u_scoreboard.final_check();
    run_over = 1'b1;
    $display("%s: %0d accepts, %0d events, %0d register reads, %0d cycles", test_name, u_scoreboard.accept_total,
             u_scoreboard.event_total, u_scoreboard.register_reads, cycle);
    if (u_scoreboard.error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", u_scoreboard.error_count);
      $fatal(1, "test %s failed", test_name);
    end
  end

endmodule
