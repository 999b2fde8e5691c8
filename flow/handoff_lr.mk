# ============================================================================
# handoff_lr.mk: release 2.0 hand-off views and their read-back
# ============================================================================

# The layouts and drop runs are read as they stand and never remade, so
# make final-part-lr, final-top-lr, ir-part-lr and ir-top-lr come first
LRH_DIR    ?= build/handoff_lr
LRH_PART   := $(LRH_DIR)/hist_part_lr
LRH_TOP    := $(LRH_DIR)/hist_top_lr
LRH_VIEWS  := $(LRH_DIR)/views
LRH_STAMPS := $(LRH_DIR)/stamps
LRH_LOGS   := $(LRH_DIR)/logs
LRH_CHECK  := $(LRH_DIR)/check
LRH_WORK   := $(LRH_DIR)/activity

# Clock periods of each mode
LRH_CORE_PERIOD  := 8.695
LRH_RING_PERIOD  := 50.0
LRH_CLOCKS_func  := core_clk:$(LRH_CORE_PERIOD),ring_clk:$(LRH_RING_PERIOD)
LRH_CLOCKS_shift := core_clk:50.0,ring_clk:$(LRH_RING_PERIOD)

# Missing inputs stop the step
lrh_inputs = for file in $1; do \
	[ -s $$file ] || { echo "handoff-lr: missing input $$file, made by make lr-src, final-part-lr or final-top-lr"; \
		exit 1; }; done

# The released scripts read the platform, which names the 512x16. Each one
# that loads a partition's netlist or database runs under
# scripts/flat_lr.tcl, which puts the 1024x16 in its place, because the
# SRAM would otherwise be left without timing and power. $1 timer, $2 script.
lrh_timer = FLAT_SCRIPT=$2 $1 scripts/flat_lr.tcl

# ----------------------------------------------------------------------------
# Views of the top
# ----------------------------------------------------------------------------

# One session a corner, each with the top's own parasitics of the corner at
# the sign-off RC, and the abstract with the slow one
LRH_VIEWS_IN  := flow/grade/views.tcl flow/common/platform.tcl flow/top/settings.tcl $(LR_SDC) \
                 $(LR_DIR)/6_final.odb $(LR_SPEFS) $(foreach corner,slow typ fast,$(LRP_VIEW_DIR)/hist_part_$(corner).lib)
LRH_VIEWS_OUT := $(LRH_VIEWS)/hist_top.lef $(LRH_VIEWS)/hist_top_typ.lib $(LRH_VIEWS)/hist_top_fast.lib

$(LRH_STAMPS)/views.sha256: layout-inputs
	@$(call lrh_inputs,$(LRH_VIEWS_IN)) && $(call layout_stamp,$@,$(LRH_VIEWS_IN),$(HANDOFF_PNR))

$(LRH_VIEWS)/hist_top_slow.lib: $(LRH_STAMPS)/views.sha256
	$(call need_tool,PNR)
	@mkdir -p $(LRH_LOGS) $(LRH_VIEWS)
	@echo "layout: hist_top_lr views"
	for corner in slow typ fast; do \
		CORNER=$$corner TOP_BUILD=$(LR_DIR) PART_VIEWS=$(LRP_VIEW_DIR) TOP_SDC=$(LR_SDC) TOP_VIEWS=$(LRH_VIEWS) \
			TOP_LOGS=$(LRH_LOGS) $(PNR) flow/grade/views.tcl > $(LRH_LOGS)/views_$$corner.log 2>&1 \
			|| { tail -n 40 $(LRH_LOGS)/views_$$corner.log; exit 1; }; \
		! grep -E '$(UNMATCHED_CONSTRAINT)' $(LRH_LOGS)/views_$$corner.log \
			|| { echo "hist_top_lr views: a constraint matches nothing"; exit 1; }; \
	done

$(LRH_VIEWS_OUT): $(LRH_VIEWS)/hist_top_slow.lib

# ----------------------------------------------------------------------------
# Constraints of each mode
# ----------------------------------------------------------------------------

