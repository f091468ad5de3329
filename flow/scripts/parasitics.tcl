# ==============================================================================
# parasitics.tcl: wire RC for estimates before extraction
# ==============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock estimate is 51 ohm/um, but the tree is routed on M5
set_wire_rc -clock -layer M5
