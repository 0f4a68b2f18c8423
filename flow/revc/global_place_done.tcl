# =============================================================================
# global_place_done.tcl : density caps off, spares, scan chains, scan enable
# =============================================================================

# The caps steer global placement alone, and the open tools refuse a DEF
# blockage that is both soft and partial.
set caps {}
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft] && [$blockage getMaxDensity] > 0} { lappend caps $blockage }
}
foreach blockage $caps { odb::dbBlockage_destroy $blockage }
puts "Removed [llength $caps] density caps after global placement."

# Spares come first, so that their flops join the chains by place too.
source $::env(DCC_HOOKS)/spares.tcl
source $::env(DCC_ROOT)/flow/scan_stitch.tcl
if {$::env(DCC_SCAN_ENABLE_TREE)} {
    source $::env(DCC_HOOKS)/scan_enable.tcl
}
