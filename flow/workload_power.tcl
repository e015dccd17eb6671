# Workload power from the simulator's activity

source flow/settings.tcl
source flow/grade.tcl

# Take the database, parasitics, dump and window from tests/workload_power.py
foreach name {POWER_DB POWER_SPEF POWER_TREE POWER_VCD POWER_SCOPE POWER_BEGIN POWER_END POWER_OUT} {
  if {![info exists ::env($name)]} {
    error "workload_power: $name is not set"
  }
}
set out $::env(POWER_OUT)

# The flow's SS liberty, and the same cells at the typical corner
set typical_files {}
foreach vt {LVT RVT SLVT} {
  foreach group {SIMPLE INVBUF AO OA SEQ} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*]
    if {[llength $found] != 1} {
      error "workload_power: [llength $found] typical liberty files for $group $vt"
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

read_db $::env(POWER_DB)
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    incr macros
  }
}
puts "workload_power: [llength [[ord::get_db_block] getInsts]] instances in $::env(POWER_DB), $macros macros"

if {$::env(POWER_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $flow_sdc
define_scene ss -liberty $liberty_files
define_scene tt -liberty $typical_files
if {$::env(POWER_TREE)} {
  set_propagated_clock [all_clocks]
}
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "workload_power: parasitics from $::env(POWER_SPEF)"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "workload_power: parasitics estimated from the placement"
}

# Each net's signal goes to every pin on it: the dump holds the netlist's nets
read_vcd -scope $::env(POWER_SCOPE) -nets -begin_time $::env(POWER_BEGIN) -end_time $::env(POWER_END) $::env(POWER_VCD)
with_output_to_variable annotation { report_activity_annotation }
puts $annotation
set file [open ${out}_annotation.rpt w]
puts $file $annotation
close $file

foreach scene {ss tt} {
  with_output_to_variable text { report_power -scene $scene }
  puts "workload_power: scene $scene"
  puts $text
  with_output_to_variable json { report_power -scene $scene -format json -digits 6 }
  set file [open ${out}_$scene.json w]
  puts $file $json
  close $file
}
puts "workload_power: done"
