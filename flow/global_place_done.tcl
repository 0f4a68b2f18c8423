# =============================================================================
# global_place_done.tcl : density caps off, then spares and scan chains
# =============================================================================

# The caps steer global placement alone. A DEF blockage is either soft or
# partial, and the open tools refuse one that is both, so the caps go before
# any DEF is written.
set caps {}
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft] && [$blockage getMaxDensity] > 0} { lappend caps $blockage }
}
foreach blockage $caps { odb::dbBlockage_destroy $blockage }
puts "Removed [llength $caps] density caps after global placement."

source $::env(DCC_ROOT)/flow/after_global_place.tcl
