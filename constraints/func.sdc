# Functional mode

# Core clock
create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# Hold the reset bypass off because scan_mode is strapped low in functional use.
set_case_analysis 0 [get_ports scan_mode]

# Hold the scan enable low because the tester drives it only while shifting. A layout stage can set
# FLOW_SCAN_FREE to leave it free, so that the shift paths get hold repair too.
if {![info exists ::env(FLOW_SCAN_FREE)]} { set_case_analysis 0 [get_ports scan_en] }

# Budget the scan ports like the memory test port, since the shift budget of 10 ns would leave the
# chain ends no time at the functional period
set scan_budget 5.0

source [file join [file dirname [info script]] ports.sdc]
