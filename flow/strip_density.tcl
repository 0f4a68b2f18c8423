# =============================================================================
# strip_density.tcl : density caps under the die centre and outer strips
# =============================================================================

source $::env(DCC_ROOT)/flow/macros.tcl
set macros  [dcc_macro_rows]
set block   [ord::get_db_block]
set core    [$block getCoreArea]
set die     [$block getDieArea]
set dbu     [$block getDbUnitsPerMicron]
set halo    [expr {round($::env(DCC_MACRO_HALO) * $dbu)}]
set depth   [expr {round($::env(DCC_MOUTH_DEPTH) * $dbu)}]
set density $::env(DCC_STRIP_DENSITY)

# A partial blockage from create_blockage counts as hard over the taps under
# it and fails the legalizer's check, so each cap is a soft blockage.
# global_place_done.tcl removes them once the cells are spread.
proc cap_density {x0 y0 x1 y1 density} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1]
    $blockage setMaxDensity $density
    $blockage setSoft
}

# -----------------------------------------------------------------------------
# South gaps
# -----------------------------------------------------------------------------

# The estimate pins along the south edge pull the tracker into the gap under
# the die centre. It has some 230 nets to the channel, more than the gap's
# vertical tracks carry beside the two banks' own. That gap and the strip
# under both its banks are capped, which leaves room for the wrapper and
# estimate registers.
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
foreach west [lrange $::south_row 0 end-1] east [lrange $::south_row 1 end] {
    set west_box [[dict get $macros $west] getBBox]
    set east_box [[dict get $macros $east] getBBox]
    set top [expr {min([$west_box yMax], [$east_box yMax]) - $depth}]
    if {[$west_box xMax] <= $centre && $centre < [$east_box xMin]} {
        cap_density [expr {[$west_box xMin] - $halo}] [$core yMin] [expr {[$east_box xMax] + $halo}] $top $density
    }
}

# The rotator spread down the gap between fft1 and avg_im, and its nets to
# the channel overflowed the vertical tracks beside fft1's port 0 and
# avg_im's port 1. That gap is capped as well. A cap on the gap alone moved
# spectrum and average logic under avg_im and up the east strip, so the
# strip under avg_im is capped with it.
set west_box [[dict get $macros [lindex $::south_row end-1]] getBBox]
set east_box [[dict get $macros [lindex $::south_row end]] getBBox]
set top [expr {min([$west_box yMax], [$east_box yMax]) - $depth}]
cap_density [$west_box xMax] [$core yMin] [$east_box xMin] $top $density
cap_density [$east_box xMin] [$core yMin] [$east_box xMax] [$east_box yMin] $density

# -----------------------------------------------------------------------------
# Outer strips
# -----------------------------------------------------------------------------

# The 40 um strips round the macro rows drew logic whose nets then ran along
# them to the channel: correlator lanes beside the capture macro, spectrum
# and average registers beside avg_re and avg_im, and butterfly logic and
# the ring nets above the capture macro. The north gaps stay open for the
# ring node and the scan pins.
set channel_bottom [$core yMin]
foreach wrapper $::south_row {
    set channel_bottom [expr {max($channel_bottom, [[[dict get $macros $wrapper] getBBox] yMax])}]
}
set channel_top [$core yMax]
foreach wrapper $::north_row {
    set box [[dict get $macros $wrapper] getBBox]
    set channel_top [expr {min($channel_top, [$box yMin])}]
    cap_density [expr {[$box xMin] - $halo}] [$box yMax] [expr {[$box xMax] + $halo}] [$core yMax] $density
}

foreach row [list $::south_row $::north_row] y0 [list [$core yMin] $channel_top] \
        y1 [list $channel_bottom [$core yMax]] {
    set west_box [[dict get $macros [lindex $row 0]] getBBox]
    set east_box [[dict get $macros [lindex $row end]] getBBox]
    cap_density [$core xMin] $y0 [expr {[$west_box xMin] - $halo}] $y1 $density
    cap_density [expr {[$east_box xMax] + $halo}] $y0 [$core xMax] $y1 $density
}
