# ifp_top_2x2: the derivative in two rows of two (specification, section
# "Derivative outline"); signoff/ifp_top_2x2.toml (130 MHz) and
# signoff/ifp_top_2x2_140.toml (140 MHz) include it beside their own limits,
# design file and constraints, which are the block's top's per grade
include = "signoff/ifp_top_rules.toml"

# another build folder: -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/ifp_top_2x2/synth/synth.v"
def = "$build/ifp_top_2x2/eco.def"
gds = "$build/ifp_top_2x2/eco.gds"
