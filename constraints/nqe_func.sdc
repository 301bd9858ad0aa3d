source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram macros have a single Liberty view for every corner, so they get 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# Test mode is off in functional mode, which selects the synchronized reset.
set_case_analysis 0 [get_ports scan_mode]

# Shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets from the mean clock arrival
set outside [at_mean_arrival core_clk]

# PCIe transaction layer, west edge
set pcie_inputs [get_ports {pcie_rx_valid pcie_rx_sop pcie_rx_eop pcie_rx_hdr[*] pcie_rx_data[*] pcie_tx_ready}]
set pcie_outputs [get_ports {pcie_rx_ready pcie_tx_valid pcie_tx_sop pcie_tx_eop pcie_tx_hdr[*] pcie_tx_data[*] pcie_engine_up}]
set_input_delay {*}$outside -max 450 $pcie_inputs
set_input_delay {*}$outside -min 0 $pcie_inputs
set_output_delay {*}$outside -max 450 $pcie_outputs
set_output_delay {*}$outside -min 0 $pcie_outputs

# back-end links, east edge
set backend_inputs [get_ports {be_cmd_credit[*]}]
set backend_outputs [get_ports {be_cmd_valid[*] be_cmd_sop[*] be_cmd_data[*] be_link_up[*]}]
set_input_delay {*}$outside -max 610 $backend_inputs
set_input_delay {*}$outside -min 0 $backend_inputs
set_output_delay {*}$outside -max 610 $backend_outputs
set_output_delay {*}$outside -min 0 $backend_outputs

# return link, north edge
set return_inputs [get_ports {ret_valid ret_data[*]}]
set return_outputs [get_ports {ret_ready ret_evt_valid ret_evt_data[*]}]
set_input_delay {*}$outside -max 555 $return_inputs
set_input_delay {*}$outside -min 0 $return_inputs
set_output_delay {*}$outside -max 555 $return_outputs
set_output_delay {*}$outside -min 0 $return_outputs

# scan ports, a quarter of the period
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 278 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 278 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# rst_n is asynchronous and reaches only the clear pins of reset_sync, so it gets a
# bound of one period from the pin instead of a clocked budget.
set_max_delay -ignore_clock_latency 1111 -from [get_ports rst_n]
# The synchronizer settles a release that lands near the edge, so there is no hold check.
set_false_path -hold -from [get_ports rst_n]
