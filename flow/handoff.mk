# ============================================================================
# handoff.mk: hand-off views of both levels and workload activity
# ============================================================================

HANDOFF_DIR    := build/handoff
HANDOFF_STAMPS := $(HANDOFF_DIR)/stamps
HANDOFF_LOGS   := $(HANDOFF_DIR)/logs
HANDOFF_CHECK  := $(HANDOFF_DIR)/check
TOP_VIEWS      := $(TOP_DIR)/views

# The stamps name each tool without its thread count, which changes no view
HANDOFF_PNR := $(firstword $(PNR))
HANDOFF_SIM := $(firstword $(SIM))

# ----------------------------------------------------------------------------
# Views of the top
# ----------------------------------------------------------------------------

# One session a corner, and the abstract with the slow one. The slow and
# fast parasitics are written beside the timing views.
TOP_VIEW_IN  := flow/top/views.tcl flow/common/platform.tcl flow/common/extract.tcl $(TOP_COMMON) \
                $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef \
                $(foreach corner,slow typ fast,$(PART_VIEWS)/hist_part_$(corner).lib)
TOP_VIEW_OUT := $(TOP_VIEWS)/hist_top.lef $(TOP_VIEWS)/hist_top_typ.lib $(TOP_VIEWS)/hist_top_fast.lib \
                $(TOP_VIEWS)/hist_top_slow.spef $(TOP_VIEWS)/hist_top_fast.spef

$(PART_VIEWS)/hist_part_typ.lib: $(PART_VIEWS)/hist_part_slow.lib

$(TOP_STAMPS)/views.sha256: $(TOP_VIEW_IN) layout-inputs
	@$(call layout_stamp,$@,$(TOP_VIEW_IN),$(HANDOFF_PNR))

$(TOP_VIEWS)/hist_top_slow.lib: $(TOP_STAMPS)/views.sha256
	@mkdir -p $(TOP_LOGS) $(TOP_VIEWS)
	@echo "layout: hist_top views"
	for corner in slow typ fast; do \
		CORNER=$$corner $(TOP_ENV) $(PNR) flow/top/views.tcl > $(TOP_LOGS)/views_$$corner.log 2>&1 \
			|| { tail -n 40 $(TOP_LOGS)/views_$$corner.log; exit 1; }; \
		! grep -E '$(UNMATCHED_CONSTRAINT)' $(TOP_LOGS)/views_$$corner.log \
			|| { echo "hist_top views: a constraint matches nothing"; exit 1; }; \
	done

$(TOP_VIEW_OUT): $(TOP_VIEWS)/hist_top_slow.lib

# ----------------------------------------------------------------------------
# Constraints of each mode
# ----------------------------------------------------------------------------

# The chip reads one file a mode, written by the timer with the mode's
# clocks, cases and port budgets resolved. The word CORNER in $2 (slow and
# fast parasitics) and $3 (further Liberty) stands for each corner.
define mode_sdcs
$1_SDC_IN := scripts/mode_sdc.tcl flow/common/platform.tcl constraints/$1.sdc /opt/signoff/sdc.tcl \
	build/$1/6_final.odb $(foreach corner,slow fast,$(subst CORNER,$(corner),$2 $3))

$(HANDOFF_STAMPS)/$1_sdc.sha256: $$($1_SDC_IN) layout-inputs
	@$$(call layout_stamp,$$@,$$($1_SDC_IN),$(HANDOFF_PNR))

$(HANDOFF_DIR)/$1/$1_func.sdc: $(HANDOFF_STAMPS)/$1_sdc.sha256
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: $1 constraints"
	for mode in func shift; do \
		MODE=$$$$mode MODE_DB=build/$1/6_final.odb MODE_SDC=constraints/$1.sdc MODE_SPEF=$2 MODE_LIBS="$3" \
			MODE_OUT=$(HANDOFF_DIR)/$1/$1_$$$$mode.sdc $$(PNR) scripts/mode_sdc.tcl \
			> $(HANDOFF_LOGS)/$1_sdc_$$$$mode.log 2>&1 \
			|| { tail -n 40 $(HANDOFF_LOGS)/$1_sdc_$$$$mode.log; exit 1; }; \
		! grep -E '$$(UNMATCHED_CONSTRAINT)' $(HANDOFF_LOGS)/$1_sdc_$$$$mode.log \
			|| { echo "$1 $$$$mode: a constraint matches nothing"; exit 1; }; \
	done

