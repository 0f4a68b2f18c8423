# =============================================================================
# config.mk : revision F layout settings for dcc
# =============================================================================

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

# Revision F runs revision C's hooks with settings of its own.
DCC_SETTINGS    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export DCC_ROOT ?= $(abspath $(DCC_SETTINGS)/../..)
export DCC_HOOKS = $(DCC_ROOT)/flow/revc
DCC_BUILD       ?= $(DCC_ROOT)/build/dcc_f/flow

export DESIGN_NAME     = dcc
export DESIGN_NICKNAME = dcc
export PLATFORM        = sky130hd

# A run-time copy of the platform with the wire values and cut resistances
# of set_rc.tcl.
export PLATFORM_DIR    = $(DCC_BUILD)/platform
export NUM_CORES      ?= 4

# -----------------------------------------------------------------------------
# Libraries and views
# -----------------------------------------------------------------------------

DCC_LIB_DIR   = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
DCC_SRAM_DIR  = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
DCC_SRAM_LIBS = $(DCC_BUILD)/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
                $(DCC_BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

export ADDITIONAL_LEFS = $(DCC_BUILD)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
                         $(DCC_BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
export ADDITIONAL_LIBS = $(DCC_SRAM_LIBS)
export ADDITIONAL_GDS  = $(DCC_SRAM_DIR)/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds \
                         $(DCC_SRAM_DIR)/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds

# Both corners are loaded, so that repair sees setup at ss and hold at ff.
# The SRAMs have a typical view only, which serves both.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(DCC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(DCC_SRAM_LIBS)
export FAST_LIB_FILES = $(DCC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(DCC_SRAM_LIBS)

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Hooks read the constraints again after steps that rebuild registers, and
# the flow unsets SDC_FILE after synthesis, so the path has a name of its own.
export SDC_FILE     = $(DCC_ROOT)/constraints/revf/dcc_layout.sdc
export DCC_SDC_FILE = $(DCC_ROOT)/constraints/revf/dcc_layout.sdc

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Revision E's outline is derived by outline.py from its standard cells at
# RTL freeze (REVE_CELL_AREA in flow/reve.mk, 545,597 um2) at 48% and 1.6:1,
# a die of 2,046.08 x 1,289.28 um. A run with REVE_CELL_AREA left empty, as
# the first passes E0 and E1 were, takes revision A's outline below.
ifneq ($(DCC_OUTLINE),)
include $(DCC_OUTLINE)
else
export CORE_AREA              = 10.12 10.88 2020.32 1267.52
export DIE_AREA               = 0 0 2030.44 1278.40
endif

# The placed design, before the clock tree and hold repair, must lie in this
# band for the final layout to reach 48%.
export DCC_PLACED_UTILIZATION = 40 48

export DCC_MACRO_STRIP        = 40
export DCC_MACRO_HALO         = 10
export DCC_MOUTH_DEPTH        = 40
export DCC_TRACK_PITCH        = 6.9
export DCC_TOP_OFFSET         = 0.8

# The flow's macro placer runs after macro_place.tcl. With no halo of its own
# it leaves the fixed macros alone, and keepouts.tcl sets the halos after it.
export MACRO_PLACEMENT_TCL    = $(DCC_ROOT)/flow/macro_place.tcl
export MACRO_PLACE_HALO       = 0 0
export MACRO_ROWS_HALO_X      = $(DCC_MACRO_HALO)
export MACRO_ROWS_HALO_Y      = $(DCC_MACRO_HALO)
export POST_MACRO_PLACE_TCL   = $(DCC_ROOT)/flow/after_macro_place.tcl
export TAPCELL_TCL            = $(DCC_ROOT)/flow/tapcell.tcl

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

export PDN_TCL                = $(DCC_ROOT)/flow/pdn.tcl

# Every met4 stripe lands a via stack on each row's rails, which blocks met2
# and met3 tracks beside it. The static drop was 0.23% at 36 um, against the
# specification's 2%, so the stripes stand twice as far apart.
export DCC_STRIPE_PITCH       = 72 88
export POST_PDN_TCL           = $(DCC_ROOT)/flow/pdn_bars.tcl
export PWR_NETS_VOLTAGES      = VPWR 1.8
export GND_NETS_VOLTAGES      = VGND 0.0

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

export POST_FLOORPLAN_TCL     = $(DCC_ROOT)/flow/scan_replace.tcl
export DCC_CORE_CHAINS        = 7
export DCC_SYNC_STAGES        = *stage1* *caught*

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(DCC_ROOT)/flow/strip_density.tcl
export POST_GLOBAL_PLACE_TCL  = $(DCC_HOOKS)/global_place_done.tcl
export POST_RESIZE_TCL        = $(DCC_ROOT)/flow/after_resize.tcl
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# The placer's own repair passes buffer nets on the rough placements of
# overflow 0.3 and 0.18, and those buffers stayed. With them off, repair
# follows the spread placement: 1,912 buffers and +0.78 ns setup slack
# where they gave 4,621 and +0.48 ns (trial KT4, runs/revision-c.rst).
export GPL_KEEP_OVERFLOW      = 0
export SETUP_SLACK_MARGIN     = 0.0

# The routed repair works on an extraction that equals sign-off's, so these
# margins only steer the repairs before routing. They are half of revision
# A's, from the errors that remain on R8 (runs/correlation.rst).
export HOLD_SLACK_MARGIN      = 0.03
export SLEW_MARGIN            = 15

# Highest cell density, in percent, in the end strips and in the south gaps
# under the die centre and beside avg_im.
export DCC_STRIP_DENSITY      = 20

# Spare sets stand on a staggered grid, 130 um apart along the rows and at
# most 112 um between rows of sets, with every other row shifted by half a
# step. spares.tcl shortens the row step to fit the core, 110.6 um on
# revision A's outline, where the farthest point of each triangle lies
# 74.4 um from its corners.
export DCC_SPARE_STEP         = 130 112
export DCC_SPARE_REACH        = 80

# scan_enable.tcl builds the scan_en fan-out over placement clusters, which
# takes about 600 buffers out of the placement repair (layout L1, trial D1).
export DCC_SCAN_ENABLE_TREE   = 1

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------

# The clock tree and global route hooks source padding.tcl themselves.
export PRE_DETAIL_PLACE_TCL   = $(DCC_ROOT)/flow/padding.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# clock_tree.tcl moves each read register that lies across its macro from
# its pin to DCC_READ_OFFSET um outside the macro edge, beside the pin, as in
# revision E, puts the core_clk root at the die centre, puts a port buffer
# and leaves below each SRAM port clock gate, and takes the fourteen port
# gates off the root net while the builder makes the tree through the unit
# clock gates. after_clock_tree.tcl hangs each port gate on the tree net that
# brings its subtree to its aim, then runs revision C's port and timing
# repairs against the constraints read again.
export DCC_TOOLS             ?= $(DCC_ROOT)/tools
export PRE_CTS_TCL            = $(DCC_ROOT)/flow/revf/clock_tree.tcl
export POST_CTS_TCL           = $(DCC_ROOT)/flow/revf/after_clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export DCC_CLOCK_ROOT_CELL    = sky130_fd_sc_hd__clkbuf_16
export DCC_CLOCK_SKEW         = 0.15
export DCC_READ_OFFSET        = 16

# The builder's buffers and inverters without bufbuf_8 and bufbuf_16. On
# layout K4 it drove 100 leaves from bufbuf_16 at 47 uW each, where revision
# A's tree used buf_12 at 28 uW. Without them the clock network of the
# workload drew 9.93 mW at tt on revision C's netlist, against K4's 10.47
# (trial D2). Without the size 1 and 2 cells as well, or with a tighter
# skew bound, the tree came 0.2 to 0.7 ns later once routed (trials D3, D6).
export DCC_CLOCK_TREE_CELLS   = sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 \
                                sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 \
                                sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 \
                                sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 \
                                sky130_fd_sc_hd__inv_1 sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__inv_4 \
                                sky130_fd_sc_hd__inv_6 sky130_fd_sc_hd__inv_8 sky130_fd_sc_hd__inv_12 \
                                sky130_fd_sc_hd__inv_16 sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_2 \
                                sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16

# SRAM ports. A pin that leads its read registers' mean, or a write-only
# pin its request registers' mean, by more than DCC_SRAM_LEAD ns gets a
# delay cell after the tree, the one of DCC_SRAM_DELAY_CELLS that brings it
# nearest to them. Each port gate is DCC_PORT_GATE_CELL beside its port
# buffer (DCC_SRAM_CLOCK_CELL), with leaves of DCC_PORT_LEAF_CELL below it,
# and hangs on a tree net within DCC_GATE_TAP_REACH um, or through a tap
# buffer (DCC_GATE_TAP_BUFFER, about DCC_GATE_TAP_BUFFER_DELAY ns) on one
# within DCC_GATE_FAR_REACH um. Of the DCC_GATE_TAP_TRIALS candidates first
# by estimated arrival, the one nearest its aim is kept among those that
# delay the tree net's own loads by at most DCC_GATE_TAP_SLOWDOWN ns, if it
# lies within DCC_GATE_TAP_OFFSET ns; otherwise a second set is tried on
# corrected estimates, and the least offset plus slowing beyond the bound
# is kept.
export DCC_SRAM_CLOCK_CELL    = sky130_fd_sc_hd__clkbuf_16
export DCC_PORT_BUFFER_CELL   = sky130_fd_sc_hd__buf_4
export DCC_BUFFER_INPUTS      = 1
export DCC_SRAM_LEAD          = 0.1
export DCC_GATE_TAP_REACH     = 100
export DCC_GATE_TAP_TRIALS    = 10
export DCC_PORT_GATE_CELL     = sky130_fd_sc_hd__sdlclkp_4
export DCC_PORT_GATES_OFF_TREE = 1
export DCC_PORT_LEAF_SINKS    = 8
export DCC_PORT_LEAF_CELL     = sky130_fd_sc_hd__clkbuf_4
export DCC_PORT_LEAF_SPAN     = 150
export DCC_GATE_FAR_REACH     = 1000
export DCC_GATE_TAP_BUFFER    = sky130_fd_sc_hd__clkbuf_16
export DCC_GATE_TAP_BUFFER_DELAY = 0.2
export DCC_GATE_TAP_SLOWDOWN  = 0.025
export DCC_GATE_TAP_OFFSET    = 0.15
export DCC_SRAM_DELAY_CELLS   = sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 \
                                sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_1

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

# Signals stay on met1 to met4, and met5 carries only the supply straps.
export MIN_ROUTING_LAYER      = met1
export MIN_CLK_ROUTING_LAYER  = met3
export MAX_ROUTING_LAYER      = met4

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

export DCC_LAYER_ADJUSTMENTS  = met1 0.45 met2 0.35 met3 0.1 met4 0.1

export DCC_LONG_NET           = 150

# Antennas are repaired in after_global_route.tcl with a 30% ratio margin,
# in place of the flow's own call.
export PRE_GLOBAL_ROUTE_TCL   = $(DCC_ROOT)/flow/before_global_route.tcl
export POST_GLOBAL_ROUTE_TCL  = $(DCC_ROOT)/flow/after_global_route.tcl
export SKIP_ANTENNA_REPAIR    = 1

# -----------------------------------------------------------------------------
# Detailed route and finishing
# -----------------------------------------------------------------------------

export USE_FILL               = 1
export POST_FINAL_REPORT_TCL  = $(DCC_ROOT)/flow/final_figures.tcl

# The final report extracts with the kit's maximum rules, as sign-off does
# at the slow corner.
DCC_RULES_DIR                 = $(PDK_ROOT)/sky130A/libs.tech/openlane
export RCX_RULES              = $(DCC_RULES_DIR)/rules.openrcx.sky130A.max.calibre

# -----------------------------------------------------------------------------
# ECO on the routed design
# -----------------------------------------------------------------------------

export DCC_RCX_RULES          = slow $(DCC_RULES_DIR)/rules.openrcx.sky130A.max.calibre \
                                fast $(DCC_RULES_DIR)/rules.openrcx.sky130A.min.calibre
export DCC_CUT_RESISTANCE     = mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38
export DCC_EXTRACTOR          = openroad
export DCC_ECO_SLEW_MARGIN    = 15
export DCC_ECO_CAP_MARGIN     = 10
export DCC_MACRO_OUTPUT_CELL  = sky130_fd_sc_hd__buf_4

# Cells for the clock leaves that are sized again on the extraction: those
# of the SRAM port subtrees, and those whose registers lie more than
# DCC_CLOCK_LEAF_BAND ns from the median, sized towards it, and each SRAM
# pin's own leaf, sized towards the middle of its read registers. No size
# may slow a register's clock edge beyond DCC_CLOCK_LEAF_SLEW ns at ss,
# which keeps sign-off's 150 ps at tt (K4's leaves reached 0.194 ns).
export DCC_CLOCK_LEAF_CELLS   = sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 \
                                sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 \
                                sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 \
                                sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 \
                                sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__clkdlybuf4s15_1 \
                                sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s25_1 \
                                sky130_fd_sc_hd__inv_1 sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__inv_4 \
                                sky130_fd_sc_hd__inv_6 sky130_fd_sc_hd__inv_8 sky130_fd_sc_hd__inv_12 \
                                sky130_fd_sc_hd__inv_16 sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_2 \
                                sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16 \
                                sky130_fd_sc_hd__clkinvlp_2 sky130_fd_sc_hd__clkinvlp_4
export DCC_CLOCK_LEAF_SLEW    = 0.2

# After the second repair round, an SRAM pin more than DCC_SRAM_TRIM_BAND ns
# from the farthest of its registers gets one of DCC_SRAM_TRIM_CELLS ahead
# of its driver if it is early, or its driver sized if it is late. The band
# is the clock check's own, since a band of 0.08 ns moved a pin that met it
# out of it (layout F10).
export DCC_SRAM_TRIM_BAND     = 0.1
export DCC_SRAM_TRIM_CELLS    = sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__buf_1 \
                                sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1 \
                                sky130_fd_sc_hd__clkdlybuf4s25_1
export DCC_CLOCK_LEAF_BAND    = 0.05

# On the filled and extracted layout, each free subtree whose registers all
# lie beyond DCC_CLOCK_LEAF_BAND from the median is sized towards it, and
# each SRAM pin more than DCC_SRAM_BALANCE_BAND ns from the farthest of its
# registers is balanced, a write-only pin with one of DCC_SRAM_BALANCE_CELLS
# ahead of its port buffer where sizes are not enough. The band leaves
# 0.02 ns of the clock check's 0.1 for the last repair round's reroute.
export DCC_SRAM_BALANCE_BAND  = 0.08
export DCC_SRAM_BALANCE_CELLS = sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 \
                                sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__buf_1 \
                                sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1 \
                                sky130_fd_sc_hd__clkdlybuf4s25_1
