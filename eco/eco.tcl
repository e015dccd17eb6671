# Fujairah-ITS saturating counter ECO

source flow/settings.tcl
source flow/incremental_route.tcl
set results $::env(RESULTS)
set start $::env(START)

foreach lib $liberty_files {
  read_liberty $lib
}
read_db $start/final.odb
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take out the fill, so that the new cells find free sites beside the counters
remove_fillers
set start_cells [llength [$block getInsts]]

# Open an incremental route: only the nets that the patch touches are routed again
global_route -start_incremental

# Output net of a register, which holds the complement of the stored bit
proc register_complement {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: register $name is not in the design"
  }
  set pin [$inst findITerm QN]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "eco: register $name has no QN output on a net"
  }
  return [[$pin getNet] getName]
}

# Add a cell of the patch on its input nets, with a new output net, and note
# where it goes. Every pin it joins belongs to a touched net.
set patch_cells {}
set touched {}
proc add_cell {name master inputs location} {
  global patch_cells touched
  make_instance $name ${master}_ASAP7_75t_L
  foreach {pin net} $inputs {
    connect_pin $net $name/$pin
    lappend touched $net
  }
  make_net ${name}_y
  connect_pin ${name}_y $name/Y
  lappend touched ${name}_y
  lappend patch_cells [list $name $location]
  return ${name}_y
}

# Centre of a list of instances, in microns
proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {$x / [llength $insts] / $dbu}] [expr {$y / [llength $insts] / $dbu}]
}

# Register port: the word address, request and direction, and the acknowledge
set port_registers {}
foreach name {u_axi_slave.reg_req$_DFFE_PP_ u_axi_slave.reg_write$_DFFE_PP_ u_regs.reg_ack$_DFF_P_} {
  lappend port_registers [$block findInst $name]
}
set request_n [register_complement {u_axi_slave.reg_req$_DFFE_PP_}]
set write_n [register_complement {u_axi_slave.reg_write$_DFFE_PP_}]
set ack_n [register_complement {u_regs.reg_ack$_DFF_P_}]
for {set bit 2} {$bit <= 11} {incr bit} {
  set address_n($bit) [register_complement "u_axi_slave.reg_addr\\\[$bit\\\]\$_DFFE_PP_"]
  lappend port_registers [$block findInst "u_axi_slave.reg_addr\\\[$bit\\\]\$_DFFE_PP_"]
}
set port_centre [centre $port_registers]

# Core reset, active high: the scan-mode select behind the synchronizer's
# last stage, which has no other load
set sync_net [[[$block findInst {u_core_reset.sync_n$_DFF_P_}] findITerm QN] getNet]
set reset_select {}
foreach pin [$sync_net getITerms] {
  if {![$pin isOutputSignal]} {
    lappend reset_select [$pin getInst]
  }
}
if {[llength $reset_select] != 1} {
  error "eco: the core reset synchronizer drives [llength $reset_select] pins, not the reset select alone"
}
set reset_active [[[lindex $reset_select 0] findITerm Y] getNet]

# Decode a counter write: request not yet acknowledged, a write, and word
# address 0x008 to 0x00F
set counters {3 4 5 6 7}
set all_counter_registers {}
foreach index $counters {
  for {set bit 0} {$bit < 32} {incr bit} {
    set register($index,$bit) [$block findInst "u_regs.counter\\\[$index\\\]\\\[$bit\\\]\$_DFF_P_"]
    if {$register($index,$bit) eq "NULL"} {
      error "eco: counter $index bit $bit is not in the design"
    }
    lappend all_counter_registers $register($index,$bit)
  }
}
set counter_centre [centre $all_counter_registers]
set written_high [add_cell eco_write_high NOR3x1 [list A $request_n B $write_n C $address_n(5)] $port_centre]
set written_low [add_cell eco_write_low AND4x1 [list A $ack_n B $address_n(6) C $address_n(7) D $address_n(8)] $port_centre]
set written_top [add_cell eco_write_top AND3x1 [list A $address_n(9) B $address_n(10) C $address_n(11)] $port_centre]
set counter_write [add_cell eco_counter_write AND3x1 [list A $written_high B $written_low C $written_top] $counter_centre]
foreach bit {2 3 4} {
  set address($bit) [add_cell eco_address_$bit INVx1 [list A $address_n($bit)] $counter_centre]
}

