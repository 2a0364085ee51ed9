include = "signoff/hpce_partition.limits.toml"
design = "designs/hpce_partition.json"

[files]
synth = "build/hpce_partition/1_synth.v"
def = "build/hpce_partition/6_final.def"
gds = "build/hpce_partition/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/hpce_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hpce_partition/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hpce_partition/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/hpce_partition/mbist.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in placement order after the first global placement"

# every partition pin has a register just inside, so 40% of the period is budgeted on each side
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches end every scan chain before its scan_out pin, so that shift holds across the partition boundary"

[[allow]]
what = "unread_input"
names = ["in_last"]
reason = "the fold writer ends a frame on its beat count, which the top guarantees to be 474; in_last is checked against the count by an assertion in simulation only"
