# Planted faults of the RTL, which both speed grades and the derivative run.
# Each patch is applied to rtl/, which the bench and the checks read.

# Specification, "Invalidation and memory order": the matching slots are
# killed in the cycle that the command unit drives the key
[[fault]]
name = "slot_kill_late"
patch = "tests/faults/slot_kill_late.patch"
fails = "bench:run/test=invalidate"

# Specification, "Invalidation and memory order": the key reaches every slot
[[fault]]
name = "slot_kill_missing"
patch = "tests/faults/slot_kill_missing.patch"
fails = "bench:run/test=invalidate"

# Design review, DR-09 and R2-3: one doorbell in each non-resident period.
# The key and the kills hide this fault from the slice's ports, so the
# command unit's own test catches it.
[[fault]]
name = "doorbell_twice"
patch = "tests/faults/doorbell_twice.patch"
command = "make doorbell-once"
says = "DOORBELL FAIL second request in the period"

# Design review, DR-02 and C-1: an S4 entry forwards only while credit_avail is high
[[fault]]
name = "forward_without_credit"
patch = "tests/faults/forward_without_credit.patch"
fails = "bench:run/test=residency"

# Design review, DR-04 and R2-6: msi_ready is gated by the synchronized core
# reset. The bench sees this only if msi_ready is high when one of its core
# resets takes effect, which at 908 ps it is not, so a directed test catches it.
[[fault]]
name = "msi_ready_in_reset"
patch = "tests/faults/msi_ready_in_reset.patch"
command = "make ports-in-reset"
says = "msi_ready is 1 while the core is in reset"

# Design review, DR-04 and R2-6: the AXI ready outputs are gated by the
# synchronized register port reset
[[fault]]
name = "axi_ready_in_reset"
patch = "tests/faults/axi_ready_in_reset.patch"
fails = "bench:run/test=reg_reset"

# Specification, "Test": the status gives one fail bit for each macro
[[fault]]
name = "bist_fail_bit_lost"
patch = "tests/faults/bist_fail_bit_lost.patch"
fails = "bench:run/test=bist_fail,sram_fail=u_macro,sram_fail_bit=5"
