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
# lose their wires. The router can take up a few untouched nets on its way
# and leave them open; routing those again opens others, so they are
# returned, to get their wires back from the start layout. Any other
# violation stops the stage.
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
  detailed_route -output_drc $report -verbose 1

  set restore {}
  set others {}
  foreach violation [router_violations $report] {
    lassign $violation type nets
    set untouched [expr {[llength $nets] > 0}]
    foreach name $nets {
      if {$name in $touched} {
        set untouched 0
      }
    }
    if {$type eq "Open" && $untouched} {
      lappend restore {*}$nets
    } else {
      lappend others "$type on [join $nets]"
    }
  }
  if {[llength $others]} {
    error "$label: routing leaves [llength $others] violations on the edit: [join $others {; }]"
  }
  set restore [lsort -unique $restore]
  puts "$label: routed clean but for [llength $restore] untouched nets left open: [join $restore]"
  return $restore
}
