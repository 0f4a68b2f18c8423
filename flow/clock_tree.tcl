# =============================================================================
# clock_tree.tcl : core_clk root at the die centre, SRAM clocks off
# =============================================================================

source $::env(DCC_ROOT)/flow/padding.tcl
source $::env(DCC_ROOT)/flow/macros.tcl
source $::env(DCC_TOOLS)/tree.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# Each SRAM clock pin must follow the registers that take its read data half
# a cycle later. The pins are taken off core_clk, so that the tree is built
# for the registers alone, and after_clock_tree.tcl joins each to a leaf.
dict for {wrapper macro} [dcc_macro_rows] {
    foreach pin {clk0 clk1} {
        [$macro findITerm $pin] disconnect
    }
}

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
set ::dcc_clock_root [$root getName]
detailed_placement

# -----------------------------------------------------------------------------
# Tree options
# -----------------------------------------------------------------------------

# The trees are built from the clock pins, through the root and the clock
# gates, so that gated branches are balanced against free ones. Naming the
# root and gate nets in -clk_nets builds a separate tree on each, and put the
# gated registers 2.1 ns from the free ones. The root stays where it is, as
# it is dont_touch, and the builder only repeats the wire from the pin to it.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    {*}[layout_tree_options $::env(DCC_CLOCK_SKEW)]]
