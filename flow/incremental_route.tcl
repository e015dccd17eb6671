# Fujairah-ITS incremental placement and routing of an edit

# Lock every placed cell, so that legalization moves only the cells of the edit
proc lock_placed_cells {block} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock_cells {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Violations of a router report, each as its type and the nets it names
proc router_violations {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set violations {}
  foreach block [lrange [regexp -all -inline -indices -line {^\s*violation type: *\S+} $text] 0 end] {
    lassign $block first last
    set next [string first "violation type" $text [expr {$last + 1}]]
    set entry [string range $text $first [expr {$next < 0 ? [string length $text] : $next - 1}]]
    regexp {violation type: *(\S+)} $entry -> type
    set nets {}
    foreach item [regexp -all -inline {net:\S+} $entry] {
      lappend nets [string range $item 4 end]
    }
    lappend violations [list $type [lsort -unique $nets]]
  }
  return $violations
}

# Route the nets of an edit again. The edit was made between
# global_route -start_incremental and this call, and only the touched nets
# lose their wires. A violation on a touched net sends that net round again,
# at most twice. Any untouched net that the router leaves open or too close to
# a neighbour is returned, to get its wires back from the start layout.
proc route_touched_nets {block touched report label} {
  set touched [lsort -unique $touched]
  set destroyed 0
  foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "$label: touched net $name is not in the design"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "$label: [llength $touched] touched nets, $destroyed of them had wires"
  global_route -end_incremental

  # Hold the untouched port nets as special nets while routing. Their wires
  # run past the die's edge into the pins, and the router takes such wires up
  # wherever it works and leaves them open at the pins.
  set held {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $touched} {
      $net setSpecial
      lappend held $net
    }
  }
  puts "$label: [llength $held] untouched port nets held while routing"

  for {set round 1} {1} {incr round} {
    detailed_route -output_drc $report -verbose 1
    set again {}
    set restore {}
    foreach violation [router_violations $report] {
      lassign $violation type nets
      if {![llength $nets]} {
        error "$label: the router reports a $type that names no net"
      }
      set mine {}
      foreach name $nets {
        if {$name in $touched} {
          lappend mine $name
        }
      }
      if {[llength $mine]} {
        lappend again {*}$mine
      } else {
        lappend restore {*}$nets
      }
    }
    set again [lsort -unique $again]
    if {![llength $again]} {
      break
    }
    if {$round == 3} {
      error "$label: routing leaves violations on touched nets [join $again]"
    }
    puts "$label: round [expr {$round + 1}] routes again [join $again]"
    foreach name $again {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  foreach net $held {
    $net clearSpecial
  }
  set restore [lsort -unique $restore]
  puts "$label: routed clean but for [llength $restore] untouched nets: [join [lrange $restore 0 19]]"
  return $restore
}
