# ============================================================================
# lp_top.mk: low-power top layout, parasitics, timing and GDS
# ============================================================================
#
# The top of release 1.3 is synthesized from the low-power sources and laid
# out on the released outline by the released stage scripts under the
# grade's settings and grid (flow/grade/top.tcl), with the low-power
# partition's views.

LP_STAMPS     := $(LP_DIR)/stamps
LP_LOGS       := $(LP_DIR)/logs
LP_NETLIST    := $(LP_SYNTH)/hist_top.v
LPP_VIEWS     := $(LPP_DIR)/views
LP_PART_VIEWS := $(LPP_VIEWS)/hist_part.lef $(LPP_VIEWS)/hist_part_slow.lib $(LPP_VIEWS)/hist_part_fast.lib
LP_COMMON     := flow/grade/top.tcl flow/grade/settings.tcl flow/grade/rc.tcl flow/common/extract.tcl \
                 flow/top/settings.tcl flow/top/common.tcl $(LP_SDC)
LP_ENV         = TOP_BUILD=$(LP_DIR) PART_VIEWS=$(LPP_VIEWS) TOP_NETLIST=$(LP_NETLIST) TOP_SDC=$(LP_SDC)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# $1 checkpoint, $2 stage script, $3 further inputs, as for the grade
define lp_top_stage
$(LP_STAMPS)/$1.sha256: $2 $3 $(LP_COMMON) layout-inputs
	@$$(call layout_stamp,$$@,$2 $3 $(LP_COMMON),$$(PNR))

$(LP_DIR)/$1.odb: $(LP_STAMPS)/$1.sha256
	@mkdir -p $(LP_LOGS)
	@echo "layout: hist_top_lp $1"
	$(LP_ENV) GRADE_SCRIPT=$2 $$(PNR) flow/grade/top.tcl > $(LP_LOGS)/$1.log 2>&1 \
		|| { tail -n 40 $(LP_LOGS)/$1.log; exit 1; }
	@! grep -E '$$(UNMATCHED_CONSTRAINT)' $(LP_LOGS)/$1.log \
		|| { echo "hist_top_lp $1: a constraint matches nothing"; rm -f $$@; exit 1; }
endef

$(eval $(call lp_top_stage,2_1_floorplan,flow/top/floorplan.tcl,$(LP_NETLIST) $(LP_PART_VIEWS)))
$(eval $(call lp_top_stage,2_2_pdn,$(G_PDN),flow/top/pdn.tcl $(LP_DIR)/2_1_floorplan.odb))
$(eval $(call lp_top_stage,2_floorplan,flow/top/scan_swap.tcl,$(LP_DIR)/2_2_pdn.odb))
$(eval $(call lp_top_stage,3_1_global_place,flow/top/global_place.tcl,$(LP_DIR)/2_floorplan.odb))
$(eval $(call lp_top_stage,3_2_scan_stitch,flow/top/scan_stitch.tcl,$(LP_DIR)/3_1_global_place.odb))
$(eval $(call lp_top_stage,3_place,flow/top/detail_place.tcl,flow/common/flow_rules.tcl $(LP_DIR)/3_2_scan_stitch.odb))
$(eval $(call lp_top_stage,4_cts,flow/top/cts.tcl,$(TOP_TIMING) $(LP_DIR)/3_place.odb $(LP_PART_VIEWS)))
$(eval $(call lp_top_stage,5_1_global_route,flow/top/global_route.tcl,$(TOP_TIMING) $(LP_DIR)/4_cts.odb))
$(eval $(call lp_top_stage,5_route,flow/top/route.tcl,$(TOP_TIMING) $(LP_DIR)/5_1_global_route.odb))
$(eval $(call lp_top_stage,6_final,flow/grade/final.tcl,$(TOP_TIMING) $(LP_DIR)/5_route.odb))

$(LP_DIR)/6_final.def $(LP_DIR)/6_final.v: $(LP_DIR)/6_final.odb

# ----------------------------------------------------------------------------
# Parasitics and timing as sign-off reads them
# ----------------------------------------------------------------------------

LP_SPEFS   := $(foreach corner,slow typ fast,$(LP_DIR)/6_final_$(corner).spef)
LP_EXTRACT := flow/grade/extract.tcl flow/grade/rc.tcl flow/common/extract.tcl flow/common/platform.tcl \
              $(LP_DIR)/6_final.def $(LPP_VIEWS)/hist_part.lef

$(LP_STAMPS)/extract.sha256: $(LP_EXTRACT) layout-inputs
	@$(call layout_stamp,$@,$(LP_EXTRACT),openroad)

$(LP_DIR)/6_final_slow.spef: $(LP_STAMPS)/extract.sha256
	@mkdir -p $(LP_LOGS)
	@echo "layout: hist_top_lp extraction"
	EXTRACT_DEF=$(LP_DIR)/6_final.def EXTRACT_LEFS=$(LPP_VIEWS)/hist_part.lef EXTRACT_OUT=$(LP_DIR)/6_final \
		openroad -exit -no_init -no_splash -threads $(THREADS) flow/grade/extract.tcl \
		> $(LP_LOGS)/extract.log 2>&1 || { tail -n 20 $(LP_LOGS)/extract.log; exit 1; }

