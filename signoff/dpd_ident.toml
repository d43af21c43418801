# ============================================================================
# dpd_ident.toml : sign-off configuration of the identifier top
# ============================================================================
include = "signoff/dpd_ident.limits.toml"
design  = "design.json"

# The register clock is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "axi_clk"]]

# Memories
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.v"]

# Hardened partition
[[macro]]
name = "dpd_lane"
lef  = "build/dpd_lane/abstract/dpd_lane.lef"
gds  = "build/dpd_lane/flow/5_final.gds"
lib  = { slow = "build/dpd_lane/abstract/dpd_lane.lib", typical = "build/dpd_lane/abstract/dpd_lane_tt.lib", fast = "build/dpd_lane/abstract/dpd_lane_ff.lib" }

# Built views
[files]
synth = "build/dpd_ident/synth/dpd_ident.v"
def   = "build/dpd_ident/flow/5_final.def"
gds   = "build/dpd_ident/flow/5_final.gds"

# Reset pins
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset pin, asserted asynchronously and synchronized into clk and axi_clk by reset_sync"

[[crossing]]
scheme = "reset"
from   = ["axi_rst_n"]
modes  = ["func"]
reason = "register reset pin, asserted asynchronously and synchronized into axi_clk and clk by reset_sync"

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after placement, and scan_out is tied low in the RTL"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/dpd_ident/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dpd_ident/shift.sdc"]

# Port budgets the locked limits leave open: functional ports keep their
# outside budgets in shift mode, and the scan ports are timed in func mode on
# the clock of their chain (chain 3 is the axi_clk chain).
[[timing.port]]
name      = ["lpb_*", "ref_*", "tex_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[timing.port]]
name      = ["s_axi_*", "irq"]
modes     = ["shift"]
input_ns  = [0.0, 1.080]
output_ns = [0.0, 1.080]

[[timing.port]]
name      = ["scan_in[3]", "scan_out[3]"]
modes     = ["func"]
input_ns  = [0.0, 1.080]
output_ns = [0.0, 1.080]

[[timing.port]]
name      = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes     = ["func"]
input_ns  = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[timing.port]]
name      = ["scan_en", "test_mode"]
modes     = ["shift"]
input_ns  = [0.0, 0.390]

# Structure
[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register is a 32-bit word, so the byte address bits are ignored, as the interface specification states"

[[allow]]
what   = "unread_input"
names  = ["s_axi_arprot", "s_axi_awprot"]
reason = "the protection type changes no access of this slave"

[[allow]]
what   = "unread_input"
names  = ["s_axi_wstrb"]
reason = "every write writes the whole register, as the interface specification states"

[[allow]]
what   = "unread_input"
names  = ["s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no register has a writable bit above bit 22 (TAP_DATA takes bits 22 to 0)"
