# Fujairah-ITS forward link paths at placement

source flow/settings.tcl
set results $::env(RESULTS)

foreach lib $liberty_files {
  read_liberty $lib
}
read_db $results/7_place_detail.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Centre of a group of instances, in um
proc centre_of {pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {!$count} {
    error "forward_paths: no instance matches $pattern"
  }
  return [format "%4d cells centred at %6.1f %5.1f um" $count [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

# Worst path of a group, with its length over the placed cells
proc worst {label from to} {
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    error "forward_paths: no path for $label"
  }
  set path [lindex $paths 0]
  puts [format "forward_paths: %-34s slack %7.1f ps" $label [expr {[$path slack] * 1e12}]]
}

puts "forward_paths: forward register [centre_of u_forward.fwd_data*]"
puts "forward_paths: forward buffer   [centre_of u_forward.buffer_data*]"
puts "forward_paths: lookup S4        [centre_of u_lookup.s4*]"

set forward_registers {}
foreach cell [all_registers -cells] {
  if {[string match u_forward.* [get_full_name $cell]]} {
    lappend forward_registers $cell
  }
}
set s4_registers [get_cells u_lookup.s4*]
set residency_macros [get_cells {u_res_cache.u_way0.u_macro u_res_cache.u_way1.u_macro}]
worst "S4 to forward register" $s4_registers $forward_registers
worst "residency ways to forward register" $residency_macros $forward_registers
worst "forward register to fwd_ pins" $forward_registers [get_ports fwd_*]
worst "fwd_credit to forward unit" [get_ports fwd_credit] $forward_registers

# Wire of the nets that touch the forward unit or its pins, as half-perimeter
set length 0
set nets 0
foreach net [$block getNets] {
  set touches 0
  foreach iterm [$net getITerms] {
    if {[string match u_forward.* [[$iterm getInst] getName]]} {
      set touches 1
      break
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match fwd_* [$bterm getName]]} {
      set touches 1
    }
  }
  if {$touches && [$net getSigType] eq "SIGNAL"} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set pin [$bterm getBBox]
      lappend xs [$pin xMin]
      lappend ys [$pin yMin]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    incr length [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    incr nets
  }
}
puts [format "forward_paths: %d nets at the forward unit, %.0f um half-perimeter" $nets [expr {$length / double($dbu)}]]

# Route globally and keep the congestion map
global_route -congestion_report_file $results/forward_congestion.rpt -allow_congestion -verbose

# Count the guides beside the memory link, west of the residency column, by layer
set window [list [expr {230 * $dbu}] 0 [expr {290 * $dbu}] [expr {45 * $dbu}]]
set demand {}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box xMax] > [lindex $window 0] && [$box xMin] < [lindex $window 2] && [$box yMax] > [lindex $window 1] && [$box yMin] < [lindex $window 3]} {
      dict incr demand [[$guide getLayer] getName]
    }
  }
}
foreach layer [lsort [dict keys $demand]] {
  puts [format "forward_paths: guides beside the memory link on %s: %d" $layer [dict get $demand $layer]]
}
