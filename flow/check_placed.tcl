# =============================================================================
# check_placed.tcl : constraint, macro and supply rules after placement
# =============================================================================

set misses 0

proc rule {name passed figure} {
    puts [format "%-4s  %-22s %s" [expr {$passed ? "PASS" : "MISS"}] $name $figure]
    if {!$passed} { incr ::misses }
}

proc counted {number noun} {
    expr {$number == 1 ? "1 $noun" : "$number ${noun}s"}
}

proc first_names {names} {
    set shown [lrange $names 0 4]
    if {[llength $names] > 5} { lappend shown "..." }
    join $shown ", "
}

# Runs a command with its report captured, and returns {error_flag result text}.
proc captured {command} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 $command} result]
    set text [utl::teeStringEnd]
    list $failed $result $text
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set database $::env(CHECK_DATABASE)
set libraries $::env(CHECK_LIBS)

if {[catch {
    foreach file [concat [list $database] $libraries] {
        if {![file readable $file]} { error "cannot read $file" }
    }
    foreach library $libraries { read_liberty $library }
    if {[file extension $database] eq ".def"} {
        foreach lef $::env(CHECK_LEFS) { read_lef $lef }
        read_def $database
    } else {
        read_db $database
    }
} message]} {
    puts "MISS  design                 $message"
    exit 2
}

set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    puts "MISS  design                 $database holds no placed block"
    exit 2
}
set dbu [$block getDbUnitsPerMicron]
puts "Checking [file tail $database]: [llength [$block getInsts]] instances"

# -----------------------------------------------------------------------------
# Constraints by mode
# -----------------------------------------------------------------------------

# The constraint files source their neighbours by paths from the repository.
cd $::env(DCC_ROOT)

set modes $::env(CHECK_MODES)
dict for {mode sdc} $modes {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $libraries
    lassign [captured [list read_sdc $sdc]] failed result text
    set warnings [lsearch -all -inline -regexp [split $text "\n"] {\S}]
    if {$failed} { lappend warnings $result }
    rule "sdc $mode" [expr {[llength $warnings] == 0}] \
        "[counted [llength $warnings] warning] reading [file tail $sdc][expr {[llength $warnings] ? ": [first_names $warnings]" : ""}]"
}

# A listed endpoint line is indented. Any other line but the count is taken
# as a miss, so that a changed report cannot pass unread.
dict for {mode sdc} $modes {
    set_mode $mode
    lassign [captured {check_setup -verbose -unconstrained_endpoints}] failed result text
    set endpoints {}
    set unread {}
    set stated 0
    foreach line [split $text "\n"] {
        if {[string trim $line] eq ""} continue
        if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?\.} $line -> number]} {
            incr stated $number
        } elseif {[regexp {^\s+(\S+)\s*$} $line -> pin]} {
            lappend endpoints $pin
        } else {
            lappend unread $line
        }
    }
    if {$stated != [llength $endpoints]} { lappend unread "$stated stated, [llength $endpoints] listed" }
    if {$failed} { lappend unread $result }
    set figure "[counted [llength $endpoints] "unconstrained endpoint"]"
    if {[llength $endpoints]} { append figure ": [first_names $endpoints]" }
    if {[llength $unread]} { append figure ", unread report: [first_names $unread]" }
    rule "endpoints $mode" [expr {[llength $endpoints] == 0 && [llength $unread] == 0}] $figure
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

source $::env(DCC_ROOT)/flow/macros.tcl
if {[catch {dcc_macro_rows} macros]} {
    rule "macro set" 0 $macros
    set macros {}
}

set core [$block getCoreArea]
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]

