include = ["signoff/fujairah_its.limits.toml", "signoff/fujairah_its.common.toml", "signoff/grade_8000.toml", "signoff/ir_sources_4to1.toml", "signoff/faults.toml", "signoff/faults_8000.toml"]
design = "design.json"

# The 8000 grade, laid out in the strip
[files]
synth = "build/fujairah_its/1_synth.v"
def = "build/fujairah_its/final.def"
gds = "build/fujairah_its/final.gds"

# The hand-off kit: each committed view equals the one this build writes
[[rebuilt]]
committed = "kit/grade_8000/fujairah_its.lef"
built = "build/fujairah_its/handoff/fujairah_its.lef"

[[rebuilt]]
committed = "kit/grade_8000/lib/*.lib"
built = "build/fujairah_its/handoff/lib/*.lib"

[[rebuilt]]
committed = "kit/grade_8000/sdc/*.sdc"
built = "build/fujairah_its/handoff/sdc/*.sdc"

[[rebuilt]]
committed = "kit/grade_8000/*.csv"
built = "build/fujairah_its/handoff/*.csv"

[[rebuilt]]
committed = "kit/grade_8000/fujairah_its.stil"
built = "build/fujairah_its/handoff/fujairah_its.stil"

[[rebuilt]]
committed = "kit/grade_8000/fujairah_its_tap.json"
built = "build/fujairah_its/handoff/fujairah_its_tap.json"
