source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
