# ============================================================================
# dpd_lane_140gbd.toml : sign-off of the partition, 140 GBd grade
# ============================================================================
include = "signoff/dpd_lane_140gbd.limits.toml"

# The released description with the grade's clock and bench runs, written by
# make grade-140gbd-source
design  = "build/grade_140gbd/dpd_lane.json"

# Memories
[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

# Built views
[files]
synth = "build/dpd_lane_140gbd/synth/dpd_lane.v"
def   = "build/dpd_lane_140gbd/flow/5_final.def"
gds   = "build/dpd_lane_140gbd/flow/5_final.gds"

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
