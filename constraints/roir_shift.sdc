# ----------------------------------------------------------------------------
# roir_shift.sdc: scan shift mode of the router
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Both clocks shift at 25 MHz from their own pins.
set core_period 40.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk  -period 40.0         [get_ports reg_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode holds the scan enable high, so every flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]

# Shift mode holds test mode high, so the resets bypass their synchronizers.
set_case_analysis 1 [get_ports test_mode]

source constraints/roir_common.sdc

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every port has 16 ns of the 40 ns period outside, in and out, on the clock of its chain.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside  [at_mean_arrival reg_clk]

# Chains 0 to 15 shift on the core clock, chain 16 on the register clock
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in  scan_in\[$chain\]
    lappend core_scan_out scan_out\[$chain\]
}

# Core clock ports
set core_in  [get_ports [concat {ing_valid* ing_data* l1a_valid l1a_id* l1a_bcid* l1a_mask*} \
                                {lane_tready* core_rst_n} $core_scan_in]]
set core_out [get_ports [concat {ing_ready* l1a_ready lane_tvalid* lane_tlast* lane_tdata*} $core_scan_out]]
set_input_delay  {*}$core_outside -max 16.0 $core_in
set_input_delay  {*}$core_outside -min 0.0  $core_in
set_output_delay {*}$core_outside -max 16.0 $core_out
set_output_delay {*}$core_outside -min 0.0  $core_out

# Register clock ports
set reg_in  [get_ports {reg_req reg_we reg_addr* reg_wdata* reg_rst_n scan_in[16]}]
set reg_out [get_ports {reg_ack reg_rdata* scan_out[16]}]
set_input_delay  {*}$reg_outside -max 16.0 $reg_in
set_input_delay  {*}$reg_outside -min 0.0  $reg_in
set_output_delay {*}$reg_outside -max 16.0 $reg_out
set_output_delay {*}$reg_outside -min 0.0  $reg_out
