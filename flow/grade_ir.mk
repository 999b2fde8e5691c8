# ============================================================================
# grade_ir.mk: static drop of the 125 MHz grade, both levels
# ============================================================================

# Power and drop runs of each level at 8.0 ns, summed as for the releases
# (ir_run in flow/checks.mk). The configurations can be replaced, to run a
# trial layout through the same targets.
IR_PART_125_CONFIG ?= signoff/hist_part_125.toml
IR_TOP_125_CONFIG  ?= signoff/hist_top_125.toml
IR_PART_125_RUN    ?= build/ir/hist_part_125
IR_TOP_125_RUN     ?= build/ir/hist_top_125

# The top's run loads each partition with the power of the partition's
# whole run, and with none where that run is missing
IR_PART_125_REPORT := $(SIGNOFF_DIR)/hist_part_125/report.json

.PHONY: ir-part-125 ir-top-125 ir-runs-125 check-ir-125
ir-part-125:
	$(call ir_run,$(IR_PART_125_CONFIG),$(IR_PART_125_RUN))

ir-top-125:
	@test -s $(IR_PART_125_REPORT) || { echo "missing $(IR_PART_125_REPORT): run the partition's whole sign-off first"; exit 1; }
	$(call ir_run,$(IR_TOP_125_CONFIG),$(IR_TOP_125_RUN))

ir-runs-125: ir-part-125 ir-top-125

# Summed drop at every instance and clock-tree cell, and the top's drop at
# the partition pins, on both rails
check-ir-125:
	python3 scripts/ir_sum.py --top-run $(IR_TOP_125_RUN) --part-run $(IR_PART_125_RUN)
