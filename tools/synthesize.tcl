# =============================================================================
# synthesize.tcl : gatesyn synthesis of the flat dcc netlist
# =============================================================================

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "synthesize.tcl: $name is not set"
    }
    return $::env($name)
}

# Read a simulator-style file list: sources, +incdir+ and +define+ words.
proc read_file_list {list_file} {
    set sources {}
    set options {}
    set channel [open $list_file r]
    foreach line [split [read $channel] "\n"] {
        regsub {//.*$|#.*$} $line {} line
        foreach word $line {
            if {[regexp {^\+incdir\+(.+)$} $word -> folders]} {
                foreach folder [split [string trimright $folders +] +] { lappend options -include $folder }
            } elseif {[regexp {^\+define\+(.+)$} $word -> names]} {
                foreach name [split [string trimright $names +] +] { lappend options -define $name }
            } else {
                lappend sources $word
            }
        }
    }
    close $channel
    if {![llength $sources]} { error "synthesize.tcl: $list_file names no source" }
    return [list $sources $options]
}

set top      [setting SYNTH_TOP]
set netlist  [setting SYNTH_NETLIST]
set reports  [setting SYNTH_REPORTS]
file mkdir $reports

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

set_thread_count [setting SYNTH_THREADS]

# The slow corner comes first, so that its units hold, then the SRAM views.
foreach lib [setting SYNTH_LIBS] { read_liberty $lib }
read_lef [setting SYNTH_TECH_LEF]
set_dont_use [setting SYNTH_DONT_USE]
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port

# -----------------------------------------------------------------------------
# Design rules
# -----------------------------------------------------------------------------

# Registers keep their names and polarity, and none is dropped for being
# constant or equal to another, so that equivalence and sign-off pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

lassign [read_file_list [setting SYNTH_FILE_LIST]] sources options
read_rtl -top $top {*}$options {*}$sources
link_design $top

# Registers that nothing reads are dropped even under the keep policy. Those
# named here stay, with the logic before them, for a later metal-only change.
foreach name [setting SYNTH_KEEP_REGISTERS] {
    set cells [get_cells "$name\$*"]
    if {[llength $cells] != 1} {
        error "synthesize.tcl: $name names [llength $cells] registers, expected one"
    }
    set_dont_touch $cells
}

# An instantiated clock gate whose enable is constant would otherwise be
# removed and its clock left ungated.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]

read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synthesize -stages $reports/stages

report_results              > $reports/results.txt
report_cell_usage           > $reports/cell_usage.txt
report_design_area          > $reports/area.txt
report_checks -path_count 20 > $reports/paths.txt
report_memories             > $reports/memories.txt

write_netlist $netlist
