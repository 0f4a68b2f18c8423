# =============================================================================
# gate_leads.tcl : clock-gate lead over its registers, routed layout
# =============================================================================

source $::env(DCC_ROOT)/flow/clock_report.tcl

proc fail {reason} {
    puts "gate_leads: FAIL ($reason)"
    exit 1
}

foreach name {LEAD_LIBS LEAD_LEFS LEAD_DEF LEAD_SPEF LEAD_SDC LEAD_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {LEAD_DEF LEAD_SPEF LEAD_SDC} {
    if {![file readable $::env($name)]} { fail "no file $::env($name)" }
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

define_corners slow
foreach lib $::env(LEAD_LIBS) { read_liberty -corner slow $lib }
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(LEAD_LEFS) { read_lef $lef }
read_def $::env(LEAD_DEF)
set ::clock_tree_built 1
read_sdc $::env(LEAD_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(LEAD_SPEF)

# -----------------------------------------------------------------------------
# Registers behind each gate
# -----------------------------------------------------------------------------

set register_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
        dict set register_pins [get_full_name $pin] 1
    }
}

# Register clock pins behind a gate, through the tree's buffers
proc gate_registers {name} {
    set found {}
    foreach pin [get_fanout -from [get_pins $name/GCLK] -endpoints_only] {
        if {[dict exists $::register_pins [get_full_name $pin]]} { lappend found $pin }
    }
    return $found
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

# Arrivals are midway between early and late at ss, as in the flow's clock
# report, so the lead leaves out the derate on the branches that the gate
# and its registers do not share.
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {__s?dlclkp_} [[$inst getMaster] getName]]} { lappend gates $inst }
}
if {![llength $gates]} { fail "no clock gate in $::env(LEAD_DEF)" }

set channel [open $::env(LEAD_REPORT) w]
puts $channel "# layout      $::env(LEAD_DEF)"
puts $channel "# parasitics  $::env(LEAD_SPEF)"
puts $channel "# constraints $::env(LEAD_SDC)"
puts $channel [format "%-44s %-5s %9s  %6s  %9s  %6s" "clock gate" corner count pin registers lead]
set leads {}
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    set name [$gate getName]
    set pins [gate_registers $name]
    if {![llength $pins]} { fail "no register found behind $name" }
    set gate_time [dcc_arrivals [get_pins $name/CLK] core_clk slow]
    set times [dcc_arrivals $pins core_clk slow]
    if {![llength $gate_time] || ![llength $times]} { fail "no core_clk arrival at $name or its registers" }
    set mean [dcc_mean $times]
    set lead [expr {$mean - [lindex $gate_time 0]}]
    lappend leads $lead
    puts $channel [format "%-44s %-5s %9d  %6.3f  %9.3f  %6.3f" [string map {\\ ""} $name] slow [llength $times] \
        [lindex $gate_time 0] $mean $lead]
}
puts $channel [format "%-44s %-5s %9s  %6s  %9s  %6.3f" "mean" slow "" "" "" [dcc_mean $leads]]

# Every register of core_clk, to compare with the flow's clock report
set times [dcc_arrivals [dict keys $register_pins] core_clk slow]
puts $channel [format "%-44s %-5s %9d  %6s  %9.3f" "core_clk registers" slow [llength $times] "" [dcc_mean $times]]
close $channel
