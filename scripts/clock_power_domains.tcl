# =============================================================================
# clock_power_domains.tcl : clock tree power by gated domain
# =============================================================================

set clock_ports {core_clk ring_clk}

proc fail {reason} {
    puts "clock_power_domains: FAIL ($reason)"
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

proc master {inst} {
    return [get_property $inst ref_name]
}

proc plain {object} {
    return [string map {\\ {}} [get_full_name $object]]
}

proc is_gate {cell} { regexp {__s?dlclkp_} $cell }
proc is_pass {cell} { regexp {__(clk)?(buf|bufbuf|inv|dlygate|dlymetal|clkdlybuf|clkdlyinv)[0-9a-z]*_} $cell }
proc is_register {cell} { regexp {__(s|e|se)?d(f|l)[a-z]*[0-9]*_} $cell }
proc is_macro {cell} { string match sky130_sram_* $cell }
proc is_diode {cell} { regexp {__diode_} $cell }

proc output_net {inst} {
    set pins [get_pins -quiet -of_objects $inst -filter "direction == output"]
    if {[llength $pins] != 1} { fail "[plain $inst] has [llength $pins] outputs" }
    set net [get_nets -quiet -of_objects $pins]
    if {$net eq ""} { return [list $pins ""] }
    return [list $pins $net]
}

proc activity {pin} {
    lassign [get_property $pin activity] density duty origin
    return [list $density $duty $origin]
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

foreach lib [require_env DOMAIN_LIBS] { read_liberty [require_file $lib] }
set platform [require_env FLOW_HOME]/platforms/sky130hd
read_lef [require_file $platform/lef/sky130_fd_sc_hd.tlef]
read_lef [require_file $platform/lef/sky130_fd_sc_hd_merged.lef]
foreach lef [require_env DOMAIN_LEFS] { read_lef [require_file $lef] }
read_def [require_file [require_env DOMAIN_DEF]]

read_spef [require_file [require_env DOMAIN_SPEF]]

# Only the ports' driving cells and loads are read. Clocks stay undefined,
# so that every toggle rate comes from the annotation below.
set_cmd_units -time ns -capacitance pF -resistance kOhm
source [require_file [require_env DOMAIN_PORTS_SDC]]

# -----------------------------------------------------------------------------
# Activity
# -----------------------------------------------------------------------------

namespace eval ::so {}
source [require_file [require_env DOMAIN_ACTIVITY]]

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Each entry holds the instance, its role, domain and depth, and for a sink
# its clock pin. The domain is the clock port for the free tree and the
# clock gate's instance for the tree below it.
set entries {}
set gates {}
set tree_pins {}
set visited {}
set others {}
set fanout {}
foreach port $clock_ports {
    set root [get_nets -quiet $port]
    if {$root eq ""} { fail "no net on $port" }
    set queue [list [list $root $port 0 $port]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net domain depth source
        set name [plain $net]
        set leaves 0
        set cells 0
        if {[dict exists $visited $name]} { fail "net $name is reached twice" }
        dict set visited $name 1
        foreach pin [get_pins -quiet -of_objects $net] {
            lappend tree_pins $pin
            if {[get_property $pin direction] ne "input"} continue
            set inst [get_cells -of_objects $pin]
            set cell [master $inst]
            set pin_name [get_property $pin lib_pin_name]
            if {[is_gate $cell] && $pin_name eq "CLK"} {
                lappend entries [list $inst gate $domain $depth]
                lassign [output_net $inst] gclk child
                if {$child ne ""} { lappend queue [list $child [plain $inst] [expr {$depth + 1}] [plain $inst]] }
                incr cells
                dict set gates [plain $inst] [list $inst $domain $gclk $pin]
            } elseif {[is_pass $cell]} {
                lappend entries [list $inst tree $domain $depth]
                lassign [output_net $inst] output child
                if {$child ne ""} { lappend queue [list $child $domain [expr {$depth + 1}] [plain $inst]] }
                incr cells
            } elseif {[is_register $cell]} {
                lappend entries [list $inst register $domain $depth $pin]
                incr leaves
            } elseif {[is_macro $cell]} {
                lappend entries [list $inst macro $domain $depth $pin]
                incr leaves
            } elseif {[is_diode $cell]} {
                lappend entries [list $inst diode $domain $depth $pin]
            } else {
                lappend others "[plain $pin] ($cell)"
            }
        }
        dict set fanout $source [list $leaves $cells]
    }
}
if {[llength $others]} { fail "clock reaches [llength $others] other pins, first [lindex $others 0]" }
if {![dict size $gates]} { fail "no clock gate on the tree" }

# A pin that the activity file leaves out would be given a default rate, and
# the power of its subtree would come out as an invented figure.
set missing {}
foreach pin $tree_pins {
    lassign [activity $pin] density duty origin
    if {$origin ne "user"} { lappend missing [plain $pin] }
}
if {[llength $missing] == [llength $tree_pins]} {
    fail "the activity file annotates none of the [llength $tree_pins] clock tree pins"
}
if {[llength $missing]} {
    fail "[llength $missing] of [llength $tree_pins] clock tree pins have no activity, first [lindex $missing 0]"
}
foreach port $clock_ports {
    set first [lindex [get_pins -quiet -of_objects [get_nets $port] -filter "direction == input"] 0]
    lassign [activity $first] density
    if {$density <= 0} { fail "$port toggles at $density per second" }
}

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

set scene [sta::cmd_scene]
set power {}
foreach entry $entries {
    set inst [lindex $entry 0]
    if {[lindex $entry 1] in {macro diode}} continue
    dict set power [plain $inst] [lrange [sta::instance_power $inst $scene] 0 2]
}

# The clock pin's share of a register's internal power is what remains when
# every other pin stops toggling at its own static probability. The duties
# are read before any is set, because a read after a set propagates the
# activity of the whole design again.
set stopped {}
foreach entry $entries {
    lassign $entry inst role domain depth clock_pin
    if {$role ne "register"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {$pin eq $clock_pin || [get_nets -quiet -of_objects $pin] eq ""} continue
        lappend stopped $pin [lindex [activity $pin] 1]
    }
}
foreach {pin duty} $stopped {
    sta::set_power_pin_activity $pin 0 $duty
}
set clock_pin_power {}
foreach entry $entries {
    lassign $entry inst role
    if {$role ne "register"} continue
    dict set clock_pin_power [plain $inst] [lindex [sta::instance_power $inst $scene] 0]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set out [open [require_env DOMAIN_OUT] w]
puts $out [join {kind instance cell role domain depth internal_w switching_w leakage_w clock_pin_w density duty leaves cells} \t]
foreach entry $entries {
    lassign $entry inst role domain depth clock_pin
    set name [plain $inst]
    set cell [master $inst]
    if {$role in {macro diode}} {
        lassign [activity $clock_pin] density duty
        puts $out [join [list pin "$name/[get_property $clock_pin lib_pin_name]" $cell $role $domain $depth 0 0 0 0 $density $duty 0 0] \t]
        continue
    }
    lassign [dict get $power $name] internal switching leakage
    set pin_power 0
    if {$role eq "register"} {
        set pin_power [dict get $clock_pin_power $name]
        lassign [activity $clock_pin] density duty
    } else {
        lassign [output_net $inst] output
        lassign [activity $output] density duty
    }
    set loads {0 0}
    if {[dict exists $fanout $name]} { set loads [dict get $fanout $name] }
    puts $out [join [list inst $name $cell $role $domain $depth $internal $switching $leakage $pin_power $density $duty {*}$loads] \t]
}
dict for {name gate} $gates {
    lassign $gate inst parent gclk clk
    set enable [get_pins -quiet -of_objects $inst -filter "lib_pin_name == GATE"]
    if {[llength $enable] != 1} { fail "$name has no GATE pin" }
    # The timer prints a duty to three places, so the enable's is taken from
    # the activity file as written.
    set key [string map {\\ {} / .} [get_full_name $enable]]
    if {![info exists ::so::activity($key)]} { fail "no activity for $key" }
    lassign $::so::activity($key) enable_density enable_duty
    lassign [activity $gclk] gclk_density
    lassign [activity $clk] clk_density
    puts $out [join [list gate $name [master $inst] gate $parent 0 0 0 0 0 $gclk_density $enable_duty 0 0] \t]
    puts $out [join [list gate_clk $name [master $inst] gate $parent 0 0 0 0 0 $clk_density 0 0 0] \t]
}
foreach port $clock_ports {
    set first [lindex [get_pins -quiet -of_objects [get_nets $port] -filter "direction == input"] 0]
    lassign [activity $first] density duty
    puts $out [join [list root $port port root $port 0 0 0 0 0 $density $duty {*}[dict get $fanout $port]] \t]
}
close $out
puts "clock_power_domains: [llength $entries] clock sinks and cells in [expr {[dict size $gates] + [llength $clock_ports]}] domains, [llength $tree_pins] pins annotated"
