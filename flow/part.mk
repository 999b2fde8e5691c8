# ============================================================================
# part.mk: hist_part layout stages, GDS, timing and views
# ============================================================================

PART_DIR     := build/hist_part
PART_LOGS    := $(PART_DIR)/logs
PART_VIEWS   := $(PART_DIR)/views
PART_STAMPS  := $(PART_DIR)/stamps
PART_NETLIST := $(PART_DIR)/synth/hist_part.v
PART_SDC     := constraints/hist_part.sdc
PART_COMMON  := flow/common/platform.tcl flow/part/settings.tcl $(PART_SDC)
PART_IMAGE   := doc/img/hist_part_placed.png
PART_ROUTED  := doc/img/hist_part_routed.png

PART_ENV = BUILD_DIR=$(PART_DIR) NETLIST=$(PART_NETLIST) SDC_FILE=$(PART_SDC)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# $1 checkpoint, $2 script, $3 further inputs. Each stage reads the one
# before it, writes $1.odb, and logs to logs/$1.log.
define part_stage
$(PART_STAMPS)/$1.sha256: $2 $3 $(PART_COMMON) layout-inputs
	@$$(call layout_stamp,$$@,$2 $3 $(PART_COMMON),$$(PNR))

$(PART_DIR)/$1.odb: $(PART_STAMPS)/$1.sha256
	@mkdir -p $(PART_LOGS)
	@echo "layout: hist_part $1"
	$(PART_ENV) $$(PNR) $2 > $(PART_LOGS)/$1.log 2>&1 \
		|| { tail -n 40 $(PART_LOGS)/$1.log; exit 1; }
	@! grep -E '$$(UNMATCHED_CONSTRAINT)' $(PART_LOGS)/$1.log \
		|| { echo "hist_part $1: a constraint matches nothing"; rm -f $$@; exit 1; }
endef

$(eval $(call part_stage,2_1_floorplan,flow/part/floorplan.tcl,$(PART_NETLIST)))
$(eval $(call part_stage,2_2_scan_swap,flow/part/scan_swap.tcl,flow/common/scan.tcl $(PART_DIR)/2_1_floorplan.odb))
$(eval $(call part_stage,2_floorplan,flow/part/pdn.tcl,$(PART_DIR)/2_2_scan_swap.odb))
$(eval $(call part_stage,3_1_global,flow/part/global_place.tcl,$(PART_DIR)/2_floorplan.odb))
$(eval $(call part_stage,3_2_scan_stitch,flow/part/scan_stitch.tcl,flow/common/scan.tcl $(PART_DIR)/3_1_global.odb))
$(eval $(call part_stage,3_place,flow/part/detail_place.tcl,flow/common/flow_rules.tcl $(PART_DIR)/3_2_scan_stitch.odb))
$(eval $(call part_stage,4_cts,flow/part/cts.tcl,$(PART_DIR)/3_place.odb))
$(eval $(call part_stage,5_1_grt,flow/part/global_route.tcl,$(PART_DIR)/4_cts.odb))
$(eval $(call part_stage,5_route,flow/part/detail_route.tcl,$(PART_DIR)/5_1_grt.odb))
$(eval $(call part_stage,6_final,flow/part/final.tcl,flow/common/extract.tcl $(PART_DIR)/5_route.odb))

# The final stage writes its DEF, netlist and parasitics beside its database
PART_SPEFS := $(foreach corner,slow typ fast,$(PART_DIR)/6_final_$(corner).spef)
$(PART_DIR)/6_final.def $(PART_DIR)/6_final.v $(PART_SPEFS): $(PART_DIR)/6_final.odb

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# KLayout merges the DEF with the cells' and the SRAM's layouts. The SRAM's
# LEF names placeholder cells that have no layout.
PART_KIT       := $(FLOW_HOME)/platforms/ihp-sg13g2
PART_SRAM_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PART_SRAM      := RM_IHPSG13_2P_512x16_c2_bm_bist
PART_GDS_LEFS  := $(PART_KIT)/lef/sg13g2_tech.lef $(PART_KIT)/lef/sg13g2_stdcell.lef \
                  $(PART_SRAM_DIR)/lef/$(PART_SRAM).lef
PART_GDS_CELLS := $(PART_KIT)/gds/sg13g2_stdcell.gds $(PART_SRAM_DIR)/gds/$(PART_SRAM).gds
PART_GDS_EMPTY := RM_IHPSG13_2P_BITKIT_16x2_.*

$(PART_STAMPS)/gds.sha256: flow/common/merge_gds.py $(PART_DIR)/6_final.odb layout-inputs
	@$(call layout_stamp,$@,flow/common/merge_gds.py $(PART_DIR)/6_final.def $(PART_GDS_LEFS) $(PART_GDS_CELLS),klayout)

