# Fujairah-ITS clock tree report

source flow/settings.tcl
source flow/grade.tcl
set results $::env(RESULTS)
set stage $::env(STAGE)

foreach lib $liberty_files {
  read_liberty $lib
}
foreach lib $fast_liberty_files {
  if {$lib ni $liberty_files} {
    read_liberty $lib
  }
}
read_db $results/$stage.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
define_scene ss -liberty $liberty_files
define_scene fast -liberty $fast_liberty_files
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# Apply an edit from a test case, to see the report fail
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
  puts "clock_report: applying $::env(EDIT)"
  source $::env(EDIT)
}

# Time on extracted wires where the stage is routed, else on estimates
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  puts "clock_report: parasitics from $::env(SPEF)"
} else {
  estimate_parasitics -placement
  puts "clock_report: parasitics estimated from the placement"
}

# Latency of the rising edge at each edge-triggered sink of a clock, midway
# between early and late, macros included and clock gates left out
proc latencies {clock scene} {
  set head "($clock ^) r "
  set found {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "clock_report: no arrival of $clock at [get_full_name $pin] in scene $scene"
    }
    dict set found [get_full_name $pin] [expr {($early + $late) / 2.0}]
  }
  if {![dict size $found]} {
    error "clock_report: $clock has no sinks"
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Skew over every core_clk sink, and reg_clk against the core_clk mean
set failed 0
foreach scene {ss fast} {
  set core [latencies core_clk $scene]
  set times [dict values $core]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  set first ""
  set last ""
  dict for {pin time} $core {
    if {$time == $earliest} { set first $pin }
    if {$time == $latest} { set last $pin }
  }
  set skew [expr {$latest - $earliest}]
  set status [expr {$skew <= $clock_skew_limit ? "ok  " : "FAIL"}]
  if {$skew > $clock_skew_limit} {
    incr failed
  }
  puts [format "clock_report: %s %-4s core_clk skew %.1f ps over %d sinks (limit %d), insertion %.1f to %.1f ps" \
    $status $scene $skew [dict size $core] $clock_skew_limit $earliest $latest]
  puts "clock_report:           earliest $first, latest $last"

  set registers {}
  set macro_times {}
  dict for {pin time} $core {
    if {[string match fakeram* [get_property [get_cells -of_objects [get_pins $pin]] ref_name]]} {
      lappend macro_times $time
    } else {
      lappend registers $time
    }
  }
  set core_mean [mean $registers]
  puts [format "clock_report:      %-4s core_clk mean %.1f ps over %d registers, macros %.1f to %.1f ps" \
    $scene $core_mean [llength $registers] [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]

  set reg_mean [mean [dict values [latencies reg_clk $scene]]]
  set balance [expr {$reg_mean - $core_mean}]
  set status [expr {abs($balance) <= $clock_balance_limit ? "ok  " : "FAIL"}]
  if {abs($balance) > $clock_balance_limit} {
    incr failed
  }
  puts [format "clock_report: %s %-4s reg_clk mean %.1f ps, %+.1f ps from the core_clk mean (limit %d)" \
    $status $scene $reg_mean $balance $clock_balance_limit]
}

puts "clock_report: $failed failed"
if {$failed} {
  exit 1
}
