# =============================================================================
# soria_bank.func.sdc : bank partition constraints, functional mode
# =============================================================================

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 800 [get_ports core_clk]
set_clock_uncertainty -setup 24 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Test pins
# Scan shift and test mode are off in functional operation, which keeps the
# scan multiplexers and the clock gates' test enables out of the timed paths.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Port drive and load
# The driving cells stand in a file of their own, because the view writer would
# count the clock port's driver into every arc of the partition's timing views.
# Setting SORIA_SDC_VIEWS in the environment leaves them out.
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
# Outside the bank, inputs take 480 ps (60%) and outputs 520 ps (65%), from the
# worst of the eight placements. Hold figures come from the closest one. The top's
# boundary registers are clocked within 15 ps of the bank's mean arrival, and
# the kit's fastest flop gives its output 19.7 ps after the clock at FF with
# the early derate, so an input holds for 4 ps after the bank's edge. A top
# register that captures an output can be clocked 15 ps after that edge and
# needs up to 8 ps of hold, so an output holds for 23 ps.
set core_edge [at_mean_arrival core_clk]

# Request lanes
set_input_delay {*}$core_edge -max 480 [get_ports {req?_valid req?_data*}]
set_input_delay {*}$core_edge -min 4 [get_ports {req?_valid req?_data*}]
set_output_delay {*}$core_edge -max 520 [get_ports req_credit*]
set_output_delay {*}$core_edge -min -23 [get_ports req_credit*]

# Table writes
set_input_delay {*}$core_edge -max 480 [get_ports {tw_valid tw_way* tw_set* tw_data*}]
set_input_delay {*}$core_edge -min 4 [get_ports {tw_valid tw_way* tw_set* tw_data*}]
set_output_delay {*}$core_edge -max 520 [get_ports {tw_done table_ready}]
set_output_delay {*}$core_edge -min -23 [get_ports {tw_done table_ready}]

# Events
set_output_delay {*}$core_edge -max 520 [get_ports {ev_valid ev_miss ev_data*}]
set_output_delay {*}$core_edge -min -23 [get_ports {ev_valid ev_miss ev_data*}]

# Reset
# core_rst_n is the output of the top's reset pipeline register and is
# synchronous here, so it is timed like the request lanes.
set_input_delay {*}$core_edge -max 480 [get_ports core_rst_n]
set_input_delay {*}$core_edge -min 4 [get_ports core_rst_n]

# Scan chains
set_input_delay {*}$core_edge -max 480 [get_ports scan_in*]
set_input_delay {*}$core_edge -min 4 [get_ports scan_in*]
set_output_delay {*}$core_edge -max 520 [get_ports scan_out*]
set_output_delay {*}$core_edge -min -23 [get_ports scan_out*]
