# =============================================================================
# keepouts.tcl : macro halos and channel-mouth blockages
# =============================================================================

# These are set after the flow's macro placer has run, which would otherwise
# read the halos and cover every gap with soft blockages of its own.
source $::env(DCC_ROOT)/flow/macros.tcl
set macros [dcc_macro_rows]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set halo   $::env(DCC_MACRO_HALO)
set depth  $::env(DCC_MOUTH_DEPTH)

# -----------------------------------------------------------------------------
# Halos
# -----------------------------------------------------------------------------

set margin [expr {round($halo * $dbu)}]
dict for {wrapper inst} $macros {
    odb::dbBox_create $inst $margin $margin $margin $margin
}

# -----------------------------------------------------------------------------
# Channel mouths
# -----------------------------------------------------------------------------

# Where a gap between two macros opens into the channel, the placer packs
# logic that the routes out of the gap then have to pass. A soft blockage
# keeps global placement out of that area, while the taps under it and the
# legalizer's moves stay legal.
proc mouth {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
}

foreach row [list $::north_row $::south_row] side {north south} {
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        set west_box [[dict get $macros $west] getBBox]
        set east_box [[dict get $macros $east] getBBox]
        set x0 [expr {[$west_box xMax] / double($dbu) + $halo}]
        set x1 [expr {[$east_box xMin] / double($dbu) - $halo}]
        if {$side eq "north"} {
            set edge [expr {max([$west_box yMin], [$east_box yMin]) / double($dbu)}]
            mouth $x0 [expr {$edge - $halo}] $x1 [expr {$edge + $depth}]
        } else {
            set edge [expr {min([$west_box yMax], [$east_box yMax]) / double($dbu)}]
            mouth $x0 [expr {$edge - $depth}] $x1 [expr {$edge + $halo}]
        }
    }
}
