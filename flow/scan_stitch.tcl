# Fujairah-ITS scan stitching

source flow/settings.tcl
set results $::env(RESULTS)

foreach lib $liberty_files {
  read_liberty $lib
}
read_db $results/5_place_global.odb
read_sdc $flow_sdc
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Place a new cell at a point, for the legalizer to settle
proc place_at {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# Place a new cell just inside the core beside a port
proc place_near_port {inst port} {
  set block [ord::get_db_block]
  set pin [[$block findBTerm $port] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  place_at $inst $x $y
}

# Centre of an instance in database units
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Drive groups of loads from buffers at their centres, and return the buffers' inputs
proc buffer_loads {loads master fanout prefix} {
  set block [ord::get_db_block]
  set inputs {}
  for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
    set group [lrange $loads $first [expr {$first + $fanout - 1}]]
    set index [expr {$first / $fanout}]
    set net [odb::dbNet_create $block ${prefix}_$index]
    set buffer [odb::dbInst_create $block $master ${prefix}_buffer_$index]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    place_at $buffer [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    lappend inputs [$buffer findITerm A]
  }
  return $inputs
}

# Shorten a chain by reversing stretches of it where that saves wire. A change
# of clock counts as a long hop, so that lockup latches stay few. The ends stay.
proc shorten {chain window clock_change} {
  set count [llength $chain]
  set x [lmap flop $chain { lindex $flop 1 }]
  set y [lmap flop $chain { lindex $flop 2 }]
  set clock [lmap flop $chain { lindex $flop 3 }]
  for {set pass 0} {$pass < 4} {incr pass} {
    set gained 0
    for {set i 0} {$i < $count - 3} {incr i} {
      set next [expr {$i + 1}]
      set last [expr {min($count - 2, $i + $window)}]
      for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
        set after [expr {$j + 1}]
        set before [expr {abs([lindex $x $i] - [lindex $x $next]) + abs([lindex $y $i] - [lindex $y $next])
          + abs([lindex $x $j] - [lindex $x $after]) + abs([lindex $y $j] - [lindex $y $after])
          + ([lindex $clock $i] ne [lindex $clock $next] ? $clock_change : 0)
          + ([lindex $clock $j] ne [lindex $clock $after] ? $clock_change : 0)}]
        set reversed [expr {abs([lindex $x $i] - [lindex $x $j]) + abs([lindex $y $i] - [lindex $y $j])
          + abs([lindex $x $next] - [lindex $x $after]) + abs([lindex $y $next] - [lindex $y $after])
          + ([lindex $clock $i] ne [lindex $clock $j] ? $clock_change : 0)
          + ([lindex $clock $next] ne [lindex $clock $after] ? $clock_change : 0)}]
        if {$reversed < $before} {
          set chain [lreplace $chain $next $j {*}[lreverse [lrange $chain $next $j]]]
          set x [lreplace $x $next $j {*}[lreverse [lrange $x $next $j]]]
          set y [lreplace $y $next $j {*}[lreverse [lrange $y $next $j]]]
          set clock [lreplace $clock $next $j {*}[lreverse [lrange $clock $next $j]]]
          incr gained [expr {$before - $reversed}]
        }
      }
    }
    if {!$gained} {
      break
    }
  }
  return $chain
}

# Clock of each scan flop
set clock_of {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    dict set clock_of [get_full_name $cell] [get_name $clock]
  }
}

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {![dict exists $clock_of $name]} {
    error "scan flop $name has no clock"
  }
  lassign [centre $inst] x y
  lappend flops [list $inst $x $y [dict get $clock_of $name]]
}
set flop_count [llength $flops]
puts "scan_stitch: $flop_count scan flops in $scan_chains chains"

# Cut the flops into bands of equal count from south to north. Each chain runs
# west through the upper half of its band and back east through the lower
# half, so that both of its ends lie near the east edge. Flops of a second
# clock are taken together at the turn, so that a chain changes clock at most twice.
set flops [lsort -integer -index 2 $flops]
set chains {}
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$flop_count / $scan_chains + ($chain < $flop_count % $scan_chains ? 1 : 0)}]
  set band [lrange $flops $first [expr {$first + $length - 1}]]
  incr first $length
  set half [expr {$length / 2}]
  set counts {}
  foreach flop $band {
    dict incr counts [lindex $flop 3]
  }
  set main_clock [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
  set ways {}
  foreach flop [lrange $band $half end] {
    dict lappend ways [expr {[lindex $flop 3] eq $main_clock ? "west" : "turn_west"}] $flop
  }
  foreach flop [lrange $band 0 [expr {$half - 1}]] {
    dict lappend ways [expr {[lindex $flop 3] eq $main_clock ? "east" : "turn_east"}] $flop
  }
  set order {}
  foreach way {west turn_west turn_east east} {
    if {[dict exists $ways $way]} {
      set decreasing [expr {[string match *west $way] ? "-decreasing" : "-increasing"}]
      lappend order {*}[lsort -integer $decreasing -index 1 [dict get $ways $way]]
    }
  }
  lappend chains [shorten $order $scan_window [expr {100 * $dbu}]]
}

