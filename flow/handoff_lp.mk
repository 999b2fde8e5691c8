# ============================================================================
# handoff_lp.mk: release 1.3 hand-off views and their read-back
# ============================================================================

# Release 1.3 hands off the low-power top and partition from their own
# databases, with the grade's constraints and their own workload activity. A
# trial layout in another folder hands off beside itself, so that it never
# takes the release's folder.
ifeq ($(LP_DIR),build/hist_top_lp)
LH_DIR ?= $(HANDOFF_DIR)
else
LH_DIR ?= $(LP_DIR)/handoff
endif

LH_PART   := $(LH_DIR)/hist_part_lp
LH_TOP    := $(LH_DIR)/hist_top_lp
LH_CHECK  := $(LH_DIR)/check_lp
LH_STAMPS := $(LH_DIR)/stamps
LH_LOGS   := $(LH_DIR)/logs
LP_VIEWS          := $(LP_DIR)/views

# Clock periods that every clock-dependent view of release 1.3 must carry.
# Scan shift runs core_clk at 50 ns in every release.
LH_CORE_PERIOD  := 8.0
LH_RING_PERIOD  := 50.0
LH_CLOCKS_func  := core_clk:$(LH_CORE_PERIOD),ring_clk:$(LH_RING_PERIOD)
LH_CLOCKS_shift := core_clk:50.0,ring_clk:$(LH_RING_PERIOD)

# The hand-off reads both low-power layouts as they stand and never remakes
# them, so make final-part-lp and final-top-lp come first. Their stages'
# stamps name the thread count, and a prerequisite on them would lay both
# levels out again at any other count.
# Each such input is hashed into the stamp of the step that reads it instead,
# and a missing one stops the step.
lp_handoff_inputs = for file in $1; do \
	[ -s $$file ] || { echo "handoff: missing input $$file, made by make lp-src, final-part-lp or final-top-lp"; exit 1; }; done

# ----------------------------------------------------------------------------
# Views of the top
# ----------------------------------------------------------------------------

# One session a corner, each with the top's own parasitics of the corner,
# and the abstract with the slow one
LP_VIEWS_IN  := flow/grade/views.tcl flow/common/platform.tcl flow/top/settings.tcl $(LP_SDC) \
               $(LP_DIR)/6_final.odb $(LP_SPEFS) $(foreach corner,slow typ fast,$(LPP_VIEWS)/hist_part_$(corner).lib)
LP_VIEWS_OUT := $(LP_VIEWS)/hist_top.lef $(LP_VIEWS)/hist_top_typ.lib $(LP_VIEWS)/hist_top_fast.lib

$(LP_STAMPS)/views.sha256: layout-inputs
	@$(call lp_handoff_inputs,$(LP_VIEWS_IN)) && $(call layout_stamp,$@,$(LP_VIEWS_IN),$(HANDOFF_PNR))

$(LP_VIEWS)/hist_top_slow.lib: $(LP_STAMPS)/views.sha256
	$(call need_tool,PNR)
	@mkdir -p $(LP_LOGS) $(LP_VIEWS)
	@echo "layout: hist_top_lp views"
	for corner in slow typ fast; do \
		CORNER=$$corner TOP_BUILD=$(LP_DIR) PART_VIEWS=$(LPP_VIEWS) TOP_SDC=$(LP_SDC) TOP_VIEWS=$(LP_VIEWS) \
			TOP_LOGS=$(LP_LOGS) $(PNR) flow/grade/views.tcl > $(LP_LOGS)/views_$$corner.log 2>&1 \
			|| { tail -n 40 $(LP_LOGS)/views_$$corner.log; exit 1; }; \
		! grep -E '$(UNMATCHED_CONSTRAINT)' $(LP_LOGS)/views_$$corner.log \
			|| { echo "hist_top_lp views: a constraint matches nothing"; exit 1; }; \
	done

$(LP_VIEWS_OUT): $(LP_VIEWS)/hist_top_slow.lib

