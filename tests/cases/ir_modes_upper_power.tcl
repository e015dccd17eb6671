# Bad input: the macros take twice their power in the solve at the upper basis

rename set_pdnsim_inst_power set_pdnsim_inst_power_given
set macro_power_calls 0
proc set_pdnsim_inst_power {args} {
  # Each window sets all eleven macros at the own basis first, then at the upper one
  incr ::macro_power_calls
  if {($::macro_power_calls - 1) % 22 >= 11} {
    set index [expr {[lsearch -exact $args -power] + 1}]
    lset args $index [expr {2.0 * [lindex $args $index]}]
  }
  set_pdnsim_inst_power_given {*}$args
}
