# Fujairah-ITS speed grade 8800: the TAP crossings at the grade's core period

# base.sdc bounds the wire of each TAP crossing to the 1 ns core period of
# release 1.1. The grade bounds them to its own core period; a later
# set_max_delay on the same points replaces the earlier one.

# The BIST start bit crosses from TCK only into the its_sync first stage in
# u_mbist. Bound the wire to one core period and leave metastability to the sync.
set_max_delay $core_clk_period -ignore_clock_latency -from [get_clocks tap_tck] -to $start_synchronizers

# The BIST status bits cross into TCK only through the its_sync first stages
# in u_tap, one per bit, and change only between runs.
set_max_delay $core_clk_period -ignore_clock_latency -from [get_clocks core_clk] -to $status_synchronizers
