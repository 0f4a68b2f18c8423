# =============================================================================
# write_netlist.tcl : Verilog netlist of a placed DEF
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/sky130hd/lef
read_lef $platform/sky130_fd_sc_hd.tlef
read_lef $platform/sky130_fd_sc_hd_merged.lef
foreach lef $::env(NETLIST_LEFS) { read_lef $lef }
read_def $::env(NETLIST_DEF)

write_verilog $::env(NETLIST_FILE)
