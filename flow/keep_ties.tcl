# =============================================================================
# keep_ties.tcl : respin tie cells and registers stay whole
# =============================================================================

# The respin moves a net from one output of an RTL tie cell to the other
# (u_round_tie, u_lost_lock_tie). The flow gives every tie load a tie cell of
# its own, and keeps a dont_touch tie with one load only, so the cells and
# the nets on their outputs are both kept.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1" || ![string match u_* [$inst getName]]} continue
    set_dont_touch [$inst getName]
    foreach output {HI LO} {
        set net [[$inst findITerm $output] getNet]
        if {$net ne "NULL"} { set_dont_touch [$net getName] }
    }
    lappend kept [$inst getName]
}
if {![llength $kept]} {
    utl::error FLW 920 "No tie cell of the RTL found."
}
puts "Kept tie cells and their nets: $kept"

# The registers that revision B reads drive nothing here, and the flow
# removes logic without loads unless it is dont_touch.
set block [ord::get_db_block]
foreach net_name $::env(DCC_RESPIN_REGISTERS) {
    set net [$block findNet $net_name]
    set register ""
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set register [$iterm getInst] }
        }
    }
    if {$register eq ""} {
        utl::error FLW 921 "No register drives $net_name in the synthesized netlist."
    }
    set_dont_touch [$register getName]
    set_dont_touch $net_name
    puts "Kept register [$register getName] and its net $net_name."
}
