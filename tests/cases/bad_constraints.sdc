# Constraints that leave most endpoints unconstrained and name a port that
# does not exist. make check-cases runs the CI flow's checks on them.
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_input_delay 100 -clock core_clk [get_ports no_such_port]
