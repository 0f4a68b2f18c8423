# =============================================================================
# image.tcl : picture of the placed layout
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/sky130hd/lef
read_lef $platform/sky130_fd_sc_hd.tlef
read_lef $platform/sky130_fd_sc_hd_merged.lef
foreach lef $::env(IMAGE_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)

# Rails and stripes would hide the cells, so only the met5 straps are drawn.
save_image -resolution $::env(IMAGE_RESOLUTION) \
    -display_option {Layers/met1 false} -display_option {Layers/met4 false} \
    -display_option {Layers/via false} -display_option {Layers/via3 false} \
    -display_option {Layers/via4 false} $::env(IMAGE_FILE)
