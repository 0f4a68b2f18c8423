# =============================================================================
# path_groups.tcl : worst path of each interface group, one corner
# =============================================================================

proc fail {reason} {
    puts "path_groups: FAIL ($reason)"
    exit 1
}

foreach name {PATHS_CORNER PATHS_LIBS PATHS_LEFS PATHS_DEF PATHS_SPEF PATHS_SDC PATHS_MODE PATHS_CHECKS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

foreach lib $::env(PATHS_LIBS) { read_liberty $lib }
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(PATHS_LEFS) { read_lef $lef }
read_def $::env(PATHS_DEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [get_cells [$inst getName]] }
}
set registers {}
foreach cell [all_registers -cells] {
    if {$cell ni $macros} { lappend registers $cell }
}
if {![llength $macros] || ![llength $registers]} { fail "no macros or registers found" }

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

# Each group is a name and the arguments that select its paths.
# Recovery and removal checks form their own group, so the register groups
# name the clock's group to leave them out.
set groups [list \
    "core_clk register to register" [list -from $registers -to $registers -path_group core_clk] \
    "SRAM read data to register"    [list -from $macros -to $registers -path_group core_clk] \
    "register to SRAM pins"         [list -to $macros -path_group core_clk] \
    "adc inputs"                    [list -from [get_ports adc_*]] \
    "spec and est outputs"          [list -to [get_ports {spec_* est_*}]] \
    "ring inputs"                   [list -from [get_ports ring_*]] \
    "ring outputs"                  [list -to [get_ports ring_*]] \
    "core_clk to ring_clk"          [list -from [get_clocks core_clk] -to [get_clocks ring_clk]] \
    "ring_clk to core_clk"          [list -from [get_clocks ring_clk] -to [get_clocks core_clk]] \
    "scan inputs"                   [list -from [get_ports scan_*]] \
    "scan outputs"                  [list -to [get_ports scan_*]] \
]

proc endpoint_name {path} {
    set pin [get_property $path endpoint]
    return [get_full_name $pin]
}

proc path_row {label check args} {
    set paths [find_timing_paths {*}$args -path_delay $check -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts [format "%-32s %-5s %9s  %s" $label $check "none" "no constrained path"]
        return
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    puts [format "%-32s %-5s %9.3f  %s -> %s" $label $check $slack $start $end]
    if {[info exists ::env(PATHS_DETAIL)]} {
        set channel [open $::env(PATHS_DETAIL) a]
        puts $channel "==== $label ($check)"
        close $channel
        report_checks {*}$args -path_delay $check -fields {fanout cap slew} -digits 3 >> $::env(PATHS_DETAIL)
    }
}

puts "Corner $::env(PATHS_CORNER), mode $::env(PATHS_MODE), worst slack by group in ns"
foreach check $::env(PATHS_CHECKS) {
    set kind [expr {$check eq "setup" ? "max" : "min"}]
    foreach {label selection} $groups {
        path_row $label $kind {*}$selection
    }

    # Recovery and removal
    path_row "recovery and removal" $kind -path_group asynchronous
}
