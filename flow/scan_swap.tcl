# Fujairah-ITS scan flop swap

source flow/settings.tcl
set results $::env(RESULTS)

foreach lib $liberty_files {
  read_liberty $lib
}
read_db $results/3_pdn.odb
read_sdc $flow_sdc

set db [ord::get_db]
set block [ord::get_db_block]

# Keep the TAP's flops and the synchronizers' stages as they are. The timer
# names them without the database's escapes.
set excluded {}
foreach clock $scan_excluded_clocks {
  foreach cell [all_registers -clock $clock -cells] {
    dict set excluded [get_full_name $cell] $clock
  }
}
foreach pattern $synchronizer_registers {
  foreach cell [get_cells -quiet $pattern] {
    dict set excluded [get_full_name $cell] synchronizer
  }
}
puts "scan_swap: [dict size $excluded] flops stay off the chains"

# Scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Swap each other flop for the scan flop of the same edge, drive and Vt. Both
# drive QN from D when SE is low, so the function is kept. Until the chains are
# stitched each flop shifts its own output back in.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
    if {[regexp {^DFF} $master] && ![dict exists $excluded [string map {\\ ""} [$inst getName]]]} {
      error "no scan twin for [$inst getName] ($master)"
    }
    continue
  }
  set name [$inst getName]
  if {[dict exists $excluded [string map {\\ ""} $name]]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan flop SDF${edge}${drive}_ASAP7_75t_$vt for $name"
  }
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_qn]
  }
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  [$scan findITerm CLK] connect $clock
  [$scan findITerm D] connect $data
  [$scan findITerm QN] connect $output
  [$scan findITerm SI] connect $output
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan_swap: $swapped flops swapped to scan flops"

# Save
write_db $results/4_scan_swap.odb
write_def $results/4_scan_swap.def
