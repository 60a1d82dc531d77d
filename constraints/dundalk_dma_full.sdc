source [file join [file dirname [info script]] dundalk_dma_common.sdc]

# RATE MUXES
# The east branch's copy of the core OR3 takes the same legs once the tree is
# built.
set core_mux [concat [get_cells -filter "ref_name =~ OR3x*" u_core_clk.*] [get_cells -quiet core_east_root]]
set det_mux [get_cells -filter "ref_name =~ OR3x*" u_det_clk.*]

# FULL runs the trees from Gen5 and 25G. The rate select is a register, so
# the Gen4 and 10G legs are stopped at the OR3 inputs instead of by case
# analysis. Both AND2 gates of each mux still see their own clock and enable,
# so every leg keeps its clock-gating check.
set_sense -type clock -stop_propagation -clocks [get_clocks pcie_gen4_clk] [get_pins -of_objects $core_mux -filter "direction == input"]
set_sense -type clock -stop_propagation -clocks [get_clocks det_10g_clk] [get_pins -of_objects $det_mux -filter "direction == input"]

# Functional mode holds the scan leg and the scan enable off.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

set east_inputs [get_ports -filter "direction == input" {pcie_rq_* pcie_cpl_*}]
set east_outputs [get_ports -filter "direction == output" {pcie_rq_* pcie_cpl_*}]
# The east budgets count from the clock pin, as the controller sees it, so
# they take the clock without a reference register.
set_input_delay -clock pcie_gen5_clk -max 650 $east_inputs
set_input_delay -clock pcie_gen5_clk -min 0 $east_inputs
set_output_delay -clock pcie_gen5_clk -max 650 $east_outputs
set_output_delay -clock pcie_gen5_clk -min 0 $east_outputs

set west_inputs [get_ports -filter "direction == input" det_t*]
set west_outputs [get_ports -filter "direction == output" det_t*]
set det_reference [at_mean_arrival det_25g_clk]
set_input_delay {*}$det_reference -max 576 $west_inputs
set_input_delay {*}$det_reference -min 0 $west_inputs
set_output_delay {*}$det_reference -max 576 $west_outputs
set_output_delay {*}$det_reference -min 0 $west_outputs

set south_inputs [get_ports -filter "direction == input" apb_p*]
set south_outputs [get_ports -filter "direction == output" {apb_p* irq*}]
set apb_reference [at_mean_arrival apb_clk]
set_input_delay {*}$apb_reference -max 4000 $south_inputs
set_input_delay {*}$apb_reference -min 0 $south_inputs
set_output_delay {*}$apb_reference -max 4000 $south_outputs
set_output_delay {*}$apb_reference -min 0 $south_outputs

# CROSSINGS
# Detector and core trees meet at the ingest FIFO: Gray pointers and the reset
# handshake pass two-flop synchronizers, and the sideband words are read only
# after the synchronized write pointer has passed them. The bound of one core
# period keeps the pointer bits within one source cycle of each other.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks det_25g_clk] -to [get_clocks pcie_gen5_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pcie_gen5_clk] -to [get_clocks det_25g_clk]
set_false_path -hold -from [get_clocks det_25g_clk] -to [get_clocks pcie_gen5_clk]
set_false_path -hold -from [get_clocks pcie_gen5_clk] -to [get_clocks det_25g_clk]

# Register settings reach the core as static values or through toggle and
# acknowledge handshakes whose data is held until the far side has taken it.
# Bounded by the core period so that held data settles before the synchronized
# toggle arrives.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks pcie_gen5_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pcie_gen5_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks pcie_gen5_clk]
set_false_path -hold -from [get_clocks pcie_gen5_clk] -to [get_clocks apb_clk]

# The rate-ready flag goes to the detector side through a synchronizer, and
# the mux enables come back to the register unit the same way.
set_max_delay 1280 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks det_25g_clk]
set_max_delay 1280 -ignore_clock_latency -from [get_clocks det_25g_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks det_25g_clk]
set_false_path -hold -from [get_clocks det_25g_clk] -to [get_clocks apb_clk]

# The idle legs' enable chains take the rate select from the register unit
# and report their enables back to it, through synchronizers at both ends.
set_max_delay 2000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks pcie_gen4_clk]
set_max_delay 2000 -ignore_clock_latency -from [get_clocks pcie_gen4_clk] -to [get_clocks apb_clk]
set_max_delay 3103 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks det_10g_clk]
set_max_delay 3103 -ignore_clock_latency -from [get_clocks det_10g_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks {pcie_gen4_clk det_10g_clk}]
set_false_path -hold -from [get_clocks {pcie_gen4_clk det_10g_clk}] -to [get_clocks apb_clk]

# Each leg's request is gated by the other leg's enable, which it samples with
# the first flop of its own two-flop chain. Bounded by the faster leg's period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pcie_gen4_clk] -to [get_clocks pcie_gen5_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pcie_gen5_clk] -to [get_clocks pcie_gen4_clk]
set_max_delay 1280 -ignore_clock_latency -from [get_clocks det_10g_clk] -to [get_clocks det_25g_clk]
set_max_delay 1280 -ignore_clock_latency -from [get_clocks det_25g_clk] -to [get_clocks det_10g_clk]
set_false_path -hold -from [get_clocks pcie_gen4_clk] -to [get_clocks pcie_gen5_clk]
set_false_path -hold -from [get_clocks pcie_gen5_clk] -to [get_clocks pcie_gen4_clk]
set_false_path -hold -from [get_clocks det_10g_clk] -to [get_clocks det_25g_clk]
set_false_path -hold -from [get_clocks det_25g_clk] -to [get_clocks det_10g_clk]

# RESETS
# The reset ports are asserted asynchronously. Each feeds reset synchronizers
# and the gates that force its port's valid and ready low, so it is bounded
# by the core period instead of being cut.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {pcie_rst_n det_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {pcie_rst_n det_rst_n apb_rst_n}]

# SCAN PORTS
# The chains shift only in SHIFT. Here scan_en is 0, so scan_in reaches only
# idle scan inputs and scan_out follows the last flop of each chain, which
# nothing outside reads. Both are bounded like the resets.
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 1000 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
