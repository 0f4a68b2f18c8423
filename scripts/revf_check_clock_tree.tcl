# =============================================================================
# revf_check_clock_tree.tcl : revision F clock tree, all fourteen SRAM pins
# =============================================================================

set sram_limit_ns 0.100

proc fail {reason} {
    puts "check_clock_tree: FAIL ($reason)"
    exit 1
}

proc require_file {path} {
    if {![file isfile $path]} { fail "no file $path" }
    return $path
}

# Late arrival of the rising clock edge at a pin.
proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} { fail "no clock arrival at [get_full_name $pin]" }
    return $value
}

# Clock sinks that reach their port through clock gates alone, with no
# buffer or inverter. Any such sink means that no tree has been built.
proc unbuffered_sinks {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "no net on $port" }
    set nets [list [$bterm getNet]]
    set sinks 0
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {dlclkp} $master]} {
                set gated [[$inst findITerm GCLK] getNet]
                if {$gated ne "NULL"} { lappend nets $gated }
            } elseif {![regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} $master]} {
                incr sinks
            }
        }
    }
    return $sinks
}

proc main {} {
    global sram_limit_ns

    foreach name {CLOCK_CORNER CLOCK_LIBS CLOCK_LEFS CLOCK_DEF CLOCK_SDC} {
        if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    }
    # Revision F gates each SRAM port's clock. A pin whose data no register
    # takes is held to its request registers on the free clock, so that all
    # fourteen pins are judged (Wenatchee-DCC Specification, section 20.6).
    set request_ports 1

    # -------------------------------------------------------------------------
    # Design
    # -------------------------------------------------------------------------

    foreach lib $::env(CLOCK_LIBS) { read_liberty [require_file $lib] }
    set platform $::env(FLOW_HOME)/platforms/sky130hd
    read_lef [require_file $platform/lef/sky130_fd_sc_hd.tlef]
    read_lef [require_file $platform/lef/sky130_fd_sc_hd_merged.lef]
    foreach lef $::env(CLOCK_LEFS) { read_lef [require_file $lef] }
    read_def [require_file $::env(CLOCK_DEF)]
    read_sdc [require_file $::env(CLOCK_SDC)]

    if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
        read_spef [require_file $::env(CLOCK_SPEF)]
        set parasitics "parasitics from [file tail $::env(CLOCK_SPEF)]"
    } else {
        source $platform/setRC.tcl
        estimate_parasitics -placement
        set parasitics "placement parasitics"
    }
    set_propagated_clock [all_clocks]

    set block [ord::get_db_block]
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && ![string match *decap* [$master getName]]} {
            lappend macros [$inst getName]
        }
    }
    if {![llength $macros]} { fail "the DEF has no macro" }

    # -------------------------------------------------------------------------
    # Insertion delay and skew
    # -------------------------------------------------------------------------

    set no_tree {}
    puts "Corner $::env(CLOCK_CORNER), late arrivals with $parasitics, ns"
    puts [format "%-10s %7s %7s %7s %7s %7s %10s" Clock Sinks Min Mean Max Skew Unbuffered]
    foreach clock [lsort [lmap object [all_clocks] { get_name $object }]] {
        set values {}
        foreach pin [all_registers -clock_pins -clock $clock] {
            if {[get_full_name [get_cells -of_objects $pin]] in $macros} continue
            lappend values [arrival $pin]
        }
        if {![llength $values]} { fail "no register on $clock" }
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set unbuffered 0
        foreach source [get_property [get_clocks $clock] sources] {
            incr unbuffered [unbuffered_sinks $block [get_full_name $source]]
        }
        if {$unbuffered} { lappend no_tree $clock }
        puts [format "%-10s %7d %7.3f %7.3f %7.3f %7.3f %10d" \
                  $clock [llength $values] $low $mean $high [expr {$high - $low}] $unbuffered]
    }

    # -------------------------------------------------------------------------
    # SRAM clock pins against their read registers
    # -------------------------------------------------------------------------

    set misses {}
    puts ""
    puts [format "%-24s %4s %8s %9s %9s %9s %8s %s" Macro Port Pin Registers "Reg min" "Reg max" Worst Kind]
    foreach macro [lsort $macros] {
        foreach port {0 1} {
            set clock_pin [get_pins -quiet $macro/clk$port]
            if {![llength $clock_pin]} { fail "$macro has no clk$port" }
            set pin_arrival [arrival $clock_pin]

            set registers {}
            foreach end [get_fanout -from [get_pins $macro/dout$port\[*\]] -endpoints_only -flat] {
                set cell [get_full_name [get_cells -of_objects $end]]
                set register_clock [get_pins -quiet $cell/CLK]
                if {[llength $register_clock]} { dict set registers $cell [arrival $register_clock] }
            }
            # A pin whose data no register takes is held to the registers
            # that drive its select, write, mask, address and data pins.
            set kind read
            if {![dict size $registers] && $request_ports} {
                set kind request
                set inputs [get_pins -quiet [list $macro/csb$port $macro/web$port $macro/wmask$port\[*\] \
                                                  $macro/addr$port\[*\] $macro/din$port\[*\]]]
                foreach start [get_fanin -to $inputs -startpoints_only -flat] {
                    set cell [get_full_name [get_cells -of_objects $start]]
                    set register_clock [get_pins -quiet $cell/CLK]
                    if {[llength $register_clock]} { dict set registers $cell [arrival $register_clock] }
                }
                if {![dict size $registers]} {
                    puts [format "%-24s %4s %8.3f %9d %9s %9s %8s %s" $macro $port $pin_arrival 0 - - - none]
                    lappend misses "$macro/clk$port has neither read nor request registers"
                    continue
                }
            }
            if {![dict size $registers]} {
                puts [format "%-24s %4s %8.3f %9d %9s %9s %8s" $macro $port $pin_arrival 0 - - -]
                continue
            }

            set values [dict values $registers]
            set low  [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set early [expr {$low - $pin_arrival}]
            set late  [expr {$high - $pin_arrival}]
            set worst [expr {abs($early) > abs($late) ? $early : $late}]
            puts [format "%-24s %4s %8.3f %9d %9.3f %9.3f %+8.3f %s" \
                      $macro $port $pin_arrival [dict size $registers] $low $high $worst $kind]
            if {abs($worst) > $sram_limit_ns} {
                lappend misses "$macro/clk$port is [format %+.3f $worst] ns from a $kind register"
            }
        }
    }
    puts [format "Limit %.3f ns between an SRAM clock pin and its read registers%s" $sram_limit_ns \
              ", or its request registers where no data is read"]

    # -------------------------------------------------------------------------
    # Verdict
    # -------------------------------------------------------------------------

    foreach miss $misses { puts "miss: $miss" }
    if {[llength $no_tree]} { fail "no clock tree on [join $no_tree {, }]" }
    if {[llength $misses]} { fail "[llength $misses] SRAM clock pins out of balance" }
    puts "check_clock_tree: PASS"
}

if {[catch main error]} {
    fail $error
}
