# ============================================================================
# hist_top.toml: sign-off configuration of the block top
# ============================================================================

include = "signoff/hist_top.limits.toml"
design  = "designs/hist_top.json"

[files]
synth = "build/hist_top/synth/hist_top.v"
def   = "build/hist_top/6_final.def"
gds   = "build/hist_top/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hist_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hist_top.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ----------------------------------------------------------------------------

# Hit acceptance back to the front ends
[[timing.port]]
name      = ["pix_ready*"]
modes     = ["func"]
output_ns = [0.0, 3.5]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Scan chains end in a partition's lockup latch, so their outputs leave half
# a period late and keep a quarter period outside in shift. In function they
# carry nothing and only settle within the period.
[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 12.5]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.5]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Test and reset ports, and the drive and load of every port
[[timing.port]]
name      = "*"
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver    = "sg13g2_buf_4"
load_ff   = 10

# ----------------------------------------------------------------------------
# Scan, inserted after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement"

# ----------------------------------------------------------------------------
# Hardened partition
# ----------------------------------------------------------------------------

[[macro]]
name = "hist_part"
lef  = "build/hist_part/views/hist_part.lef"
gds  = "build/hist_part/6_final.gds"
lib  = { slow = "build/hist_part/views/hist_part_slow.lib", typical = "build/hist_part/views/hist_part_typ.lib", fast = "build/hist_part/views/hist_part_fast.lib" }

# ----------------------------------------------------------------------------
# Power feed
# ----------------------------------------------------------------------------

# Five taps per rail on the TopMetal2 buses along the north edge, where the
# chip's core ring joins the block
[power]
sources.VDD = [["TopMetal2", 364.0, 1503.78], ["TopMetal2", 1092.0, 1503.78], ["TopMetal2", 1819.0, 1503.78], ["TopMetal2", 2547.0, 1503.78], ["TopMetal2", 3275.0, 1503.78]]
sources.VSS = [["TopMetal2", 364.0, 1477.78], ["TopMetal2", 1092.0, 1477.78], ["TopMetal2", 1819.0, 1477.78], ["TopMetal2", 2547.0, 1477.78], ["TopMetal2", 3275.0, 1477.78]]
