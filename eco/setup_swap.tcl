# Fujairah-ITS setup repair of a patched layout by threshold voltage

source flow/settings.tcl
set results $::env(RESULTS)

set from $::env(SWAP_FROM)
set to $::env(SWAP_TO)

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
  read_sdc -mode $mode constraints/$mode.sdc
}
foreach mode $cts_modes {
  define_scene ${mode}_ss -mode $mode -liberty $liberty_files
  define_scene ${mode}_ff -mode $mode -liberty $fast_liberty_files
}
read_spef $results/$from.spef
foreach mode $cts_modes {
  read_sdc -mode $mode constraints/$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
# Swap the logic cells of setup paths at SS with less than 15 ps of slack to
# SLVT. The flavours share footprints and pins, so nothing moves and no wire
# changes. The margin covers the difference between this timing and the
# sign-off command's, which read 7 ps more slack on release 1.0.
set eco_setup_margin 15
set swapped 0
for {set round 1} {$round <= 6} {incr round} {
  set cells {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    if {![string match *_ss $name]} {
      continue
    }
    foreach path [find_timing_paths -path_delay max -scene $name -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $eco_setup_margin] {
      foreach point [get_property $path points] {
        set inst [get_cells -of_objects [get_property $point pin]]
        set master [get_property $inst ref_name]
        if {[regexp {^(SDF|DFF|DLL|DHL|ICG|fakeram)} $master] || ![regexp {_ASAP7_75t_[LR]$} $master]} {
          continue
        }
        dict set cells [get_full_name $inst] [regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL]
      }
    }
  }
  if {![dict size $cells]} {
    break
  }
  dict for {inst master} $cells {
    replace_cell $inst $master
  }
  incr swapped [dict size $cells]
  puts "setup_swap: round $round swaps [dict size $cells] cells to SLVT"
}
foreach scene [sta::scenes] {
  set name [$scene name]
  if {[worst_slack -max -scene $name] < 0} {
    error [format "setup_swap: setup in %s is %.1f ps after %d cells swapped to SLVT" $name [worst_slack -max -scene $name] $swapped]
  }
}
if {$swapped} {
  puts "setup_swap: $swapped cells swapped to SLVT for setup"
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts [format "setup_swap: swapped %-10s setup %8.1f ps  hold %8.1f ps" $name \
      [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
  }
}

# Save, with the parasitics of the layout, whose wires are unchanged
write_db $results/$to.odb
write_def $results/$to.def
file copy -force $results/$from.spef $results/$to.spef
