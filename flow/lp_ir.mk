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

# ----------------------------------------------------------------------------
# Correction window
# ----------------------------------------------------------------------------

# With the idle engines stopped, the correction phase is the heavier part of
# the window for the engines. The same workload run is measured over the
# second gap's CORRECT phase alone, from the cycle after the drain to the
# cycle in which the engines go idle (74,460 to 82,788 ns, 1,041 cycles, as
# the sequencer's phase shows in the workload run). Each level's
# configuration is copied with that window. Sign-off takes a block's power
# only from a whole run that passed, so the top's copy loads each partition
# with the power of the partition's run over the same window instead. Both
# runs take the drop as well.
LP_CORRECT_FROM_NS := 74460.0
LP_CORRECT_TO_NS   := 82788.0
LP_CORRECT_DIR     := build/ir/correct
IR_PART_LP_CORRECT := $(LP_CORRECT_DIR)/hist_part_lp
IR_TOP_LP_CORRECT  := $(LP_CORRECT_DIR)/hist_top_lp

# $1 configuration, $2 copy, $3 further sed words
define lp_window_config
mkdir -p $(dir $2)
sed -e 's|^from_ns  = "workload_start_ns"|from_ns  = $(LP_CORRECT_FROM_NS)|' \
	-e 's|^to_ns    = "workload_end_ns"|to_ns    = $(LP_CORRECT_TO_NS)|' $3 $1 > $2
grep -q '^from_ns  = $(LP_CORRECT_FROM_NS)$$' $2 && grep -q '^to_ns    = $(LP_CORRECT_TO_NS)$$' $2 \
	|| { echo "$2: the window was not set"; exit 1; }
endef

.PHONY: power-correct-lp check-ir-correct-lp
power-correct-lp:
	$(call lp_window_config,signoff/hist_part_lp.toml,$(LP_CORRECT_DIR)/hist_part_lp.toml,)
	$(call ir_run,$(LP_CORRECT_DIR)/hist_part_lp.toml,$(IR_PART_LP_CORRECT))
	part_mw=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
		$(IR_PART_LP_CORRECT)/run/report.json) && \
	sed -e '\|^report = "$(IR_PART_LP_REPORT)"$$|d' -e "s|^\[power\]$$|[power]\nmacro_mw.hist_part = $$part_mw|" \
		signoff/hist_top_lp.toml > $(LP_CORRECT_DIR)/hist_top_part.toml
	$(call lp_window_config,$(LP_CORRECT_DIR)/hist_top_part.toml,$(LP_CORRECT_DIR)/hist_top_lp.toml,)
	! grep -q '^report = ' $(LP_CORRECT_DIR)/hist_top_lp.toml && grep -q '^macro_mw.hist_part = [0-9]' $(LP_CORRECT_DIR)/hist_top_lp.toml \
		|| { echo "hist_top_lp.toml: the partition's power was not replaced"; exit 1; }
	$(call ir_run,$(LP_CORRECT_DIR)/hist_top_lp.toml,$(IR_TOP_LP_CORRECT))
	python3 scripts/window_power.py --label virus --run $(SIGNOFF_DIR)/hist_part_lp --run $(SIGNOFF_DIR)/hist_top_lp \
		--label correct --run $(IR_PART_LP_CORRECT)/run --run $(IR_TOP_LP_CORRECT)/run

check-ir-correct-lp:
	python3 scripts/ir_sum.py --top-run $(IR_TOP_LP_CORRECT) --part-run $(IR_PART_LP_CORRECT)
