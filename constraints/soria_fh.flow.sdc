# =============================================================================
# soria_fh.flow.sdc : top level constraints for the layout flow
# =============================================================================

source [file join [file dirname [info script]] soria_fh.func.sdc]

# Test pins
# The flow builds one layout for both modes from this file. Releasing scan_en
# and test_mode times the scan paths and the reset bypass beside the functional
# ones, so a single hold repair covers them too. Sign-off holds the pins at 0 in
# the functional mode and times them as inputs in the shift mode, with the
# shift mode's minimum delays, which these repeat. scan_en also reaches the
# fab_clk flops of chain 36, so it is timed against fab_clk too.
unset_case_analysis [get_ports {test_mode scan_en}]
set core_edge [at_mean_arrival core_clk]
set fabric_edge [at_mean_arrival fab_clk]
set_input_delay {*}$core_edge -max 160 [get_ports {test_mode scan_en}]
set_input_delay {*}$core_edge -min 0 [get_ports {test_mode scan_en}]
set_input_delay {*}$fabric_edge -max 400 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_edge -min 0 -add_delay [get_ports scan_en]

# Setup of the test pins is judged at sign-off in the shift mode, at 10 ns. In
# this file the pins would meet the 800 ps core period and the fabric crossing
# bound, which no tree across the die can do, and repair would spend its effort
# there. Their hold stays timed, so the functional mode's false path on the
# scan inputs is taken back first.
unset_path_exceptions -from [get_ports scan_in*]
set_false_path -setup -from [get_ports {test_mode scan_en scan_in*}]

# Reset bypass
# In test mode core_rst_n passes its synchronizer straight to the reset
# registers. The functional bound on core_rst_n counts from the mean clock
# arrival, which leaves no time for that path, and repair would spend cells on
# it. Sign-off times its setup in the shift mode. Its hold is timed here as the
# shift mode times it, so the functional mode's false paths on the pin are
# taken back first and the synchronizer alone is left untimed for hold.
unset_path_exceptions -from [get_ports core_rst_n] -to [get_cells {u_reset.core_reset_q* u_reset.ready_reset_q*}]
unset_path_exceptions -hold -from [get_ports core_rst_n]
set_false_path -setup -from [get_ports core_rst_n] -to [get_cells {u_reset.core_reset_q* u_reset.ready_reset_q*}]
set_false_path -hold -from [get_ports core_rst_n] -to [get_cells {u_reset.u_rst_sync.*}]
