# ============================================================================
# handoff_125.mk: release 1.2 hand-off views and their read-back
# ============================================================================

# Release 1.2 hands off the grade's top and the released partition layout,
# both with the grade's constraints and workload activity. A trial layout in
# another folder hands off beside itself, so that it never takes the
# release's folder.
ifeq ($(G_DIR),build/hist_top_125)
G_HANDOFF_DIR ?= $(HANDOFF_DIR)
else
G_HANDOFF_DIR ?= $(G_DIR)/handoff
endif

G_HANDOFF_PART   := $(G_HANDOFF_DIR)/hist_part_125
G_HANDOFF_TOP    := $(G_HANDOFF_DIR)/hist_top_125
G_HANDOFF_CHECK  := $(G_HANDOFF_DIR)/check_125
G_HANDOFF_STAMPS := $(G_HANDOFF_DIR)/stamps
G_HANDOFF_LOGS   := $(G_HANDOFF_DIR)/logs
G_VIEWS          := $(G_DIR)/views

# Clock periods that every clock-dependent view of the grade must carry.
# Scan shift runs core_clk at 50 ns in every release.
G_HANDOFF_CORE_PERIOD  := 8.0
G_HANDOFF_RING_PERIOD  := 50.0
G_HANDOFF_CLOCKS_func  := core_clk:$(G_HANDOFF_CORE_PERIOD),ring_clk:$(G_HANDOFF_RING_PERIOD)
G_HANDOFF_CLOCKS_shift := core_clk:50.0,ring_clk:$(G_HANDOFF_RING_PERIOD)

# The hand-off reads the grade's layout and the released partition as they
# stand and never remakes them, so make final-125 comes first. Their stages'
# stamps name the thread count, and a prerequisite on them would lay the top
# out again and rewrite the released partition's views at any other count.
# Each such input is hashed into the stamp of the step that reads it instead,
# and a missing one stops the step.
grade_handoff_inputs = for file in $1; do \
	[ -s $$file ] || { echo "handoff: missing input $$file, made by make grade-src or final-125"; exit 1; }; done

# ----------------------------------------------------------------------------
# Views of the top
# ----------------------------------------------------------------------------

# One session a corner, each with the grade's own parasitics of the corner,
# and the abstract with the slow one
G_VIEWS_IN  := flow/grade/views.tcl flow/common/platform.tcl flow/top/settings.tcl $(G_SDC) \
               $(G_DIR)/6_final.odb $(G_SPEFS) $(foreach corner,slow typ fast,$(PART_VIEWS)/hist_part_$(corner).lib)
G_VIEWS_OUT := $(G_VIEWS)/hist_top.lef $(G_VIEWS)/hist_top_typ.lib $(G_VIEWS)/hist_top_fast.lib

$(G_STAMPS)/views.sha256: layout-inputs
	@$(call grade_handoff_inputs,$(G_VIEWS_IN)) && $(call layout_stamp,$@,$(G_VIEWS_IN),$(HANDOFF_PNR))

$(G_VIEWS)/hist_top_slow.lib: $(G_STAMPS)/views.sha256
	$(call need_tool,PNR)
	@mkdir -p $(G_LOGS) $(G_VIEWS)
	@echo "layout: hist_top_125 views"
	for corner in slow typ fast; do \
		CORNER=$$corner TOP_BUILD=$(G_DIR) PART_VIEWS=$(PART_VIEWS) TOP_SDC=$(G_SDC) TOP_VIEWS=$(G_VIEWS) \
			TOP_LOGS=$(G_LOGS) $(PNR) flow/grade/views.tcl > $(G_LOGS)/views_$$corner.log 2>&1 \
			|| { tail -n 40 $(G_LOGS)/views_$$corner.log; exit 1; }; \
		! grep -E '$(UNMATCHED_CONSTRAINT)' $(G_LOGS)/views_$$corner.log \
			|| { echo "hist_top_125 views: a constraint matches nothing"; exit 1; }; \
	done

$(G_VIEWS_OUT): $(G_VIEWS)/hist_top_slow.lib

# ----------------------------------------------------------------------------
# Constraints of each mode
# ----------------------------------------------------------------------------