# ----------------------------------------------------------------------------
# Constraints of each mode
# ----------------------------------------------------------------------------

# $1 level, $2 cell, $3 database, $4 constraints, $5 slow and fast
# parasitics with CORNER, $6 further Liberty with CORNER
define lp_mode_sdcs
LH_SDC_IN_$1 := scripts/mode_sdc.tcl flow/common/platform.tcl $4 /opt/signoff/sdc.tcl $3 \
	$(foreach corner,slow fast,$(subst CORNER,$(corner),$5 $6))

$(LH_STAMPS)/$1_sdc.sha256: layout-inputs
	@$$(call lp_handoff_inputs,$$(LH_SDC_IN_$1)) && \
		$$(call layout_stamp,$$@,$$(LH_SDC_IN_$1),$(HANDOFF_PNR))

$(LH_DIR)/$1/$2_func.sdc: $(LH_STAMPS)/$1_sdc.sha256
	$$(call need_tool,PNR)
	@mkdir -p $(LH_LOGS)
	@echo "handoff: $1 constraints"
	for mode in func shift; do \
		MODE=$$$$mode MODE_DB=$3 MODE_SDC=$4 MODE_SPEF=$5 MODE_LIBS="$6" \
			MODE_OUT=$(LH_DIR)/$1/$2_$$$$mode.sdc $$(PNR) scripts/mode_sdc.tcl \
			> $(LH_LOGS)/$1_sdc_$$$$mode.log 2>&1 \
			|| { tail -n 40 $(LH_LOGS)/$1_sdc_$$$$mode.log; exit 1; }; \
		! grep -E '$$(UNMATCHED_CONSTRAINT)' $(LH_LOGS)/$1_sdc_$$$$mode.log \
			|| { echo "$1 $$$$mode: a constraint matches nothing"; exit 1; }; \
	done

$(LH_DIR)/$1/$2_shift.sdc: $(LH_DIR)/$1/$2_func.sdc
endef

LP_PART_SPEF_CORNERS := $(LPP_DIR)/6_final_CORNER.spef
LP_TOP_SPEF_CORNERS  := $(LP_DIR)/6_final_CORNER.spef
LP_PART_LIB_CORNERS  := $(LPP_VIEWS)/hist_part_CORNER.lib

$(eval $(call lp_mode_sdcs,hist_part_lp,hist_part,$(LPP_DIR)/6_final.odb,$(LPP_SDC),$(LP_PART_SPEF_CORNERS),))
$(eval $(call lp_mode_sdcs,hist_top_lp,hist_top,$(LP_DIR)/6_final.odb,$(LP_SDC),$(LP_TOP_SPEF_CORNERS),$(LP_PART_LIB_CORNERS)))

# ----------------------------------------------------------------------------
# Workload activity
# ----------------------------------------------------------------------------

# The patched bench at 8.0 ns (designs/hist_top_lp.json) on both low-power
# netlists. Both levels' files come
# from the same run and share one window.
LH_DESIGN      := designs/hist_top_lp.json
LH_BENCH       := $(LP_SRC)/tb/hist_tb.sv
LH_WORK        := $(LH_DIR)/activity_lp
LH_SAIF_TOP    := $(LH_TOP)/hist_top_workload.saif
LH_SAIF_PART   := $(LH_PART)/hist_part_workload.saif
LH_ACTIVITY_IN := scripts/workload_activity.py scripts/scan_shift.py $(LH_DESIGN) \
                         $(LH_BENCH) tests/cases/coates_vectors.mem $(LPP_DIR)/6_final.v \
                         $(LP_DIR)/6_final.v $(filter %.v,$(CHECK_MODELS))

$(LH_STAMPS)/activity_lp.sha256: layout-inputs
	@$(call lp_handoff_inputs,$(LH_ACTIVITY_IN)) && \
		$(call layout_stamp,$@,$(LH_ACTIVITY_IN),$(HANDOFF_SIM) $(CHECK_MODELS) $(SIM_ACTIVITY))

