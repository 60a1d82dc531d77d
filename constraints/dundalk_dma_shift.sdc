source [file join [file dirname [info script]] dundalk_dma_common.sdc]

# SCAN CLOCK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# SHIFT MODE
# Shift runs every tree from scan_clk through the third OR3 input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The functional legs are stopped at the OR3 inputs as in FULL and HALF,
# although scan_mode already holds their enables low here. With every enable
# and the scan leg's AND2 input held constant, no combining gate has a
# gating check in shift. FULL and HALF time all of them.
# The east branch's copy of the core OR3 takes the same legs once the tree is
# built.
set core_mux [concat [get_cells -filter "ref_name =~ OR3x*" u_core_clk.*] [get_cells -quiet core_east_root]]
set det_mux [get_cells -filter "ref_name =~ OR3x*" u_det_clk.*]
set apb_mux [get_cells -filter "ref_name =~ OR3x*" u_apb_clk.*]
set_sense -type clock -stop_propagation -clocks [get_clocks {pcie_gen5_clk pcie_gen4_clk}] [get_pins -of_objects $core_mux -filter "direction == input"]
set_sense -type clock -stop_propagation -clocks [get_clocks {det_25g_clk det_10g_clk}] [get_pins -of_objects $det_mux -filter "direction == input"]
set_sense -type clock -stop_propagation -clocks [get_clocks apb_clk] [get_pins -of_objects $apb_mux -filter "direction == input"]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set scan_reference [at_mean_arrival scan_clk]

set functional_inputs [get_ports -filter "direction == input" {pcie_rq_* pcie_cpl_* det_t* apb_p*}]
set functional_outputs [get_ports -filter "direction == output" {pcie_rq_* pcie_cpl_* det_t* apb_p* irq*}]
set_input_delay {*}$scan_reference -max 4000 $functional_inputs
set_input_delay {*}$scan_reference -min 0 $functional_inputs
set_output_delay {*}$scan_reference -max 4000 $functional_outputs
set_output_delay {*}$scan_reference -min 0 $functional_outputs

# SCAN CHAINS
set chain_inputs [get_ports scan_in*]
set chain_outputs [get_ports scan_out*]
set_input_delay {*}$scan_reference -max 4000 $chain_inputs
set_input_delay {*}$scan_reference -min 0 $chain_inputs
set_output_delay {*}$scan_reference -max 4000 $chain_outputs
set_output_delay {*}$scan_reference -min 0 $chain_outputs

# RESETS
# The reset ports are asserted asynchronously. Each feeds reset synchronizers
# and the gates that force its port's valid and ready low, so it is bounded
# by the scan period instead of being cut.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {pcie_rst_n det_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {pcie_rst_n det_rst_n apb_rst_n}]
