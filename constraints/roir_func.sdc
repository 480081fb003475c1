# ----------------------------------------------------------------------------
# roir_func.sdc: functional mode of the router
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period 9.26
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk  -period 40.0         [get_ports reg_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds the scan shift enable low, so every flop loads its data input.
set_case_analysis 0 [get_ports scan_en]

# Functional mode holds test mode low, so the resets pass through their synchronizers.
set_case_analysis 0 [get_ports test_mode]

source constraints/roir_common.sdc

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside  [at_mean_arrival reg_clk]

# Ingest, south edge
set ingest_in  [get_ports {ing_valid* ing_data*}]
set ingest_out [get_ports ing_ready*]
set_input_delay  {*}$core_outside -max 3.5 $ingest_in
set_input_delay  {*}$core_outside -min 0.0 $ingest_in
set_output_delay {*}$core_outside -max 3.5 $ingest_out
set_output_delay {*}$core_outside -min 0.0 $ingest_out

# L1 accept, west edge
set accept_in  [get_ports {l1a_valid l1a_id* l1a_bcid* l1a_mask*}]
set accept_out [get_ports l1a_ready]
set_input_delay  {*}$core_outside -max 5.0 $accept_in
set_input_delay  {*}$core_outside -min 0.0 $accept_in
set_output_delay {*}$core_outside -max 5.0 $accept_out
set_output_delay {*}$core_outside -min 0.0 $accept_out

# Register port, west edge
set register_in  [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_out [get_ports {reg_ack reg_rdata*}]
set_input_delay  {*}$reg_outside -max 16.0 $register_in
set_input_delay  {*}$reg_outside -min 0.0  $register_in
set_output_delay {*}$reg_outside -max 16.0 $register_out
set_output_delay {*}$reg_outside -min 0.0  $register_out

# Output lanes, east edge
set lane_in  [get_ports lane_tready*]
set lane_out [get_ports {lane_tvalid* lane_tlast* lane_tdata*}]
set_input_delay  {*}$core_outside -max 4.0 $lane_in
set_input_delay  {*}$core_outside -min 0.0 $lane_in
set_output_delay {*}$core_outside -max 4.0 $lane_out
set_output_delay {*}$core_outside -min 0.0 $lane_out

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# The core reset is asserted asynchronously and reaches only its two-flop synchronizer here,
# so its path is bounded to one core period instead of timed against an edge.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]

# An asynchronous assertion has no hold relation to the core clock.
set_false_path -hold -from [get_ports core_rst_n]

# The register-port reset is asynchronous in the same way and is bounded to one register period.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports reg_rst_n]

# An asynchronous assertion has no hold relation to the register clock.
set_false_path -hold -from [get_ports reg_rst_n]

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------
# The scan ports keep their shift budget on the clock of their chain.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in  scan_in\[$chain\]
    lappend core_scan_out scan_out\[$chain\]
}
set_input_delay  {*}$core_outside -max 16.0 [get_ports $core_scan_in]
set_input_delay  {*}$core_outside -min 0.0  [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 16.0 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0.0  [get_ports $core_scan_out]
set_input_delay  {*}$reg_outside  -max 16.0 [get_ports scan_in[16]]
set_input_delay  {*}$reg_outside  -min 0.0  [get_ports scan_in[16]]
set_output_delay {*}$reg_outside  -max 16.0 [get_ports scan_out[16]]
set_output_delay {*}$reg_outside  -min 0.0  [get_ports scan_out[16]]

# The scan outputs carry the last flop of each chain, which no neighbour samples outside shift.
set_false_path -to [get_ports scan_out*]

# A scan input reaches only the scan data pin of its chain's first flop, which scan_en at 0
# leaves unselected. The timer keeps that pin's setup check under the case analysis, and would
# time the shift budget against the functional period.
set_false_path -setup -from [get_ports scan_in*]