$(LH_SAIF_TOP): $(LH_STAMPS)/activity_lp.sha256
	$(call need_tool,SIM_GATES)
	$(call need_tool,SIM_ACTIVITY)
	@mkdir -p $(LH_LOGS)
	@echo "handoff: hist_top_lp workload activity"
	python3 scripts/workload_activity.py --sim "$(SIM_GATES)" --activity-args "$(SIM_ACTIVITY)" \
		--models "$(strip $(CHECK_MODELS))" --netlist $(LPP_DIR)/6_final.v --netlist $(LP_DIR)/6_final.v \
		--design $(LH_DESIGN) --bench-file $(LH_BENCH) \
		--from-figure workload_start_ns --to-figure workload_end_ns \
		--saif hist_tb.dut=$(LH_SAIF_TOP) --saif hist_tb.dut.u_part0=$(LH_SAIF_PART) \
		--work $(LH_WORK) | tee $(LH_LOGS)/activity_lp.log

$(LH_SAIF_PART): $(LH_SAIF_TOP)

# ----------------------------------------------------------------------------
# Hand-off folders
# ----------------------------------------------------------------------------

# Views that do not depend on the clock, each as VIEW:SOURCE: the
# partition's and the top's layouts, views and parasitics
LH_COPIES := $(LH_PART)/hist_part.gds:$(LPP_DIR)/6_final.gds \
                    $(LH_PART)/hist_part.def:$(LPP_DIR)/6_final.def \
                    $(LH_PART)/hist_part.v:$(LPP_DIR)/6_final.v \
                    $(LH_PART)/hist_part.lef:$(LPP_VIEWS)/hist_part.lef \
                    $(foreach corner,slow typ fast,\
                        $(LH_PART)/hist_part_$(corner).lib:$(LPP_VIEWS)/hist_part_$(corner).lib) \
                    $(foreach corner,slow fast,\
                        $(LH_PART)/hist_part_$(corner).spef:$(LPP_DIR)/6_final_$(corner).spef) \
                    $(LH_TOP)/hist_top.gds:$(LP_DIR)/6_final.gds \
                    $(LH_TOP)/hist_top.def:$(LP_DIR)/6_final.def \
                    $(LH_TOP)/hist_top.v:$(LP_DIR)/6_final.v \
                    $(foreach corner,slow fast,$(LH_TOP)/hist_top_$(corner).spef:$(LP_DIR)/6_final_$(corner).spef)
LH_COPY_IN := $(foreach pair,$(LH_COPIES),$(lastword $(subst :, ,$(pair))))

$(LH_STAMPS)/copies_lp.sha256: layout-inputs
	@$(call lp_handoff_inputs,$(LH_COPY_IN)) && $(call layout_stamp,$@,$(LH_COPY_IN),cp)

# $1 view, $2 prerequisite, $3 source
define lp_copy
$1: $2
	@mkdir -p $$(dir $$@)
	cp $3 $$@
endef

$(foreach pair,$(LH_COPIES),$(eval $(call lp_copy,$(firstword $(subst :, ,$(pair))),\
	$(LH_STAMPS)/copies_lp.sha256,$(lastword $(subst :, ,$(pair))))))

# The top's own views
LP_VIEWS_COPIES := $(LP_VIEWS)/hist_top.lef $(foreach corner,slow typ fast,$(LP_VIEWS)/hist_top_$(corner).lib)
$(foreach view,$(LP_VIEWS_COPIES),$(eval $(call lp_copy,$(LH_TOP)/$(notdir $(view)),$(view),$(view))))

LH_VIEWS := $(addprefix $(LH_PART)/hist_part,$(HANDOFF_KINDS)) \
                   $(addprefix $(LH_TOP)/hist_top,$(HANDOFF_KINDS))

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

