# Fujairah-ITS checks of the placed flow in one mode

source flow/settings.tcl
set results $::env(RESULTS)
set mode $::env(MODE)

foreach lib $liberty_files {
  read_liberty $lib
}
read_db $results/$::env(STAGE).odb
if {[info exists ::env(SDC)]} {
  read_sdc $::env(SDC)
} else {
  read_sdc constraints/$mode.sdc
}
set failures 0

# Every endpoint and input is constrained
with_output_to_variable setup { check_setup -verbose }
if {[string trim $setup] ne ""} {
  puts $setup
  puts "check_flow: $mode: check_setup is not clean"
  incr failures
} else {
  puts "check_flow: $mode: check_setup is clean"
}

# Every supply pin is on its net, and each net is one connected grid
set block [ord::get_db_block]
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      puts "check_flow: [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
      incr loose
    }
  }
}
# Cells lie on the rails only once they are legalized, so before that the grid is checked alone
set grid_only [expr {$::env(STAGE) eq "7_place_detail" ? "" : "-floorplanning"}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_only} message]} {
    puts "check_flow: $net: $message"
    incr loose
  }
}
if {$loose} {
  puts "check_flow: $mode: $loose supply connections are missing"
  incr failures
} else {
  puts "check_flow: $mode: every supply pin is connected"
}

if {$failures} {
  error "check_flow: $mode: $failures checks failed"
}
