# ============================================================================
# lp_part.mk: hist_part_lp layout, parasitics, timing, GDS and views
# ============================================================================

LPP_LOGS     := $(LPP_DIR)/logs
LPP_STAMPS   := $(LPP_DIR)/stamps
LPP_REPORTS  := $(LPP_DIR)/reports
LPP_VIEW_DIR := $(LPP_DIR)/views
LPP_NETLIST  := $(LPP_SYNTH)/hist_part.v
LPP_RC       := flow/grade/rc.tcl flow/common/extract.tcl
LPP_COMMON   := flow/common/platform.tcl flow/part/settings.tcl flow/lp/part.tcl flow/lp/settings.tcl \
                $(LPP_RC) $(LPP_SDC) /opt/signoff/sdc.tcl
LPP_IMAGE    := doc/img/hist_part_lp_placed.png
LPP_ROUTED   := doc/img/hist_part_lp_routed.png
LPP_RELEASED := $(PART_DIR)/6_final.def
LPP_MODES    := func shift
LPP_CORNERS  := slow fast

LPP_ENV = BUILD_DIR=$(LPP_DIR) NETLIST=$(LPP_NETLIST) SDC_FILE=$(LPP_SDC)
LPP_OPENROAD = openroad -exit -no_init -no_splash -threads $(THREADS)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# $1 checkpoint, $2 stage script, $3 further inputs, $4 further environment,
# $5 inputs that are stamped but are no prerequisites. Every stage runs under
# flow/lp/part.tcl, writes $1.odb and logs to logs/$1.log, with its wall
# time in logs/$1.time. The netlist and the released partition's DEF are
# prerequisites of the first stages, so a clean checkout builds them first.
define lpp_stage
$(LPP_STAMPS)/$1.sha256: $2 $3 $(LPP_COMMON) layout-inputs
	@$$(call layout_stamp,$$@,$2 $3 $5 $(LPP_COMMON),$$(PNR) $4)

$(LPP_DIR)/$1.odb: $(LPP_STAMPS)/$1.sha256
	@mkdir -p $(LPP_LOGS)
	@echo "layout: hist_part_lp $1"
	$(LPP_ENV) LP_SCRIPT=$2 $4 /usr/bin/time -f '%e s wall, %M kB peak' -o $(LPP_LOGS)/$1.time \
		$$(PNR) flow/lp/part.tcl > $(LPP_LOGS)/$1.log 2>&1 \
		|| { tail -n 40 $(LPP_LOGS)/$1.log; exit 1; }
	@! grep -E '$$(UNMATCHED_CONSTRAINT)' $(LPP_LOGS)/$1.log \
		|| { echo "hist_part_lp $1: a constraint matches nothing"; rm -f $$@; exit 1; }
endef

$(eval $(call lpp_stage,2_1_floorplan,flow/part/floorplan.tcl,$(LPP_NETLIST)))
$(eval $(call lpp_stage,2_1_pins,flow/lp/pins.tcl,$(LPP_DIR)/2_1_floorplan.odb $(LPP_RELEASED),LP_RELEASED_DEF=$(LPP_RELEASED)))
$(eval $(call lpp_stage,2_2_scan_swap,flow/part/scan_swap.tcl,flow/common/scan.tcl $(LPP_DIR)/2_1_pins.odb,LP_READ_DB=$(LPP_DIR)/2_1_pins.odb))
$(eval $(call lpp_stage,2_floorplan,flow/part/pdn.tcl,$(LPP_DIR)/2_2_scan_swap.odb))
$(eval $(call lpp_stage,3_1_global,flow/lp/global_place.tcl,flow/part/global_place.tcl $(LPP_DIR)/2_floorplan.odb))
$(eval $(call lpp_stage,3_2_scan_stitch,flow/part/scan_stitch.tcl,flow/common/scan.tcl $(LPP_DIR)/3_1_global.odb))
$(eval $(call lpp_stage,3_place,flow/part/detail_place.tcl,flow/common/flow_rules.tcl $(LPP_DIR)/3_2_scan_stitch.odb))
$(eval $(call lpp_stage,3_3_root_gates,flow/lp/root_gates.tcl,$(LPP_DIR)/3_place.odb))
$(eval $(call lpp_stage,4_cts,flow/part/cts.tcl,$(LPP_DIR)/3_3_root_gates.odb,LP_READ_DB=$(LPP_DIR)/3_3_root_gates.odb))
$(eval $(call lpp_stage,5_1_grt,flow/part/global_route.tcl,$(LPP_DIR)/4_cts.odb))
$(eval $(call lpp_stage,5_route,flow/part/detail_route.tcl,$(LPP_DIR)/5_1_grt.odb))
$(eval $(call lpp_stage,6_final,flow/lp/final.tcl,$(LPP_DIR)/5_route.odb))