# $1 level, $2 cell, $3 arcs, $4 further words of the check
define lp_readback_views
READBACK_CELL=$2 READBACK_LEF=$(LH_DIR)/$1/$2.lef READBACK_LIBS=$(LH_DIR)/$1/$2_CORNER.lib \
	READBACK_PROBE=$(LH_CHECK)/$2_probe.v READBACK_ARCS='$3' READBACK_DRIVER='$(HANDOFF_DRIVER)' \
	READBACK_LOAD=$(HANDOFF_LOAD) $(PNR) scripts/readback_views.tcl \
	> $(LH_CHECK)/$2_views.log 2>&1 || { tail -n 20 $(LH_CHECK)/$2_views.log; status=1; }; \
python3 scripts/handoff_check.py views --cell $2 --def $(LH_DIR)/$1/$2.def --lef $(LH_DIR)/$1/$2.lef \
	--timer-log $(LH_CHECK)/$2_views.log --layer-map $(HANDOFF_MAP) \
	$(addprefix --inner-lef ,$(HANDOFF_KIT_LEFS)) --no-arcs $(HANDOFF_NO_ARCS) \
	--arcs $(foreach word,$3,'$(word)') $4 || status=1; \
python3 scripts/handoff_check.py gds --cell $2 --def $(LH_DIR)/$1/$2.def --gds $(LH_DIR)/$1/$2.gds \
	--layer-map $(HANDOFF_MAP) || status=1;
endef

# Each mode's slack under the project's constraints and under the handed-off
# file, and the clock periods of both. $1 level, $2 cell, $3 database, $4
# constraints, $5 parasitics with CORNER, $6 further Liberty with CORNER.
define lp_readback_sdc
for mode in func shift; do \
	SDC_DB=$3 SDC_SPEF=$5 SDC_LIBS="$6" SDC_FILE=$4 SDC_MODE=$$mode \
		$(PNR) scripts/readback_sdc.tcl > $(LH_CHECK)/$2_sdc_$${mode}_source.log 2>&1 || status=1; \
	SDC_DB=$3 SDC_SPEF=$5 SDC_LIBS="$6" SDC_FILE=$(LH_DIR)/$1/$2_$$mode.sdc \
		$(PNR) scripts/readback_sdc.tcl > $(LH_CHECK)/$2_sdc_$$mode.log 2>&1 || status=1; \
done; \
python3 scripts/handoff_check.py sdc --unmatched '$(UNMATCHED_CONSTRAINT)' \
	$(foreach mode,func shift,--source-log $(LH_CHECK)/$2_sdc_$(mode)_source.log \
	--resolved-log $(LH_CHECK)/$2_sdc_$(mode).log --resolved-sdc $(LH_DIR)/$1/$2_$(mode).sdc \
	--clocks $(LH_CLOCKS_$(mode))) || status=1;
endef

# $1 label, $2 timer, $3 design, $4 constraints, $5 netlists, $6 parasitics,
# $7 SAIF, $8 SAIF scope, $9 further settings
define lp_power
POWER_DESIGN=$3 POWER_NETLISTS="$5" POWER_SPEF=$6 POWER_SDC=$4 POWER_SAIF=$7 POWER_SCOPE=$8 \
	POWER_REPORT=$(LH_CHECK)/$1_power.json $9 $2 scripts/activity_power.tcl \
	> $(LH_CHECK)/$1_power.log 2>&1 || { tail -n 20 $(LH_CHECK)/$1_power.log; status=1; };
endef

# $1 label suffix, $2 timer
define lp_powers
$(call lp_power,hist_part_$1,$2,hist_part,$(LPP_SDC),$(LH_PART)/hist_part.v,$(LPP_DIR)/6_final_typ.spef,$(LH_SAIF_PART),hist_tb/dut/u_part0,) \
$(call lp_power,hist_top_flat_$1,$2,hist_top,$(LP_SDC),$(LH_PART)/hist_part.v $(LH_TOP)/hist_top.v,$(LP_DIR)/6_final_typ.spef,$(LH_SAIF_TOP),hist_tb/dut,POWER_BLOCK_SPEF=$(LPP_DIR)/6_final_typ.spef) \
$(call lp_power,hist_top_own_$1,$2,hist_top,$(LP_SDC),$(LH_TOP)/hist_top.v,$(LP_DIR)/6_final_typ.spef,$(LH_SAIF_TOP),hist_tb/dut,POWER_LIBS=$(LH_PART)/hist_part_CORNER.lib POWER_LEFS=$(LH_PART)/hist_part.lef)
endef

