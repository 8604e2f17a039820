# ifp_top: the part of the sign-off configuration that both speed grades
# share (specification, section "Speed grades"); signoff/ifp_top.toml
# (130 MHz) and signoff/ifp_top_140.toml (140 MHz) include it beside
# their own limits, design file and constraints
include = "signoff/ifp_top_rules.toml"

# another build folder: -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/ifp_top/synth/synth.v"
def = "$build/ifp_top/eco.def"
gds = "$build/ifp_top/eco.gds"