$(LPP_DIR)/2_floorplan.def $(LPP_DIR)/3_place.def: $(LPP_DIR)/%.def: $(LPP_DIR)/%.odb
$(LPP_DIR)/6_final.def $(LPP_DIR)/6_final.v: $(LPP_DIR)/6_final.odb

# ----------------------------------------------------------------------------
# Paths on the global routes
# ----------------------------------------------------------------------------

# Worst setup and hold paths on the global routes, which the released stage
# leaves out
LPP_GRT_PATHS := $(LPP_REPORTS)/5_1_grt_setup.rpt

$(LPP_STAMPS)/grt_paths.sha256: flow/lp/grt_paths.tcl $(LPP_DIR)/5_1_grt.odb $(LPP_COMMON) layout-inputs
	@$(call layout_stamp,$@,flow/lp/grt_paths.tcl $(LPP_DIR)/5_1_grt.odb $(LPP_COMMON),$(PNR))

$(LPP_GRT_PATHS): $(LPP_STAMPS)/grt_paths.sha256
	@mkdir -p $(LPP_LOGS)
	$(LPP_ENV) LP_SCRIPT=flow/lp/grt_paths.tcl $(PNR) flow/lp/part.tcl > $(LPP_LOGS)/grt_paths.log 2>&1 \
		|| { tail -n 20 $(LPP_LOGS)/grt_paths.log; exit 1; }

# ----------------------------------------------------------------------------
# Floorplan against the released partition
# ----------------------------------------------------------------------------

# Die, rows, tracks, pins, SRAMs, grid and blockages of a DEF against the
# released final DEF. Fails on any difference or a missing input.
LPP_MATCH := $(LPP_REPORTS)/floorplan_match.txt $(LPP_REPORTS)/floorplan_match_final.txt

$(LPP_STAMPS)/match_%.sha256: flow/lp/floorplan_match.py $(LPP_DIR)/%.def layout-inputs
	@$(call layout_stamp,$@,flow/lp/floorplan_match.py $(LPP_DIR)/$*.def $(LPP_RELEASED),python3)

$(LPP_REPORTS)/floorplan_match.txt: $(LPP_STAMPS)/match_2_floorplan.sha256
$(LPP_REPORTS)/floorplan_match_final.txt: $(LPP_STAMPS)/match_6_final.sha256
$(LPP_MATCH):
	@mkdir -p $(LPP_REPORTS)
	python3 flow/lp/floorplan_match.py $(LPP_RELEASED) $(patsubst $(LPP_STAMPS)/match_%.sha256,$(LPP_DIR)/%.def,$<) \
		> $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	cat $@.new
	mv $@.new $@

# ----------------------------------------------------------------------------
# Parasitics and timing as sign-off reads them
# ----------------------------------------------------------------------------

LPP_SPEFS   := $(foreach corner,slow typ fast,$(LPP_DIR)/6_final_$(corner).spef)
LPP_EXTRACT := flow/grade/extract.tcl $(LPP_RC) flow/common/platform.tcl $(LPP_DIR)/6_final.def

$(LPP_STAMPS)/extract.sha256: $(LPP_EXTRACT) layout-inputs
	@$(call layout_stamp,$@,$(LPP_EXTRACT),openroad)

