# =============================================================================
# soria_fh.shift.sdc : top level constraints, scan shift mode
# =============================================================================

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 24 [get_clocks core_clk]
set_clock_uncertainty -setup 40 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fab_clk}]

# Port drive and load
# Driving cells as in functional mode, left out for timing views when
# SORIA_SDC_VIEWS is set in the environment.
if {![info exists ::env(SORIA_SDC_VIEWS)]} {
    source [file join [file dirname [info script]] soria_fh.drivers.sdc]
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

# Port budgets
# Functional ports keep their functional budgets, which the slow clocks meet
# with room to spare.
set core_edge [at_mean_arrival core_clk]
set fabric_edge [at_mean_arrival fab_clk]

# Ingress lanes
set_input_delay {*}$core_edge -max 360 [get_ports {rx?_valid rx?_data*}]
set_input_delay {*}$core_edge -min 0 [get_ports {rx?_valid rx?_data*}]
set_output_delay {*}$core_edge -max 360 [get_ports rx?_ready]
set_output_delay {*}$core_edge -min 0 [get_ports rx?_ready]

# Event lanes
set_output_delay {*}$core_edge -max 320 [get_ports {ev?_valid ev?_data*}]
set_output_delay {*}$core_edge -min 0 [get_ports {ev?_valid ev?_data*}]

# AHB-Lite
set_input_delay {*}$fabric_edge -max 1000 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready fab_rst_n}]
set_input_delay {*}$fabric_edge -min 0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready fab_rst_n}]
set_output_delay {*}$fabric_edge -max 1000 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_output_delay {*}$fabric_edge -min 0 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

# Scan chains
# Chains 0 to 35 run on core_clk and chain 36 on fab_clk, 20% of the period
# outside as in functional mode.
set_input_delay {*}$core_edge -max 2000 [get_ports {scan_in[35:0]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[35:0]}]
set_output_delay {*}$core_edge -max 2000 [get_ports {scan_out[35:0]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[35:0]}]
set_input_delay {*}$fabric_edge -max 2000 [get_ports {scan_in[36]}]
set_input_delay {*}$fabric_edge -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$fabric_edge -max 2000 [get_ports {scan_out[36]}]
set_output_delay {*}$fabric_edge -min 0 [get_ports {scan_out[36]}]

# Test pins
# The tester holds test_mode high through a test, which selects the reset
# bypass, and drives scan_en like the scan inputs: high for the shift, low for
# a capture. Neither is held by case analysis here, so this mode times the
# shift paths, the capture paths at the test clock, the reset bypass, the scan
# enable of every flop, the test enables of the clock gates and the gates that
# hold the SRAMs' enables low, with the scan inputs' budget. scan_en also
# reaches the fab_clk flops of chain 36, so it is timed against both clocks.
set_input_delay {*}$core_edge -max 2000 [get_ports {test_mode scan_en}]
set_input_delay {*}$core_edge -min 0 [get_ports {test_mode scan_en}]
set_input_delay {*}$fabric_edge -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_edge -min 0 -add_delay [get_ports scan_en]

# Core reset
# In test mode the pin level goes straight to the reset pipeline's first
# register, and the tester drives it like the scan inputs.
set_input_delay {*}$core_edge -max 2000 [get_ports core_rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports core_rst_n]

# The synchronizer takes the pin asynchronously. While test_mode is high its
# output is not selected, and the functional mode bounds the pin to it, so its
# two flops have no timed path from the pin here.
set_false_path -from [get_ports core_rst_n] -to [get_cells {u_reset.u_rst_sync.*}]

# Clock crossings
# Both clocks run at 10 ns but stay asynchronous. Each crossing is bounded by
# one period of the capturing clock, as in functional mode.
set_max_delay -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk] 10000

# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# Core to fabric, bounded by one fabric period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk] 10000

# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
