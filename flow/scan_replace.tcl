# =============================================================================
# scan_replace.tcl : swap every flip-flop for its mux-D scan twin
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 911 "Port scan_en has no net."
}

# The library's scan flops keep the pins of their plain twins and add SCD and
# SCE, so each flop is rebuilt under its own name with the same connections.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $name -> kind]} continue
    set master [$db findMaster "sky130_fd_sc_hd__s$kind"]
    if {$master eq "NULL"} {
        utl::error FLW 912 "No scan twin for $name ([$inst getName])."
    }

    set inst_name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    # A register that keep_ties.tcl held through the removal of dead logic
    # is freed here, with its nets, since its scan chain gives it a load.
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        dict for {pin net} $nets { $net setDoNotTouch 0 }
    }
    $inst rename "${inst_name}_plain"
    set scan [odb::dbInst_create $block $master $inst_name]
    odb::dbInst_destroy $inst

    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    incr swapped
}

utl::info FLW 913 "Swapped $swapped flip-flops for scan flip-flops."

# The crossing bounds name the registers, and the rebuilt flops are new
# objects, so the constraints are read again to bind them.
read_sdc $::env(DCC_SDC_FILE)
