# Fujairah-ITS placed timing in one mode

source flow/settings.tcl
set results $::env(RESULTS)
set mode $::env(MODE)

foreach lib $liberty_files {
  read_liberty $lib
}
read_db $results/7_place_detail.odb
read_sdc constraints/$mode.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set report [open $results/timing_$mode.rpt w]
puts $report "# Placed timing in mode $mode at SS, ideal clocks, written by flow/report_timing.tcl"

# Worst slack overall and on paths into the macros
set macro_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
        lappend macro_inputs [get_pins [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]]
      }
    }
  }
}
set setup [worst_slack -max]
set hold [worst_slack -min]
set macro_paths [find_timing_paths -path_delay max -to $macro_inputs -group_path_count 1]
set macro_setup [get_property [lindex $macro_paths 0] slack]
puts $report [format "%-8s setup %8.1f ps   hold %8.1f ps   into macros %8.1f ps   tns %10.1f ps" \
  $mode $setup $hold $macro_setup [total_negative_slack -max]]
puts $report [format "%-8s gate: setup within 50 ps of the period %s, 150 ps to spare into macros %s" $mode \
  [expr {$setup >= -50 ? "met" : "missed"}] [expr {$macro_setup >= 150 ? "met" : "missed"}]]

# List the worst paths by start and end
puts $report "# worst setup paths: slack, start, end"
foreach path [lrange [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] 0 19] {
  puts $report [format "%8.1f  %s  ->  %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $report "# worst setup paths into macros"
foreach path [lrange [find_timing_paths -path_delay max -to $macro_inputs -group_path_count 10 -sort_by_slack] 0 9] {
  puts $report [format "%8.1f  %s  ->  %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report

# Keep the worst path in full in the log
report_checks -path_delay max -fields {slew cap fanout} -digits 1
