# ============================================================================
# dpd_lane_140gbd_lp.toml : sign-off of the low-power partition
# ============================================================================
include = "signoff/dpd_lane_140gbd_lp.limits.toml"

# The derivative's source copy with the grade's clock and bench runs, written
# by make low-power-designs
design  = "build/grade_140gbd/dpd_lane_lp.json"

# Memories
[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

# Built views
[files]
synth = "build/dpd_lane_140gbd_lp/synth/dpd_lane.v"
def   = "build/dpd_lane_140gbd_lp/flow/5_final.def"
gds   = "build/dpd_lane_140gbd_lp/flow/5_final.gds"

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after placement, and scan_out is tied low in the RTL"

# Modes, with the grade's periods and budgets from constraints/grades.tcl
[[mode]]
name = "func"
sdc  = ["constraints/dpd_lane/func.sdc"]
vars = { GRADE = "140gbd" }

[[mode]]
name = "shift"
sdc  = ["constraints/dpd_lane/shift.sdc"]
vars = { GRADE = "140gbd" }

# Port budgets at the partition boundary, shared with the top's constraints:
# inputs arrive at most 600 ps after the edge, outputs are needed 580 ps
# before the next one at this grade.
[[timing.port]]
name      = ["rst_n", "smp_*", "ctl_*", "ref_*", "tap_*", "err_*", "scan_en", "test_mode"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.58]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.58]

# Structure
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition holds no reset synchronizer, so test_mode has no load here; the port keeps the scan interface of the four partitions alike"

# Power on the bench's workload at least 15% below release 1.4's recorded
# 34.09 mW (specification section 17.5)
[[goal]]
figure = "power_mw"
max    = 28.97
