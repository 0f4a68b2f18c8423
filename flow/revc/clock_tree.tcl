# =============================================================================
# clock_tree.tcl : core_clk root at the die centre, SRAM port buffers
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
# SRAM port buffers
# -----------------------------------------------------------------------------

# Each SRAM clock pin must follow the registers that take its read data half
# a cycle later. The tree builder groups sinks by place alone and hung one
# port's registers on branches that part near the root. Routing slows long
# trunks more than the placement estimate does, and moved such branches up
# to 290 ps apart. Each port's clock pin and registers therefore get a buffer
# of their own, which the builder keeps, and the builder balances the short
# subtree below it.
dict for {wrapper macro} [dcc_macro_rows] {
    foreach port {0 1} {
        set macro_pin [dcc_macro_pins $macro clk$port]
        set net [[sta::sta_to_db_pin $macro_pin] getNet]
        set loads [list $macro_pin]
        set box [[$macro findITerm clk$port] getBBox]
        set sum_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set registers [dcc_sram_port_registers $macro $port]
        if {![llength $registers]} {
            utl::error FLW 911 "[$macro getName] port $port has no read or request register."
        }
        foreach pin $registers {
            set iterm [sta::sta_to_db_pin $pin]
            if {[$iterm getNet] ne $net} {
                utl::error FLW 913 "[get_full_name $pin] is not on the net of [$macro getName]/clk$port."
            }
            lappend loads $pin
            lassign [[$iterm getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }

        # Buffer halfway between the clock pin and the centre of the
        # registers, so that the pin's wire stays short and the pin leads.
        # after_clock_tree.tcl gives a leading pin a delay cell.
        set count [expr {[llength $loads] - 1}]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set location [list [expr {($pin_x + ($sum_x - $pin_x) / $count) / 2.0 / $dbu}] \
                           [expr {($pin_y + ($sum_y - $pin_y) / $count) / 2.0 / $dbu}]]
        set buffer [insert_buffer -net [$net getName] -load_pins $loads -location $location \
            -buffer_cell $::env(DCC_SRAM_CLOCK_CELL) \
            -buffer_name ${wrapper}_clk${port}_buffer -net_name ${wrapper}_clk${port}]
        set_dont_touch [$buffer getName]
        puts [format "%s/clk%d and %d registers behind %s" \
            [$macro getName] $port [expr {$count - 1}] [$buffer getName]]
    }
}
detailed_placement

# -----------------------------------------------------------------------------
# Tree options
# -----------------------------------------------------------------------------

# The trees are built from the clock pins, through the root and the clock
# gates, so that gated branches are balanced against free ones. Wider leaf
# clusters, a fixed set of strong buffers and clock gates moved to their
# registers each gave a later or wider tree (runs/revision-c.rst).
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    {*}[layout_tree_options $::env(DCC_CLOCK_SKEW)]]
