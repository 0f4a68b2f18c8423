# =============================================================================
# pdn.tcl : supply grid for the cells and both SRAM rows
# =============================================================================

source $::env(DCC_ROOT)/flow/macros.tcl
set macros [dcc_macro_rows]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

# -----------------------------------------------------------------------------
# Global connections
# -----------------------------------------------------------------------------

add_global_connection -net VPWR -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VPWR -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VGND -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VGND -inst_pattern .* -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND

# -----------------------------------------------------------------------------
# met4 stripes
# -----------------------------------------------------------------------------

# Pairs of 1.2 um stripes at a pitch within DCC_STRIPE_PITCH. The rows in the
# outer strips are only 30 um long, and a rail that meets no stripe of its
# own net would be left open, so pitch and offset are searched for the widest
# margin at which every run of rows holds both nets.
set stripe_width 1.20
set stripe_pair  10.0
set edge_margin  2.0
lassign $::env(DCC_STRIPE_PITCH) pitch_low pitch_high

set spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]] 1
}

set best_margin -1
for {set tenths [expr {round($pitch_low * 10)}]} {$tenths <= round($pitch_high * 10)} {incr tenths} {
    set pitch [expr {$tenths / 10.0}]
    for {set step 0} {$step < $tenths * 2} {incr step} {
        set offset [expr {$step * 0.05}]
        set worst Inf
        foreach span [dict keys $spans] {
            lassign $span low high
            set first [expr {$core_x0 + $offset}]
            set at [expr {$first + ceil(($low + $edge_margin - $first) / $pitch) * $pitch}]
            set worst [expr {min($worst, $at - $low, $high - $at - $stripe_pair)}]
        }
        if {$worst > $best_margin} {
            set best_margin $worst
            set stripe_pitch $pitch
            set stripe_offset $offset
        }
    }
}
if {$best_margin < $edge_margin} {
    utl::error FLW 920 "No met4 pitch and offset put both nets into every run of rows."
}

# -----------------------------------------------------------------------------
# met5 straps
# -----------------------------------------------------------------------------

# Turned by 90 degrees, the south SRAMs' met4 supply bars run east to west
# beside the met5 straps, which would land on none of them. pdn_bars.tcl lays
# a strap over each bar after this grid is built. Here the regular straps are
# spaced so that both groups of bars fall in the middle of a gap between them.
set bars {}
foreach wrapper $::south_row {
    set inst [dict get $macros $wrapper]
    set transform [$inst getTransform]
    set found {}
    foreach pin {vccd1 vssd1} net {VPWR VGND} {
        foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "met4"} continue
                set rect [odb::Rect]
                $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $transform apply $rect
                lappend found [list $net [expr {[$rect yMin] / double($dbu)}] [expr {[$rect yMax] / double($dbu)}]]
            }
        }
    }
    set found [lsort -real -index 1 $found]
    if {$bars eq ""} {
        set bars $found
    } elseif {$found ne $bars} {
        utl::error FLW 922 "[$inst getName] does not stand level with the rest of the south row."
    }
}
if {[llength $bars] != 4} {
    utl::error FLW 923 "Found [llength $bars] supply bars on each south macro, expected 4."
}

set strap_width 3.20
set bottom_middle [expr {([lindex $bars 0 1] + [lindex $bars 1 2]) / 2}]
set top_middle    [expr {([lindex $bars 2 1] + [lindex $bars 3 2]) / 2}]
set steps [expr {round(($top_middle - $bottom_middle) / 30.0)}]
set spacing [expr {round(200 * ($top_middle - $bottom_middle) / $steps) / 200.0}]

# Offsets count to a strap's centre line.
set strap_offset [expr {round(200 * fmod($bottom_middle - $core_y0 - $spacing / 2, $spacing)) / 200.0}]
if {$strap_offset < 0} { set strap_offset [expr {$strap_offset + $spacing}] }

utl::info FLW 925 "met4 pairs every $stripe_pitch um from [format %.2f $stripe_offset] um,\
 met5 straps every [format %.2f [expr {2 * $spacing}]] um from [format %.3f $strap_offset] um."

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# The met5 straps run across the whole die and are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe  -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe  -grid core -layer met4 -width $stripe_width -pitch $stripe_pitch \
    -spacing [expr {$stripe_pair - $stripe_width}] -offset [format %.2f $stripe_offset]
add_pdn_stripe  -grid core -layer met5 -width $strap_width -pitch [format %.2f [expr {2 * $spacing}]] \
    -offset [format %.3f $strap_offset] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# -----------------------------------------------------------------------------
# Macro grids
# -----------------------------------------------------------------------------

# The north row's bars run north to south, and the straps cross them.
define_pdn_grid -name north_sram -voltage_domains CORE -macro -cells {sky130_sram_.*} \
    -orient {R0 MX MY R180} -grid_over_boundary
add_pdn_connect -grid north_sram -layers {met4 met5}

# The south row gets no grid here, because a macro grid with nothing to join
# fails. Its straps are laid by pdn_bars.tcl once this grid stands.
