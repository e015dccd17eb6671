# Fujairah-ITS clock structure

source flow/settings.tcl
source flow/grade.tcl
set results $::env(RESULTS)
set output_folder [expr {[info exists ::env(OUTPUT)] && $::env(OUTPUT) ne "" ? $::env(OUTPUT) : $results}]
set corner $::env(CORNER)

proc say {text} {
  puts "clock_structure: $text"
}

proc fail {text} {
  puts "clock_structure: ERROR $text"
  exit 1
}

# Time one corner a session, as sign-off does, so that no latency can mix
# the two corners' libraries
switch $corner {
  ss { set corner_libraries $liberty_files }
  ff { set corner_libraries $fast_liberty_files }
  default { fail "CORNER must be ss or ff, not '$corner'" }
}
foreach lib $corner_libraries {
  read_liberty $lib
}
set database $results/final.odb
if {![file exists $database]} {
  fail "no final layout $database"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
if {[catch {read_sdc $flow_sdc} message]} {
  fail "$flow_sdc does not read: $message"
}
set_propagated_clock [all_clocks]

# Apply an edit from a test case, to see the script fail
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
  say "applying $::env(EDIT)"
  source $::env(EDIT)
}

# Time on the extracted wires, never on estimates
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef eq "" || ![file exists $spef]} {
  fail "no parasitics for the $corner corner: SPEF '$spef' does not exist"
}
read_spef $spef
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach text [split $annotation \n] {
  if {[regexp {^\s+(\S+)$} $text -> pin_name]} {
    dict set unannotated $pin_name 1
  }
}
say "$corner corner, parasitics from $spef"

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [format "(%.2f, %.2f)" [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] ni {POWER GROUND}} {
      return $iterm
    }
  }
  return ""
}

# Routed length of a net by layer, in um
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return {}
  }
  set lengths {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set width [expr {[$shape xMax] - [$shape xMin]}]
    set height [expr {[$shape yMax] - [$shape yMin]}]
    dict incr lengths [[$shape getTechLayer] getName] [expr {max($width, $height) - min($width, $height)}]
  }
  return $lengths
}

# Walk a clock from its port through buffers, inverters and clock gates. A
# stage's level counts the stages from the port down to it, and a sink's depth
# the stages above it.
proc trace_tree {clock} {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    fail "[get_name $clock] has [llength $sources] sources, not one port"
  }
  set bterm [$::block findBTerm [get_full_name [lindex $sources 0]]]
  if {$bterm eq "NULL" || $bterm eq ""} {
    fail "[get_name $clock] has no port in the layout"
  }
  set port_net [$bterm getNet]
  if {$port_net eq "NULL" || $port_net eq ""} {
    fail "port [plain_name $bterm] of [get_name $clock] drives no net"
  }

  # Register, latch and macro clock pins as the timer sees them
  set timed {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      dict set timed "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
    }
  }

  set tree [dict create port $bterm port_net $port_net stages {} sinks {} others {} nets {}]
  set queue [list [list $port_net 0 0 ""]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net level inverted gate
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    dict set tree nets [$net getName] [list $net $level]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set key "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $timed $key]} {
        dict set tree sinks $key [list $iterm $level $inverted $gate]
        continue
      }
      set cell [get_lib_cells -quiet */[$master getName]]
      set role ""
      if {[string match ICG* [$master getName]]} {
        set role gate
      } elseif {$cell ne "" && [get_property $cell is_inverter]} {
        set role inverter
      } elseif {$cell ne "" && [get_property $cell is_buffer]} {
        switch -glob [$inst getName] {
          reg_clk_delay* { set role delay }
          *_clock_buffer { set role macro }
          clkbuf* { set role tree }
          default { set role buffer }
        }
      }
      set output [output_iterm $inst]
      if {$role eq "" || $output eq "" || [$output getNet] eq "NULL"} {
        dict lappend tree others $key
        continue
      }
      set stage_inverted [expr {$role eq "inverter" ? !$inverted : $inverted}]
      set stage_gate [expr {$role eq "gate" ? [$inst getName] : $gate}]
      dict set tree stages [$inst getName] [list $inst [expr {$level + 1}] $role $output $stage_inverted \
        [$net getName] $gate]
      lappend queue [list [$output getNet] [expr {$level + 1}] $stage_inverted $stage_gate]
    }
  }

  if {![dict size [dict get $tree stages]]} {
    fail "[get_name $clock] has no tree: port [plain_name $bterm] drives no buffer or clock gate"
  }
  if {![dict size $timed]} {
    fail "[get_name $clock] clocks no register, latch or macro"
  }
  set missing [lmap key [dict keys $timed] { expr {[dict exists $tree sinks $key] ? [continue] : $key} }]
  if {[llength $missing]} {
    fail "[llength $missing] of [dict size $timed] sinks of [get_name $clock] are not reached from port\
      [plain_name $bterm] through its tree, first [string map {\\ {}} [lindex $missing 0]]"
  }
  return $tree
}

