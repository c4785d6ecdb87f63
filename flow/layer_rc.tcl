source $::env(PLATFORM_DIR)/setRC.tcl

# the platform gives M8 and M9 no resistance, which stops power grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# clock wires are estimated on M5, not at the platform's mean of 51 ohm/um
set_wire_rc -clock -layer M5
