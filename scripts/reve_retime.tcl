# =============================================================================
# reve_retime.tcl : endpoint slack of a routed layout, one mode and corner
# =============================================================================

package require csv

proc fail {reason} {
    puts "reve_retime: FAIL ($reason)"
    exit 1
}

foreach name {RETIME_CORNER RETIME_MODE RETIME_SDC RETIME_NETLIST RETIME_SPEF RETIME_VIEWS RETIME_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {RETIME_SDC RETIME_NETLIST RETIME_SPEF} {
    if {![file isfile $::env($name)]} { fail "no file $::env($name)" }
}
set corner $::env(RETIME_CORNER)
set mode   $::env(RETIME_MODE)
set out    $::env(RETIME_OUT)
file mkdir $out

# Setup endpoints with less slack than this go into the setup table, so that
# passing stages can be listed beside the failing ones. The hold table holds
# failing endpoints only.
set setup_below 0.0
if {[info exists ::env(RETIME_BELOW)]} { set setup_below $::env(RETIME_BELOW) }
set hold_below 0.0

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__${corner}.lib
if {![file isfile $cell_lib]} { fail "no Liberty for corner $corner" }
read_liberty $cell_lib

# The SRAMs have a typical view only, which serves every corner.
set macro_libs [glob -nocomplain $::env(RETIME_VIEWS)/sky130_sram_*_TT_1p8V_25C.lib]
if {[llength $macro_libs] != 2} { fail "expected two SRAM views in $::env(RETIME_VIEWS)" }
foreach lib $macro_libs { read_liberty $lib }

read_verilog $::env(RETIME_NETLIST)
link_design dcc

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Run from the repository root, because the SDC sources its neighbours by
# relative path.
# The SDC places its port budgets at the mean clock arrival of the port
# registers, which needs the tree and its parasitics. The SPEF is read again
# afterwards because the loads that the SDC sets do not reach nets whose
# arrivals were already asked for.
read_spef $::env(RETIME_SPEF)
set ::clock_tree_built 1
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_sdc $::env(RETIME_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RETIME_SPEF)

report_parasitic_annotation

# -----------------------------------------------------------------------------
# Endpoint tables
# -----------------------------------------------------------------------------

proc ns {seconds} {
    format %.4f [expr {$seconds * 1e9}]
}

proc instance_of {pin} {
    if {[get_property $pin is_port]} { return "" }
    return [get_full_name [get_cells -of_objects $pin]]
}

# Late arrival of the rising clock at a register's clock pin, or blank.
proc launch_latency {pin} {
    if {[get_property $pin is_port]} { return "" }
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"] {
        set value [get_property $clock_pin arrival_max_rise]
        if {[string is double -strict $value]} { return [format %.4f $value] }
    }
    return ""
}

# OpenSTA's default path groups, as report_checks names them.
proc path_group {end} {
    set role [$end check_role]
    if {$role in {recovery removal}} { return asynchronous }
    if {[$end is_path_delay]} { return "path delay" }
    if {[$end is_gated_clock]} { return "gated clock" }
    set clock [$end target_clk]
    if {$clock eq "NULL"} { return unclocked }
    return [get_name $clock]
}

# Cells between the launching and the capturing instance.
proc path_cells {end start_pin end_pin} {
    set outer [list [instance_of $start_pin] [instance_of $end_pin]]
    set cells {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set cell [instance_of $pin]
        if {$cell eq "" || $cell in $outer} continue
        dict set cells $cell 1
    }
    return [dict size $cells]
}

