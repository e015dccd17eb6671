# Fujairah-ITS at-speed capture mode

set core_clk_period 1000
set reg_clk_period 2000

# Hold scan mode on and shift off
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/base.sdc
