# Fujairah-ITS path survey: slack of an extracted layout against a set of
# constraints, in every mode at SS and FF, by path class, with the worst
# setup paths described cell by cell

source flow/settings.tcl
set results $::env(RESULTS)
set stage $::env(STAGE)
set sdc_dir $::env(SDC_DIR)
set out $::env(SURVEY_OUT)
set worst_count [expr {[info exists ::env(SURVEY_PATHS)] ? $::env(SURVEY_PATHS) : 20}]

foreach lib $liberty_files {
  read_liberty $lib
}
foreach lib $fast_liberty_files {
  if {$lib ni $liberty_files} {
    read_liberty $lib
  }
}
read_db $results/$stage.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
foreach mode $cts_modes {
  read_sdc -mode $mode $sdc_dir/$mode.sdc
}
foreach mode $cts_modes {
  define_scene ${mode}_ss -mode $mode -liberty $liberty_files
  define_scene ${mode}_ff -mode $mode -liberty $fast_liberty_files
}
read_spef $results/$stage.spef
foreach mode $cts_modes {
  read_sdc -mode $mode $sdc_dir/$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}

set report [open $out w]
proc line {text} {
  puts $::report $text
  puts "path_survey: $text"
}

# The kind of a path's end: a port, a macro pin or a register
proc point_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeram* $master]} {
    return macro
  }
  return reg
}

proc path_class {path} {
  set from [point_kind [get_property $path startpoint]]
  set to [point_kind [get_property $path endpoint]]
  set clock [get_property [get_property $path endpoint_clock] full_name]
  if {$clock eq ""} {
    set clock none
  }
  return "$from->$to@$clock"
}

# Cells of a path in order, without repeats: the launching register first
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[lindex $cells end] ne $name} {
      lappend cells $name
    }
  }
  return $cells
}

proc cell_location {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    return "?"
  }
  set box [$inst getBBox]
  return [format "%.0f,%.0f" [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]]
}

line "Survey of $results/$stage against $sdc_dir, parasitics $results/$stage.spef"
line [format "%-11s %-5s %9s %11s %8s" scene check wns_ps tns_ps failing]

# Worst slack, total negative slack and failing endpoints of each scene, in
# all and by path class: start kind -> end kind @ capture clock
set worst_paths {}
foreach scene [sta::scenes] {
  set scene_name [$scene name]
  foreach check {max min} {
    set label [expr {$check eq "max" ? "setup" : "hold"}]
    set wns [worst_slack -$check -scene $scene_name]
    set failing [find_timing_paths -path_delay $check -scene $scene_name -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]
    set tns 0.0
    set classes {}
    foreach path $failing {
      set slack [get_property $path slack]
      set tns [expr {$tns + $slack}]
      set class [path_class $path]
      if {![dict exists $classes $class]} {
        dict set classes $class [list 1e9 0.0 0]
      }
      lassign [dict get $classes $class] class_wns class_tns class_count
      dict set classes $class [list [expr {min($class_wns, $slack)}] [expr {$class_tns + $slack}] [incr class_count]]
      if {$check eq "max" && [string match *_ss $scene_name]} {
        lappend worst_paths [list $slack $scene_name $path]
      }
    }
    line [format "%-11s %-5s %9.1f %11.1f %8d" $scene_name $label $wns $tns [llength $failing]]
    foreach class [lsort [dict keys $classes]] {
      lassign [dict get $classes $class] class_wns class_tns class_count
      line [format "%-11s %-5s %9.1f %11.1f %8d  %s" $scene_name $label $class_wns $class_tns $class_count $class]
    }
  }
}

# One path described cell by cell
proc describe {number slack scene_name path} {
  set endpoint [get_full_name [get_property $path endpoint]]
  set cells [path_cells $path]
  set logic {}
  set flavours {}
  foreach name [lrange $cells 1 end] {
    set master [get_property [get_cells $name] ref_name]
    if {[regexp {^(SDF|DFF|DLL|DHL|fakeram)} $master] && $name eq [lindex $cells end]} {
      continue
    }
    lappend logic $master
    regexp {_ASAP7_75t_(\w+)$} $master -> vt
    dict incr flavours $vt
  }
  set start [get_property $path startpoint]
  set first [expr {[get_property $start is_port] ? [get_full_name $start] : [lindex $cells 0]}]
  set last [lindex $cells end]
  line [format "%2s %8.1f %-10s %s" $number $slack $scene_name [path_class $path]]
  line "   from [get_full_name $start] at [expr {[get_property $start is_port] ? {port} : [cell_location $first]}]"
  line "   to   $endpoint at [expr {[get_property [get_property $path endpoint] is_port] ? {port} : [cell_location $last]}]"
  line "   depth [llength $logic] cells, Vt [join [lmap {vt count} $flavours {string cat $vt= $count}] { }]"
  line "   cells [join $logic { }]"
}

# The worst setup paths at SS, one for each endpoint over the modes at speed
line ""
line "Worst $worst_count setup paths at SS, one for each endpoint"
set seen {}
set shown 0
foreach entry [lsort -real -index 0 $worst_paths] {
  lassign $entry slack scene_name path
  set endpoint [get_full_name [get_property $path endpoint]]
  if {[dict exists $seen $endpoint]} {
    continue
  }
  dict set seen $endpoint 1
  incr shown
  describe $shown $slack $scene_name $path
  if {$shown >= $worst_count} {
    break
  }
}

# The worst setup path of each kind of end at SS in each mode at speed,
# failing or not: from the input ports, to the output ports, into the macros
# and out of them
set macros [get_cells -filter "ref_name =~ fakeram*"]
set kinds [list \
  inputs [list -from [all_inputs -no_clocks]] \
  outputs [list -to [all_outputs]] \
  "into macros" [list -to [get_pins -of_objects $macros -filter "direction == input"]] \
  "out of macros" [list -from $macros]]
line ""
line "Worst setup path at SS of each kind"
foreach scene [sta::scenes] {
  set scene_name [$scene name]
  if {![string match *_ss $scene_name] || [string match shift* $scene_name]} {
    continue
  }
  foreach {kind filter} $kinds {
    set path ""
    foreach candidate [find_timing_paths -path_delay max -scene $scene_name {*}$filter -group_path_count 1] {
      if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
        set path $candidate
      }
    }
    if {$path eq ""} {
      error "path_survey: no path $kind in $scene_name"
    }
    line "$scene_name, $kind:"
    describe - [get_property $path slack] $scene_name $path
  }
}
close $report
