# =============================================================================
# soria_bank.shift.sdc : bank partition constraints, scan shift mode
# =============================================================================

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 24 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Port drive and load
# Driving cells as in functional mode, left out for timing views when
# SORIA_SDC_VIEWS is set in the environment.
if {![info exists ::env(SORIA_SDC_VIEWS)]} {
    source [file join [file dirname [info script]] soria_bank.drivers.sdc]
}
set_load 4 [all_outputs]

# Design rules
# Data slew stays inside the SRAM view's tables, which end at 227 ps. The
# clock limit holds the tree at SS to the typical-corner clock slew bar.
set_max_transition 227 [current_design]
set_max_transition -clock_path 90 [all_clocks]
set_max_fanout 32 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM's Liberty view is typical only, so its delays carry 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Port budgets
# The same shares as in functional mode, 60% outside for inputs and 65% for
# outputs, and the same hold figures, which do not depend on the period.
set core_edge [at_mean_arrival core_clk]

# Request lanes
set_input_delay {*}$core_edge -max 6000 [get_ports {req?_valid req?_data*}]
set_input_delay {*}$core_edge -min 4 [get_ports {req?_valid req?_data*}]
set_output_delay {*}$core_edge -max 6500 [get_ports req_credit*]
set_output_delay {*}$core_edge -min -23 [get_ports req_credit*]

# Table writes
set_input_delay {*}$core_edge -max 6000 [get_ports {tw_valid tw_way* tw_set* tw_data*}]
set_input_delay {*}$core_edge -min 4 [get_ports {tw_valid tw_way* tw_set* tw_data*}]
set_output_delay {*}$core_edge -max 6500 [get_ports {tw_done table_ready}]
set_output_delay {*}$core_edge -min -23 [get_ports {tw_done table_ready}]

# Events
set_output_delay {*}$core_edge -max 6500 [get_ports {ev_valid ev_miss ev_data*}]
set_output_delay {*}$core_edge -min -23 [get_ports {ev_valid ev_miss ev_data*}]

# Reset
set_input_delay {*}$core_edge -max 6000 [get_ports core_rst_n]
set_input_delay {*}$core_edge -min 4 [get_ports core_rst_n]

# Scan chains
set_input_delay {*}$core_edge -max 6000 [get_ports scan_in*]
set_input_delay {*}$core_edge -min 4 [get_ports scan_in*]
set_output_delay {*}$core_edge -max 6500 [get_ports scan_out*]
set_output_delay {*}$core_edge -min -23 [get_ports scan_out*]

# Test pins
# The tester drives scan_en like the scan inputs: high for the shift, low for a
# capture. It is not held by case analysis here, so this mode times the shift
# paths, the capture paths at the test clock, the scan enable of every flop,
# the test enables of the clock gates and the gates that hold the SRAMs'
# enables low, with the scan inputs' budget. test_mode is not read in the bank
# and takes the same budget.
set_input_delay {*}$core_edge -max 6000 [get_ports {test_mode scan_en}]
set_input_delay {*}$core_edge -min 4 [get_ports {test_mode scan_en}]
