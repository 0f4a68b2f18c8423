# =============================================================================
# clock_tree.tcl : core_clk root at the die centre and the tree
# =============================================================================

source $::env(DCC_ROOT)/flow/padding.tcl
source $::env(DCC_ROOT)/flow/macros.tcl
source $::env(DCC_ROOT)/flow/clock_report.tcl
source $::env(DCC_TOOLS)/tree.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Spare sets held in place
# -----------------------------------------------------------------------------

# The repairs after the tree moved two spare flops up to 80 um from the rest
# of their sets (layout K3), which took sites out of reach. Every spare cell
# is fixed where placement left it.
set spares 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    $inst setPlacementStatus FIRM
    incr spares
}
utl::info FLW 935 "$spares spare cells fixed in place."

# -----------------------------------------------------------------------------
# Root at the die centre
# -----------------------------------------------------------------------------

# core_clk enters on the west edge. Its pin net drives the root buffer alone,
# so that the tree spreads from the centre and both edges are clocked alike.
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

insert_buffer -net core_clk -buffer_cell $::env(DCC_CLOCK_ROOT_CELL) \
    -location [list $centre_x $centre_y] -buffer_name core_clk_root -net_name core_clk_root

set port_net [$block findNet core_clk]
if {[llength [$port_net getITerms]] != 1} {
    utl::error FLW 910 "core_clk drives [llength [$port_net getITerms]] pins, expected the root buffer alone."
}
set root [[lindex [$port_net getITerms] 0] getInst]
set_dont_touch [$root getName]

detailed_placement

# -----------------------------------------------------------------------------
# Tree below the root
# -----------------------------------------------------------------------------

# The builder makes the tree from the root through the clock gates, and each
# SRAM port gets a buffer of its own first.
source $::env(DCC_HOOKS)/sram_port_buffers.tcl
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    {*}[layout_tree_options $::env(DCC_CLOCK_SKEW)]]
if {[info exists ::env(DCC_CLOCK_TREE_CELLS)] && $::env(DCC_CLOCK_TREE_CELLS) ne ""} {
    lappend ::env(CTS_ARGS) -buf_list $::env(DCC_CLOCK_TREE_CELLS)
}
