# Fujairah-ITS speed grade 8800: the clock periods of the modes at speed

# The one place where the grade's periods are set. The limit is 909 ps; the
# testbench steps in whole picoseconds, so the grade runs at 908 ps, whose
# half period is a whole number, and simulation and timing use the same
# period. reg_clk is divided by two from the core clock.
set core_clk_period 908
set reg_clk_period [expr {2 * $core_clk_period}]
