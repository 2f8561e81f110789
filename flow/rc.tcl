# Wire values for the estimates after placement

source $::env(PLATFORM_DIR)/setRC.tcl

# The clock tree runs on M5 and above, where the resistance is well below the platform's
# general clock estimate.
set_wire_rc -clock -layer M5
