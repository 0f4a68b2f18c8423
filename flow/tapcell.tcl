# =============================================================================
# tapcell.tcl : rows around the macro halos, then well taps
# =============================================================================

set halo $::env(DCC_MACRO_HALO)

# Every strip between a macro and the core edge is wider than 14 um, so no
# row piece is left without a tap.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x $halo -halo_width_y $halo
