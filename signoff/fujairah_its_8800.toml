include = ["signoff/fujairah_its_8800.limits.toml", "signoff/fujairah_its.common.toml", "signoff/grade_8800.toml", "signoff/faults.toml", "signoff/faults_8800.toml"]

# Speed grade 8800: the 8000 grade's function and abstract at 1.1 GHz. The
# layout is the 8000 grade's with its cells repaired for the grade's clocks.
design = "build/fujairah_its_8800/design.json"

[files]
synth = "build/fujairah_its/1_synth.v"
def = "build/fujairah_its_8800/final.def"
gds = "build/fujairah_its_8800/final.gds"

# Chip integration keeps the 8000 grade's outline, pins and pin order
[frozen]
start = "build/fujairah_its/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# The hand-off kit: each committed view equals the one this build writes
[[rebuilt]]
committed = "kit/grade_8800/fujairah_its.lef"
built = "build/fujairah_its_8800/handoff/fujairah_its.lef"

[[rebuilt]]
committed = "kit/grade_8800/lib/*.lib"
built = "build/fujairah_its_8800/handoff/lib/*.lib"

[[rebuilt]]
committed = "kit/grade_8800/sdc/*.sdc"
built = "build/fujairah_its_8800/handoff/sdc/*.sdc"

[[rebuilt]]
committed = "kit/grade_8800/*.csv"
built = "build/fujairah_its_8800/handoff/*.csv"

[[rebuilt]]
committed = "kit/grade_8800/fujairah_its.stil"
built = "build/fujairah_its_8800/handoff/fujairah_its.stil"

[[rebuilt]]
committed = "kit/grade_8800/fujairah_its_tap.json"
built = "build/fujairah_its_8800/handoff/fujairah_its_tap.json"
