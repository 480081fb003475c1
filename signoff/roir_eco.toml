# ----------------------------------------------------------------------------
# roir_eco.toml: sign-off configuration of the router, second stepping
# ----------------------------------------------------------------------------

include = ["signoff/roir_eco.limits.toml", "signoff/roir.power.toml"]
design  = "design.json"

# The second stepping is proved equal to the first stepping's synthesized netlist, which the ECO
# leaves as it is.
[files]
synth = "build/synth/roir.v"
def   = "build/eco/roir_eco.def"
gds   = "build/eco/roir_eco.gds"

# ----------------------------------------------------------------------------
# Frozen
# ----------------------------------------------------------------------------
# The ECO starts from the first stepping's routed layout. Banks, every other cell of the first
# stepping and its place, the pins and the clock tree stay as they are; cells are only added or
# resized, and fill is laid again around them.
[frozen]
start  = "build/flow/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
reason = "the second stepping is an ECO on the routed first stepping (Implementation Specification, section 12)"

# At most 2% of the first stepping's 155,813 instances without fill are added or moved
[[goal]]
figure = "eco_changed_cells"
value  = "cells_added + cells_moved"
max    = 3116

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/roir_func.sdc", "eco/roir_eco.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/roir_shift.sdc", "eco/roir_eco.sdc"]

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# The layout is made with a run-time copy of the SRAM's LEF that gives each input pin an antenna
# gate area, so that the nets into the banks are protected.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name   = ["*u_sram/addr0*", "*u_sram/addr1*", "*u_sram/wmask0*"]
reason = "the SRAM's typical view limits these pins to 0.04 ns of slew, which no cell of the kit meets; they are held to the constraints' 1.0 ns"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched by place, so the scan paths exist in the layout alone"

# The scan inputs keep their shift budget in function too, where no path starts at them.
[[timing.port]]
name     = ["scan_in*"]
modes    = ["func"]
input_ns = [0.0, 16.0]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "each reset is asserted at its pin and released through a two-stage reset_sync in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request_level", "u_reg_file.ack_level"]
reason = "the four-phase request and acknowledge levels, each taken into the other domain by a sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.hold_we", "u_reg_port.hold_addr", "u_reg_port.hold_wdata"]
reason = "loaded at the start of an access and held until its acknowledge; the core takes them only while its synchronized request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_file.read_data"]
to     = ["u_reg_port.reg_rdata"]
reason = "held by the core while the acknowledge is high; the register port loads it only once the synchronized acknowledge is seen"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a bit above 23, so the top byte of write data is ignored as the register map states"
