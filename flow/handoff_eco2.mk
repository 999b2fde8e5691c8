# ============================================================================
# handoff_eco2.mk: release 1.4 hand-off views and their read-back
# ============================================================================

# Release 1.4 hands off each ECO top with its grade's partition, whose views
# are those of release 1.1 (build/handoff/hist_part) or release 1.3
# (build/handoff/hist_part_lp). Both tops take release 1.3's steps: views a
# corner a session on the sign-off's RC, constraints of each mode, and the
# workload's activity on both netlists. The partition's activity comes from
# the same run, so that both levels share one window.

# ----------------------------------------------------------------------------
# Steps of one level
# ----------------------------------------------------------------------------

# $1 level, $2 ECO folder, $3 partition folder, $4 partition's hand-off
# folder, $5 top constraints, $6 design description
define eco2_handoff
$1_VIEWS_IN := flow/grade/views.tcl flow/common/platform.tcl flow/top/settings.tcl $5 $2/6_final.odb \
	$(foreach corner,slow typ fast,$2/6_final_$(corner).spef $3/views/hist_part_$(corner).lib)

$2/stamps/views.sha256: $$($1_VIEWS_IN) layout-inputs
	@$$(call layout_stamp,$$@,$$($1_VIEWS_IN),$$(HANDOFF_PNR))

$2/views/hist_top_slow.lib: $2/stamps/views.sha256
	$$(call need_tool,PNR)
	@mkdir -p $2/logs $2/views
	@echo "layout: $1 views"
	for corner in slow typ fast; do \
		CORNER=$$$$corner TOP_BUILD=$2 PART_VIEWS=$3/views TOP_SDC=$5 TOP_VIEWS=$2/views TOP_LOGS=$2/logs \
			$$(PNR) flow/grade/views.tcl > $2/logs/views_$$$$corner.log 2>&1 \
			|| { tail -n 40 $2/logs/views_$$$$corner.log; exit 1; }; \
		! grep -E '$$(UNMATCHED_CONSTRAINT)' $2/logs/views_$$$$corner.log \
			|| { echo "$1 views: a constraint matches nothing"; exit 1; }; \
	done

$2/views/hist_top.lef $2/views/hist_top_typ.lib $2/views/hist_top_fast.lib: $2/views/hist_top_slow.lib

$(call lp_mode_sdcs,$1,hist_top,$2/6_final.odb,$5,$2/6_final_CORNER.spef,$3/views/hist_part_CORNER.lib)

$1_ACTIVITY_IN := scripts/workload_activity.py scripts/scan_shift.py $6 $2/src/tb/hist_tb.sv \
	tests/cases/coates_vectors.mem $3/6_final.v $2/6_final.v $(filter %.v,$(CHECK_MODELS))

$(HANDOFF_STAMPS)/activity_$1.sha256: $$($1_ACTIVITY_IN) layout-inputs
	@$$(call layout_stamp,$$@,$$($1_ACTIVITY_IN),$$(HANDOFF_SIM) $$(CHECK_MODELS) $$(SIM_ACTIVITY))

$(HANDOFF_DIR)/$1/hist_top_workload.saif: $(HANDOFF_STAMPS)/activity_$1.sha256
	$$(call need_tool,SIM_GATES)
	$$(call need_tool,SIM_ACTIVITY)
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_DIR)/$1
	@echo "handoff: $1 workload activity"
	python3 scripts/workload_activity.py --sim "$$(SIM_GATES)" --activity-args "$$(SIM_ACTIVITY)" \
		--models "$$(strip $$(CHECK_MODELS))" --netlist $3/6_final.v --netlist $2/6_final.v \
		--design $6 --bench-file $2/src/tb/hist_tb.sv \
		--from-figure workload_start_ns --to-figure workload_end_ns \
		--saif hist_tb.dut=$$@ --saif hist_tb.dut.u_part0=$(HANDOFF_DIR)/$1/hist_part_workload.saif \
		--work $(HANDOFF_DIR)/activity_$1 | tee $(HANDOFF_LOGS)/activity_$1.log

$(HANDOFF_DIR)/$1/hist_part_workload.saif: $(HANDOFF_DIR)/$1/hist_top_workload.saif

$(call lp_copy,$(HANDOFF_DIR)/$1/hist_top.gds,$2/6_final.gds,$2/6_final.gds)
$(call lp_copy,$(HANDOFF_DIR)/$1/hist_top.def,$2/6_final.def,$2/6_final.def)
$(call lp_copy,$(HANDOFF_DIR)/$1/hist_top.v,$2/6_final.v,$2/6_final.v)
$(call lp_copy,$(HANDOFF_DIR)/$1/hist_top.lef,$2/views/hist_top.lef,$2/views/hist_top.lef)
$(foreach corner,slow typ fast,$(call lp_copy,$(HANDOFF_DIR)/$1/hist_top_$(corner).lib,$2/views/hist_top_$(corner).lib,$2/views/hist_top_$(corner).lib)
)
$(foreach corner,slow fast,$(call lp_copy,$(HANDOFF_DIR)/$1/hist_top_$(corner).spef,$2/6_final_$(corner).spef,$2/6_final_$(corner).spef)
)

# The partition's views of its release, less its activity, which the
# release takes from its own run
$1_HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$4/hist_part,$(filter-out _workload.saif,$(HANDOFF_KINDS))) \
	$(addprefix $(HANDOFF_DIR)/$1/hist_top,$(HANDOFF_KINDS)) $(HANDOFF_DIR)/$1/hist_part_workload.saif
endef

