# =============================================================================
# clock_tree.tcl : core_clk root at the die centre, trunk and leaves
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
set ::dcc_clock_root [$root getName]
set_dont_touch [$root getName]

# Under a trunk of the script's own, the port's driver took 0.57 ns over the
# 1 mm to the root, with a 0.81 ns edge that slowed the root by another
# 0.3 ns, so a strong buffer beside the pin drives that wire. The builder's
# own tree came out 0.33 ns later with that buffer, and goes without it.
if {$::env(DCC_CLOCK_TRUNK) ne "tree"} {
    set pin_box [[$block findBTerm core_clk] getBBox]
    set core [$block getCoreArea]
    set entry_x [expr {max([$pin_box xCenter], [$core xMin]) / double($dbu) + 5}]
    set entry_y [expr {[$pin_box yCenter] / double($dbu)}]
    set entry [insert_buffer -net core_clk -buffer_cell $::env(DCC_CLOCK_ROOT_CELL) \
        -location [list $entry_x $entry_y] -buffer_name core_clk_entry -net_name core_clk_trunk]
    set_dont_touch [$entry getName]
}
detailed_placement

# -----------------------------------------------------------------------------
# Tree below the root
# -----------------------------------------------------------------------------

# DCC_CLOCK_TRUNK picks the tree: "tree" has the builder make it from the
# root through the clock gates, with a buffer for each SRAM port; "own" and
# "leaves" split every gated domain into leaf copies of its gate by
# placement cluster, under a trunk of clock_structure.tcl's own or of the
# builder's (runs/revision-c.rst).
if {$::env(DCC_CLOCK_TRUNK) eq "tree"} {
    source $::env(DCC_HOOKS)/sram_port_buffers.tcl
    set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
        {*}[layout_tree_options $::env(DCC_CLOCK_SKEW)]]
    if {[info exists ::env(DCC_CLOCK_TREE_CELLS)] && $::env(DCC_CLOCK_TREE_CELLS) ne ""} {
        lappend ::env(CTS_ARGS) -buf_list $::env(DCC_CLOCK_TREE_CELLS)
    }
    return
}

source $::env(DCC_HOOKS)/clock_structure.tcl
source $::env(DCC_TOOLS)/leaf_tree.tcl
detailed_placement
if {$::env(DCC_CLOCK_BALANCE_RANK) >= 0} { dcc_balance_clock }
detailed_placement

# The builder makes the tree below each leaf gate, where every leaf of like
# size gets the same depth, and the ring clock's tree. Under "leaves" it
# also makes the trunk from the root to the leaf gates.
set tree_nets [list [[[$block findBTerm ring_clk] getNet] getName]]
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {dlclkp} [[[$driver getInst] getMaster] getName]]} {
        lappend tree_nets [$net getName]
    }
}
if {$::env(DCC_CLOCK_TRUNK) eq "leaves"} {
    lappend tree_nets [[[[$block findInst $::dcc_clock_root] findITerm X] getNet] getName]
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets {*}[layout_leaf_tree_options] \
    -clk_nets $tree_nets {*}[layout_tree_options $::env(DCC_CLOCK_SKEW)]]
