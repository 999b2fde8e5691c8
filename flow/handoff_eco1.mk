# ============================================================================
# handoff_eco1.mk: release 1.1 hand-off views and their read-back
# ============================================================================

# Release 1.1 hands off the top of ECO 1 with the partition of release 1.0
ECO1_HANDOFF := $(HANDOFF_DIR)/hist_top_eco1
ECO1_VIEWS   := $(ECO1_DIR)/views
ECO1_CHECK   := $(HANDOFF_DIR)/check_eco1

# ----------------------------------------------------------------------------
# Views of the top
# ----------------------------------------------------------------------------

# The released script and inputs, with the ECO database in place of the
# released one
ECO1_VIEW_IN  := $(patsubst $(TOP_DIR)/%,$(ECO1_DIR)/%,$(TOP_VIEW_IN))
ECO1_VIEW_OUT := $(ECO1_VIEWS)/hist_top.lef $(ECO1_VIEWS)/hist_top_typ.lib $(ECO1_VIEWS)/hist_top_fast.lib \
                 $(ECO1_VIEWS)/hist_top_slow.spef $(ECO1_VIEWS)/hist_top_fast.spef

$(ECO1_STAMPS)/views.sha256: $(ECO1_VIEW_IN) layout-inputs
	@$(call layout_stamp,$@,$(ECO1_VIEW_IN),$(HANDOFF_PNR))

$(ECO1_VIEWS)/hist_top_slow.lib: $(ECO1_STAMPS)/views.sha256
	@mkdir -p $(ECO1_LOGS) $(ECO1_VIEWS)
	@echo "layout: hist_top_eco1 views"
	for corner in slow typ fast; do \
		CORNER=$$corner TOP_BUILD=$(ECO1_DIR) PART_VIEWS=$(PART_VIEWS) TOP_SDC=$(TOP_SDC) \
			$(PNR) flow/top/views.tcl > $(ECO1_LOGS)/views_$$corner.log 2>&1 \
			|| { tail -n 40 $(ECO1_LOGS)/views_$$corner.log; exit 1; }; \
		! grep -E '$(UNMATCHED_CONSTRAINT)' $(ECO1_LOGS)/views_$$corner.log \
			|| { echo "hist_top_eco1 views: a constraint matches nothing"; exit 1; }; \
	done

$(ECO1_VIEW_OUT): $(ECO1_VIEWS)/hist_top_slow.lib

# ----------------------------------------------------------------------------
# Constraints of each mode
# ----------------------------------------------------------------------------

ECO1_SDC_IN := scripts/mode_sdc.tcl flow/common/platform.tcl $(TOP_SDC) /opt/signoff/sdc.tcl $(ECO1_DIR)/6_final.odb \
               $(foreach corner,slow fast,$(ECO1_VIEWS)/hist_top_$(corner).spef $(PART_VIEWS)/hist_part_$(corner).lib)

$(HANDOFF_STAMPS)/hist_top_eco1_sdc.sha256: $(ECO1_SDC_IN) layout-inputs
	@$(call layout_stamp,$@,$(ECO1_SDC_IN),$(HANDOFF_PNR))

$(ECO1_HANDOFF)/hist_top_func.sdc: $(HANDOFF_STAMPS)/hist_top_eco1_sdc.sha256
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: hist_top_eco1 constraints"
	for mode in func shift; do \
		MODE=$$mode MODE_DB=$(ECO1_DIR)/6_final.odb MODE_SDC=$(TOP_SDC) MODE_SPEF=$(ECO1_VIEWS)/hist_top_CORNER.spef \
			MODE_LIBS=$(PART_VIEWS)/hist_part_CORNER.lib MODE_OUT=$(ECO1_HANDOFF)/hist_top_$$mode.sdc \
			$(PNR) scripts/mode_sdc.tcl > $(HANDOFF_LOGS)/hist_top_eco1_sdc_$$mode.log 2>&1 \
			|| { tail -n 40 $(HANDOFF_LOGS)/hist_top_eco1_sdc_$$mode.log; exit 1; }; \
		! grep -E '$(UNMATCHED_CONSTRAINT)' $(HANDOFF_LOGS)/hist_top_eco1_sdc_$$mode.log \
			|| { echo "hist_top_eco1 $$mode: a constraint matches nothing"; exit 1; }; \
	done

$(ECO1_HANDOFF)/hist_top_shift.sdc: $(ECO1_HANDOFF)/hist_top_func.sdc

# ----------------------------------------------------------------------------
# Workload activity
# ----------------------------------------------------------------------------

# The patched bench's workload on the ECO netlist and the released
# partition's. The partition's file comes from the same run, so that both
# levels of the release share one window.
ECO1_ACTIVITY_DESIGN := designs/hist_top_eco1.json
ECO1_ACTIVITY_TOP    := $(ECO1_HANDOFF)/hist_top_workload.saif
ECO1_ACTIVITY_PART   := $(ECO1_HANDOFF)/hist_part_workload.saif
ECO1_ACTIVITY_IN     := scripts/workload_activity.py scripts/scan_shift.py $(ECO1_ACTIVITY_DESIGN) \
                        $(ECO1_SRC)/tb/hist_tb.sv tests/cases/coates_vectors.mem $(PART_DIR)/6_final.v \
                        $(ECO1_DIR)/6_final.v $(filter %.v,$(CHECK_MODELS))

