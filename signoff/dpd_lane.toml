# ============================================================================
# dpd_lane.toml : sign-off configuration of the lane partition
# ============================================================================
include = "signoff/dpd_lane.limits.toml"
design  = "designs/dpd_lane.json"

# Memories
[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

# Built views
[files]
synth = "build/dpd_lane/synth/dpd_lane.v"
def   = "build/dpd_lane/flow/5_final.def"
gds   = "build/dpd_lane/flow/5_final.gds"

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after placement, and scan_out is tied low in the RTL"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/dpd_lane/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dpd_lane/shift.sdc"]

# Port budgets at the partition boundary, shared with the top's constraints:
# inputs arrive at most 600 ps after the edge, outputs are needed 650 ps
# before the next one.
[[timing.port]]
name      = ["rst_n", "smp_*", "ctl_*", "ref_*", "tap_*", "err_*", "scan_en", "test_mode"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.65]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.65]

# Structure
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition holds no reset synchronizer, so test_mode has no load here; the port keeps the scan interface of the four partitions alike"