# A pin's arrival query can free the path ends, so every figure of a path
# end is read before the launch latencies.
proc write_table {file side below} {
    set rows {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -slack_max $below] {
        set end_pin [get_property $end endpoint]
        set start_pin [get_property $end startpoint]
        set capture ""
        if {[$end target_clk] ne "NULL"} { set capture [ns [$end target_clk_delay]] }
        lappend rows [list [list $::mode $::corner [$end check_role] [path_group $end] \
            [get_full_name $end_pin] [get_full_name $start_pin] [ns [$end slack]] \
            [path_cells $end $start_pin $end_pin] [ns [$end data_arrival_time]] $capture] $start_pin]
    }

    set channel [open $file w]
    puts $channel [csv::join {mode corner check group endpoint startpoint slack cells arrival capture_latency launch_latency}]
    set failing 0
    set total 0.0
    set worst ""
    foreach row $rows {
        lassign $row fields start_pin
        puts $channel [csv::join [concat $fields [list [launch_latency $start_pin]]]]
        set slack [lindex $fields 6]
        if {$slack < 0} {
            incr failing
            set total [expr {$total + $slack}]
        }
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    close $channel
    if {$worst eq ""} { set worst [ns [sta::worst_slack_cmd $side]] }
    puts [format "%s %s %-5s worst %9.4f ns, %5d endpoints failing, total %10.4f ns, %d rows" \
        $::mode $::corner $side $worst $failing $total [llength $rows]]
}

write_table $out/setup.csv max $setup_below
write_table $out/hold.csv  min $hold_below

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $out/setup_worst.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $out/hold_worst.rpt

# -----------------------------------------------------------------------------
# Clock gate lead
# -----------------------------------------------------------------------------

# Midway between the early and the late arrival of the rising clock.
proc clock_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

# Register clock pins below a gate's output, through the buffers and
# inverters of its tree.
proc gated_registers {pin} {
    set registers {}
    set waiting [list $pin]
    while {[llength $waiting]} {
        set waiting [lassign $waiting driver]
        foreach net [get_nets -quiet -of_objects $driver] {
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                if {[get_property $load is_register_clock]} {
                    lappend registers $load
                    continue
                }
                set cell [get_cells -of_objects $load]
                if {[regexp {__(clk)?(buf|inv|dlygate)} [get_property $cell ref_name]]} {
                    lappend waiting {*}[get_pins -of_objects $cell -filter "direction == output"]
                }
            }
        }
    }
    return $registers
}

set gates [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__*dlclkp_*" *]
if {![llength $gates]} { fail "no clock gates found" }
set channel [open $out/clock_gates.csv w]
puts $channel [csv::join {mode corner gate gate_arrival registers register_mean register_least register_most lead}]
foreach gate $gates {
    set gate_arrival [clock_arrival [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]]
    set times [lmap pin [gated_registers [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]] { clock_arrival $pin }]
    if {![llength $times]} { fail "no registers below [get_full_name $gate]" }
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    puts $channel [csv::join [list $mode $corner [get_full_name $gate] [format %.4f $gate_arrival] [llength $times] \
        [format %.4f $mean] [format %.4f [tcl::mathfunc::min {*}$times]] [format %.4f [tcl::mathfunc::max {*}$times]] \
        [format %.4f [expr {$mean - $gate_arrival}]]]]
}
close $channel

# -----------------------------------------------------------------------------
# Chosen paths in full
# -----------------------------------------------------------------------------

# Each line of the list names a class, a startpoint and an endpoint.
if {[info exists ::env(RETIME_PATHS)] && $::env(RETIME_PATHS) ne ""} {
    if {![file isfile $::env(RETIME_PATHS)]} { fail "no file $::env(RETIME_PATHS)" }
    set list [open $::env(RETIME_PATHS)]
    set report $out/class_paths.rpt
    close [open $report w]
    set count 0
    while {[gets $list line] >= 0} {
        if {[string trim $line] eq ""} continue
        set fields [csv::split $line]
        if {[llength $fields] != 3} { fail "cannot read path line: $line" }
        lassign $fields label start end
        set start_pin [get_ports -quiet $start]
        if {[llength $start_pin]} { set from [list -from $start_pin] } else {
            set start_pin [get_pins -quiet $start]
            if {![llength $start_pin]} { fail "no startpoint $start" }
            set from [list -through $start_pin]
        }
        set end_pin [get_ports -quiet $end]
        if {![llength $end_pin]} { set end_pin [get_pins -quiet $end] }
        if {![llength $end_pin]} { fail "no endpoint $end" }
        set channel [open $report a]
        puts $channel "==== $label"
        close $channel
        report_checks {*}$from -to $end_pin -path_delay max -format full_clock_expanded \
            -fields {slew cap fanout} -digits 4 >> $report
        incr count
    }
    close $list
    puts "$mode $corner: $count paths in full in $report"
}
