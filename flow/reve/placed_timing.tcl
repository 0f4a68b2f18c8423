# =============================================================================
# placed_timing.tcl : revision E placed setup, clock-gate leads applied
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc fail {reason} {
    puts "placed_timing: FAIL ($reason)"
    exit 1
}

# -----------------------------------------------------------------------------
# Clock-gate leads
# -----------------------------------------------------------------------------

# Rows under the title "clock gate": gate, corner, register count, arrival
# at the gate's clock pin, mean arrival at its registers, and the lead in
# ns. A file without such rows, or with a row that does not read so, stops
# the run, so that no gate is timed with a lead of zero.
proc read_leads {path} {
    if {![file readable $path]} { fail "no clock-gate report $path" }
    set leads {}
    set inside 0
    set channel [open $path r]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^clock gate\s} $line]} {
            set inside 1
            continue
        }
        if {!$inside || [string trim $line] eq "" || [string match "#*" $line]} continue
        if {[regexp {^(mean|core_clk registers)\s} $line]} continue
        if {![regexp {^(\S+)\s+slow\s+\d+\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)$} $line -> name lead]} {
            fail "unparsed line in $path: $line"
        }
        if {$lead <= 0.0} { fail "$name leads its registers by $lead ns in $path" }
        dict set leads $name $lead
    }
    close $channel
    if {!$inside} { fail "$path has no clock-gate section" }
    if {![dict size $leads]} { fail "$path lists no clock gate" }
    return $leads
}

if {![info exists ::env(DCC_GATE_REPORT)] || $::env(DCC_GATE_REPORT) eq ""} { fail "DCC_GATE_REPORT is not set" }
set leads [read_leads $::env(DCC_GATE_REPORT)]
set mean_lead [expr {[tcl::mathop::+ {*}[dict values $leads]] / double([dict size $leads])}]

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(DCC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set gates [get_cells -filter "ref_name =~ sky130_fd_sc_hd__*dlclkp_*"]
if {![llength $gates]} { fail "no clock gate in the placed design" }

proc gate_pin {cell pin_name} {
    foreach pin [get_pins -of_objects $cell] {
        if {[string match "*/$pin_name" [get_full_name $pin]]} { return $pin }
    }
    fail "[get_full_name $cell] has no pin $pin_name"
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

# Hierarchy of a pin's instance, up to the register or cell name. Flattened
# names keep the hierarchy in their dotted prefix.
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} { return "(port)" }
    set levels {}
    foreach part [split [lindex [split $name /] 0] .] {
        if {![regexp {^(u_|g_)} $part]} break
        lappend levels $part
    }
    if {![llength $levels]} { return "(top)" }
    return [join $levels .]
}

# Endpoints within this slack of failing, by unit, show where the period
# binds once repair has closed every path.
set near_slack 1.0

proc group_ends {group slack_max} {
    find_timing_paths -path_group [list $group] -path_delay max -corner slow -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $slack_max
}

