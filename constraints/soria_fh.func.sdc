# =============================================================================
# soria_fh.func.sdc : top level constraints, functional mode
# =============================================================================

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 800 [get_ports core_clk]
create_clock -name fab_clk -period 2000 [get_ports fab_clk]
set_clock_uncertainty -setup 24 [get_clocks core_clk]
set_clock_uncertainty -setup 40 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fab_clk}]

# Test pins
# Scan shift and test mode are off in functional operation, which keeps the
# scan multiplexers and the clock gates' test enables out of the timed paths
# and takes core_rst_n through its synchronizer.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Port drive and load
# The driving cells stand in a file of their own, so that timing views can be
# written without them when SORIA_SDC_VIEWS is set in the environment.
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
# fab_rst_n is the fabric's HRESETn, released synchronously to fab_clk, so it
# is timed with the bus.
set_input_delay {*}$fabric_edge -max 1000 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready fab_rst_n}]
set_input_delay {*}$fabric_edge -min 0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready fab_rst_n}]
set_output_delay {*}$fabric_edge -max 1000 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_output_delay {*}$fabric_edge -min 0 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

# Scan chains
# Chains 0 to 35 run on core_clk and chain 36 on fab_clk. The scan pins take
# 20% of the period outside, which leaves the spine's wires to the banks inside
# the banks' own 60% and 65%.
set_input_delay {*}$core_edge -max 160 [get_ports {scan_in[35:0]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[35:0]}]
set_output_delay {*}$core_edge -max 160 [get_ports {scan_out[35:0]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[35:0]}]
set_input_delay {*}$fabric_edge -max 400 [get_ports {scan_in[36]}]
set_input_delay {*}$fabric_edge -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$fabric_edge -max 400 [get_ports {scan_out[36]}]
set_output_delay {*}$fabric_edge -min 0 [get_ports {scan_out[36]}]

# Core reset
# core_rst_n is asynchronous to both clocks and enters through a two-flop
# synchronizer. It starts at the core edge, and its path to the first stage
# is bounded by one core period.
set_input_delay {*}$core_edge 0 [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 800

# No hold check on the asynchronous reset pin
set_false_path -hold -from [get_ports core_rst_n]

# Reset bypass
# With test_mode low the reset registers take the synchronizer's output, and
# the pin reaches them only through the two synchronizer flops. The direct
# path through the bypass selector is false here; the equivalence proof of
# the placed netlist with test_mode held low shows that these registers do
# not depend on the pin directly. The shift mode times it.
set_false_path -from [get_ports core_rst_n] -to [get_cells {u_reset.core_reset_q* u_reset.ready_reset_q*}]

# Scan inputs
# With scan_en held low every scan flop takes its D input, so the scan inputs
# reach only unselected SI pins. The equivalence proof with scan_en held low
# shows that no register depends on them. The shift mode times these paths.
set_false_path -from [get_ports scan_in*]

# Clock crossings
# fab_clk and core_clk are asynchronous. The bridge's request, acknowledge and
# core-ready flag cross through two-flop synchronizers, and its staged words
# are held from the edge at which the request rises. Each crossing is bounded
# by one period of the capturing clock, so a held word settles before the
# synchronized flag can reach the logic that takes it.
set_max_delay -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk] 800

# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# Core to fabric, bounded by one fabric period as above
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk] 2000

# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