# $1 level, $2 cell, $3 database, $4 constraints, $5 slow and fast
# parasitics with CORNER, $6 further Liberty with CORNER
define grade_mode_sdcs
G_HANDOFF_SDC_IN_$1 := scripts/mode_sdc.tcl flow/common/platform.tcl $4 /opt/signoff/sdc.tcl $3 \
	$(foreach corner,slow fast,$(subst CORNER,$(corner),$5 $6))

$(G_HANDOFF_STAMPS)/$1_sdc.sha256: layout-inputs
	@$$(call grade_handoff_inputs,$$(G_HANDOFF_SDC_IN_$1)) && \
		$$(call layout_stamp,$$@,$$(G_HANDOFF_SDC_IN_$1),$(HANDOFF_PNR))

$(G_HANDOFF_DIR)/$1/$2_func.sdc: $(G_HANDOFF_STAMPS)/$1_sdc.sha256
	$$(call need_tool,PNR)
	@mkdir -p $(G_HANDOFF_LOGS)
	@echo "handoff: $1 constraints"
	for mode in func shift; do \
		MODE=$$$$mode MODE_DB=$3 MODE_SDC=$4 MODE_SPEF=$5 MODE_LIBS="$6" \
			MODE_OUT=$(G_HANDOFF_DIR)/$1/$2_$$$$mode.sdc $$(PNR) scripts/mode_sdc.tcl \
			> $(G_HANDOFF_LOGS)/$1_sdc_$$$$mode.log 2>&1 \
			|| { tail -n 40 $(G_HANDOFF_LOGS)/$1_sdc_$$$$mode.log; exit 1; }; \
		! grep -E '$$(UNMATCHED_CONSTRAINT)' $(G_HANDOFF_LOGS)/$1_sdc_$$$$mode.log \
			|| { echo "$1 $$$$mode: a constraint matches nothing"; exit 1; }; \
	done

$(G_HANDOFF_DIR)/$1/$2_shift.sdc: $(G_HANDOFF_DIR)/$1/$2_func.sdc
endef

G_PART_SPEF_CORNERS := $(PART_DIR)/6_final_CORNER.spef
G_TOP_SPEF_CORNERS  := $(G_DIR)/6_final_CORNER.spef
G_PART_LIB_CORNERS  := $(PART_VIEWS)/hist_part_CORNER.lib

$(eval $(call grade_mode_sdcs,hist_part_125,hist_part,$(PART_DIR)/6_final.odb,$(G_PART_SDC),$(G_PART_SPEF_CORNERS),))
$(eval $(call grade_mode_sdcs,hist_top_125,hist_top,$(G_DIR)/6_final.odb,$(G_SDC),$(G_TOP_SPEF_CORNERS),$(G_PART_LIB_CORNERS)))

# ----------------------------------------------------------------------------
# Workload activity
# ----------------------------------------------------------------------------

# The grade's patched bench at its own period (designs/hist_top_125.json) on
# the grade's netlist and the released partition's. Both levels' files come
# from the same run and share one window.
G_HANDOFF_DESIGN      := designs/hist_top_125.json
G_HANDOFF_BENCH       := $(G_SRC)/tb/hist_tb.sv
G_HANDOFF_WORK        := $(G_HANDOFF_DIR)/activity_125
G_HANDOFF_SAIF_TOP    := $(G_HANDOFF_TOP)/hist_top_workload.saif
G_HANDOFF_SAIF_PART   := $(G_HANDOFF_PART)/hist_part_workload.saif
G_HANDOFF_ACTIVITY_IN := scripts/workload_activity.py scripts/scan_shift.py $(G_HANDOFF_DESIGN) \
                         $(G_HANDOFF_BENCH) tests/cases/coates_vectors.mem $(PART_DIR)/6_final.v \
                         $(G_DIR)/6_final.v $(filter %.v,$(CHECK_MODELS))

$(G_HANDOFF_STAMPS)/activity_125.sha256: layout-inputs
	@$(call grade_handoff_inputs,$(G_HANDOFF_ACTIVITY_IN)) && \
		$(call layout_stamp,$@,$(G_HANDOFF_ACTIVITY_IN),$(HANDOFF_SIM) $(CHECK_MODELS) $(SIM_ACTIVITY))

