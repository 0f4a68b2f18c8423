# =============================================================================
# macros.tcl : find the SRAM instances by wrapper and master
# =============================================================================

# Returns a dict from wrapper name to its macro instance, rows west to east.
proc dcc_macro_rows {} {
    set block [ord::get_db_block]
    set masters {
        u_capture_ram  sky130_sram_2kbyte_1rw1r_32x512_8
        u_table_ram    sky130_sram_1kbyte_1rw1r_32x256_8
        u_avg_re_ram   sky130_sram_1kbyte_1rw1r_32x256_8
        u_template_ram sky130_sram_1kbyte_1rw1r_32x256_8
        u_fft0_ram     sky130_sram_1kbyte_1rw1r_32x256_8
        u_fft1_ram     sky130_sram_1kbyte_1rw1r_32x256_8
        u_avg_im_ram   sky130_sram_1kbyte_1rw1r_32x256_8
    }

    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend names [$inst getName] }
    }
    if {[llength $names] != [dict size $masters]} {
        utl::error FLW 901 "Found [llength $names] macros, expected [dict size $masters]."
    }

    set found {}
    foreach {wrapper master} $masters {
        set matches [lsearch -all -inline -glob $names "$wrapper.*"]
        if {[llength $matches] != 1} {
            utl::error FLW 902 "Wrapper $wrapper holds [llength $matches] macros."
        }
        set inst [$block findInst [lindex $matches 0]]
        if {[[$inst getMaster] getName] ne $master} {
            utl::error FLW 903 "[$inst getName] is a [[$inst getMaster] getName], expected $master."
        }
        dict set found $wrapper $inst
    }
    return $found
}

set ::north_row {u_capture_ram u_table_ram u_avg_re_ram}
set ::south_row {u_template_ram u_fft0_ram u_fft1_ram u_avg_im_ram}