LH_PART_SPEFS := $(LH_PART)/hist_part_CORNER.spef
LH_PART_LIBS  := $(LH_PART)/hist_part_CORNER.lib
LH_TOP_SPEFS  := $(LH_TOP)/hist_top_CORNER.spef

# The top's supply taps are those that the grade's grid stage wrote beside
# its layout. The activity's clocks must toggle at release 1.3's periods, and
# every bench run must have been given core_clk's.
handoff-check-lp: handoff-lp
	$(call need_tool,PNR)
	@mkdir -p $(LH_CHECK)
	status=0; \
	$(call lp_readback_views,hist_part_lp,hist_part,$(HANDOFF_ARCS_PART),) \
	$(call lp_readback_views,hist_top_lp,hist_top,$(ECO1_ARCS),--taps $(LP_DIR)/taps.txt \
		--inner-lef $(LH_PART)/hist_part.lef) \
	$(call lp_readback_sdc,hist_part_lp,hist_part,$(LPP_DIR)/6_final.odb,$(LPP_SDC),$(LH_PART_SPEFS),) \
	$(call lp_readback_sdc,hist_top_lp,hist_top,$(LP_DIR)/6_final.odb,$(LP_SDC),$(LH_TOP_SPEFS),$(LH_PART_LIBS)) \
	python3 scripts/handoff_check.py activity --saif $(LH_SAIF_TOP) --saif $(LH_SAIF_PART) \
		--clock core_clk=$(LH_CORE_PERIOD) --clock ring_clk=$(LH_RING_PERIOD) \
		$(foreach run,whole from_start from_end,--command $(LH_WORK)/$(run).cmd) || status=1; \
	$(call lp_powers,layout,$(PNR)) \
	$(call lp_powers,open,$(OPEN_TIMER)) \
	python3 scripts/handoff_check.py power $(foreach label,$(POWER_LABELS),--label $(label) \
		--power-log $(LH_CHECK)/$(label)_power.log --power-json $(LH_CHECK)/$(label)_power.json) \
		|| status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: views-lp handoff-activity-lp handoff-lp handoff-check-lp clean-handoff-lp
views-lp: $(LP_VIEWS)/hist_top_slow.lib $(LP_VIEWS_OUT)
handoff-activity-lp: $(LH_SAIF_TOP) $(LH_SAIF_PART)

# Fails on a view that is missing or empty, and lists the rest with their
# sums
handoff-lp: $(LH_VIEWS)
	@status=0; for view in $(LH_VIEWS); do \
		[ -s $$view ] || { echo "handoff: missing or empty view $$view"; status=1; }; \
	done; exit $$status
	cd $(LH_DIR) && sha256sum $(patsubst $(LH_DIR)/%,%,$(LH_VIEWS)) > views_lp.sha256
	@du -h $(LH_VIEWS)

clean-handoff-lp:
	rm -rf $(LH_PART) $(LH_TOP) $(LH_CHECK) $(LH_WORK) $(LH_DIR)/views_lp.sha256 \
		$(LH_STAMPS)/hist_part_lp_sdc.sha256 $(LH_STAMPS)/hist_top_lp_sdc.sha256 \
		$(LH_STAMPS)/activity_lp.sha256 $(LH_STAMPS)/copies_lp.sha256 \
		$(LP_VIEWS) $(LP_STAMPS)/views.sha256 $(LP_LOGS)/views_*.log $(LP_LOGS)/views_*.sdc
