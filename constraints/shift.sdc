# Scan shift mode

# Core clock at the shift rate
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock at the shift rate
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# Hold scan_mode high because the tester keeps it there through the whole test, which lets the reset pins bypass their synchronizers.
set_case_analysis 1 [get_ports scan_mode]

# Hold scan_en high because this mode times the shift only, not the capture cycle.
set_case_analysis 1 [get_ports scan_en]

# Scan port budget
set scan_budget 10.0

source [file join [file dirname [info script]] ports.sdc]
