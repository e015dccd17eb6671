# Fujairah-ITS clock tree

source flow/settings.tcl
set results $::env(RESULTS)

# Read both corners and every mode
foreach lib $liberty_files {
  read_liberty $lib
}
foreach lib $fast_liberty_files {
  if {$lib ni $liberty_files} {
    read_liberty $lib
  }
}
read_db $results/7_place_detail.odb
foreach mode $cts_modes {
  read_sdc -mode $mode constraints/$mode.sdc
}
foreach mode $cts_modes {
  define_scene ${mode}_ss -mode $mode -liberty $liberty_files
  define_scene ${mode}_ff -mode $mode -liberty $fast_liberty_files
}
source $platform/setRC.tcl
# Estimate clock wires on M5, where the tree is routed, not at the platform's 51 ohm/um
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Buffer the inputs that port buffering left bare, such as core_rst_n, so that
# every port meets a buffer
foreach port [all_inputs -no_clocks] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }] BUF*]
  if {[llength $loads] == 0} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max([$box xMin], 2000), [[$block getDieArea] xMax] - 2000) / 1000.0}]
  set y [expr {min(max([$box yMin], 2000), [[$block getDieArea] yMax] - 2000) / 1000.0}]
  set name [string map {[ _ ] _} [get_full_name $port]]
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name ${name}_input_buffer \
    -net_name ${name}_buffered -location [list $x $y]
  # Keep the buffer through timing repair, which takes it out as idle. The
  # inserted instance carries a number after the name given.
  set kept 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match ${name}_input_buffer* [[$iterm getInst] getName]]} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
      incr kept
    }
  }
  if {$kept != 1} {
    error "cts: $kept buffers found on input [get_full_name $port]"
  }
  puts "cts: input [get_full_name $port] had no buffer, one was inserted"
}

# Take the macros off the clock before the tree is built. The builder would
# give them a tree of their own, clocked well ahead of the registers.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    [$inst findITerm clk] disconnect
  }
}

# Build the trees of core_clk, reg_clk and tap_tck
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -no_inverters \
  -max_skew $clock_max_skew -max_slew $clock_max_slew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# Whether a net lies on the ungated core_clk tree, traced back through its buffers
proc ungated_core_net {net} {
  while {[$net getName] ne "core_clk"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 1
}

# Leaf buffers of the ungated tree, those that drive registers
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match *DF* [[$inst getMaster] getName]] && [ungated_core_net $net]} {
      lappend leaves [$driver getInst]
      break
    }
  }
}
puts "cts: [llength $leaves] ungated core_clk leaf buffers"
if {![llength $leaves]} {
  error "cts: no ungated core_clk leaf buffer to hang the macros on"
}

# Give each macro a buffer of its own beside the nearest leaf buffer, on the
# same parent net, so that the macro is clocked with that leaf's registers
set macro_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach inst $macros {
  set pin [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  set name [string map {. _} [$inst getName]]_clock
  set buffer [odb::dbInst_create $block $macro_buffer_master ${name}_buffer]
  $buffer setLocation {*}[$best getLocation]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  puts [format "cts: %s clock from %s beside %s, %.1f um from its pin" [$inst getName] [$parent getName] \
    [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Give tap_tck a buffer if the builder left its registers on the port
set tck_net [[$block findBTerm tap_tck] getNet]
if {[llength [$tck_net getITerms]] > 1} {
  set location [[$block findBTerm tap_tck] getBBox]
  insert_buffer -net tap_tck -buffer_cell [lindex $clock_buffers 1] -buffer_name tck_root_buffer \
    -net_name tck_root -location [list [expr {[$location xMin] / 1000.0 - 5}] [expr {[$location yMin] / 1000.0}]]
  puts "cts: tap_tck had no tree, a root buffer was inserted"
}

# Mean insertion of a clock's registers at the slow corner, from the sign-off helper
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
proc mean_insertion {clock} {
  return [mean_clock_arrival $clock func_ss]
}

# Delay reg_clk at its port until its registers sit at the mean core_clk insertion
set core_mean [mean_insertion core_clk]
set port_net reg_clk
for {set count 0} {$count < 20} {incr count} {
  set reg_mean [mean_insertion reg_clk]
  puts [format "cts: core_clk mean %.1f ps, reg_clk mean %.1f ps" $core_mean $reg_mean]
  if {$core_mean - $reg_mean <= $reg_clk_balance} {
    break
  }
  set driver_net [[[$block findBTerm reg_clk] getNet] getName]
  set location [[$block findBTerm reg_clk] getBBox]
  insert_buffer -net $driver_net -buffer_cell $reg_clk_delay_buffer -buffer_name reg_clk_delay_$count \
    -net_name reg_clk_delayed_$count -location [list [expr {[$location xMax] / 1000.0 + 3 + 2 * $count}] \
    [expr {[$location yMin] / 1000.0}]]
  estimate_parasitics -placement
}

# Read the constraints again, so that port budgets count from the tree
foreach mode $cts_modes {
  read_sdc -mode $mode constraints/$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
detailed_placement
estimate_parasitics -placement

# Restitch the scan chains by leaf buffer
source flow/scan_restitch.tcl
estimate_parasitics -placement

# Report the tree
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
foreach clock {core_clk reg_clk tap_tck} {
  puts [format "cts: %s mean insertion %.1f ps at SS" $clock [mean_insertion $clock]]
}
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold at both corners
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_design_area
foreach scene [sta::scenes] {
  set name [$scene name]
  puts [format "cts: %-10s setup %8.1f ps  hold %8.1f ps  tns %10.1f ps" $name \
    [worst_slack -max -scene $name] [worst_slack -min -scene $name] [total_negative_slack -max -scene $name]]
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Save
write_db $results/8_cts.odb
write_def $results/8_cts.def
write_verilog -remove_cells [list $tap_cell] $results/8_cts.v