$(LPP_DIR)/6_final_slow.spef: $(LPP_STAMPS)/extract.sha256
	@mkdir -p $(LPP_LOGS)
	@echo "layout: hist_part_lp extraction"
	EXTRACT_DEF=$(LPP_DIR)/6_final.def EXTRACT_OUT=$(LPP_DIR)/6_final \
		$(LPP_OPENROAD) flow/grade/extract.tcl > $(LPP_LOGS)/extract.log 2>&1 \
		|| { tail -n 20 $(LPP_LOGS)/extract.log; exit 1; }

$(LPP_DIR)/6_final_typ.spef $(LPP_DIR)/6_final_fast.spef: $(LPP_DIR)/6_final_slow.spef

LPP_TIMING    := $(LPP_REPORTS)/6_final_timing.rpt
LPP_TIMING_IN := flow/grade/timing.tcl flow/common/platform.tcl $(LPP_SDC) /opt/signoff/sdc.tcl \
                 $(LPP_DIR)/6_final.def $(LPP_SPEFS)

$(LPP_STAMPS)/timing.sha256: $(LPP_TIMING_IN) layout-inputs
	@$(call layout_stamp,$@,$(LPP_TIMING_IN),openroad)

# One session a mode and corner. Fails on a negative slack in any of them.
$(LPP_TIMING): $(LPP_STAMPS)/timing.sha256
	@mkdir -p $(LPP_LOGS) $(LPP_REPORTS)
	@echo "layout: hist_part_lp timing"
	for mode in $(LPP_MODES); do for corner in $(LPP_CORNERS); do \
		TIMING_DEF=$(LPP_DIR)/6_final.def TIMING_SPEF=$(LPP_DIR)/6_final TIMING_SDC=$(LPP_SDC) \
		TIMING_MODE=$$mode CORNER=$$corner TIMING_OUT=$(LPP_REPORTS)/6_final_$${mode}_$$corner \
		$(LPP_OPENROAD) flow/grade/timing.tcl > $(LPP_LOGS)/timing_$${mode}_$$corner.log 2>&1 \
		|| { tail -n 20 $(LPP_LOGS)/timing_$${mode}_$$corner.log; exit 1; }; \
	done; done
	cat $(foreach mode,$(LPP_MODES),$(foreach corner,$(LPP_CORNERS),$(LPP_REPORTS)/6_final_$(mode)_$(corner).rpt)) > $@.new
	cat $@.new
	awk 'NF != 4 { bad = 1 } $$3 < 0 || $$4 < 0 { bad = 1 } END { exit bad || NR == 0 }' $@.new \
		|| { echo "hist_part_lp: negative slack or an unread summary"; rm -f $@.new; exit 1; }
	mv $@.new $@

# ----------------------------------------------------------------------------
# Root gates and clock tree after routing
# ----------------------------------------------------------------------------

# The enable check at each root gate's GATE pin, at the slow corner in the
# functional mode. Fails on a missing or unconstrained check or a negative
# slack.
LPP_GATES    := $(LPP_REPORTS)/6_final_root_gates.rpt
LPP_GATES_IN := flow/lp/gate_check.tcl flow/lp/settings.tcl flow/common/platform.tcl $(LPP_SDC) \
                /opt/signoff/sdc.tcl $(LPP_DIR)/6_final.def $(LPP_DIR)/6_final_slow.spef

$(LPP_STAMPS)/gates.sha256: $(LPP_GATES_IN) layout-inputs
	@$(call layout_stamp,$@,$(LPP_GATES_IN),openroad)

$(LPP_GATES): $(LPP_STAMPS)/gates.sha256
	@mkdir -p $(LPP_LOGS) $(LPP_REPORTS)
	GATE_DEF=$(LPP_DIR)/6_final.def GATE_SPEF=$(LPP_DIR)/6_final_slow.spef GATE_SDC=$(LPP_SDC) \
		GATE_OUT=$@ $(LPP_OPENROAD) flow/lp/gate_check.tcl > $(LPP_LOGS)/gate_check.log 2>&1 \
		|| { tail -n 30 $(LPP_LOGS)/gate_check.log; rm -f $@; exit 1; }
	cat $@

