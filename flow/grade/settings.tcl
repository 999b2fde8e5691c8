# ============================================================================
# settings.tcl: the 125 MHz grade's settings over the released top's
# ============================================================================

source flow/grade/rc.tcl

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Every estimate and extraction of the grade is at the sign-off's RC of
# each corner, so repair keeps only a stated flow margin over the SDC's
# uncertainty, in place of the released 0.5 ns in hand.
set setup_margin 0.05