$(G_HANDOFF_SAIF_TOP): $(G_HANDOFF_STAMPS)/activity_125.sha256
	$(call need_tool,SIM_GATES)
	$(call need_tool,SIM_ACTIVITY)
	@mkdir -p $(G_HANDOFF_LOGS)
	@echo "handoff: hist_top_125 workload activity"
	python3 scripts/workload_activity.py --sim "$(SIM_GATES)" --activity-args "$(SIM_ACTIVITY)" \
		--models "$(strip $(CHECK_MODELS))" --netlist $(PART_DIR)/6_final.v --netlist $(G_DIR)/6_final.v \
		--design $(G_HANDOFF_DESIGN) --bench-file $(G_HANDOFF_BENCH) \
		--from-figure workload_start_ns --to-figure workload_end_ns \
		--saif hist_tb.dut=$(G_HANDOFF_SAIF_TOP) --saif hist_tb.dut.u_part0=$(G_HANDOFF_SAIF_PART) \
		--work $(G_HANDOFF_WORK) | tee $(G_HANDOFF_LOGS)/activity_125.log

$(G_HANDOFF_SAIF_PART): $(G_HANDOFF_SAIF_TOP)

# ----------------------------------------------------------------------------
# Hand-off folders
# ----------------------------------------------------------------------------

# Views that do not depend on the clock, each as VIEW:SOURCE: the released
# partition's as they are, and the grade top's layout and parasitics
G_HANDOFF_COPIES := $(G_HANDOFF_PART)/hist_part.gds:$(PART_DIR)/6_final.gds \
                    $(G_HANDOFF_PART)/hist_part.def:$(PART_DIR)/6_final.def \
                    $(G_HANDOFF_PART)/hist_part.v:$(PART_DIR)/6_final.v \
                    $(G_HANDOFF_PART)/hist_part.lef:$(PART_VIEWS)/hist_part.lef \
                    $(foreach corner,slow typ fast,\
                        $(G_HANDOFF_PART)/hist_part_$(corner).lib:$(PART_VIEWS)/hist_part_$(corner).lib) \
                    $(foreach corner,slow fast,\
                        $(G_HANDOFF_PART)/hist_part_$(corner).spef:$(PART_DIR)/6_final_$(corner).spef) \
                    $(G_HANDOFF_TOP)/hist_top.gds:$(G_DIR)/6_final.gds \
                    $(G_HANDOFF_TOP)/hist_top.def:$(G_DIR)/6_final.def \
                    $(G_HANDOFF_TOP)/hist_top.v:$(G_DIR)/6_final.v \
                    $(foreach corner,slow fast,$(G_HANDOFF_TOP)/hist_top_$(corner).spef:$(G_DIR)/6_final_$(corner).spef)
G_HANDOFF_COPY_IN := $(foreach pair,$(G_HANDOFF_COPIES),$(lastword $(subst :, ,$(pair))))

$(G_HANDOFF_STAMPS)/copies_125.sha256: layout-inputs
	@$(call grade_handoff_inputs,$(G_HANDOFF_COPY_IN)) && $(call layout_stamp,$@,$(G_HANDOFF_COPY_IN),cp)

# $1 view, $2 prerequisite, $3 source
define grade_copy
$1: $2
	@mkdir -p $$(dir $$@)
	cp $3 $$@
endef

$(foreach pair,$(G_HANDOFF_COPIES),$(eval $(call grade_copy,$(firstword $(subst :, ,$(pair))),\
	$(G_HANDOFF_STAMPS)/copies_125.sha256,$(lastword $(subst :, ,$(pair))))))

# The grade top's own views
G_VIEWS_COPIES := $(G_VIEWS)/hist_top.lef $(foreach corner,slow typ fast,$(G_VIEWS)/hist_top_$(corner).lib)
$(foreach view,$(G_VIEWS_COPIES),$(eval $(call grade_copy,$(G_HANDOFF_TOP)/$(notdir $(view)),$(view),$(view))))

G_HANDOFF_VIEWS := $(addprefix $(G_HANDOFF_PART)/hist_part,$(HANDOFF_KINDS)) \
                   $(addprefix $(G_HANDOFF_TOP)/hist_top,$(HANDOFF_KINDS))

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