$(HANDOFF_DIR)/$1/$1_shift.sdc: $(HANDOFF_DIR)/$1/$1_func.sdc
endef

$(eval $(call mode_sdcs,hist_part,$(PART_DIR)/6_final_CORNER.spef,))
$(eval $(call mode_sdcs,hist_top,$(TOP_VIEWS)/hist_top_CORNER.spef,$(PART_VIEWS)/hist_part_CORNER.lib))

# ----------------------------------------------------------------------------
# Workload activity
# ----------------------------------------------------------------------------

# The bench's workload run on the final netlists of both levels. Its
# accumulation phase, between the FIGURE lines that sign-off reads as the
# power-virus window, is written as SAIF with every cell pin of each level.
ACTIVITY_DESIGN := designs/hist_top.json
ACTIVITY_TOP    := $(HANDOFF_DIR)/hist_top/hist_top_workload.saif
ACTIVITY_PART   := $(HANDOFF_DIR)/hist_part/hist_part_workload.saif
ACTIVITY_IN     := scripts/workload_activity.py scripts/scan_shift.py $(ACTIVITY_DESIGN) tb/hist_tb.sv \
                   tests/cases/coates_vectors.mem $(PART_DIR)/6_final.v $(TOP_DIR)/6_final.v \
                   $(filter %.v,$(CHECK_MODELS))

$(HANDOFF_STAMPS)/activity.sha256: $(ACTIVITY_IN) layout-inputs
	@$(call layout_stamp,$@,$(ACTIVITY_IN),$(HANDOFF_SIM) $(CHECK_MODELS) $(SIM_ACTIVITY))

$(ACTIVITY_TOP): $(HANDOFF_STAMPS)/activity.sha256
	$(call need_tool,SIM_GATES)
	$(call need_tool,SIM_ACTIVITY)
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: workload activity"
	python3 scripts/workload_activity.py --sim "$(SIM_GATES)" --activity-args "$(SIM_ACTIVITY)" \
		--models "$(strip $(CHECK_MODELS))" --netlist $(PART_DIR)/6_final.v --netlist $(TOP_DIR)/6_final.v \
		--design $(ACTIVITY_DESIGN) --from-figure workload_start_ns --to-figure workload_end_ns \
		--saif hist_tb.dut=$(ACTIVITY_TOP) --saif hist_tb.dut.u_part0=$(ACTIVITY_PART) \
		--work $(HANDOFF_DIR)/activity | tee $(HANDOFF_LOGS)/activity.log

$(ACTIVITY_PART): $(ACTIVITY_TOP)

# ----------------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------------

# $1 level, $2 source, $3 name in the level's folder
define handoff_copy
$(HANDOFF_DIR)/$1/$3: $2
	@mkdir -p $$(dir $$@)
	cp $$< $$@
endef

$(eval $(call handoff_copy,hist_part,$(PART_DIR)/6_final.gds,hist_part.gds))
$(eval $(call handoff_copy,hist_part,$(PART_DIR)/6_final.def,hist_part.def))
$(eval $(call handoff_copy,hist_part,$(PART_DIR)/6_final.v,hist_part.v))
$(eval $(call handoff_copy,hist_part,$(PART_VIEWS)/hist_part.lef,hist_part.lef))
$(foreach corner,slow typ fast,$(eval $(call handoff_copy,hist_part,$(PART_VIEWS)/hist_part_$(corner).lib,hist_part_$(corner).lib)))
$(foreach corner,slow fast,$(eval $(call handoff_copy,hist_part,$(PART_DIR)/6_final_$(corner).spef,hist_part_$(corner).spef)))

$(eval $(call handoff_copy,hist_top,$(TOP_DIR)/6_final.gds,hist_top.gds))
$(eval $(call handoff_copy,hist_top,$(TOP_DIR)/6_final.def,hist_top.def))
$(eval $(call handoff_copy,hist_top,$(TOP_DIR)/6_final.v,hist_top.v))
$(eval $(call handoff_copy,hist_top,$(TOP_VIEWS)/hist_top.lef,hist_top.lef))
$(foreach corner,slow typ fast,$(eval $(call handoff_copy,hist_top,$(TOP_VIEWS)/hist_top_$(corner).lib,hist_top_$(corner).lib)))
$(foreach corner,slow fast,$(eval $(call handoff_copy,hist_top,$(TOP_VIEWS)/hist_top_$(corner).spef,hist_top_$(corner).spef)))

