# Fujairah-ITS detailed routing

source flow/settings.tcl
set results $::env(RESULTS)

foreach lib $liberty_files {
  read_liberty $lib
}
read_db $results/9_route_global.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route on the guides of global routing
detailed_route -output_drc $results/10_route_drc.rpt -verbose 1

# Fill every row that is left open; the taps stay
filler_placement $filler_cells
global_connect
check_placement -verbose

# Report
set antennas [check_antennas -report_file $results/10_antenna.rpt]
puts "route_detail: $antennas antenna violations"
report_design_area

# Save
write_db $results/10_route_detail.odb
write_def $results/10_route_detail.def
