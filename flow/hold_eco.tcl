# Fujairah-ITS hold repair on the routed layout

source flow/settings.tcl
set results $::env(RESULTS)

foreach lib $liberty_files {
  read_liberty $lib
}
foreach lib $fast_liberty_files {
  if {$lib ni $liberty_files} {
    read_liberty $lib
  }
}
read_db $results/10_route_detail.odb
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Time every mode at both corners on the wires extracted from the routed stage
set ::clock_tree_built 1
foreach mode $cts_modes {
  read_sdc -mode $mode constraints/$mode.sdc
}
foreach mode $cts_modes {
  define_scene ${mode}_ss -mode $mode -liberty $liberty_files
  define_scene ${mode}_ff -mode $mode -liberty $fast_liberty_files
}
read_spef $results/10_route_detail.spef
foreach mode $cts_modes {
  read_sdc -mode $mode constraints/$mode.sdc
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
  write_db $results/11_hold_eco.odb
  write_def $results/11_hold_eco.def
  close [open $results/11_hold_eco_drc.rpt w]
  exit
}
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set count_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set added [expr {[llength [$block getInsts]] - $count_before}]
puts "hold_eco: $added cells added"

# Route every signal net again from new guides once cells were added. Taking
# up only the changed nets is not enough: the router then also takes up port
# nets at the die's edge and leaves them open.
if {$added} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -allow_congestion
  detailed_route -output_drc $results/11_hold_eco_drc.rpt -verbose 1
} else {
  close [open $results/11_hold_eco_drc.rpt w]
}

# Nets with violations, as the router names them
proc flagged_nets {report} {
  set file [open $report]
  set text [read $file]
  close $file
  lsort -unique [regexp -all -inline {net:\S+} $text]
}

# Route again, at most twice, the nets that the router leaves open
for {set round 1} {$round <= 2} {incr round} {
  set flagged [flagged_nets $results/11_hold_eco_drc.rpt]
  if {![llength $flagged]} {
    break
  }
  puts "hold_eco: round $round routes again [join $flagged]"
  foreach item $flagged {
    set net [$block findNet [string range $item 4 end]]
    if {$net eq "NULL"} {
      error "hold_eco: the router names $item, which is not in the design"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $results/11_hold_eco_drc.rpt -verbose 1
}
set flagged [flagged_nets $results/11_hold_eco_drc.rpt]
if {[llength $flagged]} {
  error "hold_eco: routing leaves violations on [join $flagged]"
}

# Fill again
filler_placement $filler_cells
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $results/11_antenna.rpt]
puts "hold_eco: $antennas antenna violations"
report_design_area

# Save
write_db $results/11_hold_eco.odb
write_def $results/11_hold_eco.def