# Take the core reset from the net of its buffer tree nearest the counters
# that has the select's polarity
set reset_nets [list [list $reset_active 1]]
set reset_candidates {}
while {[llength $reset_nets]} {
  set reset_nets [lassign $reset_nets item]
  lassign $item net same
  set driver [[$net getFirstOutput] getInst]
  if {$same} {
    lassign [centre [list $driver]] x y
    lappend reset_candidates [list [expr {abs($x - [lindex $counter_centre 0]) + abs($y - [lindex $counter_centre 1])}] [$net getName]]
  }
  foreach pin [$net getITerms] {
    set master [[$pin getInst] getMaster]
    if {[$pin isOutputSignal] || ![string match {[BI][UN][FV]x*} [$master getName]]} {
      continue
    }
    set output [[[$pin getInst] findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend reset_nets [list $output [expr {[string match INV* [$master getName]] ? !$same : $same}]]
    }
  }
}
set counter_reset [lindex [lsort -real -index 0 $reset_candidates] 0 1]
lappend touched $counter_reset
puts "eco: core reset taken from $counter_reset, one of [llength $reset_candidates] nets of its polarity"

# Saturate each error and drop counter. Where the count plus the events of
# this cycle passes the top of the range, every bit's next state is forced to
# one, unless reset or a clearing write holds it at zero.
foreach index $counters {
  set flops {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend flops $register($index,$bit)
  }
  set here [centre $flops]
  set low_half [centre [lrange $flops 0 15]]
  set high_half [centre [lrange $flops 16 31]]

  # Bits 31 to 2 all set
  set groups {}
  for {set group 0} {$group < 6} {incr group} {
    set inputs {}
    foreach pin {A B C D E} offset {0 1 2 3 4} {
      set bit [expr {2 + 5 * $group + $offset}]
      lappend inputs $pin [register_complement "u_regs.counter\\\[$index\\\]\\\[$bit\\\]\$_DFF_P_"]
    }
    lappend groups [add_cell eco_count${index}_clear_bits$group OR5x1 $inputs $here]
  }
  set upper_set_a [add_cell eco_count${index}_upper_a NOR3x1 [list A [lindex $groups 0] B [lindex $groups 1] C [lindex $groups 2]] $here]
  set upper_set_b [add_cell eco_count${index}_upper_b NOR3x1 [list A [lindex $groups 3] B [lindex $groups 4] C [lindex $groups 5]] $here]

  # Bits 1 and 0 plus the events of the three sources reach four
  set bit0_n [register_complement "u_regs.counter\\\[$index\\\]\\\[0\\\]\$_DFF_P_"]
  set bit1_n [register_complement "u_regs.counter\\\[$index\\\]\\\[1\\\]\$_DFF_P_"]
  set events_n {}
  set event_registers {}
  foreach source {lookup command pending} {
    set name "u_regs.pulse_${source}\\\[$index\\\]\$_DFF_P_"
    lappend events_n [register_complement $name]
    lappend event_registers [$block findInst $name]
  }
  lassign $events_n lookup_n command_n pending_n

  # Decode the events beside their registers, whose outputs are weak and may
  # lie far from the counter
  set events_here [centre $event_registers]
  set bit0 [add_cell eco_count${index}_bit0 INVx1 [list A $bit0_n] $here]
  set bit1 [add_cell eco_count${index}_bit1 INVx1 [list A $bit1_n] $here]
  set any_event [add_cell eco_count${index}_any_event NAND3x1 [list A $lookup_n B $command_n C $pending_n] $events_here]
  set two_events_n [add_cell eco_count${index}_two_events_n MAJx2 [list A $lookup_n B $command_n C $pending_n] $events_here]
  set two_events [add_cell eco_count${index}_two_events INVx1 [list A $two_events_n] $events_here]
  set three_events [add_cell eco_count${index}_three_events NOR3x1 [list A $lookup_n B $command_n C $pending_n] $events_here]
  set odd_reach [add_cell eco_count${index}_odd_reach AO21x1 [list A1 $bit0 A2 $any_event B $two_events] $here]
  set low_carry [add_cell eco_count${index}_low_carry AO22x1 [list A1 $bit1 A2 $odd_reach B1 $bit0 B2 $three_events] $here]
  set overflow [add_cell eco_count${index}_overflow AND3x1 [list A $upper_set_a B $upper_set_b C $low_carry] $here]

  # Hold at the top unless reset or cleared
  set code [list [expr {($index >> 2) & 1}] [expr {($index >> 1) & 1}] [expr {$index & 1}]]
  set selected {}
  foreach bit {4 3 2} value $code {
    lappend selected [expr {$value ? $address($bit) : $address_n($bit)}]
  }
  set clear [add_cell eco_count${index}_clear AND4x1 [list A $counter_write B [lindex $selected 0] C [lindex $selected 1] D [lindex $selected 2]] $here]
  set counting [add_cell eco_count${index}_counting NOR2x1 [list A $counter_reset B $clear] $here]
  set saturate [add_cell eco_count${index}_saturate AND2x2 [list A $overflow B $counting] $here]
  set saturate_low [add_cell eco_count${index}_saturate_low BUFx3 [list A $saturate] $low_half]
  set saturate_high [add_cell eco_count${index}_saturate_high BUFx3 [list A $saturate] $high_half]

  # Force each bit's next state to one beside its register
  for {set bit 0} {$bit < 32} {incr bit} {
    set flop $register($index,$bit)
    set data_pin [$flop findITerm D]
    set next_state [[$data_pin getNet] getName]
    set source [expr {$bit < 16 ? $saturate_low : $saturate_high}]
    set name eco_count${index}_bit${bit}_top
    set location [centre [list $flop]]
    set forced [add_cell $name OR2x2 [list A $next_state B $source] $location]
    disconnect_pin $next_state [$flop getName]/D
    connect_pin $forced [$flop getName]/D
  }
}
puts "eco: [llength $patch_cells] cells added, [llength [lsort -unique $touched]] nets touched"

# Place the new cells where noted, then legalize them alone
foreach cell $patch_cells {
  lassign $cell name location
  place_inst -name $name -location $location -status PLACED
}
set locked [lock_placed_cells $block]
foreach cell $patch_cells {
  [$block findInst [lindex $cell 0]] setPlacementStatus PLACED
}
detailed_placement
unlock_cells $locked
set moved 0
foreach cell $patch_cells {
  lassign $cell name location
  set box [[$block findInst $name] getBBox]
  set distance [expr {abs([$box xMin] / double($dbu) - [lindex $location 0]) + abs([$box yMin] / double($dbu) - [lindex $location 1])}]
  if {$distance > 10.0} {
    puts [format "eco: %s placed %.1f um from its target" $name $distance]
    incr moved
  }
}
puts "eco: $moved new cells placed over 10 um from their targets"

# Route the touched nets
set restore [route_touched_nets $block $touched $results/13_eco_drc.rpt eco]

puts "eco: [expr {[llength [$block getInsts]] - $start_cells}] cells more than the start, fill aside"

# Fill again
filler_placement $filler_cells
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $results/13_antenna.rpt]
puts "eco: $antennas antenna violations"
report_design_area

# Save the routed layout, and the nets whose start wires it takes back
write_def $results/13_eco_routed.def
set file [open $results/13_eco_restore.txt w]
puts $file [join $restore \n]
close $file
set file [open $results/13_eco_touched.txt w]
puts $file [join [lsort -unique $touched] \n]
close $file
