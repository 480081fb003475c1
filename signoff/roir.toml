# ----------------------------------------------------------------------------
# roir.toml: sign-off configuration of the router, first stepping
# ----------------------------------------------------------------------------

include = "signoff/roir.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/roir.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/roir_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/roir_shift.sdc"]

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
