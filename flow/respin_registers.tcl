# =============================================================================
# respin_registers.tcl : revision B's source registers beside STATUS
# =============================================================================

# Nothing reads the correlator's lost-lock pulse or the STATUS clear strobe
# in revision A, so the placer leaves each by the logic before it, the pulse
# some 500 um from the STATUS read gate that revision B rewires. Both are set
# beside that gate, so that the spare set chosen there takes short wires
# from them and their long input nets are buffered by this revision's repair.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tie [$block findInst u_lost_lock_tie]
if {$tie eq "NULL" || [[$tie findITerm LO] getNet] eq "NULL"} {
    utl::error FLW 930 "No u_lost_lock_tie/LO net for the STATUS read path."
}
set gates {}
foreach iterm [[[$tie findITerm LO] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend gates [$iterm getInst] }
}
if {[llength $gates] != 1} {
    utl::error FLW 931 "u_lost_lock_tie/LO drives [llength $gates] gates, expected the STATUS read gate alone."
}
set gate [lindex $gates 0]
lassign [$gate getLocation] gate_x gate_y

foreach net_name $::env(DCC_RESPIN_REGISTERS) {
    set net [$block findNet $net_name]
    set register ""
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set register [$iterm getInst] }
        }
    }
    if {$register eq ""} {
        utl::error FLW 932 "No register drives $net_name."
    }
    lassign [$register getLocation] x y
    $register setLocation $gate_x $gate_y
    utl::info FLW 933 [format "%s moved from (%.1f, %.1f) to (%.1f, %.1f) um, beside %s." \
        [$register getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}] [$gate getName]]
}
