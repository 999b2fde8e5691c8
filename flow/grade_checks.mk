# ============================================================================
# grade_checks.mk: own checks of the 125 MHz top
# ============================================================================

# The released top's checks on the grade's layout in $(G_DIR), its patched
# sources and its parasitics of each corner, with the released partition
G_CHECKS     = $(CHECK_DIR)/$(notdir $(G_DIR))
G_SIGNOFF   := signoff/hist_top_125.toml
G_FLAT       = FLAT_TOP_NETLIST=$(G_DIR)/6_final.v FLAT_TOP_SPEF=$(G_DIR)/6_final_CORNER.spef CHECK_DIR=$(G_CHECKS)

# ----------------------------------------------------------------------------
# Scan chain rules
# ----------------------------------------------------------------------------

# Lengths come from the grade's own netlist. The core chains may differ by
# 4 flops, as in release 1.1 (1537 to 1541 flops), because each partition's
# core chains hold 338 or 339 flops and the stitcher cuts the top's core
# flops into equal segments with the rest on chain 7.
G_CORE_CHAINS  := 0-7
G_CHAIN_SPREAD := 4
G_SCAN_EXPECT   = --clock-chain $(G_CORE_CHAINS):core_clk --clock-chain $(ring_chain_index):ring_clk \
                  --on-chain $(ring_chain_index):u_return.cut --spread $(G_CORE_CHAINS):$(G_CHAIN_SPREAD)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

.PHONY: check-floorplan-125 check-scan-125 check-reset-125 check-flat-timing-125 check-clock-125 checks-125
check-floorplan-125:
	@status=0; \
	$(TOP_CHECK_FLOORPLAN) $(G_DIR)/3_place.def --taps $(G_DIR)/taps.txt --signoff $(G_SIGNOFF) --whole-buses --slits || status=1; \
	$(TOP_CHECK_FLOORPLAN) $(G_DIR)/6_final.def --routed --taps $(G_DIR)/taps.txt --signoff $(G_SIGNOFF) --whole-buses --slits || status=1; \
	exit $$status

check-scan-125:
	$(MAKE) --no-print-directory check-scan-top SCAN_TOP_NETLIST=$(G_DIR)/6_final.v CHECK_DIR=$(G_CHECKS) \
		SCAN_TOP_EXPECT="$(G_SCAN_EXPECT)"

check-reset-125: $(G_SRC)/applied.txt
	$(MAKE) --no-print-directory check-reset-top RESET_TOP_RTL="$(G_RTL)" CHECK_DIR=$(G_CHECKS)

# The released targets leave the constraints to the script's default, so
# the grade's go in through the environment
check-flat-timing-125:
	FLAT_SDC=$(G_SDC) $(MAKE) --no-print-directory check-flat-timing $(G_FLAT)

check-clock-125:
	FLAT_SDC=$(G_SDC) $(MAKE) --no-print-directory check-clock $(G_FLAT)

checks-125:
	status=0; \
	for check in floorplan scan reset flat-timing clock ir; do \
		$(MAKE) --no-print-directory check-$$check-125 || status=1; \
	done; \
	exit $$status
