# Power and static IR drop of a mode from the simulator's activity

source flow/settings.tcl

foreach name {IR_DB IR_SPEF IR_SDC IR_VCD IR_SCOPE IR_WINDOWS IR_MACROS IR_VSRC_VDD IR_VSRC_VSS IR_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "ir_modes: $name is not set"
  }
}
set out $::env(IR_OUT)

# Read the flow's SS liberty, then the same cells at the typical corner
set typical_files {}
foreach vt {LVT RVT SLVT} {
  foreach group {SIMPLE INVBUF AO OA SEQ} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*]
    if {[llength $found] != 1} {
      error "ir_modes: [llength $found] typical liberty files for $group $vt"
    }
    lappend typical_files {*}$found
  }
}
foreach master $macro_masters {
  lappend typical_files $platform/lib/NLDM/$master.lib
}
foreach lib $liberty_files {
  read_liberty $lib
}
foreach lib $typical_files {
  if {$lib ni $liberty_files} {
    read_liberty $lib
  }
}

# Load the routed design with its extracted parasitics
read_db $::env(IR_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(IR_SDC)
define_scene ss -liberty $liberty_files
define_scene tt -liberty $typical_files
set_propagated_clock [all_clocks]
read_spef $::env(IR_SPEF)
puts "ir_modes: [llength [$block getInsts]] instances, constraints $::env(IR_SDC), parasitics $::env(IR_SPEF)"

# The platform gives M8 and M9 no resistance; take the extraction rules' values
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

if {[info exists ::env(IR_EDIT)] && $::env(IR_EDIT) ne ""} {
  puts "ir_modes: applying $::env(IR_EDIT)"
  source $::env(IR_EDIT)
}

# Read the windows and the macros' access power in each
set windows {}
set file [open $::env(IR_WINDOWS)]
foreach line [split [read $file] "\n"] {
  if {[llength $line] == 3} {
    lappend windows $line
  }
}
close $file
set access_power [dict create]
set file [open $::env(IR_MACROS)]
foreach line [split [read $file] "\n"] {
  if {[llength $line] == 4} {
    lassign $line window inst own upper
    dict set access_power $window $inst [list $own $upper]
  }
}
close $file
if {![llength $windows]} {
  error "ir_modes: no window in $::env(IR_WINDOWS)"
}

proc write_text {path text} {
  set file [open $path w]
  puts $file $text
  close $file
}

foreach window $windows {
  lassign $window name begin end
  puts "ir_modes: window $name, $begin to $end in the dump's time steps"

  # Give every pin on a dumped net that net's activity in the window
  read_vcd -scope $::env(IR_SCOPE) -nets -begin_time $begin -end_time $end $::env(IR_VCD)
  with_output_to_variable annotation { report_activity_annotation }
  puts $annotation
  write_text ${out}_${name}_annotation.rpt $annotation

  foreach scene {ss tt} {
    with_output_to_variable json { report_power -scene $scene -format json -digits 6 }
    write_text ${out}_${name}_$scene.json $json
  }

  # Take each macro's liberty power at TT, for the upper bound
  set macros [dict get $access_power $name]
  set liberty [dict create]
  with_output_to_variable json { report_power -instances [get_cells [dict keys $macros]] -scene tt -format json -digits 9 }
  foreach {match inst total} [regexp -all -inline {"name": "([^"]+)",[^\}]*"total": ([-+.0-9eE]+)} $json] {
    dict set liberty $inst $total
  }
  if {[dict size $liberty] != [dict size $macros]} {
    error "ir_modes: liberty power of [dict size $liberty] of [dict size $macros] macros in $name"
  }
  write_text ${out}_${name}_macros.json $json

  # Solve each rail with the macros at their access power, then with their liberty power added
  foreach basis {own upper} {
    dict for {inst powers} $macros {
      lassign $powers own upper
      set power [expr {$basis eq "own" ? $own : $upper + [dict get $liberty $inst]}]
      set_pdnsim_inst_power -inst $inst -power $power -corner tt
    }
    foreach net {VDD VSS} {
      set options [list -net $net -corner tt -vsrc $::env(IR_VSRC_$net) -voltage_file ${out}_${name}_${basis}_${net}.csv]
      with_output_to_variable drop { analyze_power_grid {*}$options }
      puts $drop
      write_text ${out}_${name}_${basis}_${net}.rpt $drop
    }
  }
}
puts "ir_modes: done"
