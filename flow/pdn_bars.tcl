# =============================================================================
# pdn_bars.tcl : met5 straps over the south SRAMs' supply bars
# =============================================================================

# The grid builder drops a strap that lies within about 3 um of a strap of
# the other net, and each bar has one 1.66 um away. These straps are laid
# here instead, one centred on each bar, with vias to the bars and to every
# met4 stripe of the same net that they cross.
source $::env(DCC_ROOT)/flow/macros.tcl
set macros [dcc_macro_rows]
set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set met4   [$tech findLayer met4]
set met5   [$tech findLayer met5]
set via    [$tech findVia M4M5_PR]
set half_width [expr {round(0.8 * $dbu)}]
set via_step   [expr {round(4.0 * $dbu)}]

set bars {}
foreach wrapper $::south_row {
    set inst [dict get $macros $wrapper]
    set transform [$inst getTransform]
    foreach pin {vccd1 vssd1} net {VPWR VGND} {
        foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "met4"} continue
                set rect [odb::Rect]
                $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $transform apply $rect
                dict lappend bars [list $net [expr {([$rect yMin] + [$rect yMax]) / 2}]] \
                    [list [$rect xMin] [$rect xMax]]
            }
        }
    }
}

set vias 0
dict for {key spans} $bars {
    lassign $key name middle
    set net [$block findNet $name]
    set wire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire $met5 [$core xMin] [expr {$middle - $half_width}] \
        [$core xMax] [expr {$middle + $half_width}] STRIPE

    # Vias down to the bar of each macro
    foreach span $spans {
        lassign $span low high
        for {set x [expr {$low + $via_step / 2}]} {$x < $high - $via_step / 4} {incr x $via_step} {
            odb::dbSBox_create $wire $via $x $middle STRIPE
            incr vias
        }
    }

    # Vias down to the met4 stripes of the same net
    foreach other [$net getSWires] {
        if {$other eq $wire} continue
        foreach box [$other getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $met4} continue
            if {[$box yMin] > $middle - $half_width || [$box yMax] < $middle + $half_width} continue
            if {[$box dx] > [$box dy]} continue
            odb::dbSBox_create $wire $via [expr {([$box xMin] + [$box xMax]) / 2}] $middle STRIPE
            incr vias
        }
    }
}

utl::info FLW 924 "Laid [dict size $bars] straps over the south SRAM supply bars with $vias vias."

source $::env(DCC_ROOT)/flow/pdn_thin.tcl

# Every supply shape must be joined, the SRAM pins included.
foreach name {VPWR VGND} {
    check_power_grid -net $name -floorplanning
}