# Latency of the active edge at a pin, midway between early and late
proc latency {clock iterm inverted} {
  set pin [sta::db_to_sta_pin $iterm]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e9} {
    fail "no arrival of [get_name $clock] at [get_full_name $pin] at the $::corner corner"
  }
  set edge [expr {$inverted ? [get_property $clock period] / 2.0 : 0.0}]
  return [expr {($early + $late) / 2.0 - $edge}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc summary {times} {
  set values [dict values $times]
  set earliest [tcl::mathfunc::min {*}$values]
  set latest [tcl::mathfunc::max {*}$values]
  dict for {key time} $times {
    if {$time == $earliest && ![info exists first]} { set first $key }
    if {$time == $latest && ![info exists last]} { set last $key }
  }
  return [dict create count [llength $values] min $earliest mean [mean $values] max $latest \
    skew [expr {$latest - $earliest}] first [string map {\\ {}} $first] last [string map {\\ {}} $last]]
}

# Trace and time each clock
set report_clocks {core_clk reg_clk tap_tck}
set trees {}
set figures [dict create database $database]
foreach clock_name $report_clocks {
  set clock [get_clocks -quiet $clock_name]
  if {$clock eq ""} {
    fail "no clock $clock_name in the constraints"
  }
  set tree [trace_tree $clock]
  dict set trees $clock_name $tree

  # Check that the clock's nets carry extracted parasitics
  foreach {net_name entry} [dict get $tree nets] {
    set driver [[lindex $entry 0] getFirstOutput]
    if {$driver ne "NULL" && $driver ne "" && [dict exists $unannotated [get_full_name [sta::db_to_sta_pin $driver]]]} {
      fail "net [string map {\\ {}} $net_name] of $clock_name has no extracted parasitics in $spef"
    }
  }

  # Sinks, split as the clock report counts them
  set all {}
  set edge_triggered {}
  foreach {key entry} [dict get $tree sinks] {
    lassign $entry iterm level inverted gate
    set time [latency $clock $iterm $inverted]
    dict set all $key $time
    if {![string match DLL* [[[$iterm getInst] getMaster] getName]]} {
      dict set edge_triggered $key $time
    }
  }
  dict set figures $clock_name all [summary $all]
  dict set figures $clock_name edge [summary $edge_triggered]
  dict set figures $clock_name sink_times $all

  # Arrival at each stage's output
  foreach {inst_name entry} [dict get $tree stages] {
    lassign $entry inst level role output inverted
    dict set figures $clock_name stage_times $inst_name [latency $clock $output $inverted]
  }

  set all [dict get $figures $clock_name all]
  say [format "%s %s: %d sinks, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps (%.1f ps without latches)" \
    $corner $clock_name [dict get $all count] [dict get $all min] [dict get $all max] [dict get $all mean] \
    [dict get $all skew] [dict get $figures $clock_name edge skew]]
}

# The fast corner hands its figures to the slow corner's session, which writes the report
set figure_file $output_folder/clock_structure_ff.figures
if {$corner eq "ff"} {
  set file [open $figure_file.new w]
  puts $file $figures
  close $file
  file rename -force $figure_file.new $figure_file
  say "figures written to $figure_file"
  exit 0
}
if {![file exists $figure_file]} {
  fail "no FF figures: $figure_file does not exist"
}
set file [open $figure_file]
set fast [read $file]
close $file
if {[catch {dict get $fast database} fast_database] || $fast_database ne $database} {
  fail "$figure_file does not come from $database"
}
foreach clock_name $report_clocks {
  foreach key {all edge sink_times stage_times} {
    if {![dict exists $fast $clock_name $key]} {
      fail "$figure_file has no $key of $clock_name"
    }
  }
  if {[dict size [dict get $fast $clock_name sink_times]] != [dict size [dict get $figures $clock_name sink_times]]} {
    fail "$figure_file times [dict size [dict get $fast $clock_name sink_times]] sinks of $clock_name,\
      this session [dict size [dict get $figures $clock_name sink_times]]"
  }
}
set slow $figures

# Report
set lines {}
proc line {{text ""}} {
  lappend ::lines [string trimright $text]
}

proc range {times} {
  if {![llength $times]} {
    return "-"
  }
  return [format "%.1f-%.1f" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc counts {names} {
  set found {}
  foreach name $names {
    dict incr found $name
  }
  return [join [lmap {name count} [lsort -stride 2 -index 1 -integer -decreasing $found] { format "%d %s" $count $name }] ", "]
}

line "Fujairah-ITS clock structure"
line
line "Layout:      $database"
line "Parasitics:  $spef"
line "Constraints: $flow_sdc, clocks propagated"
line "Corners:     SS and FF, each timed in a session of its own"
line
line "A stage is a buffer, inverter or clock gate. Its level counts the stages from the clock port down"
line "to it, and a sink's depth the stages above the sink. Insertion delay is the latency of the active"
line "edge at a pin, midway between early and late arrival, in ps."

foreach clock_name $report_clocks {
  set tree [dict get $trees $clock_name]
  set clock [get_clocks $clock_name]
  set stages [dict get $tree stages]
  set sinks [dict get $tree sinks]
  set port [dict get $tree port]
  set box [$port getBBox]
  line
  line
  set title [format "%s, %g ps, port %s at (%.2f, %.2f) um" $clock_name [get_property $clock period] [plain_name $port] \
    [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  line $title
  line [string repeat = [string length $title]]

  # Sinks by kind
  set kinds {}
  set gated 0
  foreach {key entry} $sinks {
    lassign $entry iterm level inverted gate
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      dict incr kinds "macro clock pins"
    } elseif {[string match DLL* [$master getName]]} {
      dict incr kinds "latches"
    } else {
      dict incr kinds "flip-flops"
    }
    if {$gate ne ""} {
      incr gated
    }
  }
  line
  set roles [counts [lmap {inst_name entry} $stages { lindex $entry 2 }]]
  set depths [lmap {key entry} $sinks { lindex $entry 1 }]
  line "Sinks: [dict size $sinks] ([join [lmap {kind count} $kinds { format "%d %s" $count $kind }] ", "]),\
    $gated of them behind clock gates, at depths [tcl::mathfunc::min {*}$depths] to [tcl::mathfunc::max {*}$depths]"
  line "Stages: [dict size $stages] ($roles)"
  if {[llength [dict get $tree others]]} {
    line "Other loads on the clock nets: [llength [dict get $tree others]], first [string map {\\ {}} [lindex [dict get $tree others] 0]]"
  }

  # Levels
  set levels {}
  foreach {inst_name entry} $stages {
    lassign $entry inst level role
    dict lappend levels $level $inst_name
  }
  set depths {}
  foreach {key entry} $sinks {
    dict incr depths [lindex $entry 1]
  }
  line
  line [format "%-5s  %-6s  %-7s  %-15s  %-15s  %s" Level Stages "Sinks" "Arrival SS" "Arrival FF" "Cells (role)"]
  foreach level [lsort -integer [dict keys $levels]] {
    set names [dict get $levels $level]
    set cells [lmap inst_name $names {
      lassign [dict get $stages $inst_name] inst level role
      format "%s (%s)" [[$inst getMaster] getName] $role
    }]
    set sink_count [expr {[dict exists $depths $level] ? [dict get $depths $level] : 0}]
    line [format "%-5d  %-6d  %-7d  %-15s  %-15s  %s" $level [llength $names] $sink_count \
      [range [lmap inst_name $names { dict get $slow $clock_name stage_times $inst_name }]] \
      [range [lmap inst_name $names { dict get $fast $clock_name stage_times $inst_name }]] [counts $cells]]
  }
  line "Arrival at a level is the latency at its stages' outputs. Sinks are counted at their depth."

  # Trunk: the stages down to the first that fans out, and one level below it
  set root ""
  set net [dict get $tree port_net]
  while {1} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![dict exists $stages [$inst getName]]} {
      break
    }
    set root [$inst getName]
    set net [[lindex [dict get $stages $root] 3] getNet]
  }
  if {$root eq ""} {
    fail "$clock_name has no root stage below port [plain_name $port]"
  }
  set root_level [lindex [dict get $stages $root] 1]
  line
  lassign [dict get $stages $root] inst
  line "Trunk: root [plain_name $inst] ([[$inst getMaster] getName]) at [center $inst] um, level $root_level"
  line
  line [format "  %-34s  %-5s  %-20s  %-18s  %-5s  %s" Stage Level Cell "Location (um)" Loads "Arrival SS / FF"]
  set trunk_nets [list [dict get $tree port_net]]
  foreach {inst_name entry} $stages {
    lassign $entry inst level role output
    set loads [lmap iterm [[$output getNet] getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
    set drives_stage 0
    foreach iterm $loads {
      if {[dict exists $stages [[$iterm getInst] getName]]} {
        set drives_stage 1
      }
    }
    if {$level > $root_level + 1 || !$drives_stage} {
      continue
    }
    lappend trunk_nets [$output getNet]
    line [format "  %-34s  %-5d  %-20s  %-18s  %-5d  %.1f / %.1f" [plain_name $inst] $level [[$inst getMaster] getName] \
      [center $inst] [llength $loads] [dict get $slow $clock_name stage_times $inst_name] \
      [dict get $fast $clock_name stage_times $inst_name]]
  }
  line
  line [format "  %-34s  %-5s  %-11s  %s" Net Loads "Length (um)" "By layer (um)"]
  foreach net $trunk_nets {
    set layers [wire_layers $net]
    set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]]
    if {![dict size $layers]} {
      line [format "  %-34s  %-5d  %s" [plain_name $net] $loads "not routed"]
      continue
    }
    set total [um [tcl::mathop::+ {*}[dict values $layers]]]
    # Leave out the pin stubs, under 0.1 um a layer
    set by_layer [join [lmap layer [lsort [dict keys $layers]] {
      expr {[um [dict get $layers $layer]] < 0.1 ? [continue] : [format "%s %.1f" $layer [um [dict get $layers $layer]]]}
    }] ", "]
    line [format "  %-34s  %-5d  %-11.1f  %s" [plain_name $net] $loads $total $by_layer]
  }

  # Insertion delay and skew
  line
  line [format "%-36s  %-10s  %-10s" "Insertion delay" SS FF]
  foreach {label group key} {
    "Sinks" all count
    "Minimum" all min
    "Mean" all mean
    "Maximum" all max
    "Skew over all sinks" all skew
    "Skew without latches" edge skew
  } {
    set values [lmap figures_of [list $slow $fast] { dict get $figures_of $clock_name $group $key }]
    if {$key eq "count"} {
      line [format "%-36s  %-10d  %-10d" $label {*}$values]
    } else {
      line [format "%-36s  %-10.1f  %-10.1f" $label {*}$values]
    }
  }
  foreach {label key} {"Earliest sink" first "Latest sink" last} {
    line [format "%-36s  SS %s" $label [dict get $slow $clock_name all $key]]
    line [format "%-36s  FF %s" "" [dict get $fast $clock_name all $key]]
  }

  # Clock gates
  set gates [lmap {inst_name entry} $stages { expr {[lindex $entry 2] eq "gate" ? $inst_name : [continue]} }]
  line
  if {![llength $gates]} {
    line "Clock gates: none"
  } else {
    line "Clock gates: [llength $gates] ([counts [lmap inst_name $gates { [[lindex [dict get $stages $inst_name] 0] getMaster] getName }]])"
    line
    line [format "  %-44s  %-5s  %-5s  %-8s  %-15s  %-15s  %s" Gate Level Sinks Buffers "Insertion SS" "Insertion FF" \
      "Registers gated (bits)"]
    foreach gate_name [lsort -dictionary $gates] {
      set registers {}
      set slow_times {}
      set fast_times {}
      foreach {key entry} $sinks {
        if {[lindex $entry 3] ne $gate_name} {
          continue
        }
        set register [regsub {(\\?\[[0-9]+\\?\])*\$.*$} [[[lindex $entry 0] getInst] getName] {}]
        dict incr registers [string map {\\ {}} [lindex [split $register .] end]]
        lappend slow_times [dict get $slow $clock_name sink_times $key]
        lappend fast_times [dict get $fast $clock_name sink_times $key]
      }
      set buffers [llength [lmap {inst_name entry} $stages { expr {[lindex $entry 6] eq $gate_name ? 1 : [continue]} }]]
      lassign [dict get $stages $gate_name] inst level
      line [format "  %-44s  %-5d  %-5d  %-8d  %-15s  %-15s  %s" [string map {\\ {}} $gate_name] $level \
        [llength $slow_times] $buffers [range $slow_times] [range $fast_times] \
        [join [lmap {register count} $registers { format "%s %d" $register $count }] ", "]]
    }
    line "Insertion is at the gated sinks. Buffers are the stages between the gate and its sinks."
  }

  # Macros' clock buffers
  set macro_buffers [lmap {inst_name entry} $stages { expr {[lindex $entry 2] eq "macro" ? $inst_name : [continue]} }]
  if {[llength $macro_buffers]} {
    set register_times [lmap {key entry} $sinks {
      expr {[[[[lindex $entry 0] getInst] getMaster] isBlock] ? [continue] : [dict get $slow $clock_name sink_times $key]}
    }]
    set register_mean [mean $register_times]
    set fast_register_mean [mean [lmap {key entry} $sinks {
      expr {[[[[lindex $entry 0] getInst] getMaster] isBlock] ? [continue] : [dict get $fast $clock_name sink_times $key]}
    }]]
    line
    line [format "Macro clock buffers: %d, against a mean register insertion of %.1f ps at SS and %.1f ps at FF" \
      [llength $macro_buffers] $register_mean $fast_register_mean]
    line
    line [format "  %-30s  %-18s  %-5s  %-18s  %-50s  %-8s  %s" Macro Cell Level "Location (um)" "Fed from (driver)" \
      "Pin (um)" "Insertion SS / FF"]
    foreach inst_name [lsort -dictionary $macro_buffers] {
      lassign [dict get $stages $inst_name] inst level role output inverted parent_net
      set parent [$block findNet $parent_net]
      set driver [$parent getFirstOutput]
      set macro_pin ""
      foreach iterm [[$output getNet] getITerms] {
        if {[dict exists $sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} {
          set macro_pin $iterm
        }
      }
      if {$macro_pin eq ""} {
        fail "macro buffer [plain_name $inst] of $clock_name clocks no macro"
      }
      set key "[[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]"
      set pin_box [$macro_pin getBBox]
      set buffer_box [$inst getBBox]
      set distance [expr {abs(([$pin_box xMin] + [$pin_box xMax]) / 2 - ([$buffer_box xMin] + [$buffer_box xMax]) / 2) \
        + abs(([$pin_box yMin] + [$pin_box yMax]) / 2 - ([$buffer_box yMin] + [$buffer_box yMax]) / 2)}]
      line [format "  %-30s  %-18s  %-5d  %-18s  %-50s  %-8.1f  %.1f / %.1f" [plain_name [$macro_pin getInst]] \
        [[$inst getMaster] getName] $level [center $inst] \
        "[string map {\\ {}} $parent_net] ([expr {$driver eq "NULL" ? "port" : [plain_name [$driver getInst]]}])" \
        [um $distance] [dict get $slow $clock_name sink_times $key] [dict get $fast $clock_name sink_times $key]]
    }
    line "Pin is the distance from the buffer to the macro's clock pin, along x and y."
  }
}

set report $output_folder/clock_structure.rpt
set file [open $report.new w]
puts $file [join $lines \n]
close $file
file rename -force $report.new $report
say "report written to $report"
