# ============================================================================
# top.mk: hist_top layout stages, GDS and pictures
# ============================================================================

TOP_DIR     := build/hist_top
TOP_LOGS    := $(TOP_DIR)/logs
TOP_STAMPS  := $(TOP_DIR)/stamps
TOP_NETLIST := $(TOP_SYNTH)/hist_top.v
TOP_SDC     := constraints/hist_top.sdc
TOP_COMMON  := flow/top/settings.tcl flow/top/common.tcl $(TOP_SDC)
TOP_IMAGE   := doc/img/hist_top_placed.png
TOP_ROUTED  := doc/img/hist_top_routed.png
TOP_TIMING  := flow/top/timing.tcl

# The partition's abstract and both timing views
TOP_PART_VIEWS := $(PART_VIEWS)/hist_part.lef $(PART_VIEWS)/hist_part_slow.lib \
                  $(PART_VIEWS)/hist_part_fast.lib

TOP_ENV = TOP_BUILD=$(TOP_DIR) PART_VIEWS=$(PART_VIEWS) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# $1 checkpoint, $2 script, $3 further inputs. A stage reads the checkpoint
# before it, writes $1.odb and logs to logs/$1.log. Its stamp holds the
# content of every input, so new dates alone never run it again.
define top_stage
$(TOP_STAMPS)/$1.sha256: $2 $3 $(TOP_COMMON) layout-inputs
	@$$(call layout_stamp,$$@,$2 $3 $(TOP_COMMON),$$(PNR))

$(TOP_DIR)/$1.odb: $(TOP_STAMPS)/$1.sha256
	@mkdir -p $(TOP_LOGS)
	@echo "layout: hist_top $1"
	$(TOP_ENV) $$(PNR) $2 > $(TOP_LOGS)/$1.log 2>&1 \
		|| { tail -n 40 $(TOP_LOGS)/$1.log; exit 1; }
	@! grep -E '$$(UNMATCHED_CONSTRAINT)' $(TOP_LOGS)/$1.log \
		|| { echo "hist_top $1: a constraint matches nothing"; rm -f $$@; exit 1; }
endef

$(eval $(call top_stage,2_1_floorplan,flow/top/floorplan.tcl,$(TOP_NETLIST) $(TOP_PART_VIEWS)))
$(eval $(call top_stage,2_2_pdn,flow/top/pdn.tcl,$(TOP_DIR)/2_1_floorplan.odb))
$(eval $(call top_stage,2_floorplan,flow/top/scan_swap.tcl,$(TOP_DIR)/2_2_pdn.odb))
$(eval $(call top_stage,3_1_global_place,flow/top/global_place.tcl,$(TOP_DIR)/2_floorplan.odb))
$(eval $(call top_stage,3_2_scan_stitch,flow/top/scan_stitch.tcl,$(TOP_DIR)/3_1_global_place.odb))
$(eval $(call top_stage,3_place,flow/top/detail_place.tcl,flow/common/flow_rules.tcl $(TOP_DIR)/3_2_scan_stitch.odb))
$(eval $(call top_stage,4_cts,flow/top/cts.tcl,$(TOP_TIMING) $(TOP_DIR)/3_place.odb $(TOP_PART_VIEWS)))
$(eval $(call top_stage,5_1_global_route,flow/top/global_route.tcl,$(TOP_TIMING) $(TOP_DIR)/4_cts.odb))
$(eval $(call top_stage,5_route,flow/top/route.tcl,$(TOP_TIMING) $(TOP_DIR)/5_1_global_route.odb))
$(eval $(call top_stage,6_final,flow/top/final.tcl,$(TOP_TIMING) $(TOP_DIR)/5_route.odb))

