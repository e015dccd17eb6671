# Fujairah-ITS counter path slack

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
read_db $results/final.odb
set ::clock_tree_built 1
foreach mode $cts_modes {
  read_sdc -mode $mode constraints/$mode.sdc
}
foreach mode $cts_modes {
  define_scene ${mode}_ss -mode $mode -liberty $liberty_files
  define_scene ${mode}_ff -mode $mode -liberty $fast_liberty_files
}
read_spef $results/final.spef
foreach mode $cts_modes {
  read_sdc -mode $mode constraints/$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# Worst setup and hold into each counter's registers
set names {FORWARDED PENDED DOORBELLS RANGE_DROPS UNMAPPED MEM_ERRORS PROTOCOL_ERRORS CMD_ERRORS}
foreach scene [sta::scenes] {
  set scene_name [$scene name]
  set line [format "counter_paths: %-10s" $scene_name]
  foreach index {0 1 2 3 4 5 6 7} {
    set pins [get_pins "u_regs.counter\\\[$index\\\]\\\[*\\\]\$_DFF_P_/D"]
    if {[llength $pins] != 32} {
      error "counter_paths: counter $index has [llength $pins] register D pins, not 32"
    }
    set setup [lindex [find_timing_paths -path_delay max -scene $scene_name -to $pins -group_path_count 1] 0]
    set hold [lindex [find_timing_paths -path_delay min -scene $scene_name -to $pins -group_path_count 1] 0]
    append line [format "  %s %.1f/%.1f" [lindex $names $index] [get_property $setup slack] [get_property $hold slack]]
  }
  puts $line
}
set worst [lindex [find_timing_paths -path_delay max -scene func_ss -to [get_pins "u_regs.counter\\\[5\\\]\\\[31\\\]\$_DFF_P_/D"] -group_path_count 1] 0]
puts [format "counter_paths: func_ss worst into MEM_ERRORS bit 31 from %s, %.1f ps" \
  [get_full_name [get_property $worst startpoint]] [get_property $worst slack]]