# As lp_mode_sdcs, under the 1024x16. $1 level, $2 cell, $3 database, $4
# constraints, $5 slow and fast parasitics with CORNER, $6 further Liberty
# with CORNER.
define lrh_mode_sdcs
LRH_SDC_IN_$1 := scripts/mode_sdc.tcl scripts/flat_lr.tcl flow/common/platform.tcl $4 /opt/signoff/sdc.tcl $3 \
	$(foreach corner,slow fast,$(subst CORNER,$(corner),$5 $6))

$(LRH_STAMPS)/$1_sdc.sha256: layout-inputs
	@$$(call lrh_inputs,$$(LRH_SDC_IN_$1)) && $$(call layout_stamp,$$@,$$(LRH_SDC_IN_$1),$(HANDOFF_PNR))

$(LRH_DIR)/$1/$2_func.sdc: $(LRH_STAMPS)/$1_sdc.sha256
	$$(call need_tool,PNR)
	@mkdir -p $(LRH_LOGS)
	@echo "handoff: $1 constraints"
	for mode in func shift; do \
		MODE=$$$$mode MODE_DB=$3 MODE_SDC=$4 MODE_SPEF=$5 MODE_LIBS="$6" MODE_OUT=$(LRH_DIR)/$1/$2_$$$$mode.sdc \
			$$(call lrh_timer,$$(PNR),scripts/mode_sdc.tcl) > $(LRH_LOGS)/$1_sdc_$$$$mode.log 2>&1 \
			|| { tail -n 40 $(LRH_LOGS)/$1_sdc_$$$$mode.log; exit 1; }; \
		! grep -E '$$(UNMATCHED_CONSTRAINT)' $(LRH_LOGS)/$1_sdc_$$$$mode.log \
			|| { echo "$1 $$$$mode: a constraint matches nothing"; exit 1; }; \
	done

$(LRH_DIR)/$1/$2_shift.sdc: $(LRH_DIR)/$1/$2_func.sdc
endef

$(eval $(call lrh_mode_sdcs,hist_part_lr,hist_part,$(LRP_DIR)/6_final.odb,$(LRP_SDC),$(LRP_DIR)/6_final_CORNER.spef,))
$(eval $(call lrh_mode_sdcs,hist_top_lr,hist_top,$(LR_DIR)/6_final.odb,$(LR_SDC),$(LR_DIR)/6_final_CORNER.spef,\
	$(LRP_VIEW_DIR)/hist_part_CORNER.lib))

# ----------------------------------------------------------------------------
# Workload activity
# ----------------------------------------------------------------------------

# The long-range bench at 8.695 ns (designs/hist_top_lr.json) on both routed
# netlists, with the 1024x16's model. Both levels' files come from the same
# run and share one window.
LRH_DESIGN      := designs/hist_top_lr.json
LRH_BENCH       := $(LR_SRC)/tb/hist_tb.sv
LRH_SAIF_TOP    := $(LRH_TOP)/hist_top_workload.saif
LRH_SAIF_PART   := $(LRH_PART)/hist_part_workload.saif
LRH_ACTIVITY_IN := scripts/workload_activity.py scripts/scan_shift.py $(LRH_DESIGN) $(LRH_BENCH) \
                   tests/cases/coates_vectors.mem $(LRP_DIR)/6_final.v $(LR_DIR)/6_final.v \
                   $(filter %.v,$(LR_CHECK_MODELS))

$(LRH_STAMPS)/activity.sha256: layout-inputs
	@$(call lrh_inputs,$(LRH_ACTIVITY_IN)) && \
		$(call layout_stamp,$@,$(LRH_ACTIVITY_IN),$(HANDOFF_SIM) $(LR_CHECK_MODELS) $(SIM_ACTIVITY))

