# =============================================================================
# clock_report.tcl : clock arrival at registers, ports and SRAMs
# =============================================================================

# Clock arrival at register clock pins in ns, midway between early and late.
proc dcc_arrivals {pins clock corner} {
    set times {}
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
        if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
            lappend times [expr {($early + $late) / 2.0}]
        }
    }
    return $times
}

proc dcc_mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Clock pins of the registers that the ports reach within one register stage.
proc dcc_port_registers {ports} {
    set ends {}
    set inputs  [get_ports -quiet $ports -filter "direction == input"]
    set outputs [get_ports -quiet $ports -filter "direction == output"]
    if {[llength $inputs]} {
        lappend ends {*}[get_fanout -from $inputs -endpoints_only]
    }
    if {[llength $outputs]} {
        lappend ends {*}[get_fanin -to $outputs -startpoints_only]
    }
    set clock_pins {}
    foreach end $ends {
        foreach cell [get_cells -quiet -of_objects $end] {
            lappend clock_pins {*}[get_pins -quiet -of_objects $cell -filter "is_clock"]
        }
    }
    return [lsort -unique $clock_pins]
}

# Pins of a macro instance whose names match the pattern.
proc dcc_macro_pins {macro pattern} {
    set found {}
    foreach pin [get_pins -of_objects [get_cells [$macro getName]]] {
        if {[string match "*/$pattern" [get_full_name $pin]]} { lappend found $pin }
    }
    return $found
}

# Clock pins of the registers that take an SRAM port's read data.
proc dcc_read_registers {macro port} {
    set data [dcc_macro_pins $macro "dout${port}\\\[*"]
    set clock_pins {}
    if {[llength $data]} {
        foreach end [get_fanout -from $data -endpoints_only] {
            foreach cell [get_cells -quiet -of_objects $end] {
                if {[get_property $cell is_macro]} continue
                lappend clock_pins {*}[get_pins -quiet -of_objects $cell -filter "is_clock"]
            }
        }
    }
    return [lsort -unique $clock_pins]
}

# Clock pins of the registers that an SRAM port's clock pin follows: those
# that take its read data or, where the data is not read, its request
# registers.
proc dcc_sram_port_registers {macro port} {
    set registers [dcc_read_registers $macro $port]
    if {[llength $registers]} {
        return $registers
    }
    set requests [dcc_macro_pins $macro "addr${port}\\\[*"]
    foreach start [get_fanin -to $requests -startpoints_only] {
        foreach cell [get_cells -quiet -of_objects $start] {
            lappend registers {*}[get_pins -quiet -of_objects $cell -filter "is_clock"]
        }
    }
    return [lsort -unique $registers]
}

# One line a corner: count, least, mean and largest arrival, and the largest
# distance from the mean.
proc dcc_report_spread {label pins clock} {
    foreach corner $::env(CORNERS) {
        set times [dcc_arrivals $pins $clock $corner]
        if {![llength $times]} {
            puts [format "%-26s %-5s no clocked pin found" $label $corner]
            continue
        }
        set mean [dcc_mean $times]
        set low  [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts [format "%-26s %-5s %5d  %6.3f  %6.3f  %6.3f  %6.3f" $label $corner [llength $times] \
            $low $mean $high [expr {max($high - $mean, $mean - $low)}]]
    }
}

# Buffers, levels and largest fanout of the tree that a port drives.
proc dcc_buffer_tree {port} {
    set block [ord::get_db_block]
    set nets [list [list [$block findNet $port] 0]]
    set buffers 0
    set depth 0
    set fanout 0
    set sinks 0
    while {[llength $nets]} {
        lassign [lindex $nets 0] net level
        set nets [lrange $nets 1 end]
        set loads [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] \
            { expr {[$iterm isInputSignal] ? $iterm : ""} }] ""]
        set fanout [expr {max($fanout, [llength $loads])}]
        set depth  [expr {max($depth, $level)}]
        foreach load $loads {
            set master [[$load getInst] getMaster]
            if {[regexp {__(clk)?(buf|inv|dlygate|dlymetal)} [$master getName]]} {
                incr buffers
                foreach output [[$load getInst] getITerms] {
                    if {[$output isOutputSignal]} { lappend nets [list [$output getNet] [expr {$level + 1}]] }
                }
            } else {
                incr sinks
            }
        }
    }
    puts [format "%s tree: %d buffers in %d levels, fanout at most %d, %d sinks" $port $buffers $depth $fanout $sinks]
}

proc dcc_clock_report {} {
    puts [format "%-26s %-5s %5s  %6s  %6s  %6s  %6s" "clock pins" corner count least mean most spread]

    foreach clock {core_clk ring_clk} {
        set pins {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {![get_property [get_cells -of_objects $pin] is_macro]} { lappend pins $pin }
        }
        dcc_report_spread "$clock registers" $pins $clock
    }

    foreach group {adc_* spec_* est_*} {
        dcc_report_spread "$group registers" [dcc_port_registers $group] core_clk
    }
    dcc_report_spread "ring_* registers" [dcc_port_registers {ring_in_* ring_out_*}] ring_clk

    dcc_buffer_tree scan_en

    # SRAM clock pin against the mean of its read registers
    puts [format "%-26s %-5s %6s  %6s  %6s" "SRAM port" corner pin registers offset]
    dict for {wrapper macro} [dcc_macro_rows] {
        foreach port {0 1} {
            set register_pins [dcc_read_registers $macro $port]
            if {![llength $register_pins]} continue
            set macro_pin [dcc_macro_pins $macro clk$port]
            foreach corner $::env(CORNERS) {
                set pin   [dcc_arrivals $macro_pin core_clk $corner]
                set mean  [dcc_mean [dcc_arrivals $register_pins core_clk $corner]]
                puts [format "%-26s %-5s %6.3f  %6.3f  %6.3f" "$wrapper clk$port" $corner $pin $mean [expr {$pin - $mean}]]
            }
        }
    }
}
