# =============================================================================
# spares.tcl : staggered spare cell sets for metal-only changes
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set reach [expr {$::env(DCC_SPARE_REACH) * $dbu}]

set kinds {
    tie   sky130_fd_sc_hd__conb_1
    inv   sky130_fd_sc_hd__inv_2
    nand2 sky130_fd_sc_hd__nand2_2
    nor2  sky130_fd_sc_hd__nor2_2
    mux2  sky130_fd_sc_hd__mux2_2
    flop  sky130_fd_sc_hd__sdfrtp_1
}

set set_width 0
foreach {kind master} $kinds { incr set_width [[$db findMaster $master] getWidth] }

# -----------------------------------------------------------------------------
# Rows
# -----------------------------------------------------------------------------

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The foot of the row nearest to x y, as {distance x y}.
proc nearest_row_point {rows x y width} {
    set best {}
    foreach row $rows {
        lassign $row x0 y0 x1 y1
        if {$x1 - $x0 < $width} continue
        set px [expr {min(max($x, $x0), $x1 - $width)}]
        set distance [expr {hypot($px - $x, min(max($y, $y0), $y1) - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $px $y0] }
        if {$distance == 0} break
    }
    return $best
}

# -----------------------------------------------------------------------------
# Macros and halos
# -----------------------------------------------------------------------------

# A set inside a halo would be moved out by legalization, up to the halo's
# width, so sets are kept clear of every macro and its halo.
set halo [expr {round($::env(DCC_MACRO_HALO) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halos {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend halos [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# The set's left edge x on the row at y, moved clear of the halos along the
# row, or "" where no room is left.
proc clear_of_halos {halos x y width height} {
    foreach pass {1 2} {
        set moved 0
        foreach box $halos {
            lassign $box x0 y0 x1 y1
            if {$x + $width <= $x0 || $x >= $x1 || $y + $height <= $y0 || $y >= $y1} continue
            set x [expr {($x + $width / 2 - $x0 < $x1 - $x - $width / 2) ? $x0 - $width : $x1}]
            set moved 1
        }
        if {!$moved} { return $x }
    }
    return ""
}

# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------

# Sets stand on a staggered grid, each other row of sets shifted by half a
# step. The rows of sets run from the middle of the south strip to the
# middle of the north strip, with the step shortened to fit a whole number
# of rows, so that both strips and the channel carry sets. A grid point on a
# macro or its halo moves to the nearest free row within 0.4 of a step, or
# is dropped, and a moved point that crowds another set is dropped too.
lassign $::env(DCC_SPARE_STEP) step_x step_y
set step_x [expr {$step_x * $dbu}]
set inset  [expr {$::env(DCC_MACRO_STRIP) * $dbu / 2}]
set span   [expr {[$core dy] - 2 * $inset}]
set lines  [expr {int(ceil(double($span) / ($step_y * $dbu)))}]
set step_y [expr {double($span) / $lines}]
set sites {}
for {set line 0} {$line <= $lines} {incr line} {
    set y [expr {[$core yMin] + $inset + $line * $step_y}]
    set shift [expr {($line % 2) * $step_x / 2}]
    for {set x [expr {[$core xMin] + $step_x / 4 + $shift}]} {$x < [$core xMax]} {set x [expr {$x + $step_x}]} {
        lassign [nearest_row_point $rows $x $y $set_width] distance px py
        if {$distance eq "" || $distance > 0.4 * $step_x} continue
        set px [clear_of_halos $halos $px $py $set_width $row_height]
        if {$px eq "" || hypot($px - $x, $py - $y) > 0.4 * $step_x} continue
        set crowded 0
        foreach site $sites {
            if {hypot([lindex $site 0] - $px, [lindex $site 1] - $py) < $step_x / 2} { set crowded 1; break }
        }
        if {!$crowded} { lappend sites [list $px $py] }
    }
}
utl::info FLW 933 [format "%d spare sets on the staggered grid, rows of sets %.1f um apart." \
    [llength $sites] [expr {$step_y / $dbu}]]

# Every placement site must lie within reach of a set. Every fourth row is
# sampled each 10 um, and a set is added at the worst sample until all are
# covered, with 5 um kept for the moves of legalization.
set legalize [expr {5 * $dbu}]
set step [expr {10 * $dbu}]
set samples {}
foreach row $rows {
    lassign $row x0 y0 x1 y1
    if {(($y0 - [$core yMin]) / $row_height) % 4 != 0} continue
    for {set x $x0} {$x < $x1} {incr x $step} { lappend samples [list $x $y0] }
    lappend samples [list $x1 $y0]
}

# Distance to the middle of each set, which starts at its site.
proc distances {samples sites width height} {
    lmap sample $samples {
        lassign $sample x y
        set near Inf
        foreach site $sites {
            set dx [expr {[lindex $site 0] + $width / 2 - $x}]
            set dy [expr {[lindex $site 1] + $height / 2 - $y}]
            set near [expr {min($near, hypot($dx, $dy))}]
        }
        set near
    }
}

set near [distances $samples $sites $set_width $row_height]
set added 0
while 1 {
    set worst 0
    set at -1
    for {set i 0} {$i < [llength $near]} {incr i} {
        if {[lindex $near $i] > $worst} { set worst [lindex $near $i]; set at $i }
    }
    if {$worst <= $reach - $legalize} break
    if {[incr added] > 400} {
        utl::error FLW 934 "Spare sets still leave a site [expr {$worst / $dbu}] um from the nearest after 400 added."
    }
    lassign [lindex $samples $at] x y
    lassign [nearest_row_point $rows $x $y $set_width] distance px py
    set clear [clear_of_halos $halos $px $py $set_width $row_height]
    if {$clear ne ""} { set px $clear }
    set site [list $px $py]
    lappend sites $site
    set near [lmap old $near new [distances $samples [list $site] $set_width $row_height] { expr {min($old, $new)} }]
}

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

set clock [[$block findBTerm core_clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

# Spare flops take the core flops' reset, the net that most of their reset
# pins share, followed back through buffers to its driver.
set counts {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    if {[[$inst findITerm CLK] getNet] ne $clock} continue
    dict incr counts [[$pin getNet] getName]
}
if {![dict size $counts]} {
    utl::error FLW 932 "No flop on the core clock has a reset to share."
}
set reset [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]]
while 1 {
    set driver ""
    foreach iterm [$reset getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {__(clk)?buf} [[$driver getMaster] getName]]} break
    set reset [[$driver findITerm A] getNet]
}

set index 0
foreach site $sites {
    lassign $site x y
    set cells {}
    foreach {kind master} $kinds {
        set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${index}_$kind"]
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
        set x [expr {$x + [[$inst getMaster] getWidth]}]
        dict set cells $kind $inst
    }

    set low [odb::dbNet_create $block "spare_${index}_low"]
    [[dict get $cells tie] findITerm LO] connect $low
    foreach {kind pins} {inv {A} nand2 {A B} nor2 {A B} mux2 {A0 A1 S} flop {D}} {
        foreach pin $pins { [[dict get $cells $kind] findITerm $pin] connect $low }
    }

    # The flop joins a clock leaf, the core reset and a scan chain, so it
    # stays free for the tree builder and the stitcher. The gates and ties
    # are kept as they are.
    set flop [dict get $cells flop]
    [$flop findITerm RESET_B] connect $reset
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SCE] connect $scan_enable
    foreach kind {tie inv nand2 nor2 mux2} {
        set_dont_touch [get_cells spare_${index}_$kind]
    }
    set_dont_touch [get_nets spare_${index}_low]
    incr index
}

global_connect
utl::info FLW 931 "Placed $index spare sets, [expr {$index * [dict size $kinds]}] cells."