$(LP_DIR)/6_final_typ.spef $(LP_DIR)/6_final_fast.spef: $(LP_DIR)/6_final_slow.spef

LP_TIMING_IN := flow/grade/timing.tcl flow/common/platform.tcl $(LP_SDC) $(LP_DIR)/6_final.def $(LP_SPEFS) \
                $(LP_PART_VIEWS)

$(LP_STAMPS)/timing.sha256: $(LP_TIMING_IN) layout-inputs
	@$(call layout_stamp,$@,$(LP_TIMING_IN),openroad)

# Fails on a negative slack in any mode at either corner
$(LP_DIR)/reports/6_final_timing.rpt: $(LP_STAMPS)/timing.sha256
	@mkdir -p $(LP_LOGS) $(LP_DIR)/reports
	@echo "layout: hist_top_lp timing"
	for mode in func shift; do for corner in slow fast; do \
		TIMING_DEF=$(LP_DIR)/6_final.def TIMING_LEFS=$(LPP_VIEWS)/hist_part.lef \
		TIMING_LIBS=$(LPP_VIEWS)/hist_part_CORNER.lib TIMING_SPEF=$(LP_DIR)/6_final TIMING_SDC=$(LP_SDC) \
		TIMING_MODE=$$mode CORNER=$$corner TIMING_OUT=$(LP_DIR)/reports/6_final_$${mode}_$$corner \
		openroad -exit -no_init -no_splash -threads $(THREADS) flow/grade/timing.tcl \
		> $(LP_LOGS)/timing_$${mode}_$$corner.log 2>&1 || { tail -n 20 $(LP_LOGS)/timing_$${mode}_$$corner.log; exit 1; }; \
	done; done
	cat $(LP_DIR)/reports/6_final_{func,shift}_{slow,fast}.rpt > $@.new
	cat $@.new
	awk '$$3 < 0 || $$4 < 0 { bad = 1 } END { exit bad }' $@.new || { echo "hist_top_lp: negative slack"; exit 1; }
	mv $@.new $@

.PHONY: timing-top-lp
timing-top-lp: $(LP_DIR)/reports/6_final_timing.rpt

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

LP_GDS_LEFS := $(TOP_KIT_DIR)/lef/sg13g2_tech.lef $(TOP_KIT_DIR)/lef/sg13g2_stdcell.lef $(LPP_VIEWS)/hist_part.lef
LP_GDS_IN   := flow/top/gds.py $(LP_DIR)/6_final.def $(LPP_DIR)/6_final.gds $(LP_GDS_LEFS) $(TOP_GDS_CELL)

$(LP_STAMPS)/gds.sha256: $(LP_GDS_IN) layout-inputs
	@$(call layout_stamp,$@,$(LP_GDS_IN),klayout)

$(LP_DIR)/6_final.gds: $(LP_STAMPS)/gds.sha256
	@mkdir -p $(LP_LOGS)
	@echo "layout: hist_top_lp gds"
	klayout -zz -r flow/top/gds.py -rd tech=$(TOP_KIT_DIR)/sg13g2.lyt -rd def_file=$(LP_DIR)/6_final.def \
		-rd lefs="$(LP_GDS_LEFS)" -rd cells=$(TOP_GDS_CELL) \
		-rd blocks=$(LPP_DIR)/6_final.gds -rd top=hist_top -rd out=$@ \
		> $(LP_LOGS)/gds.log 2>&1 || { tail -n 20 $(LP_LOGS)/gds.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

LP_IMAGE_ENV = QT_QPA_PLATFORM=offscreen TOP_BUILD=$(LP_DIR) PART_VIEWS=$(LPP_VIEWS)

.PHONY: image-top-lp
image-top-lp: $(LP_DIR)/6_final.odb
	@mkdir -p $(LP_LOGS)
	$(LP_IMAGE_ENV) IMAGE_DEF=$(LP_DIR)/6_final.def IMAGE_PNG=doc/img/hist_top_lp_placed.png \
		openroad -exit -no_splash -no_init flow/top/image.tcl > $(LP_LOGS)/image.log 2>&1 \
		|| { tail -n 20 $(LP_LOGS)/image.log; exit 1; }

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: place-top-lp cts-top-lp route-top-lp final-top-lp
place-top-lp: $(LP_DIR)/3_place.odb
cts-top-lp: $(LP_DIR)/4_cts.odb
route-top-lp: $(LP_DIR)/5_1_global_route.odb
final-top-lp: $(LP_DIR)/6_final.odb $(LP_SPEFS) $(LP_DIR)/reports/6_final_timing.rpt $(LP_DIR)/6_final.gds
