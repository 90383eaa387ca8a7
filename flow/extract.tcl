# =============================================================================
# extract.tcl : parasitics of a routed DEF by OpenRCX
# =============================================================================

source flow/common.tcl

read_physical_views
read_def $::env(EXTRACT_DEF)

# The via values of setRC.tcl go onto the cut layers. set_layer_rc takes its
# units from a library, so one is read first.
read_liberty [lindex $libraries 0]
source $platform/setRC.tcl

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
