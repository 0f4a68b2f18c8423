# =============================================================================
# set_rc.tcl : wire values of the estimates, kit cut resistances
# =============================================================================

# Layer values of the platform. Layer values fitted to the sign-off
# extraction made the repair after global route rebuild about 3,000 cells
# and add 2,500 buffers that the extraction after routing did not need
# (layouts K1 and K2 against trial KT15), so the estimates keep these, and
# the routed repair works on an extraction that equals sign-off's.
set_layer_rc -layer li1  -resistance 7.176e-02 -capacitance 1.499e-04
set_layer_rc -layer met1 -resistance 8.929e-04 -capacitance 1.72375e-04
set_layer_rc -layer met2 -resistance 8.929e-04 -capacitance 1.36233e-04
set_layer_rc -layer met3 -resistance 1.567e-04 -capacitance 2.14962e-04
set_layer_rc -layer met4 -resistance 1.567e-04 -capacitance 1.48128e-04
set_layer_rc -layer met5 -resistance 1.781e-05 -capacitance 1.54087e-04

# Cut resistances of the kit, as sign-off extracts with them. The platform
# gives via3 0.38 ohm, a ninth of the kit's.
set_layer_rc -via mcon -resistance 9.30e-03
set_layer_rc -via via  -resistance 4.50e-03
set_layer_rc -via via2 -resistance 3.41e-03
set_layer_rc -via via3 -resistance 3.41e-03
set_layer_rc -via via4 -resistance 0.38e-03

# Placement estimates
set_wire_rc -signal -layer met1
set_wire_rc -clock  -layer met3
