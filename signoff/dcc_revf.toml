# =============================================================================
# dcc_revf.toml : sign-off configuration of Wenatchee-DCC, revision F
# =============================================================================

include = "signoff/dcc_revf.limits.toml"
design  = "$revision_f/design.json"

# Revision F is revision E's RTL with its SRAM port clocks gated. The
# folders can be moved with -D, for a run on copies of the layouts.
[vars]
revision_f = "build/dcc_f"
views      = "build/dcc_f/flow/views"

[files]
synth = "$revision_f/synth/dcc.v"
def   = "$revision_f/final/dcc.def"
gds   = "$revision_f/final/dcc.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/revf/dcc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/revf/dcc_shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The layout reads run-time copies of the kit's LEFs that give each input pin
# an antenna gate area, which the kit's views leave out, so that the antenna
# repair and check see the nets into the macros.

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef   = "$views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef   = "$views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The met5 straps are the block's supply pins, where the chip's straps land,
# so the static drop is fed over them and no other source is listed. The
# activity comes from the testbench's workload run.

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset port clears only its own two-flop synchronizer, whose second flop resets the domain"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "scan mode bypasses the reset synchronizers, so that the tester drives each domain's reset straight from its port"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.stage2", "u_ring_reset_sync.stage2"]
to     = ["u_core_reset_bridge.caught", "u_ring_reset_bridge.caught"]
reason = "each domain's reset sets a catch flop of the other clock, followed by two flops that no reset clears"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request", "u_registers.acknowledge"]
reason = "four-phase handshake, with a two-flop synchronizer in each direction"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.address", "u_ring_node.write", "u_ring_node.write_data"]
reason = "held by the ring node while the request is high, and taken by the core only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.read_data"]
reason = "held by the core while the acknowledge is high, and taken by the ring node only after the synchronized acknowledge rises"

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

# In func the scan ports carry no traffic (scan_in feeds only the held scan
# muxes, scan_out shows a chain's last flop). Shift's 10 ns cannot stand
# against the 10 ns period, so they take half of it, as the spectrum does.
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.macro_pin]]
name   = ["u_*_ram.u_macro/addr0[*]", "u_*_ram.u_macro/addr1[*]", "u_*_ram.u_macro/wmask0[*]"]
reason = "the macros' 0.04 ns transition limit on address and mask pins lies below what any kit cell gives at ss; they are driven from the wrapper's request flops beside the macro and held to the SDC's design limit"

# -----------------------------------------------------------------------------
# Extra testbench
# -----------------------------------------------------------------------------

# Revision E's own runs, beside the locked testbench's twelve. Each reads its
# vectors from the design copy's tests/cases.
[[extra_bench]]
top      = "dcc_reve_tb"
files    = ["$revision_f/tb/dcc_tb_reve.sv"]
plusargs = ["+test=turn_limit +cases=$revision_f/tests/cases"]

# Revision F's own runs: reads of the ring node at the closest spacing that
# it accepts.
[[extra_bench]]
top      = "dcc_revf_tb"
files    = ["$revision_f/tb/dcc_tb_revf.sv"]
plusargs = ["+test=reply_local", "+test=reply_core"]
