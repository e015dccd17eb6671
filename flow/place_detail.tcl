# Fujairah-ITS detailed placement

source flow/settings.tcl
set results $::env(RESULTS)

foreach lib $liberty_files {
  read_liberty $lib
}
read_db $results/6_scan_stitch.odb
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

# Repair slew and load, legalize, then repair setup and legalize again
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

# Save
write_db $results/7_place_detail.odb
write_def $results/7_place_detail.def
# Leave the taps out of the netlist, since no Liberty view has them
write_verilog -remove_cells [list $tap_cell] $results/7_place_detail.v
