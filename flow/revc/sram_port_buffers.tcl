# =============================================================================
# sram_port_buffers.tcl : a clock buffer for each SRAM port and its registers
# =============================================================================

source $::env(DCC_ROOT)/flow/macros.tcl
source $::env(DCC_ROOT)/flow/clock_report.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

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
