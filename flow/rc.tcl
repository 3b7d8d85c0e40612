# the platform's wire values, with clock wires priced on the upper layers that the trunk takes
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {M6 M7}
