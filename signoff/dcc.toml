# =============================================================================
# dcc.toml : sign-off configuration of Wenatchee-DCC, revision A
# =============================================================================

include = "signoff/dcc.limits.toml"
design  = "design.json"

[files]
synth = "build/dcc/synth/dcc.v"
def   = "build/dcc/final/dcc.def"
gds   = "build/dcc/final/dcc.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dcc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dcc_shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"
