# ============================================================================
# lr_top.mk: long-range top layout, parasitics, timing and GDS
# ============================================================================
#
# The released top stages run under the long-range settings
# (flow/lr/top.tcl), with a grid and a spare-cell stage of their own, on
# the long-range partition's views. Layout runs at LR_THREADS whatever
# THREADS is.

LR_STAMPS     := $(LR_DIR)/stamps
LR_LOGS       := $(LR_DIR)/logs
LR_NETLIST    := $(LR_SYNTH)/hist_top.v
LR_PART_VIEWS ?= $(LRP_DIR)/views
LR_VIEW_FILES := $(LR_PART_VIEWS)/hist_part.lef $(LR_PART_VIEWS)/hist_part_slow.lib $(LR_PART_VIEWS)/hist_part_fast.lib
LR_COMMON     := flow/lr/top.tcl flow/lr/top_settings.tcl flow/grade/settings.tcl flow/grade/rc.tcl \
                 flow/common/extract.tcl flow/top/settings.tcl flow/top/common.tcl $(LR_SDC) $(LR_VIEW_FILES)
LR_ENV         = TOP_BUILD=$(LR_DIR) PART_VIEWS=$(LR_PART_VIEWS) TOP_NETLIST=$(LR_NETLIST) TOP_SDC=$(LR_SDC)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# The scan swap writes 2_3_scan_swap in place of the released 2_floorplan,
# so that the spare flip-flops, placed after it, stay plain. The stage that
# holds each partition's top registers near it then writes 2_floorplan,
# which global placement reads as released.
LR_RENAMED_2_3_scan_swap := 2_floorplan=2_3_scan_swap

# The released stitch writes 3_2_1_scan_stitch, and a stage of its own
# then takes off the scan ports' former nets and the placement regions
# (flow/lr/top_stitch_tidy.tcl) and writes 3_2_scan_stitch, which detailed
# placement reads as released.
LR_RENAMED_3_2_1_scan_stitch := 3_2_scan_stitch=3_2_1_scan_stitch

# $1 checkpoint, $2 stage script, $3 further inputs
define lr_top_stage
$(LR_STAMPS)/$1.sha256: $2 $3 $(LR_COMMON) layout-inputs
	@$$(call layout_stamp,$$@,$2 $3 $(LR_COMMON),$$(PNR_LR) $(LR_RENAMED_$1))

$(LR_DIR)/$1.odb: $(LR_STAMPS)/$1.sha256
	@mkdir -p $(LR_LOGS)
	@echo "layout: hist_top_lr $1"
	$(LR_ENV) LR_SCRIPT=$2 LR_CHECKPOINTS="$(LR_RENAMED_$1)" $$(PNR_LR) flow/lr/top.tcl > $(LR_LOGS)/$1.log 2>&1 \
		|| { tail -n 40 $(LR_LOGS)/$1.log; exit 1; }
	@! grep -E '$$(UNMATCHED_CONSTRAINT)' $(LR_LOGS)/$1.log \
		|| { echo "hist_top_lr $1: a constraint matches nothing"; rm -f $$@; exit 1; }
endef

