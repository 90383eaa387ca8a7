# =============================================================================
# soria_fh.flow.sdc : top level constraints for the layout flow
# =============================================================================

source [file join [file dirname [info script]] soria_fh.func.sdc]

# Test pins
# The flow builds one layout for both modes from this file. Releasing scan_en
# and test_mode times the scan paths and the reset bypass beside the functional
# ones, so a single hold repair covers them too. Sign-off holds the pins in each
# mode. Both pins reach flops of both clocks.
unset_case_analysis [get_ports {test_mode scan_en}]
set core_edge [at_mean_arrival core_clk]
set fabric_edge [at_mean_arrival fab_clk]
set_input_delay {*}$core_edge -max 160 [get_ports {test_mode scan_en}]
set_input_delay {*}$core_edge -min 0 [get_ports {test_mode scan_en}]
set_input_delay {*}$fabric_edge -max 400 -add_delay [get_ports {test_mode scan_en}]
set_input_delay {*}$fabric_edge -min 0 -add_delay [get_ports {test_mode scan_en}]
