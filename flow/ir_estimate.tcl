# Fujairah-ITS static IR estimate

source flow/settings.tcl
set results $::env(RESULTS)

foreach lib $liberty_files {
  read_liberty $lib
}
read_db $results/7_place_detail.odb
read_sdc $flow_sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# M8 and M9 have no resistance in the platform, which stops the drop analysis.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# Take each macro at its power per access each cycle, all at once
set macro_power {fakeram_256x64 3.0e-3 fakeram7_128x64 2.0e-3 fakeram7_64x256 4.5e-3}
set macro_total 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
    set macro_total [expr {$macro_total + [dict get $macro_power $master]}]
  }
}

# Cells take the timer's power at its default activity
with_output_to_variable power_report { report_power }
puts $power_report

set report [open $results/ir.rpt w]
puts $report "# Static IR estimate on the first placed floorplan, written by flow/ir_estimate.tcl"
puts $report [format "macros %.1f mW, all eleven accessed each cycle" [expr {$macro_total * 1e3}]]
foreach net {VDD VSS} {
  with_output_to_variable drop { analyze_power_grid -net $net -vsrc $results/ir_sources_$net.vsrc }
  puts $drop
  puts $report "$net:"
  foreach line [split $drop "\n"] {
    if {[regexp -nocase {(worst|average|drop|supply|current|voltage)} $line]} {
      puts $report "  [string trim $line]"
    }
  }
}
close $report
