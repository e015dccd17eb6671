# Fujairah-ITS final views

source flow/settings.tcl
source flow/grade.tcl
set results $::env(RESULTS)

foreach lib $liberty_files {
  read_liberty $lib
}
foreach lib $fast_liberty_files {
  if {$lib ni $liberty_files} {
    read_liberty $lib
  }
}
set routed [expr {[info exists ::env(ROUTED)] ? $::env(ROUTED) : "11_hold_eco"}]
read_db $results/$routed.odb
source $platform/setRC.tcl
# The platform gives M8 and M9 no resistance; take the extraction rules' values
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# Write the layout views before extraction, which drops the router's patches
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $results/final.v

# Extract. The extractor stops on a short left by the router; it is let
# through so that the views come out, and the router's own check still counts
# the short.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $results/final.spef

# Time every mode at both corners on the extracted wires. The constraints are
# read again once the parasitics are in, so that port budgets count from the
# extracted tree.
set ::clock_tree_built 1
foreach mode $cts_modes {
  read_sdc -mode $mode $mode_sdc_dir/$mode.sdc
}
foreach mode $cts_modes {
  define_scene ${mode}_ss -mode $mode -liberty $liberty_files
  define_scene ${mode}_ff -mode $mode -liberty $fast_liberty_files
}
read_spef $results/final.spef
foreach mode $cts_modes {
  read_sdc -mode $mode $mode_sdc_dir/$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
foreach scene [sta::scenes] {
  set name [$scene name]
  puts [format "final: %-10s setup %8.1f ps  hold %8.1f ps  tns %10.1f ps" $name \
    [worst_slack -max -scene $name] [worst_slack -min -scene $name] [total_negative_slack -max -scene $name]]
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1

# Hand-off constraints, one file a mode with the tree's port references
foreach mode $cts_modes {
  write_sdc -mode $mode -no_timestamp $results/final_$mode.sdc
}