$(PART_DIR)/6_final.gds: $(PART_STAMPS)/gds.sha256
	@mkdir -p $(PART_LOGS)
	@echo "layout: hist_part GDS"
	klayout -zz -r flow/common/merge_gds.py -rd def_path=$(PART_DIR)/6_final.def -rd top=hist_part \
		-rd lyt=$(PART_KIT)/sg13g2.lyt -rd layer_map=$(PART_KIT)/sg13g2.map \
		-rd lefs="$(PART_GDS_LEFS)" -rd gds="$(PART_GDS_CELLS)" -rd allow_empty='$(PART_GDS_EMPTY)' \
		-rd out=$@ > $(PART_LOGS)/gds.log 2>&1 || { tail -n 20 $(PART_LOGS)/gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Final timing
# ----------------------------------------------------------------------------

# One session for each mode and corner, as sign-off times them
PART_TIMING := $(PART_DIR)/reports/6_final_func_slow.rpt

$(PART_STAMPS)/timing.sha256: flow/part/timing.tcl $(PART_DIR)/6_final.odb $(PART_COMMON) layout-inputs
	@$(call layout_stamp,$@,flow/part/timing.tcl $(PART_DIR)/6_final.odb $(PART_SPEFS) $(PART_COMMON),$(PNR))

$(PART_TIMING): $(PART_STAMPS)/timing.sha256
	@mkdir -p $(PART_LOGS)
	@echo "layout: hist_part final timing"
	for mode in func shift; do for corner in slow fast; do \
		SIGNOFF_MODE=$$mode CORNER=$$corner $(PART_ENV) $(PNR) flow/part/timing.tcl \
			> $(PART_LOGS)/timing_$${mode}_$$corner.log 2>&1 \
			|| { tail -n 40 $(PART_LOGS)/timing_$${mode}_$$corner.log; exit 1; }; \
	done; done
	grep -H -e '^wns' -e '^worst slack min' $(PART_DIR)/reports/6_final_*_{slow,fast}.rpt

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------

# One session a corner, and the abstract with the slow one
$(PART_STAMPS)/views.sha256: flow/part/views.tcl $(PART_DIR)/6_final.odb $(PART_COMMON) layout-inputs
	@$(call layout_stamp,$@,flow/part/views.tcl $(PART_DIR)/6_final.odb $(PART_SPEFS) $(PART_COMMON),$(PNR))

$(PART_VIEWS)/hist_part_slow.lib: $(PART_STAMPS)/views.sha256
	@mkdir -p $(PART_LOGS) $(PART_VIEWS)
	@echo "layout: hist_part views"
	for corner in slow typ fast; do \
		CORNER=$$corner $(PART_ENV) $(PNR) flow/part/views.tcl > $(PART_LOGS)/views_$$corner.log 2>&1 \
			|| { tail -n 40 $(PART_LOGS)/views_$$corner.log; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Picture and floorplan check
# ----------------------------------------------------------------------------

# The picture is drawn by OpenROAD, which reads the DEF, since the layout
# database of the flow is not in its format
$(PART_STAMPS)/image.sha256: flow/part/image.tcl $(PART_DIR)/3_place.odb $(PART_COMMON) layout-inputs
	@$(call layout_stamp,$@,flow/part/image.tcl $(PART_DIR)/3_place.def $(PART_COMMON),openroad)

$(PART_IMAGE): $(PART_STAMPS)/image.sha256
	@mkdir -p $(PART_LOGS)
	QT_QPA_PLATFORM=offscreen $(PART_ENV) openroad -exit -no_splash -no_init flow/part/image.tcl \
		> $(PART_LOGS)/image.log 2>&1 || { tail -n 20 $(PART_LOGS)/image.log; exit 1; }

$(PART_STAMPS)/image_routed.sha256: flow/part/image.tcl $(PART_DIR)/6_final.odb $(PART_COMMON) layout-inputs
	@$(call layout_stamp,$@,flow/part/image.tcl $(PART_DIR)/6_final.def $(PART_COMMON),openroad)

$(PART_ROUTED): $(PART_STAMPS)/image_routed.sha256
	@mkdir -p $(PART_LOGS)
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=routed IMAGE_DEF=$(PART_DIR)/6_final.def IMAGE_FILE=$@ \
		$(PART_ENV) openroad -exit -no_splash -no_init flow/part/image.tcl \
		> $(PART_LOGS)/image_routed.log 2>&1 || { tail -n 20 $(PART_LOGS)/image_routed.log; exit 1; }

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: floorplan-part place-part cts-part route-part final-part gds-part timing-part views-part \
	image-part check-part clean-part

floorplan-part: $(PART_DIR)/2_floorplan.odb
place-part: $(PART_DIR)/3_place.odb
cts-part: $(PART_DIR)/4_cts.odb
route-part: $(PART_DIR)/5_route.odb
final-part: $(PART_DIR)/6_final.gds $(PART_TIMING) $(PART_VIEWS)/hist_part_slow.lib
gds-part: $(PART_DIR)/6_final.gds
timing-part: $(PART_TIMING)
views-part: $(PART_VIEWS)/hist_part_slow.lib
image-part: $(PART_IMAGE) $(PART_ROUTED)

check-part: $(PART_DIR)/3_place.odb
	python3 scripts/check_floorplan.py hist_part $(PART_DIR)/3_place.def

clean-part:
	rm -rf $(PART_DIR)/*.odb $(PART_DIR)/*.def $(PART_DIR)/*.v $(PART_DIR)/*.spef \
		$(PART_DIR)/*.gds $(PART_STAMPS) $(PART_LOGS) $(PART_DIR)/reports $(PART_VIEWS)
