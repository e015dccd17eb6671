# Fujairah-ITS hand-off constraints and timing model

source flow/settings.tcl
set results $::env(RESULTS)
set handoff $::env(HANDOFF)
set mode $::env(MODE)
set corner $::env(CORNER)
set libraries [expr {$corner eq "ss" ? $liberty_files : $fast_liberty_files}]
file mkdir $handoff/sdc $handoff/work

foreach lib $libraries {
  read_liberty $lib
}
read_db $results/final.odb

# Read the flow's constraints with the driving cell taken from this corner's
# libraries, since the file names the library that the final stage read first
set driver_library [get_name [[lindex [get_lib_cells */BUFx4_ASAP7_75t_R] 0] liberty_library]]
set stream [open $results/final_$mode.sdc]
set flow_sdc [read $stream]
close $stream
set flow_sdc [regsub -all -- {-library \S+ -lib_cell} $flow_sdc "-library $driver_library -lib_cell"]
set corner_sdc $handoff/work/flow_${mode}_$corner.sdc
set stream [open $corner_sdc w]
puts -nonewline $stream $flow_sdc
close $stream

# Give every scene the extracted parasitics, also those defined later
read_spef -name extracted $results/final.spef
read_sdc -mode flow $corner_sdc
define_scene flow -mode flow -liberty $libraries -spef extracted

# Replace each reference pin by its clock arrival at this corner. An input
# delay counts from the late arrival for -max and the early one for -min, and
# an output's required time from the early arrival for -max and the late one
# for -min, so the arrival adds to an input delay and comes off an output delay.
proc reference_arrival {pin side} {
  set arrival [get_property [get_pins $pin] arrival_${side}_rise]
  if {![string is double -strict $arrival]} {
    error "no $side arrival at reference pin $pin"
  }
  return $arrival
}
set opposite {min max max min}

