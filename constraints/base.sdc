# Fujairah-ITS constraints shared by every mode

# Units are ps and fF, as in the ASAP7 libraries. A mode file sets
# core_clk_period and reg_clk_period, applies its case analysis and then
# sources this file from the project root.

# Ports of one interface
proc interface_ports {direction patterns} {
  if {$direction eq "input"} {
    set pool [all_inputs -no_clocks]
  } else {
    set pool [all_outputs]
  }
  set found {}
  foreach port $pool {
    set name [get_full_name $port]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $port
        break
      }
    }
  }
  if {![llength $found]} {
    error "no $direction port matches $patterns"
  }
  return $found
}

# Data pins of the synchronizer first stages clocked by one clock
proc first_stages {clock pattern} {
  set found {}
  foreach pin [all_registers -clock $clock -data_pins] {
    if {[string match $pattern [get_full_name [$pin instance]]]} {
      lappend found $pin
    }
  }
  if {![llength $found]} {
    error "no first stage $pattern on $clock"
  }
  return $found
}

# Clocks
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
create_clock -name tap_tck -period 20000 [get_ports tap_tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have one Liberty view for every corner, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_64x256}]

# Neighbours' drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set reg_reference [at_mean_arrival reg_clk]
set tck_reference [at_mean_arrival tap_tck]

# North edge, root complex
set north_inputs [interface_ports input {msi_* cmd_*}]
set north_outputs [interface_ports output {msi_* cmd_*}]
set_input_delay {*}$core_reference -max 400 $north_inputs
set_input_delay {*}$core_reference -min 0 $north_inputs
set_output_delay {*}$core_reference -max 400 $north_outputs
set_output_delay {*}$core_reference -min 0 $north_outputs

# South edge, mesh stop
set south_inputs [interface_ports input {mreq_* mrsp_* fwd_* res_*}]
set south_outputs [interface_ports output {mreq_* mrsp_* fwd_* res_*}]
set_input_delay {*}$core_reference -max 450 $south_inputs
set_input_delay {*}$core_reference -min 0 $south_inputs
set_output_delay {*}$core_reference -max 500 $south_outputs
set_output_delay {*}$core_reference -min 0 $south_outputs

# West edge, AXI4-Lite register port
set west_inputs [interface_ports input {axi_*}]
set west_outputs [interface_ports output {axi_*}]
set_input_delay {*}$reg_reference -max 1000 $west_inputs
set_input_delay {*}$reg_reference -min 0 $west_inputs
set_output_delay {*}$reg_reference -max 1000 $west_outputs
set_output_delay {*}$reg_reference -min 0 $west_outputs

# East edge, TAP
set tap_inputs [interface_ports input {tap_*}]
set tap_outputs [interface_ports output {tap_*}]
set_input_delay {*}$tck_reference -max [expr {0.4 * 20000}] $tap_inputs
set_input_delay {*}$tck_reference -min 0 $tap_inputs
set_output_delay {*}$tck_reference -max [expr {0.4 * 20000}] $tap_outputs
set_output_delay {*}$tck_reference -min 0 $tap_outputs

# East edge, scan on the core clock
set scan_inputs [interface_ports input {scan_*}]
set scan_outputs [interface_ports output {scan_*}]
set_input_delay {*}$core_reference -max [expr {0.4 * $core_clk_period}] $scan_inputs
set_input_delay {*}$core_reference -min 0 $scan_inputs
set_output_delay {*}$core_reference -max [expr {0.4 * $core_clk_period}] $scan_outputs
set_output_delay {*}$core_reference -min 0 $scan_outputs

# Resets
set core_reset [interface_ports input {core_rst_n}]
set reg_reset [interface_ports input {reg_rst_n}]
set_input_delay {*}$core_reference 0 $core_reset
set_input_delay {*}$reg_reference 0 $reg_reset
set reset_synchronizers [concat [first_stages core_clk {*.meta_n$*}] [first_stages reg_clk {*.meta_n$*}]]

# core_rst_n and reg_rst_n are asynchronous. Outside scan mode they enter only
# the first stage of their its_reset_sync, and in scan mode they reach the
# logic straight from the pin. Bound every path from them to one period of
# their own clock, and drop hold only into the synchronizers.
set_max_delay $core_clk_period -ignore_clock_latency -from $core_reset
set_max_delay $reg_clk_period -ignore_clock_latency -from $reg_reset
set_false_path -hold -from [concat $core_reset $reg_reset] -to $reset_synchronizers

# TAP clock crossings
set start_synchronizers [first_stages core_clk {*_sync.meta$*}]
set status_synchronizers [first_stages tap_tck {*_sync.meta$*}]

# The BIST start bit crosses from TCK only into the its_sync first stage in
# u_mbist. Bound the wire to one core period and leave metastability to the sync.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tap_tck] -to $start_synchronizers
set_false_path -hold -from [get_clocks tap_tck] -to $start_synchronizers

# The BIST status bits cross into TCK only through the its_sync first stages
# in u_tap, one per bit, and change only between runs.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $status_synchronizers
set_false_path -hold -from [get_clocks core_clk] -to $status_synchronizers
