# =============================================================================
# pins.tcl : port pins by edge, placed around the macro rows
# =============================================================================

source $::env(DCC_ROOT)/flow/macros.tcl
set macros [dcc_macro_rows]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set halo  $::env(DCC_MACRO_HALO)

proc edge {inst side} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {[[$inst getBBox] $side] / double($dbu)}
}

proc bits {name high low} {
    set bits {}
    for {set i $high} {$i >= $low} {incr i -1} { lappend bits "$name\[$i\]" }
    return $bits
}

# Pins of a list, spread evenly over one stretch of an edge.
proc spread {names layer side from to} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set step [expr {($to - $from) / double([llength $names])}]
    set at [expr {$from + $step / 2}]
    foreach name $names {
        switch $side {
            west  { set location [list [expr {[$die xMin] / double($dbu)}] $at] }
            east  { set location [list [expr {[$die xMax] / double($dbu)}] $at] }
            south { set location [list $at [expr {[$die yMin] / double($dbu)}]] }
            north { set location [list $at [expr {[$die yMax] / double($dbu)}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set at [expr {$at + $step}]
    }
}

# -----------------------------------------------------------------------------
# Channel
# -----------------------------------------------------------------------------

set channel_bottom 0.0
foreach wrapper $::south_row {
    set channel_bottom [expr {max($channel_bottom, [edge [dict get $macros $wrapper] yMax])}]
}
set channel_top Inf
foreach wrapper $::north_row {
    set channel_top [expr {min($channel_top, [edge [dict get $macros $wrapper] yMin])}]
}
set channel_middle [expr {($channel_bottom + $channel_top) / 2}]

# -----------------------------------------------------------------------------
# Samples, core clock and reset on the west edge
# -----------------------------------------------------------------------------

# The clock pin sits in the middle of the group, at the channel's height.
set west [concat [bits adc_data 13 7] core_rst_n core_clk adc_valid [bits adc_data 6 0]]
set half [expr {[llength $west] * 4.0 / 2}]
spread $west met3 west [expr {$channel_middle - $half}] [expr {$channel_middle + $half}]

# -----------------------------------------------------------------------------
# Spectrum stream on the east edge
# -----------------------------------------------------------------------------

set east [concat [bits spec_tdata 63 0] spec_tvalid spec_tlast spec_tready]
spread $east met3 east [expr {$channel_bottom + $halo}] [expr {$channel_top - $halo}]

# -----------------------------------------------------------------------------
# Estimates on the south edge
# -----------------------------------------------------------------------------

# The estimate pins share every south gap and both end strips, since one gap
# alone would also carry its macros' port pins and run out of tracks.
set south [list \
    [bits est_drift 23 8] \
    [concat [bits est_drift 7 0] est_valid] \
    [bits est_phase 23 12] \
    [concat [bits est_phase 11 0] [bits est_timing 23 18]] \
    [bits est_timing 17 0]]

set from $core_x0
foreach wrapper $::south_row names [lrange $south 0 end-1] {
    set inst [dict get $macros $wrapper]
    spread $names met2 south $from [expr {[edge $inst xMin] - $halo}]
    set from [expr {[edge $inst xMax] + $halo}]
}
spread [lindex $south end] met2 south $from $core_x1

# -----------------------------------------------------------------------------
# Register ring and scan on the north edge
# -----------------------------------------------------------------------------

# The ring node lies in the gap between capture and table, under its pins.
set ring [concat [bits ring_in_data 7 0] ring_in_valid ring_rst_n ring_clk [bits ring_out_data 7 0] ring_out_valid]
spread $ring met2 north [expr {[edge [dict get $macros u_capture_ram] xMax] + $halo}] \
    [expr {[edge [dict get $macros u_table_ram] xMin] - $halo}]

set scan [concat [bits scan_in 7 0] scan_en scan_mode [bits scan_out 7 0]]
spread $scan met2 north [expr {[edge [dict get $macros u_table_ram] xMax] + $halo}] \
    [expr {[edge [dict get $macros u_avg_re_ram] xMin] - $halo}]