# Stitch each chain, with a lockup latch where it passes from one clock to the other
set lockup_master [$db findMaster $scan_lockup]
set buffer_master [$db findMaster $scan_buffer]
set lockups 0
set hop_length 0
set description [open $results/scan_chains.txt w]
puts $description "# Scan chains as stitched by flow/scan_stitch.tcl: chain, position, cell, clock"
puts $description "# Every scan flop drives its QN into the next SI, so the shifted data inverts at each flop."
set enable_loads {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {

  # Buffer the scan input
  set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $previous
  place_near_port $buffer "scan_in\[$chain\]"
  set previous_clock {}
  set previous_inst {}
  set position 0

  foreach flop [lindex $chains $chain] {
    lassign $flop inst x y clock
    set scan_in [$inst findITerm SI]
    $scan_in disconnect

    # Hold the data for half a cycle of the launching clock where the clock changes
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_$lockups]
      set latched [odb::dbNet_create $block scan_lockup_net_$lockups]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm Q] connect $latched
      lassign [centre $previous_inst] previous_x previous_y
      place_at $latch [expr {($x + $previous_x) / 2}] [expr {($y + $previous_y) / 2}]
      puts $description "$chain - lockup scan_lockup_$lockups $previous_clock"
      set previous $latched
      incr lockups
    }
    if {$previous_inst ne ""} {
      lassign [centre $previous_inst] previous_x previous_y
      set hop_length [expr {$hop_length + abs($x - $previous_x) + abs($y - $previous_y)}]
    }
    $scan_in connect $previous
    lappend enable_loads [$inst findITerm SE]
    puts $description "$chain $position [string map {\\ ""} [$inst getName]] $clock"
    set previous [[$inst findITerm QN] getNet]
    set previous_clock $clock
    set previous_inst $inst
    incr position
  }

  # Drive the scan output from the last flop through the port's buffer, and
  # drop the tie that drove it before
  set output_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set port_buffer [[$output_net getFirstOutput] getInst]
  if {[$port_buffer findITerm A] eq "NULL"} {
    error "scan_out\[$chain\] is driven by [$port_buffer getName], not by a buffer"
  }
  set stale [[$port_buffer findITerm A] getNet]
  [$port_buffer findITerm A] disconnect
  [$port_buffer findITerm A] connect $previous
  while {$stale ne "NULL" && [llength [$stale getITerms]] == 1 && ![llength [$stale getBTerms]]} {
    set source [[lindex [$stale getITerms] 0] getInst]
    set upstream "NULL"
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $source
    odb::dbNet_destroy $stale
    set stale $upstream
  }
  puts [format "scan_stitch: chain %2d %5d flops from scan_in\[%d\] to scan_out\[%d\]" $chain $position $chain $chain]
}
close $description
puts [format "scan_stitch: %d lockup latches, %.0f um between flops" $lockups [expr {$hop_length / double($dbu)}]]

# Buffer scan_en as a tree: leaves near their flops, then branches, then one root at the port
set scan_enable [[$block findBTerm scan_en] getNet]
foreach iterm [$scan_enable getITerms] {
  if {$iterm ni $enable_loads} {
    lappend enable_loads $iterm
  }
}
set leaves [buffer_loads $enable_loads $buffer_master $scan_enable_fanout scan_enable_leaf]
set branches [buffer_loads $leaves $buffer_master $scan_enable_fanout scan_enable_branch]
set root [buffer_loads $branches $buffer_master $scan_enable_fanout scan_enable_root]
foreach iterm $root {
  $iterm connect $scan_enable
  place_near_port [$iterm getInst] scan_en
}
puts "scan_stitch: scan_en drives [llength $root] root, [llength $branches] branch and [llength $leaves] leaf buffers"
global_connect

# Save
write_db $results/6_scan_stitch.odb
write_def $results/6_scan_stitch.def
# Leave the taps out of the netlist, since no Liberty view has them
write_verilog -remove_cells [list $tap_cell] $results/6_scan_stitch.v