$(HANDOFF_STAMPS)/activity_eco1.sha256: $(ECO1_ACTIVITY_IN) layout-inputs
	@$(call layout_stamp,$@,$(ECO1_ACTIVITY_IN),$(HANDOFF_SIM) $(CHECK_MODELS) $(SIM_ACTIVITY))

$(ECO1_ACTIVITY_TOP): $(HANDOFF_STAMPS)/activity_eco1.sha256
	$(call need_tool,SIM_GATES)
	$(call need_tool,SIM_ACTIVITY)
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: hist_top_eco1 workload activity"
	python3 scripts/workload_activity.py --sim "$(SIM_GATES)" --activity-args "$(SIM_ACTIVITY)" \
		--models "$(strip $(CHECK_MODELS))" --netlist $(PART_DIR)/6_final.v --netlist $(ECO1_DIR)/6_final.v \
		--design $(ECO1_ACTIVITY_DESIGN) --from-figure workload_start_ns --to-figure workload_end_ns \
		--saif hist_tb.dut=$(ECO1_ACTIVITY_TOP) --saif hist_tb.dut.u_part0=$(ECO1_ACTIVITY_PART) \
		--work $(HANDOFF_DIR)/activity_eco1 | tee $(HANDOFF_LOGS)/activity_eco1.log

$(ECO1_ACTIVITY_PART): $(ECO1_ACTIVITY_TOP)

# ----------------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------------

$(eval $(call handoff_copy,hist_top_eco1,$(ECO1_DIR)/6_final.gds,hist_top.gds))
$(eval $(call handoff_copy,hist_top_eco1,$(ECO1_DIR)/6_final.def,hist_top.def))
$(eval $(call handoff_copy,hist_top_eco1,$(ECO1_DIR)/6_final.v,hist_top.v))
$(eval $(call handoff_copy,hist_top_eco1,$(ECO1_VIEWS)/hist_top.lef,hist_top.lef))
$(foreach corner,slow typ fast,$(eval $(call handoff_copy,hist_top_eco1,$(ECO1_VIEWS)/hist_top_$(corner).lib,hist_top_$(corner).lib)))
$(foreach corner,slow fast,$(eval $(call handoff_copy,hist_top_eco1,$(ECO1_VIEWS)/hist_top_$(corner).spef,hist_top_$(corner).spef)))

# The partition's views of release 1.0, less its activity, which the
# release takes from its own run
ECO1_HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/hist_part/hist_part,$(filter-out _workload.saif,$(HANDOFF_KINDS))) \
                      $(addprefix $(ECO1_HANDOFF)/hist_top,$(HANDOFF_KINDS)) $(ECO1_ACTIVITY_PART)

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

# The released arcs, and the ring output whose bit the ECO drives
ECO1_ARCS := $(HANDOFF_ARCS_TOP) ring_clk ring_out_data[3]

ECO1_SDC_ENV := SDC_DB=$(ECO1_DIR)/6_final.odb SDC_SPEF=$(ECO1_HANDOFF)/hist_top_CORNER.spef \
                SDC_LIBS=$(HANDOFF_DIR)/hist_part/hist_part_CORNER.lib

# $1 label, $2 timer, $3 design, $4 netlists, $5 parasitics, $6 SAIF,
# $7 SAIF scope, $8 further settings
define eco1_power
POWER_DESIGN=$3 POWER_NETLISTS="$4" POWER_SPEF=$5 POWER_SDC=constraints/$3.sdc POWER_SAIF=$6 POWER_SCOPE=$7 \
	POWER_REPORT=$(ECO1_CHECK)/$1_power.json $8 $2 scripts/activity_power.tcl > $(ECO1_CHECK)/$1_power.log 2>&1 \
	|| { tail -n 20 $(ECO1_CHECK)/$1_power.log; status=1; };
endef

# $1 label suffix, $2 timer
define eco1_powers
$(call eco1_power,hist_part_$1,$2,hist_part,$(HANDOFF_DIR)/hist_part/hist_part.v,$(PART_DIR)/6_final_typ.spef,$(ECO1_ACTIVITY_PART),hist_tb/dut/u_part0,) \
$(call eco1_power,hist_top_flat_$1,$2,hist_top,$(HANDOFF_DIR)/hist_part/hist_part.v $(ECO1_HANDOFF)/hist_top.v,$(ECO1_DIR)/6_final.spef,$(ECO1_ACTIVITY_TOP),hist_tb/dut,POWER_BLOCK_SPEF=$(PART_DIR)/6_final_typ.spef) \
$(call eco1_power,hist_top_own_$1,$2,hist_top,$(ECO1_HANDOFF)/hist_top.v,$(ECO1_DIR)/6_final.spef,$(ECO1_ACTIVITY_TOP),hist_tb/dut,POWER_LIBS=$(HANDOFF_DIR)/hist_part/hist_part_CORNER.lib POWER_LEFS=$(HANDOFF_DIR)/hist_part/hist_part.lef)
endef

