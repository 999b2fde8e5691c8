# ============================================================================
# lr_part.mk: hist_part_lr layout, parasitics, timing, GDS and views
# ============================================================================

LRP_LOGS     := $(LRP_DIR)/logs
LRP_STAMPS   := $(LRP_DIR)/stamps
LRP_REPORTS  := $(LRP_DIR)/reports
LRP_VIEW_DIR := $(LRP_DIR)/views
LRP_NETLIST  := $(LRP_SYNTH)/hist_part.v
LRP_COMMON   := flow/common/platform.tcl flow/part/settings.tcl flow/lr/part.tcl flow/lr/settings.tcl \
                flow/grade/rc.tcl flow/common/extract.tcl $(LRP_SDC) /opt/signoff/sdc.tcl
LRP_IMAGE    := doc/img/hist_part_lr_placed.png
LRP_ROUTED   := doc/img/hist_part_lr_routed.png
LRP_MODES    := func shift
LRP_CORNERS  := slow fast

LRP_ENV      = BUILD_DIR=$(LRP_DIR) NETLIST=$(LRP_NETLIST) SDC_FILE=$(LRP_SDC)
LRP_OPENROAD = openroad -exit -no_init -no_splash -threads $(LR_THREADS)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# $1 checkpoint, $2 stage script, $3 further inputs, $4 further environment.
# Every stage runs under flow/lr/part.tcl at the thread count of PNR_LR,
# writes $1.odb, logs to logs/$1.log with its wall time in logs/$1.time,
# and reports its timing and SRAM read class in reports/$1_*.rpt.
# LR_PARASITICS names the wires of those reports.
define lrp_stage
$(LRP_STAMPS)/$1.sha256: $2 $3 $(LRP_COMMON) layout-inputs
	@$$(call layout_stamp,$$@,$2 $3 $(LRP_COMMON),$$(PNR_LR) $4)

$(LRP_DIR)/$1.odb: $(LRP_STAMPS)/$1.sha256
	@mkdir -p $(LRP_LOGS)
	@echo "layout: hist_part_lr $1"
	$(LRP_ENV) LR_STAGE=$1 LR_SCRIPT=$2 $4 /usr/bin/time -f '%e s wall, %M kB peak' -o $(LRP_LOGS)/$1.time \
		$$(PNR_LR) flow/lr/part.tcl > $(LRP_LOGS)/$1.log 2>&1 \
		|| { tail -n 40 $(LRP_LOGS)/$1.log; exit 1; }
	@! grep -E '$$(UNMATCHED_CONSTRAINT)' $(LRP_LOGS)/$1.log \
		|| { echo "hist_part_lr $1: a constraint matches nothing"; rm -f $$@; exit 1; }
endef

LRP_PLACED := LR_PARASITICS=placement

$(eval $(call lrp_stage,2_1_floorplan,flow/lr/floorplan.tcl,$(LRP_NETLIST)))
$(eval $(call lrp_stage,2_1_pins,flow/lr/part_pins.tcl,$(LRP_DIR)/2_1_floorplan.odb))
$(eval $(call lrp_stage,2_2_scan_swap,flow/part/scan_swap.tcl,flow/common/scan.tcl $(LRP_DIR)/2_1_pins.odb,\
	LR_READ_DB=$(LRP_DIR)/2_1_pins.odb))
$(eval $(call lrp_stage,2_floorplan,flow/part/pdn.tcl,$(LRP_DIR)/2_2_scan_swap.odb))
$(eval $(call lrp_stage,2_3_spares,flow/lr/spares.tcl,$(LRP_DIR)/2_floorplan.odb))
$(eval $(call lrp_stage,3_1_global,flow/lr/part_global_place.tcl,flow/part/global_place.tcl $(LRP_DIR)/2_3_spares.odb,\
	LR_READ_DB=$(LRP_DIR)/2_3_spares.odb $(LRP_PLACED)))
$(eval $(call lrp_stage,3_2_scan_stitch,flow/part/scan_stitch.tcl,flow/common/scan.tcl $(LRP_DIR)/3_1_global.odb,\
	$(LRP_PLACED)))
$(eval $(call lrp_stage,3_place,flow/part/detail_place.tcl,flow/common/flow_rules.tcl $(LRP_DIR)/3_2_scan_stitch.odb,\
	$(LRP_PLACED)))
