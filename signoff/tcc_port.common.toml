design = "designs/tcc_port.json"

[files]
synth = "build/tcc_port/1_synth.v"
odb = "build/tcc_port/7_final.odb"
gds = "build/tcc_port/7_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/tcc_port/func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tcc_port/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcc_port/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/tcc_port/mbist.sdc"]

# Port budgets of the partition, derived from the top's (doc/plan.rst). Named
# entries come before the catch-all, which gives the registered control ports,
# the driver and the load.
[[timing.port]]
name = "desc*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.485]

[[timing.port]]
name = "verd*"
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 0.595]

[[timing.port]]
name = "rst_core_n"
modes = ["capture"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_in*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.86]

[[timing.port]]
name = "desc*"
modes = ["shift"]
input_ns = [0.0, 4.04]

[[timing.port]]
name = "verd*"
modes = ["shift"]
output_ns = [0.0, 4.04]

[[timing.port]]
name = "rst_core_n"
modes = ["shift"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.7]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.665]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and scan_en low gives the functional netlist"

# No [[crossing]]: the partition has one clock, and every input is timed against it.

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches that end each scan chain, opening on the falling edge so that the next partition's chain holds"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's reset comes already synchronized, with the test bypass, from the top, so nothing in the partition reads test_mode; the port stays so that every level has the plan's scan ports"