$(eval $(call lr_top_stage,2_1_floorplan,flow/top/floorplan.tcl,$(LR_NETLIST)))
$(eval $(call lr_top_stage,2_2_pdn,flow/lr/top_pdn.tcl,flow/top/pdn.tcl $(LR_DIR)/2_1_floorplan.odb))
$(eval $(call lr_top_stage,2_3_scan_swap,flow/top/scan_swap.tcl,$(LR_DIR)/2_2_pdn.odb))
$(eval $(call lr_top_stage,2_4_spares,flow/lr/top_spares.tcl,$(LR_DIR)/2_3_scan_swap.odb))
$(eval $(call lr_top_stage,2_floorplan,flow/lr/top_slices.tcl,$(LR_DIR)/2_4_spares.odb))
$(eval $(call lr_top_stage,3_1_global_place,flow/top/global_place.tcl,$(LR_DIR)/2_floorplan.odb))
$(eval $(call lr_top_stage,3_2_1_scan_stitch,flow/top/scan_stitch.tcl,$(LR_DIR)/3_1_global_place.odb))
$(eval $(call lr_top_stage,3_2_scan_stitch,flow/lr/top_stitch_tidy.tcl,$(LR_DIR)/3_2_1_scan_stitch.odb))
$(eval $(call lr_top_stage,3_place,flow/top/detail_place.tcl,flow/common/flow_rules.tcl $(LR_DIR)/3_2_scan_stitch.odb))
$(eval $(call lr_top_stage,4_cts,flow/top/cts.tcl,$(TOP_TIMING) $(LR_DIR)/3_place.odb))
$(eval $(call lr_top_stage,5_1_global_route,flow/top/global_route.tcl,$(TOP_TIMING) $(LR_DIR)/4_cts.odb))
$(eval $(call lr_top_stage,5_route,flow/top/route.tcl,$(TOP_TIMING) $(LR_DIR)/5_1_global_route.odb))
$(eval $(call lr_top_stage,6_final,flow/grade/final.tcl,$(TOP_TIMING) $(LR_DIR)/5_route.odb))

$(LR_DIR)/taps.txt: $(LR_DIR)/2_2_pdn.odb
$(LR_DIR)/reports/spares.txt: $(LR_DIR)/2_4_spares.odb
$(LR_DIR)/3_place.def: $(LR_DIR)/3_place.odb
$(LR_DIR)/6_final.def $(LR_DIR)/6_final.v: $(LR_DIR)/6_final.odb

# ----------------------------------------------------------------------------
# Netlist of the routed DEF
# ----------------------------------------------------------------------------

# Written by OpenROAD from the DEF, with the DEF's net names, for the scan
# check: the layout tool's own netlist renames a net that carries a port's
# name, and hid a second driver on scan_out[8] in run 043.
LR_DEF_NETLIST := $(LR_DIR)/6_final_def.v
LR_DEF_LEFS    := $(TOP_KIT_DIR)/lef/sg13g2_tech.lef $(TOP_KIT_DIR)/lef/sg13g2_stdcell.lef \
                  $(LR_PART_VIEWS)/hist_part.lef

$(LR_STAMPS)/def_netlist.sha256: flow/lr/def_netlist.tcl $(LR_DIR)/6_final.def layout-inputs
	@$(call layout_stamp,$@,flow/lr/def_netlist.tcl $(LR_DIR)/6_final.def $(LR_DEF_LEFS),openroad)

