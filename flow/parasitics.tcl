source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# global-route rc by layer and corner
# the values are a least-squares fit to the routed design's extraction at ss and ff over the signal nets
# of 20 um or more. met1 and met2 extract at 1.67 ohm/um at ss, against the platform's 0.89.
# the capacitances are 0.9 of the fit because global routes run from GCell to GCell, which gives nets
# under 50 um about 1.5 times their extracted capacitance and the whole design 1.1 times
set_layer_rc -corner slow -layer met1 -capacitance 1.538e-04 -resistance 1.670e-03
set_layer_rc -corner slow -layer met2 -capacitance 1.461e-04 -resistance 1.668e-03
set_layer_rc -corner slow -layer met3 -capacitance 1.786e-04 -resistance 2.306e-04
set_layer_rc -corner slow -layer met4 -capacitance 1.504e-04 -resistance 2.299e-04
set_layer_rc -corner slow -via mcon -resistance 9.49e-03
set_layer_rc -corner slow -via via -resistance 4.80e-03
set_layer_rc -corner slow -via via2 -resistance 3.60e-03
set_layer_rc -corner slow -via via3 -resistance 3.48e-03

set_layer_rc -corner fast -layer met1 -capacitance 1.331e-04 -resistance 9.40e-04
set_layer_rc -corner fast -layer met2 -capacitance 1.177e-04 -resistance 9.39e-04
set_layer_rc -corner fast -layer met3 -capacitance 1.490e-04 -resistance 1.261e-04
set_layer_rc -corner fast -layer met4 -capacitance 1.353e-04 -resistance 1.257e-04
set_layer_rc -corner fast -via mcon -resistance 9.41e-03
set_layer_rc -corner fast -via via -resistance 4.67e-03
set_layer_rc -corner fast -via via2 -resistance 3.52e-03
set_layer_rc -corner fast -via via3 -resistance 3.45e-03

# placement rc by corner
# the routed signal wire is 1.29 times the steiner length and a third of it is on met1, so no single
# layer's rc fits. the values are the extraction's per micron of steiner length.
set_wire_rc -corner slow -signal -capacitance 2.18e-04 -resistance 1.22e-03
set_wire_rc -corner fast -signal -capacitance 1.80e-04 -resistance 7.6e-04
# clock pins carry much of the clock wire's capacitance in their met1 and met2 access. it is spread over
# the length here, and the resistance is the trunk's alone.
set_wire_rc -corner slow -clock -capacitance 2.47e-04 -resistance 2.5e-04
set_wire_rc -corner fast -clock -capacitance 2.02e-04 -resistance 1.9e-04
