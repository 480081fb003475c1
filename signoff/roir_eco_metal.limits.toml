# ----------------------------------------------------------------------------
# roir_eco_metal.limits.toml: limits of the second stepping's metal revision
# ----------------------------------------------------------------------------

kind = "block"
kit = "sky130hd"
cells = 160000                          # ceiling, twice the planned 80,000

[timing]
max_slew_ns = 1.0                       # core nets, radiation-qualified stepping

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 9.26
uncertainty_ns = [0.06, 0.28]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.06, 0.28]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.06, 0.28]

[[timing.port]]
name = ["ing_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["l1a_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["lane_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

[[goal]]
figure = "bench_accept_interval"        # cycles per accept, 8 channels of 32-word fragments
max = 65

[[goal]]
figure = "bench_l1a_latency"            # accept to first payload word, transfer to transfer, no contention
max = 7

[[goal]]
figure = "die_area_um2"                 # outline at 55% starting utilization, fixed at RTL freeze
max = 5700000

[[goal]]
figure = "die_aspect"                   # 1.6:1, long along the south edge
value = "die_width_um / die_height_um"
min = 1.592
max = 1.608