set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (-min |-max |)-add_delay -reference_pin \[get_pins \{(\S+)\}\] (\[get_ports \{\S+\}\])$}
set lines {}
set references {}
set spread {}
foreach line [split $flow_sdc "\n"] {
  if {[string match "# generated-by*" $line] || [string match "# libraries*" $line]} {
    continue
  }
  if {![string match "*-reference_pin*" $line]} {
    lappend lines $line
    continue
  }
  if {![regexp $pattern $line -> direction delay clock side pin ports]} {
    error "cannot resolve the reference of: $line"
  }
  set sides [expr {$side eq "" ? {min max} : [list [string trim $side "- "]]}]
  foreach side $sides {
    set edge [expr {$direction eq "input" ? $side : [dict get $opposite $side]}]
    set arrival [reference_arrival $pin $edge]
    dict set references "$pin $edge" $arrival
    dict set spread $ports [expr {[reference_arrival $pin max] - [reference_arrival $pin min]}]
    set value [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
    lappend lines [format "set_%s_delay %.4f -clock \[get_clocks {%s}\] -%s -add_delay %s" \
      $direction $value $clock $side $ports]
  }
}
dict for {key arrival} $references {
  puts [format "timing_model: %s %s reference %s arrival %.2f ps" $mode $corner $key $arrival]
}

# Write the stand-alone constraints and the model's copy without driving cells
set title "# $::env(TITLE): Fujairah-ITS $mode mode at [string toupper $corner], port references resolved to clock arrivals"
set numeric_sdc $handoff/sdc/fujairah_its_${mode}_$corner.sdc
set stream [open $numeric_sdc w]
puts $stream $title
puts $stream [join $lines "\n"]
close $stream
set model_sdc $handoff/work/model_${mode}_$corner.sdc
set stream [open $model_sdc w]
puts $stream [join [lsearch -all -inline -not -glob $lines "set_driving_cell *"] "\n"]
close $stream

# Check that the numbers time every port as the reference pins did
proc port_slacks {scene port} {
  with_output_to_variable text {report_slack -scene $scene -digits 4 $port}
  set slacks {min {} max {}}
  foreach {- early late} [regexp -all -inline {(-?[0-9.]+|---):(-?[0-9.]+|---)} $text] {
    foreach side {min max} value [list $early $late] {
      if {$value ne "---"} {
        dict lappend slacks $side $value
      }
    }
  }
  return $slacks
}

# Inputs must time exactly as before. An output loses at most the clock
# reconvergence credit that its launch shared with the reference pin, which
# is no more than the spread of early and late arrival at that pin. Paths
# under a set_max_delay -ignore_clock_latency (the resets in scan mode) are
# let through: with a reference pin the timer drops its arrival on the
# capture side only, and a number counts on both sides.
proc on_exception {port side} {
  foreach scene {flow numeric} {
    with_output_to_variable text {report_checks -through $port -path_delay $side -scenes $scene}
    if {[string match "*Path Group: path delay*" $text]} {
      return 1
    }
  }
  return 0
}

read_sdc -mode numeric $numeric_sdc
define_scene numeric -mode numeric -liberty $libraries -spef extracted
set worst_input 0.0
set worst_output 0.0
set worst_exception 0.0
set exceptions {}
set compared 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  set before [port_slacks flow $port]
  set after [port_slacks numeric $port]
  set key "\[get_ports {$name}\]"
  set bound [expr {[dict exists $spread $key] ? [dict get $spread $key] : 0.0}]
  set input [expr {[get_property $port direction] eq "input"}]
  foreach side {min max} {
    if {[llength [dict get $before $side]] != [llength [dict get $after $side]]} {
      error "$name has $side slacks {[dict get $before $side]} with the reference pins, {[dict get $after $side]} with numbers"
    }
    foreach old [dict get $before $side] new [dict get $after $side] {
      incr compared
      set change [expr {$old - $new}]
      if {$input ? abs($change) <= 0.01 : $change >= -0.01 && $change <= $bound + 0.01} {
        if {$input} {
          set worst_input [expr {max($worst_input, abs($change))}]
        } else {
          set worst_output [expr {max($worst_output, $change)}]
        }
      } elseif {[on_exception $port $side]} {
        dict set exceptions $name 1
        set worst_exception [expr {max($worst_exception, abs($change))}]
      } else {
        error "$name $side slack $old with the reference pins, $new with numbers"
      }
    }
  }
}
puts [format "timing_model: %s %s %d port slacks compared, inputs within %.4f ps, outputs up to %.2f ps less" \
  $mode $corner $compared $worst_input $worst_output]
if {[dict size $exceptions]} {
  puts [format "timing_model: %s %s %d ports on max-delay exception paths differ, by up to %.1f ps: %s" \
    $mode $corner [dict size $exceptions] $worst_exception [lrange [dict keys $exceptions] 0 5]]
}
puts [format "timing_model: %s %s worst setup %.1f ps, hold %.1f ps" $mode $corner \
  [worst_slack -max -scene numeric] [worst_slack -min -scene numeric]]

# Report the reset pins' own delay on their worst path, which the model
# cannot carry, for the chip's reset timing
foreach reset {core_rst_n reg_rst_n} {
  set path [lindex [find_timing_paths -from [get_ports $reset] -path_delay max -scene numeric] 0]
  if {$path eq ""} {
    error "no timed path from $reset"
  }
  set points [get_property $path points]
  set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  puts [format "timing_model: %s %s %s worst path %.1f ps from the pin to %s, slack %.1f ps" $mode $corner $reset \
    $delay [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}

# Write the model from the constraints without driving cells
read_sdc -mode model $model_sdc
define_scene model -mode model -liberty $libraries -spef extracted
write_timing_model -scene model -library_name fujairah_its_${mode}_$corner -cell_name fujairah_its \
  $handoff/work/fujairah_its_${mode}_$corner.lib
puts "timing_model: wrote $handoff/work/fujairah_its_${mode}_$corner.lib"

# Keep the flat port slacks under the model's constraints, for the model check
set stream [open $handoff/work/flat_ports_${mode}_$corner.txt w]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set slacks [port_slacks model $port]
  puts $stream [list [get_full_name $port] [get_property $port direction] [dict get $slacks max] [dict get $slacks min]]
}
close $stream