$(eval $(call lrp_stage,3_3_root_gates,flow/lp/root_gates.tcl,$(LRP_DIR)/3_place.odb,$(LRP_PLACED)))
$(eval $(call lrp_stage,4_cts,flow/part/cts.tcl,$(LRP_DIR)/3_3_root_gates.odb,\
	LR_READ_DB=$(LRP_DIR)/3_3_root_gates.odb $(LRP_PLACED)))
$(eval $(call lrp_stage,5_1_grt,flow/part/global_route.tcl,$(LRP_DIR)/4_cts.odb,LR_PARASITICS=global_routing))
$(eval $(call lrp_stage,5_route,flow/part/detail_route.tcl,$(LRP_DIR)/5_1_grt.odb,LR_PARASITICS=skip))
$(eval $(call lrp_stage,6_final,flow/lp/final.tcl,$(LRP_DIR)/5_route.odb,LR_PARASITICS=skip))

$(LRP_DIR)/2_floorplan.def $(LRP_DIR)/3_place.def: $(LRP_DIR)/%.def: $(LRP_DIR)/%.odb
$(LRP_DIR)/6_final.def $(LRP_DIR)/6_final.v: $(LRP_DIR)/6_final.odb
$(LRP_VIEW_DIR)/hist_part_floorplan.lef: $(LRP_DIR)/2_floorplan.odb

# ----------------------------------------------------------------------------
# Paths on the global routes
# ----------------------------------------------------------------------------

# Worst setup and hold paths on the global routes, which the released stage
# leaves out
LRP_GRT_PATHS := $(LRP_REPORTS)/5_1_grt_setup.rpt

$(LRP_STAMPS)/grt_paths.sha256: flow/lp/grt_paths.tcl $(LRP_DIR)/5_1_grt.odb $(LRP_COMMON) layout-inputs
	@$(call layout_stamp,$@,flow/lp/grt_paths.tcl $(LRP_DIR)/5_1_grt.odb $(LRP_COMMON),$(PNR_LR))

$(LRP_GRT_PATHS): $(LRP_STAMPS)/grt_paths.sha256
	@mkdir -p $(LRP_LOGS)
	$(LRP_ENV) LR_SCRIPT=flow/lp/grt_paths.tcl LR_PARASITICS=skip $(PNR_LR) flow/lr/part.tcl \
		> $(LRP_LOGS)/grt_paths.log 2>&1 || { tail -n 20 $(LRP_LOGS)/grt_paths.log; exit 1; }

# ----------------------------------------------------------------------------
# Parasitics and timing as sign-off reads them
# ----------------------------------------------------------------------------

# OpenROAD runs under the same wrapper, which gives it the 1024x16's views
LRP_SPEFS   := $(foreach corner,slow typ fast,$(LRP_DIR)/6_final_$(corner).spef)
LRP_EXTRACT := flow/grade/extract.tcl flow/lr/part.tcl $(LRP_COMMON) $(LRP_DIR)/6_final.def

$(LRP_STAMPS)/extract.sha256: $(LRP_EXTRACT) layout-inputs
	@$(call layout_stamp,$@,$(LRP_EXTRACT),openroad)

$(LRP_DIR)/6_final_slow.spef: $(LRP_STAMPS)/extract.sha256
	@mkdir -p $(LRP_LOGS)
	@echo "layout: hist_part_lr extraction"
	LR_SCRIPT=flow/grade/extract.tcl LR_PARASITICS=skip $(LRP_ENV) \
		EXTRACT_DEF=$(LRP_DIR)/6_final.def EXTRACT_OUT=$(LRP_DIR)/6_final \
		$(LRP_OPENROAD) flow/lr/part.tcl > $(LRP_LOGS)/extract.log 2>&1 \
		|| { tail -n 20 $(LRP_LOGS)/extract.log; exit 1; }

$(LRP_DIR)/6_final_typ.spef $(LRP_DIR)/6_final_fast.spef: $(LRP_DIR)/6_final_slow.spef

# One session a mode and corner, each with its SRAM read class in
# reports/6_final_MODE_CORNER_sram_read.rpt. Fails on a negative slack in
# any of them.
LRP_TIMING    := $(LRP_REPORTS)/6_final_timing.rpt
LRP_TIMING_IN := flow/grade/timing.tcl $(LRP_COMMON) $(LRP_DIR)/6_final.def $(LRP_SPEFS)