HANDOFF_KINDS := .gds .def .v .lef _slow.lib _typ.lib _fast.lib _slow.spef _fast.spef _func.sdc _shift.sdc \
                 _workload.saif
HANDOFF_VIEWS := $(foreach level,hist_part hist_top,$(addprefix $(HANDOFF_DIR)/$(level)/$(level),$(HANDOFF_KINDS)))

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

# Ports whose arcs the run record compares with sign-off, as pairs of a
# clock and a port. test_mode has no arc, since the views are written with
# it held low.
HANDOFF_MAP       := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
HANDOFF_KIT_LEFS  := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                     $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef
HANDOFF_NO_ARCS   := test_mode

# Drive and load of every port in sign-off, at which the arcs are read
HANDOFF_DRIVER    := sg13g2_buf_4 X
HANDOFF_LOAD      := 0.010
HANDOFF_ARCS_PART := core_clk pix_valid[0] core_clk shot_strobe core_clk rd_valid ring_clk ring_out_data[0]
HANDOFF_ARCS_TOP  := core_clk pix_valid[0] core_clk shot_strobe core_clk frame_strobe core_clk hist_tready \
                     core_clk pix_ready[0] core_clk hist_tvalid core_clk hist_tdata[0] ring_clk ring_out_data[0]

# $1 level, $2 arcs, $3 further words of the check
define readback_views
READBACK_CELL=$1 READBACK_LEF=$(HANDOFF_DIR)/$1/$1.lef READBACK_LIBS=$(HANDOFF_DIR)/$1/$1_CORNER.lib \
	READBACK_PROBE=$(HANDOFF_CHECK)/$1_probe.v READBACK_ARCS='$2' READBACK_DRIVER='$(HANDOFF_DRIVER)' \
	READBACK_LOAD=$(HANDOFF_LOAD) $(PNR) scripts/readback_views.tcl \
	> $(HANDOFF_CHECK)/$1_views.log 2>&1 || { tail -n 20 $(HANDOFF_CHECK)/$1_views.log; status=1; }; \
python3 scripts/handoff_check.py views --cell $1 --def $(HANDOFF_DIR)/$1/$1.def --lef $(HANDOFF_DIR)/$1/$1.lef \
	--timer-log $(HANDOFF_CHECK)/$1_views.log --layer-map $(HANDOFF_MAP) $(addprefix --inner-lef ,$(HANDOFF_KIT_LEFS)) \
	--no-arcs $(HANDOFF_NO_ARCS) --arcs $(foreach word,$2,'$(word)') $3 || status=1;
endef

# $1 level, $2 slow and fast parasitics with CORNER, $3 further Liberty with CORNER
define readback_sdc
for mode in func shift; do \
	SDC_DB=build/$1/6_final.odb SDC_SPEF=$2 SDC_LIBS="$3" SDC_FILE=constraints/$1.sdc SDC_MODE=$$mode \
		$(PNR) scripts/readback_sdc.tcl > $(HANDOFF_CHECK)/$1_sdc_$${mode}_source.log 2>&1 || status=1; \
	SDC_DB=build/$1/6_final.odb SDC_SPEF=$2 SDC_LIBS="$3" SDC_FILE=$(HANDOFF_DIR)/$1/$1_$$mode.sdc \
		$(PNR) scripts/readback_sdc.tcl > $(HANDOFF_CHECK)/$1_sdc_$$mode.log 2>&1 || status=1; \
done; \
python3 scripts/handoff_check.py sdc --unmatched '$(UNMATCHED_CONSTRAINT)' \
	$(foreach mode,func shift,--source-log $(HANDOFF_CHECK)/$1_sdc_$(mode)_source.log \
	--resolved-log $(HANDOFF_CHECK)/$1_sdc_$(mode).log) || status=1;
endef

