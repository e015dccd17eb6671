# Fujairah-ITS hold repair on the routed layout

source flow/settings.tcl
source flow/grade.tcl
source flow/incremental_route.tcl
set results $::env(RESULTS)

# The routed stage to repair and the stage written, and the margin; a run
# with a raised margin tests the repair on a layout that needs none
set from [expr {[info exists ::env(HOLD_FROM)] ? $::env(HOLD_FROM) : "10_route_detail"}]
set to [expr {[info exists ::env(HOLD_TO)] ? $::env(HOLD_TO) : "11_hold_eco"}]
if {[info exists ::env(HOLD_MARGIN)]} {
  set eco_hold_margin $::env(HOLD_MARGIN)
}

foreach lib $liberty_files {
  read_liberty $lib
}
foreach lib $fast_liberty_files {
  if {$lib ni $liberty_files} {
    read_liberty $lib
  }
}
read_db $results/$from.odb
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Time every mode at both corners on the wires extracted from the routed stage
set ::clock_tree_built 1
foreach mode $cts_modes {
  read_sdc -mode $mode $mode_sdc_dir/$mode.sdc
}
foreach mode $cts_modes {
  define_scene ${mode}_ss -mode $mode -liberty $liberty_files
  define_scene ${mode}_ff -mode $mode -liberty $fast_liberty_files
}
read_spef $results/$from.spef
foreach mode $cts_modes {
  read_sdc -mode $mode $mode_sdc_dir/$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
foreach scene [sta::scenes] {
  set name [$scene name]
  puts [format "hold_eco: before %-10s setup %8.1f ps  hold %8.1f ps" $name \
    [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
}

# Repair hold where it falls short of the margin, between the placed cells,
# which stay where they are. With nothing short, the routed layout stays as it is.
set worst 1e9
foreach scene [sta::scenes] {
  set worst [expr {min($worst, [worst_slack -min -scene [$scene name]])}]
}
puts [format "hold_eco: worst hold %.1f ps against a margin of %.1f ps" $worst $eco_hold_margin]
if {$worst >= $eco_hold_margin} {
  puts "hold_eco: 0 cells added"
  write_db $results/$to.odb
  write_def $results/$to.def
  close [open $results/${to}_drc.rpt w]
  exit
}
remove_fillers
global_route -start_incremental
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set locked [lock_placed_cells $block]
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
unlock_cells $locked

# Nets of the added and resized cells, which are the nets the repair touched
set added 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  if {![dict exists $masters $name]} {
    incr added
  }
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} {
      lappend touched [[$pin getNet] getName]
    }
  }
}
puts "hold_eco: $added cells added"

# Route the touched nets
set restore [route_touched_nets $block $touched $results/${to}_drc.rpt hold_eco]

# Fill again
filler_placement $filler_cells

# Connect the supply pins of the new cells and fill. A layout read back from
# DEF carries no connection rules, so they are given again.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $results/${to}_antenna.rpt]
puts "hold_eco: $antennas antenna violations"
report_design_area

# Save the routed layout, and the nets whose start wires it takes back
write_def $results/${to}_routed.def
set file [open $results/${to}_restore.txt w]
puts $file [join $restore \n]
close $file
set file [open $results/${to}_touched.txt w]
puts $file [join [lsort -unique $touched] \n]
close $file
