include = "signoff/rebinner.limits.toml"
patience = 6

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the other"

[[allow]]
what = "constant_output"
names = ["reg_rdata[31]", "reg_rdata[29]", "reg_rdata[27]", "reg_rdata[26]", "reg_rdata[24]", "reg_rdata[23]", "reg_rdata[21]", "reg_rdata[20]", "out_tag[0]"]
reason = "bits 31:20 of a read word come only from ID, whose upper half is 16'h5242, and every other register is at most 20 bits wide, so the bits where that constant is 0 always read 0; a beat always starts on an even output row"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[31]", "reg_wdata[30]", "reg_wdata[29]", "reg_wdata[28]", "reg_wdata[27]", "reg_wdata[26]", "reg_wdata[25]", "reg_wdata[24]", "reg_wdata[23]", "reg_wdata[22]", "reg_wdata[21]", "reg_wdata[20]"]
reason = "registers are word addressed, and no writable register is wider than 20 bits, so bits 31:20 of a write are ignored"

# crossings
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan_out carries only scan data, which shifts in the shift mode; in the functional mode its value is not used"

[[crossing]]
scheme = "synchroniser"
from = ["commit_toggle", "commit_ack_toggle", "snapshot_toggle", "snapshot_ack_toggle"]
reason = "request and acknowledge toggles of the commit and snapshot handshakes"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
reason = "each reset is asserted asynchronously and released through a reset synchronizer in every domain it reaches"

[[crossing]]
scheme = "qualified"
from = ["hold_slope", "hold_partial", "hold_origin", "hold_kscale", "hold_pitch"]
reason = "the holding set is stable while the commit request is pending, and the core copies it only after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["snapshot_views", "snapshot_errors", "snapshot_saturation", "snapshot_clear"]
reason = "snapshot data and its clear are held stable from before the toggle that the other side synchronizes until its acknowledge"

# Power and IR drop at full load, the highest measured with the four-row
# kernel (specification, Power), over the sustained workload's content window.
[power]
workload = "+test=workload +seed=1"
from_ns = "activity_from_ns"
to_ns = "activity_to_ns"
