# =============================================================================
# set_rc.tcl : wire values fitted to the sign-off extraction
# =============================================================================

# Layer values per corner, fitted on the extracted nets of layout R8 at the
# kit's maximum and minimum rules (runs/correlation.rst). li1 and met5 keep
# the platform's values.
set_layer_rc -layer li1 -resistance 7.176e-02 -capacitance 1.499e-04
set_layer_rc -layer met5 -resistance 1.781e-05 -capacitance 1.54087e-04

set_layer_rc -corner slow -layer met1 -resistance 1.669e-03 -capacitance 1.786e-04
set_layer_rc -corner slow -layer met2 -resistance 1.668e-03 -capacitance 1.653e-04
set_layer_rc -corner slow -layer met3 -resistance 2.315e-04 -capacitance 2.169e-04
set_layer_rc -corner slow -layer met4 -resistance 2.296e-04 -capacitance 1.827e-04
set_layer_rc -corner fast -layer met1 -resistance 9.39e-04  -capacitance 1.502e-04
set_layer_rc -corner fast -layer met2 -resistance 9.39e-04  -capacitance 1.361e-04
set_layer_rc -corner fast -layer met3 -resistance 1.27e-04  -capacitance 1.785e-04
set_layer_rc -corner fast -layer met4 -resistance 1.26e-04  -capacitance 1.585e-04

# Cut resistances of the kit, as sign-off extracts with them
set_layer_rc -via mcon -resistance 9.30e-03
set_layer_rc -via via  -resistance 4.50e-03
set_layer_rc -via via2 -resistance 3.41e-03
set_layer_rc -via via3 -resistance 3.41e-03
set_layer_rc -via via4 -resistance 0.38e-03

# Placement estimates take met1's values for signals and met3's for clocks.
# A single value fitted to the long nets read short nets 31% heavy, and
# placement then added 9,255 repair buffers where these values give 1,912
# (runs/revision-c.rst). Long nets are caught after global route, whose
# estimate reads them within 15% of sign-off.
set_wire_rc -signal -layer met1
set_wire_rc -clock  -layer met3
