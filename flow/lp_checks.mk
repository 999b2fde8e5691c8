# ============================================================================
# lp_checks.mk: own checks of the low-power release
# ============================================================================

# The released checks on the layouts of release 1.3, its patched sources and
# the parasitics of each corner, with the low-power partition in place of the
# released one at every step
LP_CHECKS     = $(CHECK_DIR)/hist_top_lp
LPP_CHECKS    = $(CHECK_DIR)/hist_part_lp
LP_SIGNOFF   := signoff/hist_top_lp.toml
LP_FLAT       = FLAT_TOP_NETLIST=$(LP_DIR)/6_final.v FLAT_TOP_SPEF=$(LP_DIR)/6_final_CORNER.spef \
                FLAT_PART_NETLIST=$(LPP_DIR)/6_final.v FLAT_PART_SPEF=$(LPP_DIR)/6_final_CORNER.spef \
                CHECK_DIR=$(LP_CHECKS)

# ----------------------------------------------------------------------------
# Scan chain rules
# ----------------------------------------------------------------------------

# Lengths come from release 1.3's own netlists, with the same rules as the
# grade: the core chains may differ by 4 flops, and chain 8 is the ring
# chain with the flag CUT on it
LP_SCAN_EXPECT = --clock-chain $(G_CORE_CHAINS):core_clk --clock-chain $(ring_chain_index):ring_clk \
                 --on-chain $(ring_chain_index):u_return.cut --spread $(G_CORE_CHAINS):$(G_CHAIN_SPREAD)

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

.PHONY: check-floorplan-part-lp check-scan-part-lp check-reset-part-lp
check-floorplan-part-lp:
	$(MAKE) --no-print-directory check-floorplan-part FLOORPLAN_PART_DEF=$(LPP_DIR)/3_place.def

# The routed netlist by default, the placed one in CI
LPP_SCAN_NETLIST ?= $(LPP_DIR)/6_final.v

check-scan-part-lp:
	$(MAKE) --no-print-directory check-scan-part SCAN_PART_NETLIST=$(LPP_SCAN_NETLIST) CHECK_DIR=$(LPP_CHECKS)

check-reset-part-lp:
	$(MAKE) --no-print-directory check-reset-part RESET_PART_NETLIST=$(LPP_DIR)/6_final.v CHECK_DIR=$(LPP_CHECKS)

# ----------------------------------------------------------------------------
# Top and both levels
# ----------------------------------------------------------------------------

.PHONY: check-floorplan-lp check-scan-lp check-reset-lp check-reset-top-netlist-lp check-flat-timing-lp check-clock-lp \
        checks-lp
check-floorplan-lp:
	@status=0; \
	$(MAKE) --no-print-directory check-floorplan-part-lp || status=1; \
	PART_VIEWS=$(LPP_VIEWS) python3 scripts/check_floorplan.py hist_top $(LP_DIR)/3_place.def --taps $(LP_DIR)/taps.txt \
		--signoff $(LP_SIGNOFF) --whole-buses --slits || status=1; \
	PART_VIEWS=$(LPP_VIEWS) python3 scripts/check_floorplan.py hist_top $(LP_DIR)/6_final.def --routed --taps $(LP_DIR)/taps.txt \
		--signoff $(LP_SIGNOFF) --whole-buses --slits || status=1; \
	exit $$status

check-scan-lp:
	@status=0; \
	$(MAKE) --no-print-directory check-scan-part-lp || status=1; \
	$(MAKE) --no-print-directory check-scan-top SCAN_TOP_NETLIST=$(LP_DIR)/6_final.v SCAN_PART_NETLIST=$(LPP_DIR)/6_final.v \
		CHECK_DIR=$(LP_CHECKS) SCAN_TOP_EXPECT="$(LP_SCAN_EXPECT)" || status=1; \
	exit $$status

# The four-state check on both levels: the top on its sources, the partition
# on its routed netlist
check-reset-lp: $(LP_SRC)/applied.txt
	@status=0; \
	$(MAKE) --no-print-directory check-reset-part-lp || status=1; \
	$(MAKE) --no-print-directory check-reset-top RESET_TOP_RTL="$(LP_RTL)" CHECK_DIR=$(LP_CHECKS) || status=1; \
	exit $$status

# The routed top with four copies of the routed partition. The bench keeps
# release 1.0's core clock of 8.695 ns, which does not matter to a netlist
# that runs without delays.
LP_RESET_TOP_NETLIST ?= $(LP_DIR)/6_final.v

check-reset-top-netlist-lp:
	$(MAKE) --no-print-directory check-reset-top-netlist RESET_TOP_NETLIST=$(LP_RESET_TOP_NETLIST) \
		RESET_PART_NETLIST=$(LPP_DIR)/6_final.v CHECK_DIR=$(LP_CHECKS)

check-flat-timing-lp:
	FLAT_SDC=$(LP_SDC) $(MAKE) --no-print-directory check-flat-timing $(LP_FLAT)

check-clock-lp:
	FLAT_SDC=$(LP_SDC) $(MAKE) --no-print-directory check-clock $(LP_FLAT)

checks-lp:
	status=0; \
	for check in floorplan scan reset reset-top-netlist flat-timing clock ir; do \
		$(MAKE) --no-print-directory check-$$check-lp || status=1; \
	done; \
	exit $$status
