source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are routed on M4 and above, so they are estimated with M5 rather than the platform's
# clock figure, which is near M1.
set_wire_rc -clock -layer M5
