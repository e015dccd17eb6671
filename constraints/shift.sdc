# Fujairah-ITS scan shift mode

set core_clk_period 5000
set reg_clk_period 5000

# Hold scan mode on and leave scan_en free, so that both shift and capture edges are timed
set_case_analysis 1 [get_ports scan_mode]

source constraints/base.sdc