set outside {}
set off_grid {}
set turned {}
set boxes {}
dict for {wrapper inst} $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside $wrapper
    }
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        if {$value % $grid} { lappend off_grid $wrapper; break }
    }
    set planned [expr {$wrapper in $::north_row ? "R0" : "R90"}]
    if {[$inst getOrient] ne $planned} { lappend turned "$wrapper [$inst getOrient]" }
    lappend boxes [list $wrapper [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set overlaps {}
for {set i 0} {$i < [llength $boxes]} {incr i} {
    lassign [lindex $boxes $i] name x0 y0 x1 y1
    for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
        lassign [lindex $boxes $j] other u0 v0 u1 v1
        if {min($x1, $u1) > max($x0, $u0) && min($y1, $v1) > max($y0, $v0)} {
            lappend overlaps "$name/$other"
        }
    }
}

set count [dict size $macros]
rule "macro in core" [expr {$count > 0 && ![llength $outside]}] \
    "[expr {$count - [llength $outside]}] of $count inside the core[expr {[llength $outside] ? ", outside: [first_names $outside]" : ""}]"
rule "macro on grid" [expr {$count > 0 && ![llength $off_grid]}] \
    "[expr {$count - [llength $off_grid]}] of $count on the [expr {$grid / double($dbu)}] um grid[expr {[llength $off_grid] ? ", off: [first_names $off_grid]" : ""}]"
rule "macro overlap" [expr {$count > 0 && ![llength $overlaps]}] \
    "[counted [llength $overlaps] "overlapping pair"][expr {[llength $overlaps] ? ": [first_names $overlaps]" : ""}]"
rule "macro orientation" [expr {$count > 0 && ![llength $turned]}] \
    "north row R0, south row R90[expr {[llength $turned] ? ", turned: [first_names $turned]" : ", as planned"}]"

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

# The kit's body pins (VPB, VNB) carry no supply use in some cell views, so
# they are matched by name.
set power_nets {}
set ground_nets {}
foreach net [$block getNets] {
    switch [$net getSigType] {
        POWER  { lappend power_nets [$net getName] }
        GROUND { lappend ground_nets [$net getName] }
    }
}

set macro_pins 0
set macro_open {}
set cell_pins 0
set cell_open {}
foreach inst [$block getInsts] {
    set is_macro [[$inst getMaster] isBlock]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set pin [$mterm getName]
        set type [$mterm getSigType]
        if {$type eq "POWER" || $pin eq "VPB"} {
            set wanted POWER
        } elseif {$type eq "GROUND" || $pin eq "VNB"} {
            set wanted GROUND
        } else {
            continue
        }
        set net [$iterm getNet]
        set connected [expr {$net ne "NULL" && [$net getSigType] eq $wanted}]
        if {$is_macro} {
            incr macro_pins
            if {!$connected} { lappend macro_open "[$inst getName]/$pin" }
        } else {
            incr cell_pins
            if {!$connected} { lappend cell_open "[$inst getName]/$pin" }
        }
    }
}

rule "macro supply pins" [expr {$macro_pins > 0 && ![llength $macro_open]}] \
    "[expr {$macro_pins - [llength $macro_open]}] of $macro_pins on [join [concat $power_nets $ground_nets] /][expr {[llength $macro_open] ? ", open: [first_names $macro_open]" : ""}]"
rule "cell supply pins" [expr {$cell_pins > 0 && ![llength $cell_open]}] \
    "[expr {$cell_pins - [llength $cell_open]}] of $cell_pins on supply nets[expr {[llength $cell_open] ? ", open: [first_names $cell_open]" : ""}]"

if {![llength $power_nets] || ![llength $ground_nets]} {
    rule "supply nets" 0 "power: [llength $power_nets], ground: [llength $ground_nets]"
}
foreach net [concat $power_nets $ground_nets] {
    lassign [captured [list check_power_grid -net $net]] failed result text
    set faults [lsearch -all -inline -regexp [split $text "\n"] {WARNING|ERROR|Warning|Error|nconnected}]
    if {$failed} { lappend faults $result }
    set passed [expr {!$failed && $result eq "1" && ![llength $faults]}]
    rule "power grid $net" $passed \
        [expr {$passed ? "every shape connected" : "[counted [llength $faults] fault], first: [lindex $faults 0]"}]
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$misses} {
    puts "check_placed: [counted $misses rule] missed"
    exit 1
}
puts "check_placed: every rule passed"
exit 0
