# Planted faults of the 8000 grade's final netlist

# Specification, "Test": a lockup latch wherever a chain passes between
# core_clk and reg_clk flip-flops
[[fault]]
name = "scan_lockup_removed"
build = "python3 tests/faults/edit_netlist.py build/fujairah_its/final.v tests/faults/scan_lockup_removed.edit"
command = "make scan-shift"
says = "SCAN FAIL chain 5"
# The final netlist is over 1 MB, which a copy of a large build leaves out unless named
needs = ["build/fujairah_its/final.v"]