# $1 level, $2 cell, $3 arcs, $4 further words of the check
define grade_readback_views
READBACK_CELL=$2 READBACK_LEF=$(G_HANDOFF_DIR)/$1/$2.lef READBACK_LIBS=$(G_HANDOFF_DIR)/$1/$2_CORNER.lib \
	READBACK_PROBE=$(G_HANDOFF_CHECK)/$2_probe.v READBACK_ARCS='$3' READBACK_DRIVER='$(HANDOFF_DRIVER)' \
	READBACK_LOAD=$(HANDOFF_LOAD) $(PNR) scripts/readback_views.tcl \
	> $(G_HANDOFF_CHECK)/$2_views.log 2>&1 || { tail -n 20 $(G_HANDOFF_CHECK)/$2_views.log; status=1; }; \
python3 scripts/handoff_check.py views --cell $2 --def $(G_HANDOFF_DIR)/$1/$2.def --lef $(G_HANDOFF_DIR)/$1/$2.lef \
	--timer-log $(G_HANDOFF_CHECK)/$2_views.log --layer-map $(HANDOFF_MAP) \
	$(addprefix --inner-lef ,$(HANDOFF_KIT_LEFS)) --no-arcs $(HANDOFF_NO_ARCS) \
	--arcs $(foreach word,$3,'$(word)') $4 || status=1; \
python3 scripts/handoff_check.py gds --cell $2 --def $(G_HANDOFF_DIR)/$1/$2.def --gds $(G_HANDOFF_DIR)/$1/$2.gds \
	--layer-map $(HANDOFF_MAP) || status=1;
endef

# Each mode's slack under the project's constraints and under the handed-off
# file, and the clock periods of both. $1 level, $2 cell, $3 database, $4
# constraints, $5 parasitics with CORNER, $6 further Liberty with CORNER.
define grade_readback_sdc
for mode in func shift; do \
	SDC_DB=$3 SDC_SPEF=$5 SDC_LIBS="$6" SDC_FILE=$4 SDC_MODE=$$mode \
		$(PNR) scripts/readback_sdc.tcl > $(G_HANDOFF_CHECK)/$2_sdc_$${mode}_source.log 2>&1 || status=1; \
	SDC_DB=$3 SDC_SPEF=$5 SDC_LIBS="$6" SDC_FILE=$(G_HANDOFF_DIR)/$1/$2_$$mode.sdc \
		$(PNR) scripts/readback_sdc.tcl > $(G_HANDOFF_CHECK)/$2_sdc_$$mode.log 2>&1 || status=1; \
done; \
python3 scripts/handoff_check.py sdc --unmatched '$(UNMATCHED_CONSTRAINT)' \
	$(foreach mode,func shift,--source-log $(G_HANDOFF_CHECK)/$2_sdc_$(mode)_source.log \
	--resolved-log $(G_HANDOFF_CHECK)/$2_sdc_$(mode).log --resolved-sdc $(G_HANDOFF_DIR)/$1/$2_$(mode).sdc \
	--clocks $(G_HANDOFF_CLOCKS_$(mode))) || status=1;
endef

# $1 label, $2 timer, $3 design, $4 constraints, $5 netlists, $6 parasitics,
# $7 SAIF, $8 SAIF scope, $9 further settings
define grade_power
POWER_DESIGN=$3 POWER_NETLISTS="$5" POWER_SPEF=$6 POWER_SDC=$4 POWER_SAIF=$7 POWER_SCOPE=$8 \
	POWER_REPORT=$(G_HANDOFF_CHECK)/$1_power.json $9 $2 scripts/activity_power.tcl \
	> $(G_HANDOFF_CHECK)/$1_power.log 2>&1 || { tail -n 20 $(G_HANDOFF_CHECK)/$1_power.log; status=1; };
endef

# $1 label suffix, $2 timer
define grade_powers
$(call grade_power,hist_part_$1,$2,hist_part,$(G_PART_SDC),$(G_HANDOFF_PART)/hist_part.v,$(PART_DIR)/6_final_typ.spef,$(G_HANDOFF_SAIF_PART),hist_tb/dut/u_part0,) \
$(call grade_power,hist_top_flat_$1,$2,hist_top,$(G_SDC),$(G_HANDOFF_PART)/hist_part.v $(G_HANDOFF_TOP)/hist_top.v,$(G_DIR)/6_final_typ.spef,$(G_HANDOFF_SAIF_TOP),hist_tb/dut,POWER_BLOCK_SPEF=$(PART_DIR)/6_final_typ.spef) \
$(call grade_power,hist_top_own_$1,$2,hist_top,$(G_SDC),$(G_HANDOFF_TOP)/hist_top.v,$(G_DIR)/6_final_typ.spef,$(G_HANDOFF_SAIF_TOP),hist_tb/dut,POWER_LIBS=$(G_HANDOFF_PART)/hist_part_CORNER.lib POWER_LEFS=$(G_HANDOFF_PART)/hist_part.lef)
endef

