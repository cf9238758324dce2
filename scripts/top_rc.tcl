source $::env(PLATFORM_DIR)/setRC.tcl

# SUPPLY LAYERS
# The platform gives M8 and M9 no resistance, which stops the drop analysis. They carry only the
# bump straps, so sign-off's resistance is used and the capacitance is taken over from M7.
set_layer_rc -layer M8 -resistance 1.0E-02 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 1.0E-02 -capacitance 1.47030E-01

# Clock nets are routed on M4 and above, so they are estimated with M5 rather than the platform's
# clock figure, which is near M1.
set_wire_rc -clock -layer M5
