# ============================================================================
# grade.mk: the 125 MHz speed grade (release 1.2)
# ============================================================================
#
# Release 1.1's function with core_clk at 8.0 ns. The partition is the
# released layout with the grade's constraints; the top is synthesized
# again from the 1.1 sources and laid out on the released outline by the
# released stage scripts under the grade's settings (flow/grade/top.tcl).

G_DIR     := build/hist_top_125
G_SRC     := $(G_DIR)/src
G_SYNTH   := $(G_DIR)/synth
G_STAMPS  := $(G_DIR)/stamps
G_LOGS    := $(G_DIR)/logs
G_SDC     := constraints/hist_top_125.sdc
G_PART_SDC := constraints/hist_part_125.sdc

# RTL patches of the grade, applied after those of ECO 1
G_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard grade125/*.patch))

# ----------------------------------------------------------------------------
# Sources: the released RTL and bench with the patches, in a copy
# ----------------------------------------------------------------------------

G_SRC_IN := $(ALL_RTL) tb/hist_tb.sv $(G_PATCHES)

$(G_STAMPS)/src.sha256: synth-inputs
	@$(call synth_stamp,$@,$(G_SRC_IN),grade)

$(G_SRC)/applied.txt: $(G_STAMPS)/src.sha256
	rm -rf $(G_SRC)
	mkdir -p $(G_SRC)
	cp -r rtl tb $(G_SRC)/
	for patch in $(G_PATCHES); do \
		patch -p1 -d $(G_SRC) --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
		echo $$patch >> $@.new; \
	done
	mv $@.new $@

G_RTL := $(patsubst rtl/%,$(G_SRC)/rtl/%,$(TOP_RTL))

$(G_RTL) $(G_SRC)/tb/hist_tb.sv: $(G_SRC)/applied.txt

.PHONY: grade-src
grade-src: $(G_SRC)/applied.txt

# ----------------------------------------------------------------------------
# Synthesis of the top at 8.0 ns
# ----------------------------------------------------------------------------

$(G_SYNTH)/inputs.sha256: synth-inputs $(G_SRC)/applied.txt
	@$(call synth_stamp,$@,$(G_RTL) $(SYNTH_COMMON) $(G_SDC),$(SYNTH_VERSION) $(TOP_WORDS))

$(G_SYNTH)/hist_top.v: $(G_SYNTH)/inputs.sha256
	$(call synth_run,hist_top,$(G_SYNTH),$(G_SDC),$(TOP_WORDS),$(G_RTL))

.PHONY: synth-125
synth-125: $(G_SYNTH)/hist_top.v

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

G_NETLIST := $(G_SYNTH)/hist_top.v
G_COMMON  := flow/grade/top.tcl flow/grade/settings.tcl flow/grade/rc.tcl flow/common/extract.tcl \
             flow/top/settings.tcl flow/top/common.tcl $(G_SDC)
G_ENV      = TOP_BUILD=$(G_DIR) PART_VIEWS=$(PART_VIEWS) TOP_NETLIST=$(G_NETLIST) TOP_SDC=$(G_SDC)

# The grade's grid: both TopMetal2 buses whole
G_PDN ?= flow/grade/pdn.tcl

# $1 checkpoint, $2 stage script, $3 further inputs, as for the top
define grade_stage
$(G_STAMPS)/$1.sha256: $2 $3 $(G_COMMON) layout-inputs
	@$$(call layout_stamp,$$@,$2 $3 $(G_COMMON),$$(PNR))

$(G_DIR)/$1.odb: $(G_STAMPS)/$1.sha256
	@mkdir -p $(G_LOGS)
	@echo "layout: hist_top_125 $1"
	$(G_ENV) GRADE_SCRIPT=$2 $$(PNR) flow/grade/top.tcl > $(G_LOGS)/$1.log 2>&1 \
		|| { tail -n 40 $(G_LOGS)/$1.log; exit 1; }
	@! grep -E '$$(UNMATCHED_CONSTRAINT)' $(G_LOGS)/$1.log \
		|| { echo "hist_top_125 $1: a constraint matches nothing"; rm -f $$@; exit 1; }
endef

$(eval $(call grade_stage,2_1_floorplan,flow/top/floorplan.tcl,$(G_NETLIST) $(TOP_PART_VIEWS)))
$(eval $(call grade_stage,2_2_pdn,$(G_PDN),flow/top/pdn.tcl $(G_DIR)/2_1_floorplan.odb))
$(eval $(call grade_stage,2_floorplan,flow/top/scan_swap.tcl,$(G_DIR)/2_2_pdn.odb))
$(eval $(call grade_stage,3_1_global_place,flow/top/global_place.tcl,$(G_DIR)/2_floorplan.odb))
$(eval $(call grade_stage,3_2_scan_stitch,flow/top/scan_stitch.tcl,$(G_DIR)/3_1_global_place.odb))
$(eval $(call grade_stage,3_place,flow/top/detail_place.tcl,flow/common/flow_rules.tcl $(G_DIR)/3_2_scan_stitch.odb))
$(eval $(call grade_stage,4_cts,flow/top/cts.tcl,$(TOP_TIMING) $(G_DIR)/3_place.odb $(TOP_PART_VIEWS)))
$(eval $(call grade_stage,5_1_global_route,flow/top/global_route.tcl,$(TOP_TIMING) $(G_DIR)/4_cts.odb))
$(eval $(call grade_stage,5_route,flow/top/route.tcl,$(TOP_TIMING) $(G_DIR)/5_1_global_route.odb))
$(eval $(call grade_stage,6_final,flow/grade/final.tcl,$(TOP_TIMING) $(G_DIR)/5_route.odb))

$(G_DIR)/6_final.def $(G_DIR)/6_final.v: $(G_DIR)/6_final.odb

# ----------------------------------------------------------------------------
# Parasitics and timing as sign-off reads them
# ----------------------------------------------------------------------------

# OpenROAD extracts the routed DEF and times one mode and corner a session
# (flow/grade/extract.tcl, flow/grade/timing.tcl)
G_SPEFS   := $(foreach corner,slow typ fast,$(G_DIR)/6_final_$(corner).spef)
G_EXTRACT := flow/grade/extract.tcl flow/grade/rc.tcl flow/common/extract.tcl flow/common/platform.tcl \
             $(G_DIR)/6_final.def $(PART_VIEWS)/hist_part.lef

$(G_STAMPS)/extract.sha256: $(G_EXTRACT) layout-inputs
	@$(call layout_stamp,$@,$(G_EXTRACT),openroad)

$(G_DIR)/6_final_slow.spef: $(G_STAMPS)/extract.sha256
	@mkdir -p $(G_LOGS)
	@echo "layout: hist_top_125 extraction"
	EXTRACT_DEF=$(G_DIR)/6_final.def EXTRACT_LEFS=$(PART_VIEWS)/hist_part.lef EXTRACT_OUT=$(G_DIR)/6_final \
		openroad -exit -no_init -no_splash -threads $(THREADS) flow/grade/extract.tcl \
		> $(G_LOGS)/extract.log 2>&1 || { tail -n 20 $(G_LOGS)/extract.log; exit 1; }

$(G_DIR)/6_final_typ.spef $(G_DIR)/6_final_fast.spef: $(G_DIR)/6_final_slow.spef

G_TIMING_IN := flow/grade/timing.tcl flow/common/platform.tcl $(G_SDC) $(G_DIR)/6_final.def $(G_SPEFS) \
               $(TOP_PART_VIEWS)

$(G_STAMPS)/timing.sha256: $(G_TIMING_IN) layout-inputs
	@$(call layout_stamp,$@,$(G_TIMING_IN),openroad)

# Fails on a negative slack in any mode at either corner
$(G_DIR)/reports/6_final_timing.rpt: $(G_STAMPS)/timing.sha256
	@mkdir -p $(G_LOGS) $(G_DIR)/reports
	@echo "layout: hist_top_125 timing"
	for mode in func shift; do for corner in slow fast; do \
		TIMING_DEF=$(G_DIR)/6_final.def TIMING_LEFS=$(PART_VIEWS)/hist_part.lef \
		TIMING_LIBS=$(PART_VIEWS)/hist_part_CORNER.lib TIMING_SPEF=$(G_DIR)/6_final TIMING_SDC=$(G_SDC) \
		TIMING_MODE=$$mode CORNER=$$corner TIMING_OUT=$(G_DIR)/reports/6_final_$${mode}_$$corner \
		openroad -exit -no_init -no_splash -threads $(THREADS) flow/grade/timing.tcl \
		> $(G_LOGS)/timing_$${mode}_$$corner.log 2>&1 || { tail -n 20 $(G_LOGS)/timing_$${mode}_$$corner.log; exit 1; }; \
	done; done
	cat $(G_DIR)/reports/6_final_{func,shift}_{slow,fast}.rpt > $@.new
	cat $@.new
	awk '$$3 < 0 || $$4 < 0 { bad = 1 } END { exit bad }' $@.new || { echo "hist_top_125: negative slack"; exit 1; }
	mv $@.new $@

.PHONY: timing-125
timing-125: $(G_DIR)/reports/6_final_timing.rpt

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

G_GDS_IN := flow/top/gds.py $(G_DIR)/6_final.def $(PART_DIR)/6_final.gds $(TOP_GDS_LEFS) $(TOP_GDS_CELL)

$(G_STAMPS)/gds.sha256: $(G_GDS_IN) layout-inputs
	@$(call layout_stamp,$@,$(G_GDS_IN),klayout)

$(G_DIR)/6_final.gds: $(G_STAMPS)/gds.sha256
	@mkdir -p $(G_LOGS)
	@echo "layout: hist_top_125 gds"
	klayout -zz -r flow/top/gds.py -rd tech=$(TOP_KIT_DIR)/sg13g2.lyt -rd def_file=$(G_DIR)/6_final.def \
		-rd lefs="$(TOP_GDS_LEFS)" -rd cells=$(TOP_GDS_CELL) \
		-rd blocks=$(PART_DIR)/6_final.gds -rd top=hist_top -rd out=$@ \
		> $(G_LOGS)/gds.log 2>&1 || { tail -n 20 $(G_LOGS)/gds.log; rm -f $@; exit 1; }

.PHONY: final-125 route-125 cts-125 place-125
place-125: $(G_DIR)/3_place.odb
cts-125: $(G_DIR)/4_cts.odb
route-125: $(G_DIR)/5_1_global_route.odb
final-125: $(G_DIR)/6_final.odb $(G_SPEFS) $(G_DIR)/reports/6_final_timing.rpt $(G_DIR)/6_final.gds

# ----------------------------------------------------------------------------
# The released partition timed at 8.0 ns
# ----------------------------------------------------------------------------

GP_DIR    := build/hist_part_125
GP_SPEFS  := $(foreach corner,slow typ fast,$(GP_DIR)/6_final_$(corner).spef)
GP_EXTRACT := flow/grade/extract.tcl flow/grade/rc.tcl flow/common/extract.tcl flow/common/platform.tcl \
              $(PART_DIR)/6_final.def

$(GP_DIR)/stamps/extract.sha256: $(GP_EXTRACT) layout-inputs
	@$(call layout_stamp,$@,$(GP_EXTRACT),openroad)

$(GP_DIR)/6_final_slow.spef: $(GP_DIR)/stamps/extract.sha256
	@mkdir -p $(GP_DIR)/logs
	@echo "layout: hist_part_125 extraction"
	EXTRACT_DEF=$(PART_DIR)/6_final.def EXTRACT_OUT=$(GP_DIR)/6_final \
		openroad -exit -no_init -no_splash -threads $(THREADS) flow/grade/extract.tcl \
		> $(GP_DIR)/logs/extract.log 2>&1 || { tail -n 20 $(GP_DIR)/logs/extract.log; exit 1; }

$(GP_DIR)/6_final_typ.spef $(GP_DIR)/6_final_fast.spef: $(GP_DIR)/6_final_slow.spef

GP_TIMING_IN := flow/grade/timing.tcl flow/common/platform.tcl $(G_PART_SDC) $(PART_DIR)/6_final.def $(GP_SPEFS)

$(GP_DIR)/stamps/timing.sha256: $(GP_TIMING_IN) layout-inputs
	@$(call layout_stamp,$@,$(GP_TIMING_IN),openroad)

# Fails on a negative slack in any mode at either corner
$(GP_DIR)/reports/6_final_timing.rpt: $(GP_DIR)/stamps/timing.sha256
	@mkdir -p $(GP_DIR)/logs $(GP_DIR)/reports
	@echo "layout: hist_part_125 timing"
	for mode in func shift; do for corner in slow fast; do \
		TIMING_DEF=$(PART_DIR)/6_final.def TIMING_SPEF=$(GP_DIR)/6_final TIMING_SDC=$(G_PART_SDC) \
		TIMING_MODE=$$mode CORNER=$$corner TIMING_OUT=$(GP_DIR)/reports/6_final_$${mode}_$$corner \
		openroad -exit -no_init -no_splash -threads $(THREADS) flow/grade/timing.tcl \
		> $(GP_DIR)/logs/timing_$${mode}_$$corner.log 2>&1 || { tail -n 20 $(GP_DIR)/logs/timing_$${mode}_$$corner.log; exit 1; }; \
	done; done
	cat $(GP_DIR)/reports/6_final_{func,shift}_{slow,fast}.rpt > $@.new
	cat $@.new
	awk '$$3 < 0 || $$4 < 0 { bad = 1 } END { exit bad }' $@.new || { echo "hist_part_125: negative slack"; exit 1; }
	mv $@.new $@

.PHONY: timing-part-125
timing-part-125: $(GP_DIR)/reports/6_final_timing.rpt

# ----------------------------------------------------------------------------
# Correlation of the grade's timing with sign-off on the 1.1 layouts
# ----------------------------------------------------------------------------

# Release 1.1's routed top and partition, extracted and timed as the grade
# times its own layouts, against their sign-off runs and the released
# flow's own final figures. Fails on a difference over 20 ps.
CORR_DIR := build/correlation

# $1 label, $2 DEF, $3 SDC, $4 further LEF, $5 further Liberty
define corr_timing
EXTRACT_DEF=$2 EXTRACT_LEFS="$4" EXTRACT_OUT=$(CORR_DIR)/$1 \
	openroad -exit -no_init -no_splash -threads $(THREADS) flow/grade/extract.tcl > $(CORR_DIR)/$1_extract.log 2>&1 \
	|| { tail -n 20 $(CORR_DIR)/$1_extract.log; exit 1; }
for mode in func shift; do for corner in slow fast; do \
	TIMING_DEF=$2 TIMING_LEFS="$4" TIMING_LIBS="$5" TIMING_SPEF=$(CORR_DIR)/$1 TIMING_SDC=$3 \
	TIMING_MODE=$$mode CORNER=$$corner TIMING_OUT=$(CORR_DIR)/$1_$${mode}_$$corner \
	openroad -exit -no_init -no_splash -threads $(THREADS) flow/grade/timing.tcl \
	> $(CORR_DIR)/$1_$${mode}_$$corner.log 2>&1 || { tail -n 20 $(CORR_DIR)/$1_$${mode}_$$corner.log; exit 1; }; \
done; done
endef

.PHONY: correlation
correlation:
	rm -rf $(CORR_DIR) && mkdir -p $(CORR_DIR)
	$(call corr_timing,part,$(PART_DIR)/6_final.def,constraints/hist_part.sdc,,)
	$(call corr_timing,top,$(ECO1_DIR)/6_final.def,constraints/hist_top.sdc,$(PART_VIEWS)/hist_part.lef,$(PART_VIEWS)/hist_part_CORNER.lib)
	status=0; \
	python3 scripts/correlation.py --level hist_part --signoff $(SIGNOFF_DIR)/hist_part/report.json \
		--flow $(CORR_DIR)/part --released-part $(PART_DIR)/reports | tee $(CORR_DIR)/part.txt || status=1; \
	python3 scripts/correlation.py --level hist_top_eco1 --signoff $(SIGNOFF_DIR)/hist_top_eco1/report.json \
		--flow $(CORR_DIR)/top --released-top $(ECO1_DIR)/reports/final_slack.rpt | tee $(CORR_DIR)/top.txt || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# The routed top, and the first VSS tap's crossing under the VDD bus
G_IMAGE_ENV = QT_QPA_PLATFORM=offscreen TOP_BUILD=$(G_DIR) PART_VIEWS=$(PART_VIEWS)

.PHONY: image-125
image-125: $(G_DIR)/6_final.odb
	@mkdir -p $(G_LOGS)
	$(G_IMAGE_ENV) IMAGE_DEF=$(G_DIR)/6_final.def IMAGE_PNG=doc/img/hist_top_125_placed.png \
		openroad -exit -no_splash -no_init flow/top/image.tcl > $(G_LOGS)/image.log 2>&1 \
		|| { tail -n 20 $(G_LOGS)/image.log; exit 1; }
	$(G_IMAGE_ENV) IMAGE_DEF=$(G_DIR)/6_final.def IMAGE_PNG=doc/img/hist_top_125_edge.png \
		openroad -exit -no_splash -no_init flow/grade/image_edge.tcl > $(G_LOGS)/image_edge.log 2>&1 \
		|| { tail -n 20 $(G_LOGS)/image_edge.log; exit 1; }

# ----------------------------------------------------------------------------
# Whole DRC deck and strict antenna deck on the merged GDS
# ----------------------------------------------------------------------------

.PHONY: drc-full-125 antenna-strict-125
drc-full-125:
	$(call drc_full,$(G_DIR)/6_final.gds,hist_top,$(DECK_DIR)/drc_hist_top_125)

antenna-strict-125: $(ANTENNA_STRICT)
	$(call antenna_strict,hist_top_125,$(DECK_DIR)/$(ANTENNA_RUN)_hist_top_125,hist_top)
