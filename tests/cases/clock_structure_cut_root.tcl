# Clock tree cut from its port

# Take the core_clk root buffer off the port's net, so that the port drives
# nothing and the structure report must fail
set block [ord::get_db_block]
[[$block findInst clkbuf_0_core_clk] findITerm A] disconnect
