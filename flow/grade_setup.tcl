# Fujairah-ITS setup repair of a speed grade on a routed layout

source flow/settings.tcl
source flow/grade.tcl
source flow/incremental_route.tcl
set results $::env(RESULTS)
set start $::env(SETUP_START)
set to $::env(SETUP_TO)

foreach lib $liberty_files {
  read_liberty $lib
}
foreach lib $fast_liberty_files {
  if {$lib ni $liberty_files} {
    read_liberty $lib
  }
}
read_db $start.odb
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Time every mode at both corners on the start's extracted wires
set ::clock_tree_built 1
foreach mode $cts_modes {
  read_sdc -mode $mode $mode_sdc_dir/$mode.sdc
}
foreach mode $cts_modes {
  define_scene ${mode}_ss -mode $mode -liberty $liberty_files
  define_scene ${mode}_ff -mode $mode -liberty $fast_liberty_files
}
read_spef $start.spef
foreach mode $cts_modes {
  read_sdc -mode $mode $mode_sdc_dir/$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
proc slack_lines {label} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts [format "grade_setup: %-7s %-10s setup %8.1f ps  tns %10.1f ps  hold %8.1f ps" $label $name \
      [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] [worst_slack -min -scene $name]]
  }
}
proc worst_setup_ss {} {
  set worst 1e9
  foreach scene [sta::scenes] {
    if {[string match *_ss [$scene name]]} {
      set worst [expr {min($worst, [worst_slack -max -scene [$scene name]])}]
    }
  }
  return $worst
}
slack_lines before

# The next step up the Vt ladder for a logic cell, or "" for a register, a
# latch, a clock gate, a macro or a cell in SLVT already
proc faster_master {inst} {
  set master [get_property $inst ref_name]
  if {[regexp {^(SDF|DFF|DLL|DHL|ICG|fakeram)} $master]} {
    return ""
  }
  if {[regexp {^(.*)_ASAP7_75t_R$} $master -> base]} {
    return ${base}_ASAP7_75t_L
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    return ${base}_ASAP7_75t_SL
  }
  return ""
}

# Move the logic cells of every path short of the margin one Vt step, one
# path per endpoint in each mode at speed, until none is short or no cell is left
set swapped {}
for {set round 1} {$round <= $vt_swap_rounds} {incr round} {
  set cells {}
  set endpoints 0
  foreach scene [sta::scenes] {
    set name [$scene name]
    if {![string match *_ss $name]} {
      continue
    }
    foreach path [find_timing_paths -path_delay max -scene $name -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $vt_swap_margin] {
      incr endpoints
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          continue
        }
        set inst [get_cells -of_objects $pin]
        set master [faster_master $inst]
        if {$master ne ""} {
          dict set cells [get_full_name $inst] $master
        }
      }
    }
  }
  if {![dict size $cells]} {
    break
  }
  dict for {inst master} $cells {
    replace_cell $inst $master
    dict set swapped $inst $master
  }
  puts "grade_setup: round $round, $endpoints endpoint paths short of $vt_swap_margin ps, [dict size $cells] cells one Vt step faster"
}
slack_lines swapped

# Swapped cells by final Vt and by a 50 um column of the core
set by_vt {}
set by_column {}
dict for {name master} $swapped {
  regexp {_ASAP7_75t_(\w+)$} $master -> vt
  dict incr by_vt $vt
  set box [[$block findInst $name] getBBox]
  set column [expr {int([$box xCenter] / 50000) * 50}]
  dict incr by_column [format "x %3d-%3d um %s" $column [expr {$column + 50}] $vt]
}
puts "grade_setup: [dict size $swapped] cells swapped: [join [lmap {key count} $by_vt {string cat $key " " $count}] {, }]"
foreach key [lsort [dict keys $by_column]] {
  puts "grade_setup: swapped $key [dict get $by_column $key]"
}
set file [open $results/${to}_swapped.txt w]
dict for {name master} $swapped {
  puts $file "$name $master"
}
close $file

# Repair what the Vt ladder cannot close, on those paths alone and with the
# clock tree left as it is. Legalization moves only cells that the repair
# made overlap. Route the nets of every changed cell again.
set worst [worst_setup_ss]
puts [format "grade_setup: worst setup at SS %.1f ps after the swap, sizing margin %.1f ps" $worst $size_margin]
if {$worst >= $size_margin} {
  puts "grade_setup: 0 cells sized"
  write_db $results/$to.odb
  write_def $results/$to.def
  close [open $results/${to}_drc.rpt w]
  exit
}
remove_fillers
global_route -start_incremental
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
unset_dont_use $repair_allowed_cells
set_opt_config -area_per_period $repair_area_per_period
repair_timing -setup -setup_margin $size_margin -skip_last_gasp
set_dont_use $dont_use_cells
detailed_placement
slack_lines sized

# Nets of the sized, moved and added cells
set sized 0
set moved 0
set added 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $masters $name] && [dict get $masters $name] eq $now} {
    continue
  }
  if {![dict exists $masters $name]} {
    incr added
    puts "grade_setup: added $name [lindex $now 0]"
  } elseif {[lindex [dict get $masters $name] 0] ne [lindex $now 0]} {
    incr sized
    puts "grade_setup: sized $name [lindex [dict get $masters $name] 0] -> [lindex $now 0]"
  } else {
    incr moved
    puts "grade_setup: moved $name"
  }
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} {
      lappend touched [[$pin getNet] getName]
    }
  }
}
puts "grade_setup: $sized cells sized, $moved moved, $added added"

# The repair also takes up the wires of nets whose changes it tried and took
# back: route every signal net that has pins to join and no wire
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getName] in $touched} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend touched [$net getName]
    incr unwired
  }
}
puts "grade_setup: $unwired more nets without wires after the repair"
set restore [route_touched_nets $block $touched $results/${to}_drc.rpt grade_setup]

# Fill again
filler_placement $filler_cells

# Connect the supply pins of the new cells and fill. A layout read back from
# DEF carries no connection rules, so they are given again.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $results/${to}_antenna.rpt]
puts "grade_setup: $antennas antenna violations"
report_design_area

# Save the routed layout, and the nets whose start wires it takes back
write_def $results/${to}_routed.def
set file [open $results/${to}_restore.txt w]
puts $file [join $restore \n]
close $file
set file [open $results/${to}_touched.txt w]
puts $file [join [lsort -unique $touched] \n]
close $file