$(LRP_STAMPS)/timing.sha256: $(LRP_TIMING_IN) layout-inputs
	@$(call layout_stamp,$@,$(LRP_TIMING_IN),openroad)

$(LRP_TIMING): $(LRP_STAMPS)/timing.sha256
	@mkdir -p $(LRP_LOGS) $(LRP_REPORTS)
	@echo "layout: hist_part_lr timing"
	for mode in $(LRP_MODES); do for corner in $(LRP_CORNERS); do \
		LR_SCRIPT=flow/grade/timing.tcl LR_PARASITICS=loaded LR_STAGE=6_final_$${mode}_$$corner $(LRP_ENV) \
		TIMING_DEF=$(LRP_DIR)/6_final.def TIMING_SPEF=$(LRP_DIR)/6_final TIMING_SDC=$(LRP_SDC) \
		TIMING_MODE=$$mode CORNER=$$corner TIMING_OUT=$(LRP_REPORTS)/6_final_$${mode}_$$corner \
		$(LRP_OPENROAD) flow/lr/part.tcl > $(LRP_LOGS)/timing_$${mode}_$$corner.log 2>&1 \
		|| { tail -n 20 $(LRP_LOGS)/timing_$${mode}_$$corner.log; exit 1; }; \
	done; done
	cat $(foreach mode,$(LRP_MODES),$(foreach corner,$(LRP_CORNERS),$(LRP_REPORTS)/6_final_$(mode)_$(corner).rpt)) > $@.new
	cat $@.new
	awk 'NF != 4 { bad = 1 } $$3 < 0 || $$4 < 0 { bad = 1 } END { exit bad || NR == 0 }' $@.new \
		|| { echo "hist_part_lr: negative slack or an unread summary"; rm -f $@.new; exit 1; }
	mv $@.new $@

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# KLayout merges the DEF with the cells' and the 1024x16's layouts
LRP_GDS_LEFS  := $(PART_KIT)/lef/sg13g2_tech.lef $(PART_KIT)/lef/sg13g2_stdcell.lef \
                 $(PART_SRAM_DIR)/lef/$(LR_SRAM).lef
LRP_GDS_CELLS := $(PART_KIT)/gds/sg13g2_stdcell.gds $(PART_SRAM_DIR)/gds/$(LR_SRAM).gds

$(LRP_STAMPS)/gds.sha256: flow/common/merge_gds.py $(LRP_DIR)/6_final.def layout-inputs
	@$(call layout_stamp,$@,flow/common/merge_gds.py $(LRP_DIR)/6_final.def $(LRP_GDS_LEFS) $(LRP_GDS_CELLS),klayout)

