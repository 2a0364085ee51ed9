include = ["signoff/hpce.limits.toml", "signoff/hpce.power_sources.toml", "signoff/hpce.common.toml"]
design = "$build/eco/source/design.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/eco/hpce/1_synth.v"
def = "$build/eco/hpce/6_final.def"
gds = "$build/eco/hpce/6_final.gds"

[frozen]
start = "$build/hpce/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
# the removed cells are those of the ECO's report build/eco/hpce/reports/eco_changes.txt
except = [
  "u_counters.fifo_peak*",
  "_16977_",
  "_16978_",
  "_16981_",
  "_16985_",
  "_16988_",
  "_17001_",
  "_17002_",
  "_17010_",
  "_17012_",
  "_17014_",
  "_17016_",
  "_17017_",
  "_17020_",
  "_17033_",
  "_17035_",
  "_17037_",
  "_17039_",
  "_17042_",
  "_17043_",
  "_17044_",
  "_17045_",
  "_17046_",
  "_17378_",
  "load_slew11210",
  "load_slew11468",
  "load_slew11514",
]
reason = "The ten flops of FIFO_PEAK are new sinks of the clock tree, on leaves that the tree already had. The netlist update removed 22 gates of the AXI read-data and read-response logic and one gate of the IDCODE capture, whose logic the patched RTL replaces, and three slew buffers on the read-data nets that it rewired. No released cell moves."

# ECO aims: no released cell moved, and under 1% of the top's 16,964 own cells of the release removed or resized
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "released_cells_changed"
value = "cells_removed + cells_resized + cells_moved"
max = 169

[[goal]]
figure = "cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