$(LRH_SAIF_TOP): $(LRH_STAMPS)/activity.sha256
	$(call need_tool,SIM_GATES)
	$(call need_tool,SIM_ACTIVITY)
	@mkdir -p $(LRH_LOGS)
	@echo "handoff: hist_top_lr workload activity"
	python3 scripts/workload_activity.py --sim "$(SIM_GATES)" --activity-args "$(SIM_ACTIVITY)" \
		--models "$(strip $(LR_CHECK_MODELS))" --netlist $(LRP_DIR)/6_final.v --netlist $(LR_DIR)/6_final.v \
		--design $(LRH_DESIGN) --bench-file $(LRH_BENCH) \
		--from-figure workload_start_ns --to-figure workload_end_ns \
		--saif hist_tb.dut=$(LRH_SAIF_TOP) --saif hist_tb.dut.u_part0=$(LRH_SAIF_PART) \
		--work $(LRH_WORK) | tee $(LRH_LOGS)/activity.log

$(LRH_SAIF_PART): $(LRH_SAIF_TOP)

# ----------------------------------------------------------------------------
# Layouts, views and parasitics
# ----------------------------------------------------------------------------

# Each as VIEW:SOURCE. The top's GDS is the one merged with the partition's.
LRH_COPIES  := $(LRH_PART)/hist_part.gds:$(LRP_DIR)/6_final.gds \
               $(LRH_PART)/hist_part.def:$(LRP_DIR)/6_final.def \
               $(LRH_PART)/hist_part.v:$(LRP_DIR)/6_final.v \
               $(LRH_PART)/hist_part.lef:$(LRP_VIEW_DIR)/hist_part.lef \
               $(foreach corner,slow typ fast,$(LRH_PART)/hist_part_$(corner).lib:$(LRP_VIEW_DIR)/hist_part_$(corner).lib) \
               $(foreach corner,slow fast,$(LRH_PART)/hist_part_$(corner).spef:$(LRP_DIR)/6_final_$(corner).spef) \
               $(LRH_TOP)/hist_top.gds:$(LR_DIR)/6_final.gds \
               $(LRH_TOP)/hist_top.def:$(LR_DIR)/6_final.def \
               $(LRH_TOP)/hist_top.v:$(LR_DIR)/6_final.v \
               $(foreach corner,slow fast,$(LRH_TOP)/hist_top_$(corner).spef:$(LR_DIR)/6_final_$(corner).spef)
LRH_COPY_IN := $(foreach pair,$(LRH_COPIES),$(lastword $(subst :, ,$(pair))))

$(LRH_STAMPS)/copies.sha256: layout-inputs
	@$(call lrh_inputs,$(LRH_COPY_IN)) && $(call layout_stamp,$@,$(LRH_COPY_IN),cp)

$(foreach pair,$(LRH_COPIES),$(eval $(call lp_copy,$(firstword $(subst :, ,$(pair))),\
	$(LRH_STAMPS)/copies.sha256,$(lastword $(subst :, ,$(pair))))))

$(foreach view,hist_top.lef hist_top_slow.lib hist_top_typ.lib hist_top_fast.lib,\
	$(eval $(call lp_copy,$(LRH_TOP)/$(view),$(LRH_VIEWS)/$(view),$(LRH_VIEWS)/$(view))))

# ----------------------------------------------------------------------------
# Drop results
# ----------------------------------------------------------------------------

# The per-rail reports of each level's power and drop run, with the run's
# report, which records the DEF that it read. A level without its run stops
# the hand-off, since its drop would be missing.
LRH_RAILS    := VDD VSS
LRH_IR_FILES := $(foreach rail,$(LRH_RAILS),ir/$(rail).voltage.csv ir/$(rail).current.csv ir/$(rail).log) report.json

# $1 hand-off folder, $2 run folder, $3 target that makes the run
define lrh_ir_copies
$(LRH_STAMPS)/ir_$(notdir $1).sha256: layout-inputs
	@for file in $(addprefix $2/,$(LRH_IR_FILES)); do \
		[ -s $$$$file ] || { echo "handoff-lr: no drop run of $(notdir $1) in $2 ($$$$file is missing), made by make $3"; \
			exit 1; }; done
	@$$(call layout_stamp,$$@,$(addprefix $2/,$(LRH_IR_FILES)),cp)

$(foreach file,$(LRH_IR_FILES),$(call lp_copy,$1/ir/$(notdir $(file)),$(LRH_STAMPS)/ir_$(notdir $1).sha256,$2/$(file))
)
endef

