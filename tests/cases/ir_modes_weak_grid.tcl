# Weak upper grid

# Give the M8 and M9 straps fifty times their resistance, so that the drop of
# the IR workload passes the limit and the check must fail
set_layer_rc -layer M8 -resistance [expr {50 * $m8_resistance}]
set_layer_rc -layer M9 -resistance [expr {50 * $m9_resistance}]
puts "ir_modes_weak_grid: M8 and M9 at fifty times their resistance"