G_HANDOFF_PART_SPEFS := $(G_HANDOFF_PART)/hist_part_CORNER.spef
G_HANDOFF_PART_LIBS  := $(G_HANDOFF_PART)/hist_part_CORNER.lib
G_HANDOFF_TOP_SPEFS  := $(G_HANDOFF_TOP)/hist_top_CORNER.spef

# The top's supply taps are those that the grade's grid stage wrote beside
# its layout. The activity's clocks must toggle at the grade's periods, and
# every bench run must have been given core_clk's.
handoff-check-125: handoff-125
	$(call need_tool,PNR)
	@mkdir -p $(G_HANDOFF_CHECK)
	status=0; \
	$(call grade_readback_views,hist_part_125,hist_part,$(HANDOFF_ARCS_PART),) \
	$(call grade_readback_views,hist_top_125,hist_top,$(ECO1_ARCS),--taps $(G_DIR)/taps.txt \
		--inner-lef $(G_HANDOFF_PART)/hist_part.lef) \
	$(call grade_readback_sdc,hist_part_125,hist_part,$(PART_DIR)/6_final.odb,$(G_PART_SDC),$(G_HANDOFF_PART_SPEFS),) \
	$(call grade_readback_sdc,hist_top_125,hist_top,$(G_DIR)/6_final.odb,$(G_SDC),$(G_HANDOFF_TOP_SPEFS),$(G_HANDOFF_PART_LIBS)) \
	python3 scripts/handoff_check.py activity --saif $(G_HANDOFF_SAIF_TOP) --saif $(G_HANDOFF_SAIF_PART) \
		--clock core_clk=$(G_HANDOFF_CORE_PERIOD) --clock ring_clk=$(G_HANDOFF_RING_PERIOD) \
		$(foreach run,whole from_start from_end,--command $(G_HANDOFF_WORK)/$(run).cmd) || status=1; \
	$(call grade_powers,layout,$(PNR)) \
	$(call grade_powers,open,$(OPEN_TIMER)) \
	python3 scripts/handoff_check.py power $(foreach label,$(POWER_LABELS),--label $(label) \
		--power-log $(G_HANDOFF_CHECK)/$(label)_power.log --power-json $(G_HANDOFF_CHECK)/$(label)_power.json) \
		|| status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: views-125 handoff-activity-125 handoff-125 handoff-check-125 clean-handoff-125
views-125: $(G_VIEWS)/hist_top_slow.lib $(G_VIEWS_OUT)
handoff-activity-125: $(G_HANDOFF_SAIF_TOP) $(G_HANDOFF_SAIF_PART)

# Fails on a view that is missing or empty, and lists the rest with their
# sums
handoff-125: $(G_HANDOFF_VIEWS)
	@status=0; for view in $(G_HANDOFF_VIEWS); do \
		[ -s $$view ] || { echo "handoff: missing or empty view $$view"; status=1; }; \
	done; exit $$status
	cd $(G_HANDOFF_DIR) && sha256sum $(patsubst $(G_HANDOFF_DIR)/%,%,$(G_HANDOFF_VIEWS)) > views_125.sha256
	@du -h $(G_HANDOFF_VIEWS)

clean-handoff-125:
	rm -rf $(G_HANDOFF_PART) $(G_HANDOFF_TOP) $(G_HANDOFF_CHECK) $(G_HANDOFF_WORK) $(G_HANDOFF_DIR)/views_125.sha256 \
		$(G_HANDOFF_STAMPS)/hist_part_125_sdc.sha256 $(G_HANDOFF_STAMPS)/hist_top_125_sdc.sha256 \
		$(G_HANDOFF_STAMPS)/activity_125.sha256 $(G_HANDOFF_STAMPS)/copies_125.sha256 \
		$(G_VIEWS) $(G_STAMPS)/views.sha256 $(G_LOGS)/views_*.log $(G_LOGS)/views_*.sdc
