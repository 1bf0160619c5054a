include = "signoff/tcc_top.limits.toml"
design = "designs/tcc_top.json"

[files]
synth = "build/tcc_top/1_synth.v"
odb = "build/tcc_top/7_final.odb"
gds = "build/tcc_top/7_final.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "tcc_port"
lef = "build/tcc_port/tcc_port.lef"
gds = "build/tcc_port/7_final.gds"
lib = { slow = "build/tcc_port/tcc_port_slow.lib", typical = "build/tcc_port/tcc_port_typical.lib", fast = "build/tcc_port/tcc_port_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/tcc_top/func.sdc"]

[[mode]]
name = "jtag"
sdc = ["constraints/tcc_top/jtag.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/tcc_top/mbist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tcc_top/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcc_top/shift.sdc"]

# The locked limits give desc*, verd* and ahb_* outside shift. These add the
# other ports, the shift mode, the driver and the load.
[[timing.port]]
name = "hresetn"
modes = ["func", "capture", "mbist", "jtag"]
input_ns = [0.0, 1.5]

[[timing.port]]
name = "tap_*"
modes = ["func", "capture", "mbist", "jtag"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "rst_core_n"
modes = ["capture"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_in*"
modes = ["func", "capture", "mbist", "jtag"]
input_ns = [0.0, 0.444]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chain segments are stitched after placement, and scan_en low gives the functional netlist"

# Start names are the top-level nets of rtl/top/tcc_top.sv, which the flattened
# netlist gives to the registers that drive them.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_sync.meta_q"]
modes = ["func", "jtag", "mbist"]
reason = "the core reset enters its two-flop synchronizer; capture bypasses it and times the port against clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["ahb_request", "core_ack", "core_ready", "tap_bist_mode", "tap_bist_toggle", "bist_done_all"]
to = ["*u_sync_*.meta_q"]
reason = "levels into tcc_sync: the AHB request, the core acknowledge and ready level, the MBIST mode and start toggle from the TAP, and MBIST DONE back to it"

[[crossing]]
scheme = "qualified"
from = ["hold_addr", "hold_write", "hold_wdata"]
reason = "AHB holding flops, loaded only when a request starts and held until it is acknowledged; the core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["core_read_data", "core_read_error"]
reason = "core read data and error, loaded before the acknowledge rises and held until the next request; the slave takes them on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["bist_results"]
to = ["u_tap.dr_q"]
reason = "MBIST fail bits and first failing rows, which hold still from the rise of DONE until the next start; the TAP captures them in Capture-DR of MBIST_STATUS, which is read only after DONE has been read as 1"

# The workload run fills the log within its first 2.3 us and then reads it
# back over AHB for about 80 us; power is taken over the traffic alone.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a top chain segment changes clock, opening on the falling edge"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "AHB-Lite lets a slave ignore HBURST and HPROT, and this one takes every beat alone; HTRANS[0] only tells BUSY from IDLE, which the slave treats alike"