$(eval $(call lrh_ir_copies,$(LRH_PART),$(IR_PART_LR_RUN),ir-part-lr))
$(eval $(call lrh_ir_copies,$(LRH_TOP),$(IR_TOP_LR_RUN),ir-top-lr))

LRH_IR_VIEWS := $(foreach level,$(LRH_PART) $(LRH_TOP),$(addprefix $(level)/ir/,$(notdir $(LRH_IR_FILES))))
LRH_HANDOFF  := $(addprefix $(LRH_PART)/hist_part,$(HANDOFF_KINDS)) $(addprefix $(LRH_TOP)/hist_top,$(HANDOFF_KINDS)) \
                $(LRH_IR_VIEWS)

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

# The 1024x16's abstract stands inside the partition
LRH_KIT_LEFS := $(subst 512x16,1024x16,$(HANDOFF_KIT_LEFS))

# As lp_readback_sdc, under the 1024x16. $1 level, $2 cell, $3 database,
# $4 constraints, $5 parasitics with CORNER, $6 further Liberty with CORNER.
define lrh_readback_sdc
for mode in func shift; do \
	SDC_DB=$3 SDC_SPEF=$5 SDC_LIBS="$6" SDC_FILE=$4 SDC_MODE=$$mode \
		$(call lrh_timer,$(PNR),scripts/readback_sdc.tcl) > $(LRH_CHECK)/$2_sdc_$${mode}_source.log 2>&1 || status=1; \
	SDC_DB=$3 SDC_SPEF=$5 SDC_LIBS="$6" SDC_FILE=$(LRH_DIR)/$1/$2_$$mode.sdc \
		$(call lrh_timer,$(PNR),scripts/readback_sdc.tcl) > $(LRH_CHECK)/$2_sdc_$$mode.log 2>&1 || status=1; \
done; \
python3 scripts/handoff_check.py sdc --unmatched '$(UNMATCHED_CONSTRAINT)' \
	$(foreach mode,func shift,--source-log $(LRH_CHECK)/$2_sdc_$(mode)_source.log \
	--resolved-log $(LRH_CHECK)/$2_sdc_$(mode).log --resolved-sdc $(LRH_DIR)/$1/$2_$(mode).sdc \
	--clocks $(LRH_CLOCKS_$(mode))) || status=1;
endef

# $1 label, $2 timer, $3 design, $4 constraints, $5 netlists, $6 parasitics,
# $7 SAIF, $8 SAIF scope, $9 further settings
define lrh_power
POWER_DESIGN=$3 POWER_NETLISTS="$5" POWER_SPEF=$6 POWER_SDC=$4 POWER_SAIF=$7 POWER_SCOPE=$8 \
	POWER_REPORT=$(LRH_CHECK)/$1_power.json $9 $(call lrh_timer,$2,scripts/activity_power.tcl) \
	> $(LRH_CHECK)/$1_power.log 2>&1 || { tail -n 20 $(LRH_CHECK)/$1_power.log; status=1; };
endef

# Each timer reads the partition alone, the top with the partitions'
# netlists, and the top with their views. $1 label suffix, $2 timer.
define lrh_powers
$(call lrh_power,hist_part_$1,$2,hist_part,$(LRP_SDC),$(LRH_PART)/hist_part.v,$(LRP_DIR)/6_final_typ.spef,$(LRH_SAIF_PART),hist_tb/dut/u_part0,) \
$(call lrh_power,hist_top_flat_$1,$2,hist_top,$(LR_SDC),$(LRH_PART)/hist_part.v $(LRH_TOP)/hist_top.v,$(LR_DIR)/6_final_typ.spef,$(LRH_SAIF_TOP),hist_tb/dut,POWER_BLOCK_SPEF=$(LRP_DIR)/6_final_typ.spef) \
$(call lrh_power,hist_top_own_$1,$2,hist_top,$(LR_SDC),$(LRH_TOP)/hist_top.v,$(LR_DIR)/6_final_typ.spef,$(LRH_SAIF_TOP),hist_tb/dut,POWER_LIBS=$(LRH_PART)/hist_part_CORNER.lib POWER_LEFS=$(LRH_PART)/hist_part.lef)
endef

