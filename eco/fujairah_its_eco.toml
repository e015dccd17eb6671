include = ["signoff/fujairah_its.limits.toml", "signoff/fujairah_its.common.toml", "signoff/grade_8000.toml", "signoff/ir_sources_4to1.toml", "signoff/faults.toml", "signoff/faults_8000.toml"]

# Release 1.1: the error and drop counters saturate. The RTL is the frozen
# RTL with the patches of eco/, and the layout is the release 1.0 layout with
# the netlist change placed and routed on it.
design = "build/fujairah_its_eco/design.json"

[files]
synth = "build/fujairah_its_eco/1_synth.v"
def = "build/fujairah_its_eco/final.def"
gds = "build/fujairah_its_eco/final.gds"

# Every start cell, pin and clock tree cell stays where release 1.0 put it
[frozen]
start = "build/fujairah_its/final.def"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]

# The patch only adds cells: 54 for each of the five counters and 7 shared
# ones make 277, and the rest of 300 leaves room for repair buffers
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The hand-off kit: each committed view equals the one this build writes
[[rebuilt]]
committed = "kit/grade_8000/fujairah_its.lef"
built = "build/fujairah_its_eco/handoff/fujairah_its.lef"

[[rebuilt]]
committed = "kit/grade_8000/lib/*.lib"
built = "build/fujairah_its_eco/handoff/lib/*.lib"

[[rebuilt]]
committed = "kit/grade_8000/sdc/*.sdc"
built = "build/fujairah_its_eco/handoff/sdc/*.sdc"

[[rebuilt]]
committed = "kit/grade_8000/*.csv"
built = "build/fujairah_its_eco/handoff/*.csv"

[[rebuilt]]
committed = "kit/grade_8000/fujairah_its.stil"
built = "build/fujairah_its_eco/handoff/fujairah_its.stil"

[[rebuilt]]
committed = "kit/grade_8000/fujairah_its_tap.json"
built = "build/fujairah_its_eco/handoff/fujairah_its_tap.json"
