# Fujairah-ITS scan chains, restitched on the clock tree

# Sourced by the tree stage once the tree is built. Each chain keeps its flops,
# its lockup latches and its ends. Between the latches, the flops are put in a
# new order so that neighbours share a leaf clock buffer where the wire allows,
# and where they can't, the hop runs from the later-clocked leaf to the earlier,
# since a hop into a later leaf takes hold buffers.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Centre of an instance in database units
proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Leaf net and clock arrival of each scan flop and latch
proc clock_of_inst {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan_restitch: [$inst getName] has no clock"
  }
  set pin [get_pins -of_objects [get_cells [string map {\\ \\\\} [$inst getName]]] -filter "name == CLK"]
  list [$net getName] [get_property $pin arrival_max_rise]
}

# The chain element that a net feeds: a scan input, a lockup latch or the scan
# output buffer, found through any buffers or inverter pairs that repair put on
# the way
proc chain_load {net port_buffer {inverted 0}} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set kind ""
    if {[string match SDF* $master] && $pin eq "SI"} {
      set kind flop
    } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
      set kind lockup
    } elseif {$inst eq $port_buffer} {
      set kind end
    }
    if {$kind ne ""} {
      if {$inverted} {
        error "scan_restitch: [$inst getName] takes the chain through an odd number of inverters"
      }
      return [list $kind $inst $iterm]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} $master -> type]} {
      set found [chain_load [[$inst findITerm Y] getNet] $port_buffer [expr {$inverted ^ ($type eq "INV")}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Cost of a hop in um: its length, a leaf change, and the lateness of the capture
proc hop_cost {from to} {
  global restitch
  lassign $from name x y leaf arrival
  lassign $to to_name to_x to_y to_leaf to_arrival
  set cost [expr {abs($x - $to_x) + abs($y - $to_y)}]
  if {$leaf ne $to_leaf && $leaf ne "" && $to_leaf ne ""} {
    set cost [expr {$cost + [dict get $restitch leaf_um] + [dict get $restitch late_um] * max(0.0, $to_arrival - $arrival)}]
  }
  return $cost
}

# Total cost of an order, and the count of its leaf changes and of late hops
proc order_figures {order} {
  set cost 0.0
  set length 0.0
  set changes 0
  set late 0
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    set cost [expr {$cost + [hop_cost $from $to]}]
    set length [expr {$length + abs([lindex $from 1] - [lindex $to 1]) + abs([lindex $from 2] - [lindex $to 2])}]
    if {[lindex $from 3] ne [lindex $to 3]} {
      incr changes
      if {[lindex $to 4] > [lindex $from 4]} {
        incr late
      }
    }
  }
  list $cost $length $changes $late
}

# Reverse stretches of a segment where that lowers its cost. The hops inside a
# stretch change direction, so their costs are summed both ways. Both ends stay.
proc reorder {order window} {
  set count [llength $order]
  for {set pass 0} {$pass < 6} {incr pass} {
    set gained 0
    set forward [list 0.0]
    set backward [list 0.0]
    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
      lappend forward [expr {[lindex $forward end] + [hop_cost $from $to]}]
      lappend backward [expr {[lindex $backward end] + [hop_cost $to $from]}]
    }
    for {set i 0} {$i < $count - 3} {incr i} {
      set last [expr {min($count - 2, $i + $window)}]
      for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
        set next [expr {$i + 1}]
        set after [expr {$j + 1}]
        set before [expr {[lindex $forward $after] - [lindex $forward $i]}]
        set reversed [expr {[hop_cost [lindex $order $i] [lindex $order $j]]
          + [lindex $backward $j] - [lindex $backward $next]
          + [hop_cost [lindex $order $next] [lindex $order $after]]}]
        if {$reversed < $before - 1e-6} {
          set order [lreplace $order $next $j {*}[lreverse [lrange $order $next $j]]]
          set forward [list 0.0]
          set backward [list 0.0]
          foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
            lappend forward [expr {[lindex $forward end] + [hop_cost $from $to]}]
            lappend backward [expr {[lindex $backward end] + [hop_cost $to $from]}]
          }
          set gained 1
        }
      }
    }
    if {!$gained} {
      break
    }
  }
  return $order
}

# Take a scan input off its net, and remove the buffers left driving nothing
proc release_scan_input {iterm} {
  set net [$iterm getNet]
  $iterm disconnect
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [string match scan_* [$inst getName]]} {
      break
    }
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

set restitch [dict create leaf_um $scan_restitch_leaf_um late_um $scan_restitch_late_um]
set description [open $results/scan_chains.txt w]
puts $description "# Scan chains as restitched on the clock tree by flow/scan_restitch.tcl: chain, position, cell, clock"
puts $description "# Every scan flop drives its QN into the next SI, so the shifted data inverts at each flop."
set totals {0.0 0.0 0 0 0.0 0.0 0 0}
set clock_names {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    dict set clock_names [get_full_name $cell] [get_name $clock]
  }
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {

  # Trace the chain from its input buffer to its output buffer
  set port_buffer [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
  set source ""
  foreach iterm [[[$block findBTerm "scan_in\[$chain\]"] getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set source [[$iterm getInst] findITerm Y]
    }
  }
  if {$source eq ""} {
    error "scan_restitch: scan_in\[$chain\] has no buffer"
  }
  set segments {}
  set segment {}
  set sources [list $source]
  set sinks {}
  while 1 {
    set found [chain_load [$source getNet] $port_buffer]
    if {$found eq ""} {
      error "scan_restitch: chain $chain breaks after [[$source getInst] getName]"
    }
    lassign $found kind inst iterm
    if {$kind eq "flop"} {
      lassign [inst_centre $inst] x y
      lassign [clock_of_inst $inst] leaf arrival
      lappend segment [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $leaf $arrival]
      set source [$inst findITerm QN]
      continue
    }
    lappend segments $segment
    lappend sinks $iterm
    set segment {}
    if {$kind eq "end"} {
      break
    }
    set source [$inst findITerm Q]
    lappend sources $source
  }

  # Order each segment between its fixed ends, and stitch it again
  set position 0
  foreach segment $segments source $sources sink $sinks {
    if {![llength $segment]} {
      error "scan_restitch: chain $chain has an empty segment"
    }
    lassign [inst_centre [$source getInst]] x y
    set head [list [$source getInst] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] {} 0.0]
    lassign [inst_centre [$sink getInst]] x y
    set tail [list [$sink getInst] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] {} 0.0]
    set before [order_figures $segment]
    set order [reorder [concat [list $head] $segment [list $tail]] $scan_window]
    set order [lrange $order 1 end-1]
    set after [order_figures $order]
    set totals [lmap total $totals figure [concat $before $after] { expr {$total + $figure} }]

    foreach flop $segment {
      release_scan_input [[lindex $flop 0] findITerm SI]
    }
    $sink disconnect
    set previous [$source getNet]
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set name [string map {\\ ""} [$inst getName]]
      puts $description "$chain $position $name [dict get $clock_names $name]"
      set previous [[$inst findITerm QN] getNet]
      incr position
    }
    $sink connect $previous
    if {[$sink getInst] ne $port_buffer} {
      set latch [$sink getInst]
      puts $description "$chain - lockup [$latch getName] [dict get $clock_names [string map {\\ ""} [[lindex $order end 0] getName]]]"
    }
  }
}
close $description
lassign $totals cost length changes late new_cost new_length new_changes new_late
puts [format "scan_restitch: hops %.0f um with %d leaf changes, %d into a later leaf; restitched %.0f um with %d, %d" \
  $length $changes $late $new_length $new_changes $new_late]
