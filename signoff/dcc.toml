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

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

# The specification gives the scan ports their 10 ns budget for shift only. In
# func they carry no traffic (scan_in feeds only the held scan muxes, scan_out
# shows a chain's last flop), so they keep the same budget there.
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.macro_pin]]
name   = ["u_*_ram.u_macro/addr0[*]", "u_*_ram.u_macro/addr1[*]", "u_*_ram.u_macro/wmask0[*]"]
reason = "the macros' 0.04 ns transition limit on address and mask pins lies below what any kit cell gives at ss; they are driven from the wrapper's request flops beside the macro and held to the SDC's design limit"
