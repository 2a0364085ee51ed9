# the supply sources are the M9 bump points of the top's floorplan report: three across each strap of a
# bump's pair, at five places along its 16 um pad
include = ["signoff/hpce.limits.toml", "signoff/hpce.power_sources.toml", "signoff/hpce.common.toml"]
design = "design.json"
patience = 3

# the build folder, which a trial layout can replace (-D build=FOLDER)
[vars]
build = "build"

[files]
synth = "$build/hpce/1_synth.v"
def = "$build/hpce/6_final.def"
gds = "$build/hpce/6_final.gds"
