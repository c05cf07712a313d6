# Ports, crossings and derates of every mode

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Set the board drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Set the on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Find the register clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]
set core_period [get_property [get_clocks clk] period]

# Symbol input, west edge
set symbol_inputs [get_ports {in_valid in_symbol[*] in_seg_sync in_group_start}]
set_input_delay {*}$core_edge -max 4.0 $symbol_inputs
set_input_delay {*}$core_edge -min 0.0 $symbol_inputs

# Equalized output, east edge
set symbol_outputs [get_ports out_*]
set_output_delay {*}$core_edge -max 4.5 $symbol_outputs
set_output_delay {*}$core_edge -min 0.0 $symbol_outputs

# APB, north edge
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay {*}$apb_edge -max 11.0 $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$apb_edge -max 11.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs

# Memory test port, north edge
set test_inputs [get_ports {mbist_en mbist_select[*] mbist_addr[*] mbist_wdata[*] mbist_wmask[*] mbist_men mbist_wen mbist_ren}]
set_input_delay {*}$core_edge -max 5.0 $test_inputs
set_input_delay {*}$core_edge -min 0.0 $test_inputs
set_output_delay {*}$core_edge -max 5.0 [get_ports mbist_rdata[*]]
set_output_delay {*}$core_edge -min 0.0 [get_ports mbist_rdata[*]]

# Scan chains 0 to 6 on clk, chain 7 on pclk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_edge -min 0.0 $core_scan_inputs
set_output_delay {*}$core_edge -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs
set_input_delay {*}$apb_edge -max $scan_budget [get_ports scan_in[7]]
set_input_delay {*}$apb_edge -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$apb_edge -max $scan_budget [get_ports scan_out[7]]
set_output_delay {*}$apb_edge -min 0.0 [get_ports scan_out[7]]

# Scan enable while the flow leaves it free
if {[info exists ::env(FLOW_SCAN_FREE)]} {
    set_input_delay {*}$core_edge -max $scan_budget [get_ports scan_en]
    set_input_delay {*}$core_edge -min 0.0 [get_ports scan_en]
}

# Bound the core reset pin by one core period and drop its hold check. It is asserted asynchronously
# and released through the core reset synchronizer, or straight to the registers with scan_mode high.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Bound the APB reset pin by one core period and drop its hold check, for the same reason in the pclk domain.
set_max_delay $core_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Bound the APB request into the core by one core period and drop its hold check. It is held until
# acknowledged and enters the clk domain through a two-flop synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_cells u_registers.u_req_sync.meta*]
set_false_path -hold -from [get_clocks pclk] -to [get_cells u_registers.u_req_sync.meta*]

# Bound the held address, write data and direction by one core period and drop their hold check. They are
# loaded before the request rises and stay unchanged until the acknowledge returns, so the core reads them only once stable.
set held_apb [get_cells {u_registers.held_addr* u_registers.held_wdata* u_registers.held_write*}]
set_max_delay $core_period -ignore_clock_latency -from $held_apb -to [get_clocks clk]
set_false_path -hold -from $held_apb -to [get_clocks clk]

# Bound the acknowledge into the APB domain by one core period and drop its hold check. It follows the
# request and enters the pclk domain through a two-flop synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_registers.u_ack_sync.meta*]
set_false_path -hold -from [get_clocks clk] -to [get_cells u_registers.u_ack_sync.meta*]

# Bound the read data and error by one core period and drop their hold check. The core loads them
# only as the acknowledge rises, so they are stable whenever the synchronized acknowledge selects them.
set held_core [get_cells {u_registers.answer_rdata* u_registers.answer_error*}]
set_max_delay $core_period -ignore_clock_latency -from $held_core -to [get_clocks pclk]
set_false_path -hold -from $held_core -to [get_clocks pclk]

# Bound the core reset state into the APB domain by one core period and drop its hold check. It enters
# the pclk domain through a two-flop synchronizer and rises late enough that pclk sees every core reset.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_registers.u_core_up_sync.meta*]
set_false_path -hold -from [get_clocks clk] -to [get_cells u_registers.u_core_up_sync.meta*]
