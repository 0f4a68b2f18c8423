# =============================================================================
# compare_parasitics.tcl : sink slew and wire delay of sample nets
# =============================================================================

proc fail {reason} {
    puts "compare_parasitics: FAIL ($reason)"
    exit 1
}

proc require_file {path} {
    if {![file isfile $path]} { fail "no file $path" }
    return $path
}

proc require_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    return $::env($name)
}

proc number {value what} {
    if {![string is double -strict $value]} { fail "no $what" }
    return $value
}

proc pin_net {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "NULL"} { return "" }
    return $net
}

proc driver_pin {net} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $drivers]} {
        set drivers [get_ports -quiet -of_objects $net -filter "direction == input"]
    }
    if {[llength $drivers] != 1} { fail "net [get_full_name $net] has [llength $drivers] drivers" }
    return $drivers
}

proc sink_pins {net} {
    set sinks [get_pins -quiet -of_objects $net -filter "direction == input"]
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
        lappend sinks $port
    }
    return $sinks
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef [require_file $platform/lef/sky130_fd_sc_hd.tlef]
read_lef [require_file $platform/lef/sky130_fd_sc_hd_merged.lef]
foreach lef [require_env CORR_LEFS] { read_lef [require_file $lef] }
foreach liberty [require_env CORR_LIBERTY] { read_liberty [require_file $liberty] }
read_def [require_file [require_env CORR_DEF]]

set ::clock_tree_built 1
read_sdc [require_file [require_env CORR_SDC]]
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# An estimate is written out as SPEF, so that its totals are read in the
# same way as an extraction's.
set source [require_env CORR_SOURCE]
switch -- $source {
    placement -
    global_routing {
        source [require_file [require_env CORR_RC]]
        if {$source eq "global_routing"} {
            read_guides [require_file [require_env CORR_GUIDES]]
        }
        estimate_parasitics -$source -spef_file [require_env CORR_SPEF_OUT]
        require_file $::env(CORR_SPEF_OUT)
    }
    default {
        read_spef [require_file $source]
    }
}

# -----------------------------------------------------------------------------
# Sample
# -----------------------------------------------------------------------------

# With CORR_SAMPLE_OUT set, the script lists the nets that only the timer
# can pick, instead of measuring: the request pins of the named SRAMs and the
# data nets of the worst hold paths.
if {[info exists ::env(CORR_SAMPLE_OUT)]} {
    set sample {}
    foreach macro [require_env CORR_SRAMS] {
        set pins [get_pins -quiet [list $macro/addr* $macro/wmask* $macro/csb* $macro/web*]]
        if {![llength $pins]} { fail "no request pins on $macro" }
        foreach pin $pins {
            set net [pin_net $pin]
            if {$net eq ""} {
                puts "compare_parasitics: [get_full_name $pin] has no net"
                continue
            }
            lappend sample [list sram [get_full_name $net]]
        }
    }

    set paths [find_timing_paths -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] < 20} { fail "[llength $paths] hold paths found, 20 wanted" }
    set paths [lrange $paths 0 19]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set direction [get_property $pin direction]
            if {[get_property $pin is_port] ? $direction ne "input" : $direction ne "output"} continue
            set net [pin_net $pin]
            if {$net ne ""} { lappend sample [list hold [get_full_name $net]] }
        }
    }

    set out [open [require_env CORR_SAMPLE_OUT] w]
    set seen {}
    foreach entry $sample {
        lassign $entry class name
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        puts $out "$class $name"
    }
    close $out
    puts "compare_parasitics: [dict size $seen] nets written to $::env(CORR_SAMPLE_OUT)"
    exit 0
}

# -----------------------------------------------------------------------------
# Sink slew and wire delay
# -----------------------------------------------------------------------------

# Every sink of every sample net gets a row. The wire delay is the larger of
# the rise and fall delays on the net's arc from the driver to the sink, and
# the hold slack is that of the worst path through the sink.
set sample_file [open [require_file [require_env CORR_NETS]]]
set names {}
while {[gets $sample_file line] >= 0} {
    if {[llength $line] != 2} { fail "unreadable sample line '$line'" }
    lappend names [lindex $line 1]
}
close $sample_file
if {![llength $names]} { fail "empty sample" }

set out [open [require_env CORR_OUT] w]
puts $out [join {net driver sink slew_ns wire_ns hold_ns} \t]
foreach name $names {
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} { fail "no net $name" }
    set driver [driver_pin $net]
    set sinks [sink_pins $net]
    if {![llength $sinks]} { fail "net $name has no sink" }
    foreach sink $sinks {
        set slew [number [get_property $sink slew_max] "slew at [get_full_name $sink]"]
        set edges [get_timing_edges -from $driver -to $sink]
        if {[llength $edges] != 1} { fail "no wire arc from [get_full_name $driver] to [get_full_name $sink]" }
        set wire [expr {max([number [get_property $edges delay_max_rise] "wire delay to [get_full_name $sink]"],
                            [number [get_property $edges delay_max_fall] "wire delay to [get_full_name $sink]"])}]
        set hold [get_property $sink slack_min]
        if {[catch {expr {abs($hold) < 1e6 ? [format %.5f $hold] : "nan"}} hold]} { set hold nan }
        puts $out [join [list $name [get_full_name $driver] [get_full_name $sink] \
            [format %.5f $slew] [format %.5f $wire] $hold] \t]
    }
}
close $out
puts "compare_parasitics: [llength $names] nets measured with $source"
