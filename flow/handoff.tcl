# =============================================================================
# handoff.tcl : parasitics and views of one corner
# =============================================================================

foreach name {HANDOFF_CORNER HANDOFF_LIBS HANDOFF_LEFS HANDOFF_DEF HANDOFF_SDC HANDOFF_RULES
              HANDOFF_CUT_RESISTANCE HANDOFF_VIEWS HANDOFF_WORK HANDOFF_ABSTRACT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "handoff: FAIL ($name is not set)"
        exit 1
    }
}
set corner $::env(HANDOFF_CORNER)
set views  $::env(HANDOFF_VIEWS)
set work   $::env(HANDOFF_WORK)
file mkdir $views $work

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/sky130hd/lef
read_lef $platform/sky130_fd_sc_hd.tlef
read_lef $platform/sky130_fd_sc_hd_merged.lef
foreach lef $::env(HANDOFF_LEFS) { read_lef $lef }
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_def $::env(HANDOFF_DEF)

# The constraints carry no driving cell on the clock pins, because the
# timing model would count that cell's delay into every clock arc.
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

set tech [ord::get_db_tech]
foreach {layer ohms} $::env(HANDOFF_CUT_RESISTANCE) {
    [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $views/dcc_$corner.spef
read_spef $views/dcc_$corner.spef

# -----------------------------------------------------------------------------
# Clock arrival
# -----------------------------------------------------------------------------

source $::env(DCC_ROOT)/flow/handoff_clocks.tcl

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------

write_timing_model -library_name dcc_$corner $views/dcc_$corner.lib

# -----------------------------------------------------------------------------
# Abstract and netlist
# -----------------------------------------------------------------------------

# Fill, decap and tap cells carry no logic and stay out of the netlist.
if {$::env(HANDOFF_ABSTRACT)} {
    write_abstract_lef $views/dcc.lef

    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {__(fill|decap|tapvpwrvgnd)_} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $views/dcc.v
}