# The partition's views are those of release 1.0, which handoff-check reads
# back. Its power is read again under the new run's activity. The ECO keeps
# the released grid, so the released taps stand for the top's.
handoff-check-eco1: handoff-eco1
	$(call need_tool,PNR)
	@mkdir -p $(ECO1_CHECK)
	status=0; \
	READBACK_CELL=hist_top READBACK_LEF=$(ECO1_HANDOFF)/hist_top.lef READBACK_LIBS=$(ECO1_HANDOFF)/hist_top_CORNER.lib \
		READBACK_PROBE=$(ECO1_CHECK)/hist_top_probe.v READBACK_ARCS='$(ECO1_ARCS)' READBACK_DRIVER='$(HANDOFF_DRIVER)' \
		READBACK_LOAD=$(HANDOFF_LOAD) $(PNR) scripts/readback_views.tcl \
		> $(ECO1_CHECK)/hist_top_views.log 2>&1 || { tail -n 20 $(ECO1_CHECK)/hist_top_views.log; status=1; }; \
	python3 scripts/handoff_check.py views --cell hist_top --def $(ECO1_HANDOFF)/hist_top.def \
		--lef $(ECO1_HANDOFF)/hist_top.lef --timer-log $(ECO1_CHECK)/hist_top_views.log --layer-map $(HANDOFF_MAP) \
		$(addprefix --inner-lef ,$(HANDOFF_KIT_LEFS) $(HANDOFF_DIR)/hist_part/hist_part.lef) --taps $(TOP_DIR)/taps.txt \
		--no-arcs $(HANDOFF_NO_ARCS) --arcs $(foreach word,$(ECO1_ARCS),'$(word)') || status=1; \
	python3 scripts/handoff_check.py gds --cell hist_top --def $(ECO1_HANDOFF)/hist_top.def \
		--gds $(ECO1_HANDOFF)/hist_top.gds --layer-map $(HANDOFF_MAP) || status=1; \
	for mode in func shift; do \
		$(ECO1_SDC_ENV) SDC_FILE=$(TOP_SDC) SDC_MODE=$$mode $(PNR) scripts/readback_sdc.tcl \
			> $(ECO1_CHECK)/hist_top_sdc_$${mode}_source.log 2>&1 || status=1; \
		$(ECO1_SDC_ENV) SDC_FILE=$(ECO1_HANDOFF)/hist_top_$$mode.sdc $(PNR) scripts/readback_sdc.tcl \
			> $(ECO1_CHECK)/hist_top_sdc_$$mode.log 2>&1 || status=1; \
	done; \
	python3 scripts/handoff_check.py sdc --unmatched '$(UNMATCHED_CONSTRAINT)' \
		$(foreach mode,func shift,--source-log $(ECO1_CHECK)/hist_top_sdc_$(mode)_source.log \
		--resolved-log $(ECO1_CHECK)/hist_top_sdc_$(mode).log) || status=1; \
	$(call eco1_powers,layout,$(PNR)) \
	$(call eco1_powers,open,$(OPEN_TIMER)) \
	python3 scripts/handoff_check.py power $(foreach label,$(POWER_LABELS),--label $(label) \
		--power-log $(ECO1_CHECK)/$(label)_power.log --power-json $(ECO1_CHECK)/$(label)_power.json) \
		|| status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: views-eco1 handoff-activity-eco1 handoff-eco1 handoff-check-eco1 clean-handoff-eco1
views-eco1: $(ECO1_VIEWS)/hist_top_slow.lib $(ECO1_VIEW_OUT)
handoff-activity-eco1: $(ECO1_ACTIVITY_TOP) $(ECO1_ACTIVITY_PART)

# Fails on a view that is missing or empty, and lists the rest with their
# sums
handoff-eco1: $(ECO1_HANDOFF_VIEWS)
	@status=0; for view in $(ECO1_HANDOFF_VIEWS); do \
		[ -s $$view ] || { echo "handoff: missing or empty view $$view"; status=1; }; \
	done; exit $$status
	cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$(ECO1_HANDOFF_VIEWS)) > views_eco1.sha256
	@du -h $(ECO1_HANDOFF_VIEWS)

clean-handoff-eco1:
	rm -rf $(ECO1_HANDOFF) $(ECO1_CHECK) $(HANDOFF_DIR)/activity_eco1 $(HANDOFF_DIR)/views_eco1.sha256 \
		$(HANDOFF_STAMPS)/hist_top_eco1_sdc.sha256 $(HANDOFF_STAMPS)/activity_eco1.sha256 \
		$(ECO1_VIEWS) $(ECO1_STAMPS)/views.sha256 $(ECO1_LOGS)/views_*.log
