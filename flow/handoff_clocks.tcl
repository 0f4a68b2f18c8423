# =============================================================================
# handoff_clocks.tcl : clock arrival at every register of one corner
# =============================================================================

# Each register clock pin's rising arrival is taken midway between early and
# late, which takes the 5 % OCV derate back out. Clock gates are no sinks,
# and the SRAM clock pins are reported apart.

set block [ord::get_db_block]
set arrivals [open $work/clock_pins_$corner.txt w]
set summary  [open $work/clocks_$corner.txt w]
puts $summary [format "%-14s %-14s %7s %7s %7s %7s %7s" Corner Clock Sinks Min Mean Max Late]

proc middle_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        puts "handoff: FAIL (no clock arrival at [get_full_name $pin])"
        exit 1
    }
    return [list [expr {($early + $late) / 2.0}] $late]
}

proc summary_line {corner name values lates} {
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    set late_mean [expr {[tcl::mathop::+ {*}$lates] / $count}]
    format "%-14s %-14s %7d %7.3f %7.3f %7.3f %7.3f" $corner $name $count \
        [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] $late_mean
}

foreach clock [lsort [lmap object [all_clocks] { get_name $object }]] {
    set values {}
    set lates  {}
    foreach pin [all_registers -clock_pins -rise_clock $clock] {
        set cell [get_cells -of_objects $pin]
        set master [[[$block findInst [get_full_name $cell]] getMaster] getName]
        if {[string match *dlclkp* $master]} continue
        lassign [middle_arrival $pin] middle late
        lappend values $middle
        lappend lates $late
        puts $arrivals [format "%s %s %.4f" $clock [get_full_name $pin] $middle]
    }
    if {![llength $values]} {
        puts "handoff: FAIL (no register on $clock)"
        exit 1
    }
    puts $summary [summary_line $corner $clock $values $lates]
}

# SRAM clock pins
set values {}
set lates  {}
foreach inst [$block getInsts] {
    if {![string match sky130_sram_* [[$inst getMaster] getName]]} continue
    foreach port {clk0 clk1} {
        lassign [middle_arrival [get_pins [$inst getName]/$port]] middle late
        lappend values $middle
        lappend lates $late
    }
}
if {![llength $values]} {
    puts "handoff: FAIL (no SRAM clock pin)"
    exit 1
}
puts $summary [summary_line $corner core_clk.sram $values $lates]

close $arrivals
close $summary
