# ============================================================================
# lp_ir.mk: static drop of the low-power release, both levels
# ============================================================================

# Power and drop runs of each level, summed as for the releases. The top's
# run loads each partition with the power of the low-power partition's
# whole run.
IR_PART_LP_RUN    ?= build/ir/hist_part_lp
IR_TOP_LP_RUN     ?= build/ir/hist_top_lp
IR_PART_LP_REPORT := $(SIGNOFF_DIR)/hist_part_lp/report.json

.PHONY: ir-part-lp ir-top-lp ir-runs-lp check-ir-lp
ir-part-lp:
	$(call ir_run,signoff/hist_part_lp.toml,$(IR_PART_LP_RUN))

ir-top-lp:
	@test -s $(IR_PART_LP_REPORT) || { echo "missing $(IR_PART_LP_REPORT): run the partition's whole sign-off first"; exit 1; }
	$(call ir_run,signoff/hist_top_lp.toml,$(IR_TOP_LP_RUN))

ir-runs-lp: ir-part-lp ir-top-lp

# Summed drop at every instance and clock-tree cell, and the top's drop at
# the partition pins, on both rails
check-ir-lp:
	python3 scripts/ir_sum.py --top-run $(IR_TOP_LP_RUN) --part-run $(IR_PART_LP_RUN)
