# WIRE PARASITICS
# The platform's values, and resistance on M8 and M9, which the platform leaves at zero; the values are
# those of the extraction rules.
source $::env(ASAP7_PLATFORM)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
