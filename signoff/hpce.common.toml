# the top in release and after its ECO

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "hpce_partition"
lef = "$build/hpce_partition/views/hpce_partition.lef"
gds = "$build/hpce_partition/6_final.gds"
lib = { slow = "$build/hpce_partition/views/hpce_partition_SS.lib", typical = "$build/hpce_partition/views/hpce_partition_TT.lib", fast = "$build/hpce_partition/views/hpce_partition_FF.lib" }
report = "$build/signoff/hpce_partition/report.json"

[[mode]]
name = "func"
sdc = ["constraints/hpce/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hpce/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hpce/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/hpce/mbist.sdc"]

[[mode]]
name = "jtag"
sdc = ["constraints/hpce/jtag.sdc"]

# the functional ports are held still in shift, and budgeted like the scan ports
[[timing.port]]
name = ["client_*", "line_*", "s_axi_*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# scan pins are still timed at speed, with the partition pins' 40% share
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture", "mbist", "jtag"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in placement order after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join scan chain segments on different clock branches"

# the AXI4-Lite registers are word-wide and have no protection levels
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr\\[0\\]", "s_axi_awaddr\\[1\\]", "s_axi_araddr\\[0\\]", "s_axi_araddr\\[1\\]", "s_axi_awprot*", "s_axi_arprot*"]
reason = "the registers are 32-bit words, so address bits 1:0 select nothing, and no register depends on the protection type"

# crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.scan_mode", "u_tap.bist_request", "u_bist_controller.request_taken", "u_bist_controller.busy", "u_bist_controller.pass", "u_bist_controller.fail"]
reason = "test mode and the BIST request cross from tck into clk, and the taken request, the BIST busy flag and a run's outcome back into tck, through two-stage synchronizers; the outcome is two flags, pass and fail, that never change together; the controller clears them at the clk edge that takes a request, and the TAP hides them from the request until one tck edge after it sees the request taken, so it never shows an outcome from before the request, however long tck stops"

[[crossing]]
scheme = "qualified"
from = ["u_bist_controller.held_result"]
to = ["u_tap.dr_shift"]
reason = "the TAP's copy of the fail bits is loaded only at the clk edge that sets fail at the end of a run, and no reset changes it; every run starts from a TAP request, and the TAP hides fail from the request until it has seen the request taken and fail cleared, so it sees fail set again, and captures the copy, only at a tck edge one tck period or more after the copy was loaded, however long tck stops"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "axi_aresetn"]
to = ["u_clock_reset.u_core_reset_sync.stage", "u_clock_reset.u_client_reset_sync.stage", "u_clock_reset.u_axi_reset_sync.stage", "u_clock_reset.u_axi_port_reset_sync.stage", "u_clock_reset.u_power_on_sync.stage"]
reason = "each reset is released through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_aresetn"]
reason = "the assertion of each reset reaches the synchronous resets at once, through an AND of the raw port with its synchronizer's output, so that outputs are cleared before the first clock edge; every register that it reaches goes to its reset value, and only the release, which is synchronized, can meet an active edge; in the test modes the reset wrappers pass the port straight through"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n is the TAP's asynchronous reset; the TAP is reset while tck is stopped or TMS is high, so its release meets no edge that changes state"

[[crossing]]
scheme = "other"
from = ["scan_in"]
reason = "scan inputs change only in shift, at the tester's 10 ns period, and the tester holds them in the at-speed modes"