# Insertion and skew at the registers of core_clk at both corners, for the
# lp layout and the released one, each from its sign-off RC parasitics
LPP_CLOCKS    := $(LPP_REPORTS)/6_final_clocks.rpt
LPP_CLOCKS_IN := flow/lp/clock.tcl flow/lp/settings.tcl flow/common/platform.tcl $(LPP_SDC) \
                 /opt/signoff/sdc.tcl $(LPP_DIR)/6_final.def $(LPP_SPEFS)

$(LPP_STAMPS)/clocks.sha256: $(LPP_CLOCKS_IN) layout-inputs
	@$(call layout_stamp,$@,$(LPP_CLOCKS_IN) $(LPP_RELEASED) $(GP_SPEFS),openroad)

$(LPP_CLOCKS): $(LPP_STAMPS)/clocks.sha256
	@mkdir -p $(LPP_LOGS) $(LPP_REPORTS)
	echo "# Generated by flow/lp/clock.tcl (make final-part-lp)" > $@.new
	for corner in $(LPP_CORNERS); do \
		for layout in released lp; do \
			if [ $$layout = lp ]; then def=$(LPP_DIR)/6_final.def; stem=$(LPP_DIR)/6_final; \
			else def=$(LPP_RELEASED); stem=$(GP_DIR)/6_final; fi; \
			CLOCK_LABEL=$$layout CLOCK_DEF=$$def CLOCK_SPEF=$${stem}_$$corner.spef CLOCK_SDC=$(LPP_SDC) \
			CORNER=$$corner $(LPP_OPENROAD) flow/lp/clock.tcl > $(LPP_LOGS)/clock_$${layout}_$$corner.log 2>&1 \
			|| { tail -n 20 $(LPP_LOGS)/clock_$${layout}_$$corner.log; rm -f $@.new; exit 1; }; \
			grep '^clock:' $(LPP_LOGS)/clock_$${layout}_$$corner.log >> $@.new \
			|| { echo "hist_part_lp: no clock figures in clock_$${layout}_$$corner.log"; rm -f $@.new; exit 1; }; \
		done; \
	done
	cat $@.new
	mv $@.new $@

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

$(LPP_STAMPS)/gds.sha256: flow/common/merge_gds.py $(LPP_DIR)/6_final.def layout-inputs
	@$(call layout_stamp,$@,flow/common/merge_gds.py $(LPP_DIR)/6_final.def $(PART_GDS_LEFS) $(PART_GDS_CELLS),klayout)

