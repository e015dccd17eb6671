# Fujairah-ITS at-speed capture mode, speed grade 8800

source constraints/8800/period.sdc

# Hold scan mode on and shift off
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/base.sdc
source constraints/8800/crossings.sdc
