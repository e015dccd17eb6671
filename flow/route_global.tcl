# Fujairah-ITS global routing

source flow/settings.tcl
set results $::env(RESULTS)

# Read both corners and every mode, with the tree built
foreach lib $liberty_files {
  read_liberty $lib
}
foreach lib $fast_liberty_files {
  if {$lib ni $liberty_files} {
    read_liberty $lib
  }
}
read_db $results/8_cts.odb
set ::clock_tree_built 1
foreach mode $cts_modes {
  read_sdc -mode $mode constraints/$mode.sdc
}
foreach mode $cts_modes {
  define_scene ${mode}_ss -mode $mode -liberty $liberty_files
  define_scene ${mode}_ff -mode $mode -liberty $fast_liberty_files
}
foreach mode $cts_modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route, and keep the congestion map for review before detailed routing
global_route -congestion_report_file $results/9_congestion.rpt -verbose

# Time on the routes and repair what they broke
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# Antennas. The ASAP7 technology LEF states no antenna rules, so this is a
# count and no repair is run.
set antennas [check_antennas -report_file $results/9_antenna.rpt]
puts "route_global: $antennas antenna violations"

# Report
estimate_parasitics -global_routing
report_design_area
foreach scene [sta::scenes] {
  set name [$scene name]
  puts [format "route_global: %-10s setup %8.1f ps  hold %8.1f ps  tns %10.1f ps" $name \
    [worst_slack -max -scene $name] [worst_slack -min -scene $name] [total_negative_slack -max -scene $name]]
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Save
write_db $results/9_route_global.odb
write_def $results/9_route_global.def
