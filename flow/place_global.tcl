# Fujairah-ITS global placement

source flow/settings.tcl
set results $::env(RESULTS)

foreach lib $liberty_files {
  read_liberty $lib
}
read_db $results/4_scan_swap.odb
foreach mode $place_modes {
  read_sdc -mode $mode constraints/$mode.sdc
}
foreach mode $place_modes {
  define_scene $mode -mode $mode -liberty $liberty_files
}
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep setup slack in hand on paths into the macros. The uncertainty on their
# clock pins covers the hold buffers still to come; the committed SDC has none.
set macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_clocks [get_pins [string map {\\ ""} [$inst getName]]/clk]
  }
}
foreach mode $place_modes {
  set_mode $mode
  set_clock_uncertainty -setup [expr {30 + $macro_setup_margin}] $macro_clocks
}

# Buffer the ports, then place for timing
buffer_ports -inputs -outputs
global_placement -timing_driven -virtual_cts -density $place_density

# Report
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

# Save
write_db $results/5_place_global.odb
write_def $results/5_place_global.def
