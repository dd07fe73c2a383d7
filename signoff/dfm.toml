# dfm: sign-off of the top level, with the tile as a hardened block

include = ["signoff/dfm.limits.toml", "signoff/dfm_common.toml"]
design  = "design.json"

[files]
synth = "build/dfm/synth.v"
odb   = "build/dfm/final.odb"
gds   = "build/dfm/final.gds"

# The kit's SRAM model, which holds its read data while ren_in is low
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Text views for chip integration, committed from a make signoff run and
# written again by make handoff
[[rebuilt]]
committed = "views/dfm.lef"
built     = "build/handoff/views/dfm.lef"

[[rebuilt]]
committed = "views/dfm_*.lib"
built     = "build/handoff/views/dfm_*.lib"

[[rebuilt]]
committed = "views/dfm_*.sdc"
built     = "build/handoff/views/dfm_*.sdc"