# The final stage writes its DEF, netlist and SPEF beside its database
$(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef: $(TOP_DIR)/6_final.odb

# The views come from the partition's own rules
$(PART_VIEWS)/hist_part.lef $(PART_VIEWS)/hist_part_fast.lib: $(PART_VIEWS)/hist_part_slow.lib

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# KLayout merges the DEF with the kit's cells and the partition's own GDS
TOP_KIT_DIR  := $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_GDS_LEFS := $(TOP_KIT_DIR)/lef/sg13g2_tech.lef $(TOP_KIT_DIR)/lef/sg13g2_stdcell.lef $(PART_VIEWS)/hist_part.lef
TOP_GDS_CELL := $(TOP_KIT_DIR)/gds/sg13g2_stdcell.gds
TOP_GDS_IN   := flow/top/gds.py $(TOP_DIR)/6_final.def $(PART_DIR)/6_final.gds $(TOP_GDS_LEFS) $(TOP_GDS_CELL)

$(TOP_STAMPS)/gds.sha256: $(TOP_GDS_IN) layout-inputs
	@$(call layout_stamp,$@,$(TOP_GDS_IN),klayout)

$(TOP_DIR)/6_final.gds: $(TOP_STAMPS)/gds.sha256
	@mkdir -p $(TOP_LOGS)
	@echo "layout: hist_top gds"
	klayout -zz -r flow/top/gds.py -rd tech=$(TOP_KIT_DIR)/sg13g2.lyt -rd def_file=$(TOP_DIR)/6_final.def \
		-rd lefs="$(TOP_GDS_LEFS)" -rd cells=$(TOP_GDS_CELL) \
		-rd blocks=$(PART_DIR)/6_final.gds -rd top=hist_top -rd out=$@ \
		> $(TOP_LOGS)/gds.log 2>&1 || { tail -n 20 $(TOP_LOGS)/gds.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# OpenROAD draws it from the DEF, since it cannot read the flow's database
$(TOP_STAMPS)/image.sha256: flow/top/image.tcl $(TOP_DIR)/3_place.odb layout-inputs
	@$(call layout_stamp,$@,flow/top/image.tcl $(TOP_DIR)/3_place.def $(PART_VIEWS)/hist_part.lef,openroad)

$(TOP_IMAGE): $(TOP_STAMPS)/image.sha256
	@mkdir -p $(TOP_LOGS) $(dir $@)
	QT_QPA_PLATFORM=offscreen $(TOP_ENV) openroad -exit -no_splash -no_init flow/top/image.tcl \
		> $(TOP_LOGS)/image.log 2>&1 || { tail -n 20 $(TOP_LOGS)/image.log; exit 1; }

# The routed picture shows the signal layers above Metal2 as well
$(TOP_STAMPS)/image_routed.sha256: flow/top/image.tcl $(TOP_DIR)/6_final.odb layout-inputs
	@$(call layout_stamp,$@,flow/top/image.tcl $(TOP_DIR)/6_final.def $(PART_VIEWS)/hist_part.lef,openroad)

$(TOP_ROUTED): $(TOP_STAMPS)/image_routed.sha256
	@mkdir -p $(TOP_LOGS) $(dir $@)
	QT_QPA_PLATFORM=offscreen $(TOP_ENV) IMAGE_DEF=$(TOP_DIR)/6_final.def IMAGE_PNG=$@ IMAGE_ROUTED=1 \
		openroad -exit -no_splash -no_init flow/top/image.tcl \
		> $(TOP_LOGS)/image_routed.log 2>&1 || { tail -n 20 $(TOP_LOGS)/image_routed.log; exit 1; }

# The whole block from its merged GDS, with the partitions' cells and SRAMs,
# at one row height (3.78 um) to a pixel, and its copy for the README
TOP_BLOCK_IMAGE := $(TOP_DIR)/hist_top_block.png
TOP_SMALL       := doc/img/hist_top_small.png
TOP_BLOCK_IN    := flow/top/gds_image.py $(TOP_DIR)/6_final.gds

$(TOP_STAMPS)/image_block.sha256: $(TOP_BLOCK_IN) layout-inputs
	@$(call layout_stamp,$@,$(TOP_BLOCK_IN),klayout)

$(TOP_BLOCK_IMAGE): $(TOP_STAMPS)/image_block.sha256
	@mkdir -p $(TOP_LOGS)
	klayout -zz -r flow/top/gds_image.py -rd gds=$(TOP_DIR)/6_final.gds -rd top=hist_top -rd block=hist_part \
		-rd pixel=3.78 -rd out=$@ > $(TOP_LOGS)/image_block.log 2>&1 \
		|| { tail -n 20 $(TOP_LOGS)/image_block.log; rm -f $@; exit 1; }

.PHONY: image-block
image-block: $(TOP_BLOCK_IMAGE)
	cp $(TOP_BLOCK_IMAGE) $(TOP_SMALL)

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

# The placed and the routed layout are both checked, and the target fails if
# either fails. Missing inputs fail the check, so nothing is built here.
TOP_CHECK_FLOORPLAN = PART_VIEWS=$(PART_VIEWS) python3 scripts/check_floorplan.py hist_top

.PHONY: check-floorplan-top
check-floorplan-top:
	status=0; \
	$(TOP_CHECK_FLOORPLAN) $(TOP_DIR)/3_place.def --taps $(TOP_DIR)/taps.txt || status=1; \
	$(TOP_CHECK_FLOORPLAN) $(TOP_DIR)/6_final.def --routed --taps $(TOP_DIR)/taps.txt || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: floorplan-top place-top cts-top route-top final-top image-top clean-top

floorplan-top: $(TOP_DIR)/2_floorplan.odb
place-top: $(TOP_DIR)/3_place.odb
cts-top: $(TOP_DIR)/4_cts.odb
route-top: $(TOP_DIR)/5_route.odb
final-top: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.gds
image-top: $(TOP_IMAGE) $(TOP_ROUTED) image-block

clean-top:
	rm -rf $(TOP_DIR)/*.odb $(TOP_DIR)/*.def $(TOP_DIR)/*.v $(TOP_DIR)/*.txt $(TOP_DIR)/*.spef \
		$(TOP_DIR)/*.gds $(TOP_DIR)/*.toml $(TOP_STAMPS) $(TOP_LOGS) $(TOP_DIR)/reports