# Each drop run must have read the DEF that is handed off, so a run of an
# older layout fails. $1 level, $2 cell, $3 the level's DEF as the run
# records it.
define lrh_readback_ir
python3 scripts/ir_handoff_lr.py --level $1 --ir-dir $(LRH_DIR)/$1/ir --report $(LRH_DIR)/$1/ir/report.json \
	--def $(LRH_DIR)/$1/$2.def --def-key $3 $(addprefix --rail ,$(LRH_RAILS)) || status=1;
endef

# lp_readback_views reads the folders of LH_DIR and LH_CHECK as it runs, so
# they are set for this target alone. The top's supply taps are those that
# its grid stage wrote beside its layout. Every read-back runs to the end
# before the verdict.
handoff-check-lr: LH_DIR := $(LRH_DIR)
handoff-check-lr: LH_CHECK := $(LRH_CHECK)
handoff-check-lr: HANDOFF_KIT_LEFS := $(LRH_KIT_LEFS)
handoff-check-lr: handoff-lr
	$(call need_tool,PNR)
	@mkdir -p $(LRH_CHECK)
	status=0; \
	$(call lp_readback_views,hist_part_lr,hist_part,$(HANDOFF_ARCS_PART),) \
	$(call lp_readback_views,hist_top_lr,hist_top,$(ECO1_ARCS),--taps $(LR_DIR)/taps.txt \
		--inner-lef $(LRH_PART)/hist_part.lef) \
	$(call lrh_readback_sdc,hist_part_lr,hist_part,$(LRP_DIR)/6_final.odb,$(LRP_SDC),$(LRH_PART)/hist_part_CORNER.spef,) \
	$(call lrh_readback_sdc,hist_top_lr,hist_top,$(LR_DIR)/6_final.odb,$(LR_SDC),$(LRH_TOP)/hist_top_CORNER.spef,\
		$(LRH_PART)/hist_part_CORNER.lib) \
	python3 scripts/handoff_check.py activity --saif $(LRH_SAIF_TOP) --saif $(LRH_SAIF_PART) \
		--clock core_clk=$(LRH_CORE_PERIOD) --clock ring_clk=$(LRH_RING_PERIOD) \
		$(foreach run,whole from_start from_end,--command $(LRH_WORK)/$(run).cmd) || status=1; \
	$(call lrh_powers,layout,$(PNR)) \
	$(call lrh_powers,open,$(OPEN_TIMER)) \
	python3 scripts/handoff_check.py power $(foreach label,$(POWER_LABELS),--label $(label) \
		--power-log $(LRH_CHECK)/$(label)_power.log --power-json $(LRH_CHECK)/$(label)_power.json) \
		|| status=1; \
	$(call lrh_readback_ir,hist_part_lr,hist_part,$(LRP_DIR)/6_final.def) \
	$(call lrh_readback_ir,hist_top_lr,hist_top,$(LR_DIR)/6_final.def) \
	exit $$status

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: views-top-lr handoff-activity-lr handoff-lr handoff-check-lr clean-handoff-lr
views-top-lr: $(LRH_VIEWS)/hist_top_slow.lib $(LRH_VIEWS_OUT)
handoff-activity-lr: $(LRH_SAIF_TOP) $(LRH_SAIF_PART)

# Fails on a view that is missing or empty, and lists the rest with their
# sums
handoff-lr: $(LRH_HANDOFF)
	@status=0; for view in $^; do [ -s $$view ] || { echo "handoff: missing or empty view $$view"; status=1; }; done; \
		exit $$status
	cd $(LRH_DIR) && sha256sum $(patsubst $(LRH_DIR)/%,%,$^) > views_lr.sha256
	@du -h $^

clean-handoff-lr:
	rm -rf $(LRH_DIR)

# ----------------------------------------------------------------------------
# Generated records
# ----------------------------------------------------------------------------

# The pin table of the integration notes' section on release 2.0, from the
# top's hand-off LEF
.PHONY: records-lr
records-lr: $(LRH_VIEWS)/hist_top.lef
	python3 scripts/pin_table.py $(LRH_VIEWS)/hist_top.lef --out doc/pin_table_lr.rst