$(LR_DEF_NETLIST): $(LR_STAMPS)/def_netlist.sha256
	@mkdir -p $(LR_LOGS)
	NETLIST_LEFS="$(LR_DEF_LEFS)" NETLIST_DEF=$(LR_DIR)/6_final.def NETLIST_OUT=$@ \
		openroad -exit -no_init -no_splash flow/lr/def_netlist.tcl > $(LR_LOGS)/def_netlist.log 2>&1 \
		|| { tail -n 20 $(LR_LOGS)/def_netlist.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Parasitics and timing as sign-off reads them
# ----------------------------------------------------------------------------

LR_OPENROAD  = openroad -exit -no_init -no_splash -threads $(LR_THREADS)
LR_SPEFS    := $(foreach corner,slow typ fast,$(LR_DIR)/6_final_$(corner).spef)
LR_EXTRACT  := flow/grade/extract.tcl flow/grade/rc.tcl flow/common/extract.tcl flow/common/platform.tcl \
               $(LR_DIR)/6_final.def $(LR_PART_VIEWS)/hist_part.lef

$(LR_STAMPS)/extract.sha256: $(LR_EXTRACT) layout-inputs
	@$(call layout_stamp,$@,$(LR_EXTRACT),openroad)

$(LR_DIR)/6_final_slow.spef: $(LR_STAMPS)/extract.sha256
	@mkdir -p $(LR_LOGS)
	@echo "layout: hist_top_lr extraction"
	EXTRACT_DEF=$(LR_DIR)/6_final.def EXTRACT_LEFS=$(LR_PART_VIEWS)/hist_part.lef EXTRACT_OUT=$(LR_DIR)/6_final \
		$(LR_OPENROAD) flow/grade/extract.tcl > $(LR_LOGS)/extract.log 2>&1 \
		|| { tail -n 20 $(LR_LOGS)/extract.log; exit 1; }

$(LR_DIR)/6_final_typ.spef $(LR_DIR)/6_final_fast.spef: $(LR_DIR)/6_final_slow.spef

LR_TIMING_IN := flow/grade/timing.tcl flow/common/platform.tcl $(LR_SDC) $(LR_DIR)/6_final.def $(LR_SPEFS) \
                $(LR_VIEW_FILES)

$(LR_STAMPS)/timing.sha256: $(LR_TIMING_IN) layout-inputs
	@$(call layout_stamp,$@,$(LR_TIMING_IN),openroad)

# Fails on a negative slack in any mode at either corner
$(LR_DIR)/reports/6_final_timing.rpt: $(LR_STAMPS)/timing.sha256
	@mkdir -p $(LR_LOGS) $(LR_DIR)/reports
	@echo "layout: hist_top_lr timing"
	for mode in func shift; do for corner in slow fast; do \
		TIMING_DEF=$(LR_DIR)/6_final.def TIMING_LEFS=$(LR_PART_VIEWS)/hist_part.lef \
		TIMING_LIBS=$(LR_PART_VIEWS)/hist_part_CORNER.lib TIMING_SPEF=$(LR_DIR)/6_final TIMING_SDC=$(LR_SDC) \
		TIMING_MODE=$$mode CORNER=$$corner TIMING_OUT=$(LR_DIR)/reports/6_final_$${mode}_$$corner \
		$(LR_OPENROAD) flow/grade/timing.tcl > $(LR_LOGS)/timing_$${mode}_$$corner.log 2>&1 \
		|| { tail -n 20 $(LR_LOGS)/timing_$${mode}_$$corner.log; exit 1; }; \
	done; done
	cat $(LR_DIR)/reports/6_final_{func,shift}_{slow,fast}.rpt > $@.new
	cat $@.new
	awk '$$3 < 0 || $$4 < 0 { bad = 1 } END { exit bad }' $@.new || { echo "hist_top_lr: negative slack"; exit 1; }
	mv $@.new $@

.PHONY: timing-top-lr
timing-top-lr: $(LR_DIR)/reports/6_final_timing.rpt

# ----------------------------------------------------------------------------
# GDS, merged with the partition's
# ----------------------------------------------------------------------------

LR_GDS_LEFS := $(TOP_KIT_DIR)/lef/sg13g2_tech.lef $(TOP_KIT_DIR)/lef/sg13g2_stdcell.lef $(LR_PART_VIEWS)/hist_part.lef

$(eval $(call eco2_gds,hist_top_lr,$(LR_DIR),$(LRP_DIR),$(LR_GDS_LEFS)))

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# Generated from the placed and the routed DEF by OpenROAD's viewer
LR_PLACED_IMAGE := doc/img/hist_top_lr_placed.png
LR_ROUTED_IMAGE := doc/img/hist_top_lr_routed.png
LR_IMAGE_ENV     = QT_QPA_PLATFORM=offscreen $(LR_ENV)

$(LR_STAMPS)/image.sha256: flow/top/image.tcl $(LR_DIR)/3_place.def layout-inputs
	@$(call layout_stamp,$@,flow/top/image.tcl $(LR_DIR)/3_place.def $(LR_PART_VIEWS)/hist_part.lef,openroad)

$(LR_PLACED_IMAGE): $(LR_STAMPS)/image.sha256
	@mkdir -p $(LR_LOGS) $(dir $@)
	$(LR_IMAGE_ENV) IMAGE_DEF=$(LR_DIR)/3_place.def IMAGE_PNG=$@ \
		openroad -exit -no_splash -no_init flow/top/image.tcl > $(LR_LOGS)/image.log 2>&1 \
		|| { tail -n 20 $(LR_LOGS)/image.log; exit 1; }

$(LR_STAMPS)/image_routed.sha256: flow/top/image.tcl $(LR_DIR)/6_final.def layout-inputs
	@$(call layout_stamp,$@,flow/top/image.tcl $(LR_DIR)/6_final.def $(LR_PART_VIEWS)/hist_part.lef,openroad)

$(LR_ROUTED_IMAGE): $(LR_STAMPS)/image_routed.sha256
	@mkdir -p $(LR_LOGS) $(dir $@)
	$(LR_IMAGE_ENV) IMAGE_DEF=$(LR_DIR)/6_final.def IMAGE_PNG=$@ IMAGE_ROUTED=1 \
		openroad -exit -no_splash -no_init flow/top/image.tcl > $(LR_LOGS)/image_routed.log 2>&1 \
		|| { tail -n 20 $(LR_LOGS)/image_routed.log; exit 1; }

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

# The placed layout, and the routed one once it exists. Missing inputs fail
# the check, so nothing is built here.
LR_CHECK_FLOORPLAN = PART_VIEWS=$(LR_PART_VIEWS) python3 scripts/check_floorplan_top_lr.py

.PHONY: check-floorplan-top-lr check-floorplan-top-lr-fault
check-floorplan-top-lr:
	status=0; \
	$(LR_CHECK_FLOORPLAN) $(LR_DIR)/3_place.def --taps $(LR_DIR)/taps.txt || status=1; \
	if [ -e $(LR_DIR)/6_final.def ]; then \
		$(LR_CHECK_FLOORPLAN) $(LR_DIR)/6_final.def --routed --taps $(LR_DIR)/taps.txt || status=1; \
	fi; \
	exit $$status

# u_part3 moved 5 um east in a copy of the placed DEF must fail the check
# on its channel
LR_FAULT_DIR := $(LR_DIR)/check_fault

check-floorplan-top-lr-fault:
	rm -rf $(LR_FAULT_DIR)
	mkdir -p $(LR_FAULT_DIR)
	python3 scripts/check_floorplan_top_lr.py --move u_part3 5 0 $(LR_DIR)/3_place.def $(LR_FAULT_DIR)/3_place.def
	if $(LR_CHECK_FLOORPLAN) $(LR_FAULT_DIR)/3_place.def --taps $(LR_DIR)/taps.txt > $(LR_FAULT_DIR)/check.log 2>&1; then \
		cat $(LR_FAULT_DIR)/check.log; echo "check-floorplan-top-lr-fault: the moved partition passed"; exit 1; \
	fi
	grep -E '^FAIL .*u_part3' $(LR_FAULT_DIR)/check.log \
		|| { cat $(LR_FAULT_DIR)/check.log; echo "check-floorplan-top-lr-fault: the failure names another fault"; exit 1; }

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: floorplan-top-lr place-top-lr cts-top-lr route-top-lr final-top-lr image-top-lr

floorplan-top-lr: $(LR_DIR)/2_floorplan.odb
place-top-lr: $(LR_DIR)/3_place.odb
cts-top-lr: $(LR_DIR)/4_cts.odb
route-top-lr: $(LR_DIR)/5_1_global_route.odb
final-top-lr: $(LR_DIR)/6_final.odb $(LR_SPEFS) $(LR_DIR)/reports/6_final_timing.rpt $(LR_DIR)/6_final.gds \
	$(LR_DEF_NETLIST)
image-top-lr: $(LR_PLACED_IMAGE) $(LR_ROUTED_IMAGE)
