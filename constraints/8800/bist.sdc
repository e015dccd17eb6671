# Fujairah-ITS memory BIST mode, speed grade 8800

source constraints/8800/period.sdc

# Hold scan off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# BIST select, the active register in u_mbist
set bist_select [get_pins -of_objects [get_cells {u_mbist.active$*}] -filter "direction == output"]

# Hold BIST on. A mapped register drives QN, which then holds the inverse.
set_case_analysis [expr {[string match */QN [get_full_name $bist_select]] ? 0 : 1}] $bist_select

source constraints/base.sdc
source constraints/8800/crossings.sdc