$(LPP_DIR)/6_final.gds: $(LPP_STAMPS)/gds.sha256
	@mkdir -p $(LPP_LOGS)
	@echo "layout: hist_part_lp GDS"
	klayout -zz -r flow/common/merge_gds.py -rd def_path=$(LPP_DIR)/6_final.def -rd top=hist_part \
		-rd lyt=$(PART_KIT)/sg13g2.lyt -rd layer_map=$(PART_KIT)/sg13g2.map \
		-rd lefs="$(PART_GDS_LEFS)" -rd gds="$(PART_GDS_CELLS)" -rd allow_empty='$(PART_GDS_EMPTY)' \
		-rd out=$@ > $(LPP_LOGS)/gds.log 2>&1 || { tail -n 20 $(LPP_LOGS)/gds.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------

# The released views script under the lp settings, one session a corner,
# each reading that corner's SPEF of the extraction above
LPP_VIEWS_IN := flow/part/views.tcl $(LPP_DIR)/6_final.odb $(LPP_SPEFS) $(LPP_COMMON)

$(LPP_STAMPS)/views.sha256: $(LPP_VIEWS_IN) layout-inputs
	@$(call layout_stamp,$@,$(LPP_VIEWS_IN),$(PNR))

$(LPP_VIEW_DIR)/hist_part_slow.lib: $(LPP_STAMPS)/views.sha256
	@mkdir -p $(LPP_LOGS) $(LPP_VIEW_DIR)
	@echo "layout: hist_part_lp views"
	for corner in slow typ fast; do \
		CORNER=$$corner LP_SCRIPT=flow/part/views.tcl $(LPP_ENV) $(PNR) flow/lp/part.tcl \
			> $(LPP_LOGS)/views_$$corner.log 2>&1 || { tail -n 40 $(LPP_LOGS)/views_$$corner.log; exit 1; }; \
	done

$(addprefix $(LPP_VIEW_DIR)/,hist_part.lef hist_part_typ.lib hist_part_fast.lib): $(LPP_VIEW_DIR)/hist_part_slow.lib

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# Drawn by OpenROAD from the DEF, since the layout database is not in its
# format
LPP_IMAGE_ENV = QT_QPA_PLATFORM=offscreen $(LPP_ENV)

$(LPP_STAMPS)/image.sha256: flow/part/image.tcl flow/lp/image.tcl $(LPP_DIR)/3_place.def layout-inputs
	@$(call layout_stamp,$@,flow/part/image.tcl flow/lp/image.tcl $(LPP_DIR)/3_place.def,openroad)

$(LPP_IMAGE): $(LPP_STAMPS)/image.sha256
	@mkdir -p $(LPP_LOGS)
	$(LPP_IMAGE_ENV) IMAGE_STAGE=placed IMAGE_DEF=$(LPP_DIR)/3_place.def IMAGE_FILE=$@ \
		openroad -exit -no_splash -no_init flow/lp/image.tcl \
		> $(LPP_LOGS)/image.log 2>&1 || { tail -n 20 $(LPP_LOGS)/image.log; exit 1; }

$(LPP_STAMPS)/image_routed.sha256: flow/part/image.tcl flow/lp/image.tcl $(LPP_DIR)/6_final.def layout-inputs
	@$(call layout_stamp,$@,flow/part/image.tcl flow/lp/image.tcl $(LPP_DIR)/6_final.def,openroad)

$(LPP_ROUTED): $(LPP_STAMPS)/image_routed.sha256
	@mkdir -p $(LPP_LOGS)
	$(LPP_IMAGE_ENV) IMAGE_STAGE=routed IMAGE_DEF=$(LPP_DIR)/6_final.def IMAGE_FILE=$@ \
		openroad -exit -no_splash -no_init flow/lp/image.tcl \
		> $(LPP_LOGS)/image_routed.log 2>&1 || { tail -n 20 $(LPP_LOGS)/image_routed.log; exit 1; }

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: floorplan-part-lp place-part-lp cts-part-lp route-part-lp final-part-lp image-part-lp \
	clean-part-lp

floorplan-part-lp: $(LPP_DIR)/2_floorplan.odb $(LPP_REPORTS)/floorplan_match.txt
place-part-lp: $(LPP_DIR)/3_3_root_gates.odb
cts-part-lp: $(LPP_DIR)/4_cts.odb
route-part-lp: $(LPP_DIR)/5_route.odb $(LPP_GRT_PATHS)
final-part-lp: $(LPP_DIR)/6_final.odb $(LPP_SPEFS) $(LPP_TIMING) $(LPP_GATES) $(LPP_CLOCKS) $(LPP_GRT_PATHS) \
	$(LPP_DIR)/6_final.gds $(LPP_VIEW_DIR)/hist_part_slow.lib $(LPP_MATCH)
image-part-lp: $(LPP_IMAGE) $(LPP_ROUTED)

# Everything but the netlist in synth/
clean-part-lp:
	rm -rf $(LPP_DIR)/*.odb $(LPP_DIR)/*.def $(LPP_DIR)/*.v $(LPP_DIR)/*.spef $(LPP_DIR)/*.gds \
		$(LPP_STAMPS) $(LPP_LOGS) $(LPP_REPORTS) $(LPP_VIEW_DIR)
