# ============================================================================
# hist_part.toml: sign-off configuration of the partition
# ============================================================================

include = "signoff/hist_part.limits.toml"
design  = "designs/hist_part.json"

[files]
synth = "build/hist_part/synth/hist_part.v"
def   = "build/hist_part/6_final.def"
gds   = "build/hist_part/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hist_part.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hist_part.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Scan chains end in a lockup latch, so their outputs leave half a period
# late and keep a quarter period outside
[[timing.port]]
name      = ["scan_out*"]
output_ns = [0.0, 2.17]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Every other port is registered here and again in the top, and each side
# keeps half the core period
[[timing.port]]
name      = "*"
input_ns  = [0.0, 4.34]
output_ns = [0.0, 4.34]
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
