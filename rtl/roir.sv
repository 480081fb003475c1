// ----------------------------------------------------------------------------
// roir.sv: region-of-interest readout router, top level
// ----------------------------------------------------------------------------

module roir #(
  parameter int INDEX_DEPTH     = 8,
  parameter int TRIGGER_ENTRIES = 8
) (
  // clock and reset
  input  logic         core_clk,
  input  logic         core_rst_n,

  // ingest channels
  input  logic [23:0]  ing_valid,
  output logic [23:0]  ing_ready,
  input  logic [767:0] ing_data,

  // level-one accepts
  input  logic         l1a_valid,
  output logic         l1a_ready,
  input  logic [15:0]  l1a_id,
  input  logic [11:0]  l1a_bcid,
  input  logic [23:0]  l1a_mask,

  // output lanes
  output logic [3:0]   lane_tvalid,
  input  logic [3:0]   lane_tready,
  output logic [3:0]   lane_tlast,
  output logic [127:0] lane_tdata,

  // register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  // scan chains are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out
);

  localparam int SLOT_BITS  = $clog2(INDEX_DEPTH);
  localparam int ENTRY_BITS = $clog2(TRIGGER_ENTRIES);

  logic core_reset_n;
  logic reg_reset_n;

  // ==========================================================================
  // Resets
  // ==========================================================================

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_reset_n)
  );

  assign scan_out = '0;

  // ==========================================================================
  // Signals between units
  // ==========================================================================

  // configuration
  logic [15:0] timeout_value;
  logic [23:0] channel_enable;
  logic [23:0] ingest_enable;
  logic        age_tick;

  // accepts
  logic                  free_one;
  logic                  free_two;
  logic                  accept_valid;
  logic [15:0]           accept_id;
  logic [11:0]           accept_bcid;
  logic [23:0]           accept_region;
  logic [2:0][11:0]      index_bcid;
  logic [23:0]           compare_enable;
  logic [ENTRY_BITS:0]   entries_used;
  logic                  order_write;
  logic [ENTRY_BITS-1:0] order_entry;

  // ingest to index and writers
  logic [23:0]       alloc_request;
  logic [23:0][11:0] alloc_bcid;
  logic [23:0][7:0]  alloc_length;
  logic [23:0]       alloc_grant;
  logic [23:0][7:0]  alloc_start;
  logic [23:0]       word_valid;
  logic [23:0][31:0] word_data;
  logic [23:0][7:0]  word_address;
  logic [23:0]       word_last;
  logic [23:0]       last_stored;
  logic [23:0]       header_pulse;
  logic [23:0]       drop_pulse;

  // index to trigger table
  logic [23:0]                  hit;
  logic [23:0][SLOT_BITS-1:0]   hit_slot;
  logic [23:0][7:0]             hit_start;
  logic [23:0][7:0]             hit_length;
  logic [23:0]                  hit_complete;
  logic [23:0]                  new_valid;
  logic [23:0][SLOT_BITS-1:0]   new_slot;
  logic [23:0][7:0]             new_start;
  logic [23:0][7:0]             new_length;
  logic [23:0][TRIGGER_ENTRIES-1:0] header_claims;
  logic [23:0]                  table_open_valid;
  logic [23:0][SLOT_BITS-1:0]   table_open_slot;
  logic [23:0]                  evict_pulse;
  logic [23:0]                  release_valid;
  logic [23:0][SLOT_BITS-1:0]   release_slot;

  // banks
  logic [11:0]       write_enable;
  logic [11:0][8:0]  write_address;
  logic [11:0][31:0] write_data;
  logic [11:0]       read_enable;
  logic [11:0][8:0]  read_address;
  logic [11:0][31:0] bank_data;

  // engines
  logic [3:0]                  engine_free;
  logic [3:0]                  engine_idle;
  logic [3:0]                  assign_load;
  logic [ENTRY_BITS-1:0]       assign_entry;
  logic [15:0]                 assign_id;
  logic [11:0]                 assign_bcid;
  logic [23:0]                 assign_region;
  logic [4:0]                  assign_first;
  logic                        assign_info_valid;
  logic                        assign_info_found;
  logic                        assign_info_complete;
  logic [SLOT_BITS-1:0]        assign_info_slot;
  logic [7:0]                  assign_info_start;
  logic [7:0]                  assign_info_length;
  logic [3:0]                  fetch_request;
  logic [3:0][ENTRY_BITS-1:0]  fetch_entry;
  logic [3:0][4:0]             fetch_channel;
  logic [3:0]                  fetch_grant;
  logic                        result_valid;
  logic [1:0]                  result_engine;
  logic [ENTRY_BITS-1:0]       result_entry;
  logic [4:0]                  result_channel;
  logic                        result_found;
  logic                        result_timeout;
  logic                        result_complete;
  logic [SLOT_BITS-1:0]        result_slot;
  logic [7:0]                  result_start;
  logic [7:0]                  result_length;
  logic [3:0]                  request;
  logic [3:0]                  request_read;
  logic [3:0][3:0]             request_bank;
  logic [3:0][8:0]             request_address;
  logic [3:0]                  request_release;
  logic [3:0][SLOT_BITS-1:0]   request_slot;
  logic [3:0][ENTRY_BITS-1:0]  request_entry;
  logic [3:0]                  request_young;
  logic [3:0]                  grant;
  logic [3:0][31:0]            engine_data;
  logic [3:0]                  event_done;
  logic [3:0][ENTRY_BITS-1:0]  event_done_entry;
  logic [TRIGGER_ENTRIES-1:0][4:0] closed_number;

  // register access
  logic        request_level;
  logic        hold_we;
  logic [7:0]  hold_addr;
  logic [23:0] hold_wdata;
  logic        ack_level;
  logic [31:0] core_rdata;

  // ==========================================================================
  // Accept port
  // ==========================================================================

  l1a_port u_l1a_port (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .l1a_valid      (l1a_valid),
    .l1a_ready      (l1a_ready),
    .l1a_id         (l1a_id),
    .l1a_bcid       (l1a_bcid),
    .l1a_mask       (l1a_mask),
    .channel_enable (channel_enable),
    .free_one       (free_one),
    .free_two       (free_two),
    .accept_valid   (accept_valid),
    .accept_id      (accept_id),
    .accept_bcid    (accept_bcid),
    .accept_region  (accept_region),
    .index_bcid     (index_bcid),
    .compare_enable (compare_enable)
  );

  // ==========================================================================
  // Ingest channels and indexes
  // ==========================================================================

  for (genvar c = 0; c < 24; c++) begin : g_channel
    ingest_channel u_ingest (
      .clk           (core_clk),
      .rst_n         (core_reset_n),
      .enable        (ingest_enable[c]),
      .ing_valid     (ing_valid[c]),
      .ing_ready     (ing_ready[c]),
      .ing_data      (ing_data[32*c +: 32]),
      .alloc_request (alloc_request[c]),
      .alloc_bcid    (alloc_bcid[c]),
      .alloc_length  (alloc_length[c]),
      .alloc_grant   (alloc_grant[c]),
      .alloc_start   (alloc_start[c]),
      .word_valid    (word_valid[c]),
      .word_data     (word_data[c]),
      .word_address  (word_address[c]),
      .word_last     (word_last[c]),
      .header_pulse  (header_pulse[c]),
      .drop_pulse    (drop_pulse[c])
    );

    channel_index #(
      .INDEX_DEPTH     (INDEX_DEPTH),
      .TRIGGER_ENTRIES (TRIGGER_ENTRIES)
    ) u_index (
      .clk           (core_clk),
      .rst_n         (core_reset_n),
      .scan_en       (scan_en),
      .enable        (ingest_enable[c]),
      .age_tick      (age_tick),
      .accept_bcid   (index_bcid[c / 8]),
      .compare_valid (compare_enable[c]),
      .hit           (hit[c]),
      .hit_slot      (hit_slot[c]),
      .hit_start     (hit_start[c]),
      .hit_length    (hit_length[c]),
      .hit_complete  (hit_complete[c]),
      .alloc_request (alloc_request[c]),
      .alloc_bcid    (alloc_bcid[c]),
      .alloc_length  (alloc_length[c]),
      .alloc_grant   (alloc_grant[c]),
      .alloc_start   (alloc_start[c]),
      .last_stored   (last_stored[c]),
      .new_valid     (new_valid[c]),
      .new_slot      (new_slot[c]),
      .new_start     (new_start[c]),
      .new_length    (new_length[c]),
      .header_claims (header_claims[c]),
      .release_valid (release_valid[c]),
      .release_slot  (release_slot[c]),
      .table_open_valid (table_open_valid[c]),
      .table_open_slot  (table_open_slot[c]),
      .evict_pulse   (evict_pulse[c])
    );
  end

  // ==========================================================================
  // Banks and their writers
  // ==========================================================================

  for (genvar b = 0; b < 12; b++) begin : g_bank
    bank_writer u_writer (
      .clk           (core_clk),
      .rst_n         (core_reset_n),
      .word_valid    (word_valid[2*b +: 2]),
      .word_data     (word_data[2*b +: 2]),
      .word_address  (word_address[2*b +: 2]),
      .word_last     (word_last[2*b +: 2]),
      .write_enable  (write_enable[b]),
      .write_address (write_address[b]),
      .write_data    (write_data[b]),
      .last_stored   (last_stored[2*b +: 2])
    );

    bank u_bank (
      .clk           (core_clk),
      .write_enable  (write_enable[b]),
      .write_address (write_address[b]),
      .write_data    (write_data[b]),
      .read_enable   (read_enable[b]),
      .read_address  (read_address[b]),
      .read_data     (bank_data[b])
    );
  end

  // ==========================================================================
  // Trigger table
  // ==========================================================================

  trigger_table #(
    .INDEX_DEPTH     (INDEX_DEPTH),
    .TRIGGER_ENTRIES (TRIGGER_ENTRIES)
  ) u_trigger_table (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .accept_valid         (accept_valid),
    .accept_id            (accept_id),
    .accept_bcid          (accept_bcid),
    .accept_region        (accept_region),
    .timeout_value        (timeout_value),
    .free_one             (free_one),
    .free_two             (free_two),
    .entries_used         (entries_used),
    .order_write          (order_write),
    .order_entry          (order_entry),
    .hit                  (hit),
    .hit_slot             (hit_slot),
    .hit_start            (hit_start),
    .hit_length           (hit_length),
    .hit_complete         (hit_complete),
    .alloc_bcid           (alloc_bcid),
    .new_valid            (new_valid),
    .new_slot             (new_slot),
    .new_start            (new_start),
    .new_length           (new_length),
    .header_claims        (header_claims),
    .open_valid           (table_open_valid),
    .open_slot            (table_open_slot),
    .engine_free          (engine_free),
    .engine_idle          (engine_idle),
    .assign_load          (assign_load),
    .assign_entry         (assign_entry),
    .assign_id            (assign_id),
    .assign_bcid          (assign_bcid),
    .assign_region        (assign_region),
    .assign_first         (assign_first),
    .assign_info_valid    (assign_info_valid),
    .assign_info_found    (assign_info_found),
    .assign_info_complete (assign_info_complete),
    .assign_info_slot     (assign_info_slot),
    .assign_info_start    (assign_info_start),
    .assign_info_length   (assign_info_length),
    .fetch_request        (fetch_request),
    .fetch_entry          (fetch_entry),
    .fetch_channel        (fetch_channel),
    .fetch_grant          (fetch_grant),
    .result_valid         (result_valid),
    .result_engine        (result_engine),
    .result_entry         (result_entry),
    .result_channel       (result_channel),
    .result_found         (result_found),
    .result_timeout       (result_timeout),
    .result_complete      (result_complete),
    .result_slot          (result_slot),
    .result_start         (result_start),
    .result_length        (result_length),
    .event_done           (event_done),
    .event_done_entry     (event_done_entry),
    .closed_number        (closed_number)
  );

  // ==========================================================================
  // Read crossbar and gather engines
  // ==========================================================================

  read_crossbar #(
    .SLOT_BITS  (SLOT_BITS),
    .ENTRY_BITS (ENTRY_BITS)
  ) u_read_crossbar (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .order_write     (order_write),
    .order_entry     (order_entry),
    .request         (request),
    .request_read    (request_read),
    .request_bank    (request_bank),
    .request_address (request_address),
    .request_release (request_release),
    .request_slot    (request_slot),
    .request_entry   (request_entry),
    .request_young   (request_young),
    .grant           (grant),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .bank_data       (bank_data),
    .engine_data     (engine_data),
    .release_valid   (release_valid),
    .release_slot    (release_slot)
  );

  for (genvar n = 0; n < 4; n++) begin : g_engine
    gather_engine #(
      .SLOT_BITS  (SLOT_BITS),
      .ENTRY_BITS (ENTRY_BITS)
    ) u_engine (
      .clk                  (core_clk),
      .rst_n                (core_reset_n),
      .assign_load          (assign_load[n]),
      .assign_entry         (assign_entry),
      .assign_id            (assign_id),
      .assign_bcid          (assign_bcid),
      .assign_region        (assign_region),
      .assign_first         (assign_first),
      .assign_info_valid    (assign_info_valid),
      .assign_info_found    (assign_info_found),
      .assign_info_complete (assign_info_complete),
      .assign_info_slot     (assign_info_slot),
      .assign_info_start    (assign_info_start),
      .assign_info_length   (assign_info_length),
      .engine_free          (engine_free[n]),
      .engine_idle          (engine_idle[n]),
      .fetch_request        (fetch_request[n]),
      .fetch_entry          (fetch_entry[n]),
      .fetch_channel        (fetch_channel[n]),
      .fetch_grant          (fetch_grant[n]),
      .result_valid         (result_valid && (result_engine == 2'(n))),
      .result_entry         (result_entry),
      .result_channel       (result_channel),
      .result_found         (result_found),
      .result_timeout       (result_timeout),
      .result_complete      (result_complete),
      .result_slot          (result_slot),
      .result_start         (result_start),
      .result_length        (result_length),
      .request              (request[n]),
      .request_read         (request_read[n]),
      .request_bank         (request_bank[n]),
      .request_address      (request_address[n]),
      .request_release      (request_release[n]),
      .request_slot         (request_slot[n]),
      .request_entry        (request_entry[n]),
      .request_young        (request_young[n]),
      .grant                (grant[n]),
      .read_data            (engine_data[n]),
      .lane_tvalid          (lane_tvalid[n]),
      .lane_tready          (lane_tready[n]),
      .lane_tlast           (lane_tlast[n]),
      .lane_tdata           (lane_tdata[32*n +: 32]),
      .event_done           (event_done[n]),
      .event_done_entry     (event_done_entry[n])
    );
  end

  // ==========================================================================
  // Register port and registers
  // ==========================================================================

  reg_port u_reg_port (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_reset_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .request_level (request_level),
    .hold_we       (hold_we),
    .hold_addr     (hold_addr),
    .hold_wdata    (hold_wdata),
    .ack_level     (ack_level),
    .core_rdata    (core_rdata)
  );

  reg_file #(
    .USED_BITS       (ENTRY_BITS + 1),
    .TRIGGER_ENTRIES (TRIGGER_ENTRIES)
  ) u_reg_file (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .request_level  (request_level),
    .hold_we        (hold_we),
    .hold_addr      (hold_addr),
    .hold_wdata     (hold_wdata),
    .ack_level      (ack_level),
    .read_data      (core_rdata),
    .timeout_value  (timeout_value),
    .channel_enable (channel_enable),
    .ingest_enable  (ingest_enable),
    .age_tick       (age_tick),
    .entries_used   (entries_used),
    .accept_pulse   (accept_valid),
    .event_done     (event_done),
    .closed_number  (closed_number),
    .evict_pulse    (evict_pulse),
    .drop_pulse     (drop_pulse),
    .header_pulse   (header_pulse)
  );

endmodule
