# =============================================================================
# soria_bank.flow.sdc : bank partition constraints for the layout flow
# =============================================================================

source [file join [file dirname [info script]] soria_bank.func.sdc]

# Test pins
# The flow builds one layout for both modes from this file. Releasing scan_en
# and test_mode times the scan paths beside the functional ones, so a single
# hold repair covers the chains too. Sign-off holds the pins at 0 in the
# functional mode and times them as inputs in the shift mode, with the shift
# mode's minimum delay, which this file repeats.
unset_case_analysis [get_ports {test_mode scan_en}]
set core_edge [at_mean_arrival core_clk]
set_input_delay {*}$core_edge -max 480 [get_ports {test_mode scan_en}]
set_input_delay {*}$core_edge -min 4 [get_ports {test_mode scan_en}]

# Setup of the test pins is judged only at sign-off, in the shift mode at 10 ns.
# Timed here at 480 ps, scan_en to the SRAM enables could not be held for hold
# without breaking that setup. Their hold stays timed.
set_false_path -setup -from [get_ports {test_mode scan_en scan_in*}]
