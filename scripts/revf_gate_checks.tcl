# =============================================================================
# revf_gate_checks.tcl : clock-gating checks of revision F's SRAM port gates
# =============================================================================
# One corner and one mode a session, on the routed DEF and its extraction.
# Each of the fourteen SRAM port clock gates (u_*_ram.u_port[01]_clock_gate)
# must have a clock-gating setup and hold check on its enable pin, timed and
# met: the timer's inferred gating check, or the integrated gate cell's own
# library setup and hold arcs at the enable, which the timer names
# "library setup" and "library hold". Environment: GATE_CORNER (slow or fast), GATE_MODE (func or shift),
# GATE_LIBS, GATE_LEFS, GATE_DEF, GATE_SDC, GATE_SPEF (empty: placement
# estimate), and GATE_COUNT, the number of port gates expected.

proc fail {reason} {
    puts "revf_gate_checks: FAIL ($reason)"
    exit 1
}

proc require_file {path} {
    if {![file isfile $path]} { fail "no file $path" }
    return $path
}

# Worst slack of the paths to a pin of one kind (max or min), with the path
# role that the timer gives the check at its end.
proc check_at {pin kind} {
    set paths [find_timing_paths -to $pin -path_delay $kind -group_path_count 1]
    if {![llength $paths]} { return {} }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} { return {} }
    # The check's role is printed by report_checks; a gating check reads
    # "clock gating setup" or "clock gating hold".
    sta::redirect_string_begin
    report_checks -to $pin -path_delay $kind
    set report [sta::redirect_string_end]
    return [list $slack $report]
}

proc main {} {
    foreach name {GATE_CORNER GATE_MODE GATE_LIBS GATE_LEFS GATE_DEF GATE_SDC GATE_COUNT} {
        if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    }
    foreach lib $::env(GATE_LIBS) { read_liberty [require_file $lib] }
    set platform $::env(FLOW_HOME)/platforms/sky130hd
    read_lef [require_file $platform/lef/sky130_fd_sc_hd.tlef]
    read_lef [require_file $platform/lef/sky130_fd_sc_hd_merged.lef]
    foreach lef $::env(GATE_LEFS) { read_lef [require_file $lef] }
    read_def [require_file $::env(GATE_DEF)]
    read_sdc [require_file $::env(GATE_SDC)]
    if {[info exists ::env(GATE_SPEF)] && $::env(GATE_SPEF) ne ""} {
        read_spef [require_file $::env(GATE_SPEF)]
        set parasitics "parasitics from [file tail $::env(GATE_SPEF)]"
    } else {
        source $platform/setRC.tcl
        estimate_parasitics -placement
        set parasitics "placement parasitics"
    }
    set_propagated_clock [all_clocks]

    set gates [lsort [lmap cell [get_cells -hierarchical -quiet *_ram.u_port*_clock_gate.u_cell] { get_full_name $cell }]]
    if {[llength $gates] != $::env(GATE_COUNT)} {
        fail "[llength $gates] SRAM port clock gates found, $::env(GATE_COUNT) expected"
    }

    puts "Corner $::env(GATE_CORNER), mode $::env(GATE_MODE), $parasitics, ns"
    puts [format "%-42s %-4s %9s %9s  %s" Gate Pin Setup Hold Check]
    set misses {}
    set worst_setup ""
    set worst_hold ""
    foreach gate $gates {
        set pin [get_pins -quiet $gate/GATE]
        if {![llength $pin]} { fail "$gate has no GATE pin" }
        set setup [check_at $pin max]
        set hold  [check_at $pin min]
        foreach {kind result} [list setup $setup hold $hold] {
            if {![llength $result]} {
                # In shift the test enable holds the gate open, and the
                # enable pin may carry no timed path; that is reported.
                if {$::env(GATE_MODE) eq "shift"} continue
                fail "no $kind check timed at $gate/GATE"
            }
            if {![regexp -nocase {clock gating|library (setup|hold) time} [lindex $result 1]]} {
                puts [lindex $result 1]
                fail "the $kind check at $gate/GATE is not a clock-gating check"
            }
        }
        set texts {}
        set role ""
        foreach result [list $setup $hold] {
            if {[llength $result]} {
                lappend texts [format %+.3f [lindex $result 0]]
                regexp -nocase {(clock gating|library) (setup|hold)} [lindex $result 1] -> role
            } else {
                lappend texts untimed
            }
        }
        puts [format "%-42s %-4s %9s %9s  %s" $gate GATE {*}$texts [string tolower $role]]
        if {[llength $setup]} {
            set value [lindex $setup 0]
            if {$worst_setup eq "" || $value < $worst_setup} { set worst_setup $value }
            if {$value < 0} { lappend misses "$gate/GATE setup [format %+.3f $value] ns" }
        }
        if {[llength $hold]} {
            set value [lindex $hold 0]
            if {$worst_hold eq "" || $value < $worst_hold} { set worst_hold $value }
            if {$value < 0} { lappend misses "$gate/GATE hold [format %+.3f $value] ns" }
        }
    }
    puts [format "Worst gating setup %s ns, worst gating hold %s ns" \
              [expr {$worst_setup eq "" ? "untimed" : [format %+.3f $worst_setup]}] \
              [expr {$worst_hold eq "" ? "untimed" : [format %+.3f $worst_hold]}]]
    foreach miss $misses { puts "miss: $miss" }
    if {[llength $misses]} { fail "[llength $misses] clock-gating checks violated" }
    puts "revf_gate_checks: PASS"
}

if {[catch main error]} {
    fail $error
}