# $1 level, $2 ECO folder, $3 partition folder, $4 partition's hand-off
# folder, $5 top constraints, $6 partition constraints, $7 core period.
# The top's activity must toggle at the level's periods, and every bench
# run must have been given core_clk's.
define eco2_handoff_check
.PHONY: handoff-check-$1
handoff-check-$1: LH_CHECK := $(HANDOFF_DIR)/check_$1
handoff-check-$1: LH_CLOCKS_func := core_clk:$7,ring_clk:50.0
handoff-check-$1: $$($1_HANDOFF_VIEWS)
	$$(call need_tool,PNR)
	@mkdir -p $$(LH_CHECK)
	status=0; \
	$$(call lp_readback_views,$1,hist_top,$(ECO1_ARCS),--taps $2/taps.txt --inner-lef $(HANDOFF_DIR)/$4/hist_part.lef) \
	$$(call lp_readback_sdc,$1,hist_top,$2/6_final.odb,$5,$(HANDOFF_DIR)/$1/hist_top_CORNER.spef,$(HANDOFF_DIR)/$4/hist_part_CORNER.lib) \
	python3 scripts/handoff_check.py activity --saif $(HANDOFF_DIR)/$1/hist_top_workload.saif \
		--saif $(HANDOFF_DIR)/$1/hist_part_workload.saif --clock core_clk=$7 --clock ring_clk=50.0 \
		$$(foreach run,whole from_start from_end,--command $(HANDOFF_DIR)/activity_$1/$$(run).cmd) || status=1; \
	$$(call lp_power,hist_part_layout,$$(PNR),hist_part,$6,$(HANDOFF_DIR)/$4/hist_part.v,$3/6_final_typ.spef,$(HANDOFF_DIR)/$1/hist_part_workload.saif,hist_tb/dut/u_part0,) \
	$$(call lp_power,hist_top_flat_layout,$$(PNR),hist_top,$5,$(HANDOFF_DIR)/$4/hist_part.v $(HANDOFF_DIR)/$1/hist_top.v,$2/6_final_typ.spef,$(HANDOFF_DIR)/$1/hist_top_workload.saif,hist_tb/dut,POWER_BLOCK_SPEF=$3/6_final_typ.spef) \
	$$(call lp_power,hist_top_own_layout,$$(PNR),hist_top,$5,$(HANDOFF_DIR)/$1/hist_top.v,$2/6_final_typ.spef,$(HANDOFF_DIR)/$1/hist_top_workload.saif,hist_tb/dut,POWER_LIBS=$(HANDOFF_DIR)/$4/hist_part_CORNER.lib POWER_LEFS=$(HANDOFF_DIR)/$4/hist_part.lef) \
	$$(call lp_power,hist_part_open,$$(OPEN_TIMER),hist_part,$6,$(HANDOFF_DIR)/$4/hist_part.v,$3/6_final_typ.spef,$(HANDOFF_DIR)/$1/hist_part_workload.saif,hist_tb/dut/u_part0,) \
	$$(call lp_power,hist_top_flat_open,$$(OPEN_TIMER),hist_top,$5,$(HANDOFF_DIR)/$4/hist_part.v $(HANDOFF_DIR)/$1/hist_top.v,$2/6_final_typ.spef,$(HANDOFF_DIR)/$1/hist_top_workload.saif,hist_tb/dut,POWER_BLOCK_SPEF=$3/6_final_typ.spef) \
	$$(call lp_power,hist_top_own_open,$$(OPEN_TIMER),hist_top,$5,$(HANDOFF_DIR)/$1/hist_top.v,$2/6_final_typ.spef,$(HANDOFF_DIR)/$1/hist_top_workload.saif,hist_tb/dut,POWER_LIBS=$(HANDOFF_DIR)/$4/hist_part_CORNER.lib POWER_LEFS=$(HANDOFF_DIR)/$4/hist_part.lef) \
	python3 scripts/handoff_check.py power $$(foreach label,$$(POWER_LABELS),--label $$(label) \
		--power-log $$(LH_CHECK)/$$(label)_power.log --power-json $$(LH_CHECK)/$$(label)_power.json) \
		|| status=1; \
	exit $$$$status
endef

$(eval $(call eco2_handoff,hist_top_eco2,$(E2_DIR),$(PART_DIR),hist_part,$(TOP_SDC),designs/hist_top_eco2.json))
$(eval $(call eco2_handoff,hist_top_lp_eco2,$(E2L_DIR),$(LPP_DIR),hist_part_lp,$(LP_SDC),designs/hist_top_lp_eco2.json))
$(eval $(call eco2_handoff_check,hist_top_eco2,$(E2_DIR),$(PART_DIR),hist_part,$(TOP_SDC),constraints/hist_part.sdc,8.695))
$(eval $(call eco2_handoff_check,hist_top_lp_eco2,$(E2L_DIR),$(LPP_DIR),hist_part_lp,$(LP_SDC),$(LPP_SDC),8.0))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Each fails on a view that is missing or empty, and lists the rest with
# their sums
.PHONY: handoff-eco2 handoff-lp-eco2 handoff-check-eco2 handoff-check-lp-eco2
handoff-eco2: $(hist_top_eco2_HANDOFF_VIEWS)
	@status=0; for view in $^; do [ -s $$view ] || { echo "handoff: missing or empty view $$view"; status=1; }; done; \
		exit $$status
	cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$^) > views_eco2.sha256
	@du -h $^

handoff-lp-eco2: $(hist_top_lp_eco2_HANDOFF_VIEWS)
	@status=0; for view in $^; do [ -s $$view ] || { echo "handoff: missing or empty view $$view"; status=1; }; done; \
		exit $$status
	cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$^) > views_lp_eco2.sha256
	@du -h $^

handoff-check-eco2: handoff-check-hist_top_eco2
handoff-check-lp-eco2: handoff-check-hist_top_lp_eco2