proc report_timing {title} {
    puts "\n$title"
    set worst [sta::worst_slack -max -corner slow]
    puts [format "worst slack %.3f ns, total negative slack %.3f ns at ss" \
        $worst [sta::total_negative_slack -max -corner slow]]
    set period [get_property [get_clocks core_clk] period]
    set target [expr {-0.05 * $period}]
    puts [format "placement target %.3f ns (5%% of %.1f ns): %s" $target $period \
        [expr {$worst >= $target ? "met" : "missed"}]]

    puts [format "\n%-14s %9s %11s %8s" "path group" "worst" "TNS" "failing"]
    set worst_ends {}
    set near {}
    set failing {}
    set tns {}
    set least {}
    foreach group [sta::path_group_names] {
        if {$group eq "unconstrained"} continue
        set first [find_timing_paths -path_group [list $group] -path_delay max -corner slow -group_path_count 1]
        if {![llength $first]} {
            puts [format "%-14s %9s" $group "none"]
            continue
        }
        set group_tns 0.0
        set group_failing 0
        foreach end [group_ends $group $::near_slack] {
            set slack [get_property $end slack]
            set unit [unit_of [get_property $end endpoint]]
            dict incr near $unit
            if {![dict exists $least $unit] || $slack < [dict get $least $unit]} { dict set least $unit $slack }
            if {$slack < 0.0} {
                dict incr failing $unit
                dict set tns $unit [expr {([dict exists $tns $unit] ? [dict get $tns $unit] : 0.0) + $slack}]
                incr group_failing
                set group_tns [expr {$group_tns + $slack}]
            }
        }
        puts [format "%-14s %9.3f %11.3f %8d" $group [get_property [lindex $first 0] slack] $group_tns $group_failing]
        foreach end [find_timing_paths -path_group [list $group] -path_delay max -corner slow -group_path_count 20 \
                         -endpoint_path_count 1 -sort_by_slack] {
            lappend worst_ends [list [get_property $end slack] $group $end]
        }
    }

    puts "\nWorst 20 endpoints"
    puts [format "%8s  %-13s %-58s %s" slack group endpoint startpoint]
    foreach row [lrange [lsort -real -index 0 $worst_ends] 0 19] {
        lassign $row slack group end
        puts [format "%8.3f  %-13s %-58s %s" $slack $group [get_full_name [get_property $end endpoint]] \
            [get_full_name [get_property $end startpoint]]]
    }

    puts [format "\nEndpoints by unit, slack under %.1f ns" $::near_slack]
    puts [format "%-44s %9s %9s %8s %11s" unit endpoints worst failing TNS]
    foreach row [lsort -real -index 0 [lmap unit [dict keys $least] { list [dict get $least $unit] $unit }]] {
        lassign $row slack unit
        puts [format "%-44s %9d %9.3f %8d %11.3f" $unit [dict get $near $unit] $slack \
            [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}] \
            [expr {[dict exists $tns $unit] ? [dict get $tns $unit] : 0.0}]]
    }
}

proc gate_slacks {} {
    set slacks {}
    foreach cell $::gates {
        set paths [find_timing_paths -to [gate_pin $cell GATE] -path_delay max -corner slow]
        if {![llength $paths]} { fail "no timed enable path into [get_full_name $cell]" }
        dict set slacks [get_full_name $cell] [get_property [lindex $paths 0] slack]
    }
    return $slacks
}

# -----------------------------------------------------------------------------
# Ideal clocks
# -----------------------------------------------------------------------------

report_timing "Ideal clocks, as the flow times the placement"
set ideal [gate_slacks]

# -----------------------------------------------------------------------------
# Clock gates ahead of their registers
# -----------------------------------------------------------------------------

# Each gate's clock pin gets a latency earlier than its registers by its
# lead, and its output gets none, so that its registers stay on the ideal
# edge. A gate that the report does not name takes the mean lead.
set applied {}
foreach cell $gates {
    set name [get_full_name $cell]
    if {[dict exists $leads $name]} {
        dict set applied $name [list [dict get $leads $name] "own lead"]
    } else {
        dict set applied $name [list $mean_lead "mean lead"]
    }
    set_clock_latency [expr {-[lindex [dict get $applied $name] 0]}] [gate_pin $cell CLK]
    set_clock_latency 0.0 [gate_pin $cell GCLK]
}
foreach name [dict keys $leads] {
    if {![dict exists $applied $name]} { puts "clock gate $name of the report is not in the placed design" }
}

report_timing "Clock gates ahead of their registers by the leads of $::env(DCC_GATE_REPORT)"
set led [gate_slacks]

puts "\nEnable slack of each clock gate"
puts [format "%-44s %6s %-10s %9s %9s" "clock gate" lead source ideal "with lead"]
foreach name [lsort [dict keys $applied]] {
    lassign [dict get $applied $name] lead source
    puts [format "%-44s %6.3f %-10s %9.3f %9.3f" $name $lead $source [dict get $ideal $name] [dict get $led $name]]
}