$(LRP_DIR)/6_final.gds: $(LRP_STAMPS)/gds.sha256
	@mkdir -p $(LRP_LOGS)
	@echo "layout: hist_part_lr GDS"
	klayout -zz -r flow/common/merge_gds.py -rd def_path=$(LRP_DIR)/6_final.def -rd top=hist_part \
		-rd lyt=$(PART_KIT)/sg13g2.lyt -rd layer_map=$(PART_KIT)/sg13g2.map \
		-rd lefs="$(LRP_GDS_LEFS)" -rd gds="$(LRP_GDS_CELLS)" -rd allow_empty='$(PART_GDS_EMPTY)' \
		-rd out=$@ > $(LRP_LOGS)/gds.log 2>&1 || { tail -n 20 $(LRP_LOGS)/gds.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------

# The released views script, one session a corner, each reading that
# corner's SPEF of the extraction above
LRP_VIEWS_IN := flow/part/views.tcl $(LRP_DIR)/6_final.odb $(LRP_SPEFS) $(LRP_COMMON)

$(LRP_STAMPS)/views.sha256: $(LRP_VIEWS_IN) layout-inputs
	@$(call layout_stamp,$@,$(LRP_VIEWS_IN),$(PNR_LR))

$(LRP_VIEW_DIR)/hist_part_slow.lib: $(LRP_STAMPS)/views.sha256
	@mkdir -p $(LRP_LOGS) $(LRP_VIEW_DIR)
	@echo "layout: hist_part_lr views"
	for corner in slow typ fast; do \
		CORNER=$$corner LR_SCRIPT=flow/part/views.tcl LR_PARASITICS=skip $(LRP_ENV) $(PNR_LR) flow/lr/part.tcl \
			> $(LRP_LOGS)/views_$$corner.log 2>&1 || { tail -n 40 $(LRP_LOGS)/views_$$corner.log; exit 1; }; \
	done

$(addprefix $(LRP_VIEW_DIR)/,hist_part.lef hist_part_typ.lib hist_part_fast.lib): $(LRP_VIEW_DIR)/hist_part_slow.lib

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# Generated: drawn by OpenROAD from the DEF, since the layout database is
# not in its format
LRP_IMAGE_ENV = QT_QPA_PLATFORM=offscreen LR_SCRIPT=flow/lr/part_image.tcl LR_PARASITICS=skip $(LRP_ENV)
LRP_IMAGE_IN  := flow/part/image.tcl flow/lr/part_image.tcl flow/lr/part.tcl

$(LRP_STAMPS)/image.sha256: $(LRP_IMAGE_IN) $(LRP_DIR)/3_place.def layout-inputs
	@$(call layout_stamp,$@,$(LRP_IMAGE_IN) $(LRP_DIR)/3_place.def,openroad)

$(LRP_IMAGE): $(LRP_STAMPS)/image.sha256
	@mkdir -p $(LRP_LOGS)
	$(LRP_IMAGE_ENV) IMAGE_STAGE=placed IMAGE_DEF=$(LRP_DIR)/3_place.def IMAGE_FILE=$@ \
		$(LRP_OPENROAD) flow/lr/part.tcl > $(LRP_LOGS)/image.log 2>&1 || { tail -n 20 $(LRP_LOGS)/image.log; exit 1; }

$(LRP_STAMPS)/image_routed.sha256: $(LRP_IMAGE_IN) $(LRP_DIR)/6_final.def layout-inputs
	@$(call layout_stamp,$@,$(LRP_IMAGE_IN) $(LRP_DIR)/6_final.def,openroad)

$(LRP_ROUTED): $(LRP_STAMPS)/image_routed.sha256
	@mkdir -p $(LRP_LOGS)
	$(LRP_IMAGE_ENV) IMAGE_STAGE=routed IMAGE_DEF=$(LRP_DIR)/6_final.def IMAGE_FILE=$@ \
		$(LRP_OPENROAD) flow/lr/part.tcl > $(LRP_LOGS)/image_routed.log 2>&1 \
		|| { tail -n 20 $(LRP_LOGS)/image_routed.log; exit 1; }

# ----------------------------------------------------------------------------
# Floorplan, scan and spare cells
# ----------------------------------------------------------------------------

# Fails on a missing input, as on any fault
FLOORPLAN_PART_LR_DEF ?= $(LRP_DIR)/3_place.def

.PHONY: check-floorplan-part-lr
check-floorplan-part-lr:
	python3 scripts/check_floorplan_lr.py $(FLOORPLAN_PART_LR_DEF)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: floorplan-part-lr place-part-lr cts-part-lr route-part-lr final-part-lr image-part-lr \
	clean-part-lr

floorplan-part-lr: $(LRP_DIR)/2_3_spares.odb
place-part-lr: $(LRP_DIR)/3_place.odb
cts-part-lr: $(LRP_DIR)/4_cts.odb
route-part-lr: $(LRP_DIR)/5_route.odb $(LRP_GRT_PATHS)
final-part-lr: $(LRP_DIR)/6_final.odb $(LRP_DIR)/6_final.gds $(LRP_SPEFS) $(LRP_VIEW_DIR)/hist_part_slow.lib \
	$(LRP_GRT_PATHS) $(LRP_TIMING)
image-part-lr: $(LRP_IMAGE) $(LRP_ROUTED)

# Everything but the netlist in synth/
clean-part-lr:
	rm -rf $(LRP_DIR)/*.odb $(LRP_DIR)/*.def $(LRP_DIR)/*.v $(LRP_DIR)/*.spef $(LRP_DIR)/*.gds \
		$(LRP_STAMPS) $(LRP_LOGS) $(LRP_REPORTS) $(LRP_VIEW_DIR)
