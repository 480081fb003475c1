# ----------------------------------------------------------------------------
# roir_eco_metal.toml: sign-off configuration of the second stepping's metal revision
# ----------------------------------------------------------------------------

include = ["signoff/roir_eco_metal.limits.toml", "signoff/roir.power.toml"]
design  = "build/metal/src/design.json"

# The metal revision carries trailer 1's event identity. Its RTL, model and testbench are the
# released ones with the patch of eco/ applied to a copy, and the final netlist is proved equal to
# that copy's synthesized netlist.
[files]
synth = "build/metal/synth/roir.v"
def   = "build/metal/roir_eco_metal.def"
gds   = "build/metal/roir_eco_metal.gds"

# ----------------------------------------------------------------------------
# Frozen
# ----------------------------------------------------------------------------
# Only connections change on the second stepping's routed layout: the cells, their places and
# fill stay, and so do the pins, the outline and the clock tree. The layers named here stay as
# they are: via4 and the met5 grid. The changed nets are routed on met1 to met4 with their vias,
# and reach the cells' li1 pins through new mcon contacts, whose li1 landing the check counts on
# li1, so li1 is not named (Implementation Specification, section 13.2).
[frozen]
start  = "build/eco/roir_eco.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["via4", "met5"]
reason = "the metal revision changes only the wiring of the second stepping's routed layout on met1 to met4, their vias and mcon, so that its base layers stay (Implementation Specification, section 13.2)"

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
