# =============================================================================
# macro_place.tcl : SRAM rows placed from the core outline
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

set strip   $::env(DCC_MACRO_STRIP)
set pitch   $::env(DCC_TRACK_PITCH)
set offset  $::env(DCC_TOP_OFFSET)

# -----------------------------------------------------------------------------
# Find the macros
# -----------------------------------------------------------------------------

source $::env(DCC_ROOT)/flow/macros.tcl
set macros [dcc_macro_rows]

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# -----------------------------------------------------------------------------
# North row, unrotated
# -----------------------------------------------------------------------------

# Top edges sit 0.8 um above a multiple of 6.9 um, which routed where other
# offsets overflowed, and leave at least the outer strip to the core edge.
set north_top [expr {floor(($core_y1 - $strip - $offset) / $pitch) * $pitch + $offset}]

set widths 0.0
foreach wrapper $::north_row { set widths [expr {$widths + [lindex [macro_size [dict get $macros $wrapper]] 0]}] }
set gap [expr {($core_x1 - $core_x0 - 2 * $strip - $widths) / ([llength $::north_row] - 1)}]

set x [expr {$core_x0 + $strip}]
foreach wrapper $::north_row {
    lassign [macro_size [dict get $macros $wrapper]] width height
    set x_site [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
    place_macro -macro_name [[dict get $macros $wrapper] getName] -location [list $x_site [expr {$north_top - $height}]] \
        -orientation R0 -exact
    [dict get $macros $wrapper] setPlacementStatus FIRM
    set x [expr {$x + $width + $gap}]
}

# -----------------------------------------------------------------------------
# South row, rotated 90 degrees
# -----------------------------------------------------------------------------

# Four 256-word macros do not fit side by side unrotated, so the row is
# turned, and its width is the masters' height.
set south_height [lindex [macro_size [dict get $macros u_template_ram]] 0]
set south_top [expr {ceil(($core_y0 + $strip + $south_height - $offset) / $pitch) * $pitch + $offset}]

set widths 0.0
foreach wrapper $::south_row { set widths [expr {$widths + [lindex [macro_size [dict get $macros $wrapper]] 1]}] }
set gap [expr {($core_x1 - $core_x0 - 2 * $strip - $widths) / ([llength $::south_row] - 1)}]

set x [expr {$core_x0 + $strip}]
foreach wrapper $::south_row {
    lassign [macro_size [dict get $macros $wrapper]] height width
    set x_site [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
    place_macro -macro_name [[dict get $macros $wrapper] getName] -location [list $x_site [expr {$south_top - $height}]] \
        -orientation R90 -exact
    [dict get $macros $wrapper] setPlacementStatus FIRM
    set x [expr {$x + $width + $gap}]
}