# $1 label, $2 timer, $3 design, $4 netlists, $5 parasitics, $6 SAIF scope,
# $7 further settings
define readback_power
POWER_DESIGN=$3 POWER_NETLISTS="$4" POWER_SPEF=$5 POWER_SDC=constraints/$3.sdc \
	POWER_SAIF=$(HANDOFF_DIR)/$3/$3_workload.saif POWER_SCOPE=$6 POWER_REPORT=$(HANDOFF_CHECK)/$1_power.json $7 \
	$2 scripts/activity_power.tcl > $(HANDOFF_CHECK)/$1_power.log 2>&1 \
	|| { tail -n 20 $(HANDOFF_CHECK)/$1_power.log; status=1; };
endef

# The activity is read by the layout tool and by OpenROAD, which sign-off
# runs for its power figure. Each reads the partition alone, the top with
# the partitions' netlists, and the top with their views, which carry no
# power.
OPEN_TIMER   := openroad -exit -no_splash -no_init -threads $(THREADS)
POWER_LABELS := $(foreach timer,layout open,hist_part_$(timer) hist_top_flat_$(timer) hist_top_own_$(timer))

# $1 label suffix, $2 timer
define readback_powers
$(call readback_power,hist_part_$1,$2,hist_part,$(HANDOFF_DIR)/hist_part/hist_part.v,$(PART_DIR)/6_final_typ.spef,hist_tb/dut/u_part0,) \
$(call readback_power,hist_top_flat_$1,$2,hist_top,$(HANDOFF_DIR)/hist_part/hist_part.v $(HANDOFF_DIR)/hist_top/hist_top.v,$(TOP_DIR)/6_final.spef,hist_tb/dut,POWER_BLOCK_SPEF=$(PART_DIR)/6_final_typ.spef) \
$(call readback_power,hist_top_own_$1,$2,hist_top,$(HANDOFF_DIR)/hist_top/hist_top.v,$(TOP_DIR)/6_final.spef,hist_tb/dut,POWER_LIBS=$(HANDOFF_DIR)/hist_part/hist_part_CORNER.lib POWER_LEFS=$(HANDOFF_DIR)/hist_part/hist_part.lef)
endef

# Every read-back runs to the end before the verdict
handoff-check: handoff
	$(call need_tool,PNR)
	@mkdir -p $(HANDOFF_CHECK)
	status=0; \
	$(call readback_views,hist_part,$(HANDOFF_ARCS_PART),) \
	$(call readback_views,hist_top,$(HANDOFF_ARCS_TOP),--taps $(TOP_DIR)/taps.txt \
		--inner-lef $(HANDOFF_DIR)/hist_part/hist_part.lef) \
	for level in hist_part hist_top; do \
		python3 scripts/handoff_check.py gds --cell $$level --def $(HANDOFF_DIR)/$$level/$$level.def \
			--gds $(HANDOFF_DIR)/$$level/$$level.gds --layer-map $(HANDOFF_MAP) || status=1; \
	done; \
	$(call readback_sdc,hist_part,$(HANDOFF_DIR)/hist_part/hist_part_CORNER.spef,) \
	$(call readback_sdc,hist_top,$(HANDOFF_DIR)/hist_top/hist_top_CORNER.spef,$(HANDOFF_DIR)/hist_part/hist_part_CORNER.lib) \
	$(call readback_powers,layout,$(PNR)) \
	$(call readback_powers,open,$(OPEN_TIMER)) \
	python3 scripts/handoff_check.py power $(foreach label,$(POWER_LABELS),--label $(label) \
		--power-log $(HANDOFF_CHECK)/$(label)_power.log --power-json $(HANDOFF_CHECK)/$(label)_power.json) \
		|| status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: views-top handoff-activity handoff handoff-check clean-handoff
views-top: $(TOP_VIEWS)/hist_top_slow.lib $(TOP_VIEW_OUT)
handoff-activity: $(ACTIVITY_TOP) $(ACTIVITY_PART)

# Fails on a view that is missing or empty, and lists the rest with their
# sums
handoff: $(HANDOFF_VIEWS)
	@status=0; for view in $(HANDOFF_VIEWS); do \
		[ -s $$view ] || { echo "handoff: missing or empty view $$view"; status=1; }; \
	done; exit $$status
	cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_VIEWS)) > views.sha256
	@du -h $(HANDOFF_VIEWS)

clean-handoff:
	rm -rf $(HANDOFF_DIR) $(TOP_VIEWS) $(TOP_STAMPS)/views.sha256 $(TOP_LOGS)/views_*.log
