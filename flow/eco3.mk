# ============================================================================
# eco3.mk: ECO 3 (release 2.1), NODE_ID's tag on release 2.0's routed levels
# ============================================================================
#
# The patches of eco/eco3 go onto a copy of release 2.0's sources, after
# lr/, so that releases 1.0 to 2.0 rebuild unchanged. The patched copy is
# synthesized with release 2.0's settings only as the equivalence
# reference. The layouts are release 2.0's routed databases, changed in
# metal only by one scripted round at each level (flow/eco3), the
# partition first, since the top reads its views and GDS.

E3_DIR      := build/hist_top_lr_eco3
E3P_DIR     := build/hist_part_lr_eco3
E3_SRC      := $(E3_DIR)/src
E3_SYNTH    := $(E3_DIR)/synth
E3P_SYNTH   := $(E3P_DIR)/synth
E3_PATCHES  := eco/eco3/ring_node_tag.patch eco/eco3/hist_tb_tag.patch
E3_ALL      := $(LR_PATCHES) $(E3_PATCHES)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

$(E3_DIR)/stamps/src.sha256: synth-inputs
	@$(call synth_stamp,$@,$(ALL_RTL) tb/hist_tb.sv $(E3_ALL),$(E3_ALL))

$(E3_SRC)/applied.txt: $(E3_DIR)/stamps/src.sha256
	rm -rf $(E3_SRC)
	mkdir -p $(E3_SRC)
	cp -r rtl tb $(E3_SRC)/
	for patch in $(E3_ALL); do \
		patch -p1 -d $(E3_SRC) --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
		echo $$patch >> $@.new; \
	done
	mv $@.new $@

E3_RTL  := $(patsubst rtl/%,$(E3_SRC)/rtl/%,$(TOP_RTL))
E3P_RTL := $(patsubst rtl/%,$(E3_SRC)/rtl/%,$(PART_RTL))

$(E3_RTL) $(E3_SRC)/tb/hist_tb.sv: $(E3_SRC)/applied.txt

.PHONY: eco3-src
eco3-src: $(E3_SRC)/applied.txt

# ----------------------------------------------------------------------------
# Equivalence references, synthesized with release 2.0's settings
# ----------------------------------------------------------------------------

$(E3P_SYNTH)/inputs.sha256: synth-inputs $(E3_SRC)/applied.txt
	@$(call synth_stamp,$@,$(E3P_RTL) $(SYNTH_LR_COMMON) $(LRP_SDC),$(SYNTH_VERSION) $(PART_WORDS) $(LR_SRAM))

$(E3P_SYNTH)/hist_part.v: $(E3P_SYNTH)/inputs.sha256
	$(call synth_run_lr,hist_part,$(E3P_SYNTH),$(LRP_SDC),$(PART_WORDS),$(E3P_RTL))

$(E3_SYNTH)/inputs.sha256: synth-inputs $(E3_SRC)/applied.txt
	@$(call synth_stamp,$@,$(E3_RTL) $(SYNTH_LR_COMMON) $(LR_SDC),$(SYNTH_VERSION) $(TOP_WORDS) $(LR_SRAM))

$(E3_SYNTH)/hist_top.v: $(E3_SYNTH)/inputs.sha256
	$(call synth_run_lr,hist_top,$(E3_SYNTH),$(LR_SDC),$(TOP_WORDS),$(E3_RTL))

.PHONY: synth-eco3
synth-eco3: $(E3P_SYNTH)/hist_part.v $(E3_SYNTH)/hist_top.v

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

E3_KIT_LEFS := $(PART_KIT)/lef/sg13g2_tech.lef $(PART_KIT)/lef/sg13g2_stdcell.lef
E3_LIB_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
E3_LIBS_SLOW := $(PART_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(E3_LIB_DIR)/$(LR_SRAM)_slow_1p08V_125C.lib
E3_LIBS_FAST := $(PART_KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(E3_LIB_DIR)/$(LR_SRAM)_fast_1p32V_m55C.lib
E3_LIBERTY   := $(PART_KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# The partition
E3P_NAME       := hist_part_lr_eco3
E3P_START      := $(LRP_DIR)
E3P_NODE       := u_ring
E3P_LEFS       := $(E3_KIT_LEFS) $(PART_SRAM_DIR)/lef/$(LR_SRAM).lef
E3P_LIBS_SLOW  := $(E3_LIBS_SLOW)
E3P_LIBS_FAST  := $(E3_LIBS_FAST)
E3P_SDC        := $(LRP_SDC)
E3P_PARASITICS := $(SIGNOFF_DIR)/hist_part_lr/parasitics
E3P_START_V    := $(E3P_DIR)/start_def.v

# The top, on the ECO partition's views
E3_NAME        := hist_top_lr_eco3
E3_START       := $(LR_DIR)
E3_NODE        := u_node
E3_LEFS        := $(E3_KIT_LEFS) $(PART_SRAM_DIR)/lef/$(LR_SRAM).lef $(E3P_DIR)/views/hist_part.lef
E3_LIBS_SLOW   := $(E3_LIBS_SLOW) $(E3P_DIR)/views/hist_part_slow.lib
E3_LIBS_FAST   := $(E3_LIBS_FAST) $(E3P_DIR)/views/hist_part_fast.lib
E3_SDC         := $(LR_SDC)
E3_PARASITICS  := $(SIGNOFF_DIR)/hist_top_lr/parasitics
E3_START_V     := $(LR_DEF_NETLIST)

# The partition's start netlist, written from release 2.0's DEF with its
# net names, as the top's is
$(E3P_DIR)/stamps/start_def.sha256: flow/lr/def_netlist.tcl $(LRP_DIR)/6_final.def layout-inputs
	@$(call layout_stamp,$@,flow/lr/def_netlist.tcl $(LRP_DIR)/6_final.def $(E3P_LEFS),openroad)

$(E3P_START_V): $(E3P_DIR)/stamps/start_def.sha256
	@mkdir -p $(E3P_DIR)/logs
	NETLIST_LEFS="$(E3P_LEFS)" NETLIST_DEF=$(LRP_DIR)/6_final.def NETLIST_OUT=$@ \
		openroad -exit -no_init -no_splash flow/lr/def_netlist.tcl > $(E3P_DIR)/logs/start_def.log 2>&1 \
		|| { tail -n 20 $(E3P_DIR)/logs/start_def.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# The round
# ----------------------------------------------------------------------------

# $1 level prefix (E3P or E3). The plan comes first, from release 2.0's
# routed DEF and its netlist; the round then tries the plan's groups,
# nearest first, until one routes clean; the change's wiring goes into the
# edited DEF, which the final stage reads into the ECO database.
define eco3_round
$($1_DIR)/stamps/plan.sha256: scripts/eco3_plan.py $($1_START_V) $($1_START)/6_final.def layout-inputs
	@$$(call layout_stamp,$$@,scripts/eco3_plan.py $($1_START_V) $($1_START)/6_final.def $(E3_LIBERTY),$($1_NODE))

$($1_DIR)/plan.txt: $($1_DIR)/stamps/plan.sha256
	@mkdir -p $($1_DIR)/logs
	python3 scripts/eco3_plan.py $($1_START_V) --def $($1_START)/6_final.def --tech-lef $(PART_KIT)/lef/sg13g2_tech.lef \
		--liberty $(E3_LIBERTY) --node $($1_NODE) --out $$@.new > $($1_DIR)/logs/plan.log 2>&1 \
		|| { cat $($1_DIR)/logs/plan.log; exit 1; }
	mv $$@.new $$@

$1_ROUND_IN := flow/eco3/edit.tcl flow/eco3/route.tcl scripts/eco3_splice.py $($1_DIR)/plan.txt \
               $($1_START)/6_final.odb $($1_START)/6_final.def $($1_SDC) $($1_LEFS) $($1_LIBS_SLOW) $($1_LIBS_FAST) \
               $($1_PARASITICS)/slow_1p08V_125C.spef $($1_PARASITICS)/fast_1p32V_m40C.spef

$($1_DIR)/stamps/round.sha256: $$($1_ROUND_IN) layout-inputs
	@$$(call layout_stamp,$$@,$$($1_ROUND_IN),$$(PNR_LR))

$($1_DIR)/6_final.def: $($1_DIR)/stamps/round.sha256
	@echo "layout: $($1_NAME) ECO 3 round"
	rm -rf $($1_DIR)/round && mkdir -p $($1_DIR)/round $($1_DIR)/logs $($1_DIR)/reports
	rm -f $($1_DIR)/reports/round.rpt
	chosen=""; for group in $$$$(awk '$$$$1 == "group" { print $$$$2 }' $($1_DIR)/plan.txt); do \
		ECO_DB=$($1_START)/6_final.odb ECO_PLAN=$($1_DIR)/plan.txt ECO_GROUP=$$$$group ECO_SDC=$($1_SDC) \
		ECO_SPEF_SLOW=$($1_PARASITICS)/slow_1p08V_125C.spef ECO_SPEF_FAST=$($1_PARASITICS)/fast_1p32V_m40C.spef \
		ECO_LIBS_SLOW="$($1_LIBS_SLOW)" ECO_LIBS_FAST="$($1_LIBS_FAST)" ECO_OUT=$($1_DIR)/round/edit_$$$$group \
		ECO_PREFIX=eco3_ ECO_SPARE_PREFIX=spare_ \
			$$(PNR_LR) flow/eco3/edit.tcl > $($1_DIR)/logs/edit_$$$$group.log 2>&1 \
			|| { tail -n 20 $($1_DIR)/logs/edit_$$$$group.log; exit 1; }; \
		nets=$$$$(sed -n 's/^route_nets //p' $($1_DIR)/round/edit_$$$$group.rpt); \
		taps=$$$$(sed -n 's/^tapped: //p' $($1_DIR)/round/edit_$$$$group.rpt); \
		if ECO_LEFS="$($1_LEFS)" ECO_DEF=$($1_DIR)/round/edit_$$$$group.def ECO_ROUTE_NETS="$$$$nets" ECO_TAPS="$$$$taps" \
			ECO_OUT=$($1_DIR)/round/route_$$$$group $$(PNR_LR) flow/eco3/route.tcl \
			> $($1_DIR)/logs/route_$$$$group.log 2>&1; then chosen=$$$$group; break; fi; \
		echo "round: $$$$group does not serve: $$$$(grep -h -e 'route.tcl:' -e '^eco3: FAIL' \
			$($1_DIR)/logs/route_$$$$group.log | head -n 3)" | tee -a $($1_DIR)/reports/round.rpt; \
	done; \
	test -n "$$$$chosen" || { echo "$($1_NAME): no spare group of the plan routes clean; the round stops"; exit 1; }; \
	python3 scripts/eco3_splice.py $($1_DIR)/round/edit_$$$$chosen.def $($1_DIR)/round/route_$$$$chosen.def \
		--nets "$$$$(sed -n 's/^route_nets //p' $($1_DIR)/round/edit_$$$$chosen.rpt)" --out $$@.new; \
	{ echo "# Round of ECO 3 on $($1_NAME), written by flow/eco3.mk from flow/eco3/edit.tcl and route.tcl"; \
	  echo "group $$$$chosen"; cat $($1_DIR)/round/edit_$$$$chosen.rpt $($1_DIR)/round/route_$$$$chosen.rpt; } \
		>> $($1_DIR)/reports/round.rpt
	mv $$@.new $$@

$($1_DIR)/stamps/final.sha256: flow/eco3/final.tcl $($1_DIR)/6_final.def $($1_LEFS) layout-inputs
	@$$(call layout_stamp,$$@,flow/eco3/final.tcl $($1_DIR)/6_final.def $($1_LEFS),$$(PNR_LR))

$($1_DIR)/6_final.odb: $($1_DIR)/stamps/final.sha256
	ECO_LEFS="$($1_LEFS)" ECO_DEF=$($1_DIR)/6_final.def ECO_ROUND=$($1_DIR)/reports/round.rpt ECO_SPARE_PREFIX=spare_ \
		ECO_OUT=$($1_DIR)/6_final $$(PNR_LR) flow/eco3/final.tcl > $($1_DIR)/logs/final.log 2>&1 \
		|| { tail -n 20 $($1_DIR)/logs/final.log; exit 1; }
	mv $($1_DIR)/6_final_spares.txt $($1_DIR)/reports/spares.txt

$($1_DIR)/6_final.v: $($1_DIR)/6_final.odb

# Netlist of the routed DEF, with its net names
$($1_DIR)/stamps/def_netlist.sha256: flow/lr/def_netlist.tcl $($1_DIR)/6_final.def layout-inputs
	@$$(call layout_stamp,$$@,flow/lr/def_netlist.tcl $($1_DIR)/6_final.def $($1_LEFS),openroad)

$($1_DIR)/6_final_def.v: $($1_DIR)/stamps/def_netlist.sha256
	NETLIST_LEFS="$($1_LEFS)" NETLIST_DEF=$($1_DIR)/6_final.def NETLIST_OUT=$$@ \
		openroad -exit -no_init -no_splash flow/lr/def_netlist.tcl > $($1_DIR)/logs/def_netlist.log 2>&1 \
		|| { tail -n 20 $($1_DIR)/logs/def_netlist.log; rm -f $$@; exit 1; }

# The changed region, drawn from the round's routing session, whose only
# signal wiring is the change's
$($1_DIR)/stamps/image.sha256: flow/eco3/image.tcl $($1_DIR)/6_final.def $($1_DIR)/reports/round.rpt layout-inputs
	@$$(call layout_stamp,$$@,flow/eco3/image.tcl $($1_DIR)/6_final.def $($1_DIR)/reports/round.rpt $($1_LEFS),openroad)

doc/img/$($1_NAME)_change.png: $($1_DIR)/stamps/image.sha256
	group=$$$$(sed -n 's/^group //p' $($1_DIR)/reports/round.rpt) && \
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$($1_LEFS)" IMAGE_DEF=$($1_DIR)/round/route_$$$$group.def \
		IMAGE_ROUND=$($1_DIR)/reports/round.rpt IMAGE_PNG=$$@ \
		openroad -exit -no_init -no_splash flow/eco3/image.tcl > $($1_DIR)/logs/image.log 2>&1 \
		|| { tail -n 20 $($1_DIR)/logs/image.log; exit 1; }
endef

$(eval $(call eco3_round,E3P))
$(eval $(call eco3_round,E3))

# ----------------------------------------------------------------------------
# Partition: parasitics, timing, GDS and views
# ----------------------------------------------------------------------------

E3P_ENV      = BUILD_DIR=$(E3P_DIR) NETLIST=$(E3P_DIR)/6_final.v SDC_FILE=$(LRP_SDC)
E3P_SPEFS   := $(foreach corner,slow typ fast,$(E3P_DIR)/6_final_$(corner).spef)
E3P_EXTRACT := flow/grade/extract.tcl flow/lr/part.tcl $(LRP_COMMON) $(E3P_DIR)/6_final.def

$(E3P_DIR)/stamps/extract.sha256: $(E3P_EXTRACT) layout-inputs
	@$(call layout_stamp,$@,$(E3P_EXTRACT),openroad)

$(E3P_DIR)/6_final_slow.spef: $(E3P_DIR)/stamps/extract.sha256
	@echo "layout: hist_part_lr_eco3 extraction"
	LR_SCRIPT=flow/grade/extract.tcl LR_PARASITICS=skip $(E3P_ENV) \
		EXTRACT_DEF=$(E3P_DIR)/6_final.def EXTRACT_OUT=$(E3P_DIR)/6_final \
		$(LRP_OPENROAD) flow/lr/part.tcl > $(E3P_DIR)/logs/extract.log 2>&1 \
		|| { tail -n 20 $(E3P_DIR)/logs/extract.log; exit 1; }

$(E3P_DIR)/6_final_typ.spef $(E3P_DIR)/6_final_fast.spef: $(E3P_DIR)/6_final_slow.spef

E3P_TIMING_IN := flow/grade/timing.tcl $(LRP_COMMON) $(E3P_DIR)/6_final.def $(E3P_SPEFS)

$(E3P_DIR)/stamps/timing.sha256: $(E3P_TIMING_IN) layout-inputs
	@$(call layout_stamp,$@,$(E3P_TIMING_IN),openroad)

$(E3P_DIR)/reports/6_final_timing.rpt: $(E3P_DIR)/stamps/timing.sha256
	@echo "layout: hist_part_lr_eco3 timing"
	for mode in $(LRP_MODES); do for corner in $(LRP_CORNERS); do \
		LR_SCRIPT=flow/grade/timing.tcl LR_PARASITICS=loaded LR_STAGE=6_final_$${mode}_$$corner $(E3P_ENV) \
		TIMING_DEF=$(E3P_DIR)/6_final.def TIMING_SPEF=$(E3P_DIR)/6_final TIMING_SDC=$(LRP_SDC) \
		TIMING_MODE=$$mode CORNER=$$corner TIMING_OUT=$(E3P_DIR)/reports/6_final_$${mode}_$$corner \
		$(LRP_OPENROAD) flow/lr/part.tcl > $(E3P_DIR)/logs/timing_$${mode}_$$corner.log 2>&1 \
		|| { tail -n 20 $(E3P_DIR)/logs/timing_$${mode}_$$corner.log; exit 1; }; \
	done; done
	cat $(foreach mode,$(LRP_MODES),$(foreach corner,$(LRP_CORNERS),$(E3P_DIR)/reports/6_final_$(mode)_$(corner).rpt)) > $@.new
	cat $@.new
	awk 'NF != 4 { bad = 1 } $$3 < 0 || $$4 < 0 { bad = 1 } END { exit bad || NR == 0 }' $@.new \
		|| { echo "hist_part_lr_eco3: negative slack or an unread summary"; rm -f $@.new; exit 1; }
	mv $@.new $@

$(E3P_DIR)/stamps/gds.sha256: flow/common/merge_gds.py $(E3P_DIR)/6_final.def layout-inputs
	@$(call layout_stamp,$@,flow/common/merge_gds.py $(E3P_DIR)/6_final.def $(LRP_GDS_LEFS) $(LRP_GDS_CELLS),klayout)

$(E3P_DIR)/6_final.gds: $(E3P_DIR)/stamps/gds.sha256
	@echo "layout: hist_part_lr_eco3 GDS"
	klayout -zz -r flow/common/merge_gds.py -rd def_path=$(E3P_DIR)/6_final.def -rd top=hist_part \
		-rd lyt=$(PART_KIT)/sg13g2.lyt -rd layer_map=$(PART_KIT)/sg13g2.map \
		-rd lefs="$(LRP_GDS_LEFS)" -rd gds="$(LRP_GDS_CELLS)" -rd allow_empty='$(PART_GDS_EMPTY)' \
		-rd out=$@ > $(E3P_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(E3P_DIR)/logs/gds.log; rm -f $@; exit 1; }

# The released views script, one session a corner
E3P_VIEWS_IN := flow/part/views.tcl $(E3P_DIR)/6_final.odb $(E3P_SPEFS) $(LRP_COMMON)

$(E3P_DIR)/stamps/views.sha256: $(E3P_VIEWS_IN) layout-inputs
	@$(call layout_stamp,$@,$(E3P_VIEWS_IN),$(PNR_LR))

$(E3P_DIR)/views/hist_part_slow.lib: $(E3P_DIR)/stamps/views.sha256
	@mkdir -p $(E3P_DIR)/views
	@echo "layout: hist_part_lr_eco3 views"
	for corner in slow typ fast; do \
		CORNER=$$corner LR_SCRIPT=flow/part/views.tcl LR_PARASITICS=skip $(E3P_ENV) $(PNR_LR) flow/lr/part.tcl \
			> $(E3P_DIR)/logs/views_$$corner.log 2>&1 || { tail -n 40 $(E3P_DIR)/logs/views_$$corner.log; exit 1; }; \
	done

$(addprefix $(E3P_DIR)/views/,hist_part.lef hist_part_typ.lib hist_part_fast.lib): $(E3P_DIR)/views/hist_part_slow.lib

# The partition's abstract must equal release 2.0's, pin by pin and
# obstruction by obstruction, so that the top's placement of its four
# instances stands. The fault moves one pin by a track in a copy.
.PHONY: check-lef-eco3 check-lef-eco3-fault
check-lef-eco3: $(E3P_DIR)/views/hist_part.lef
	python3 scripts/lef_compare.py $(LRP_VIEW_DIR)/hist_part.lef $(E3P_DIR)/views/hist_part.lef

check-lef-eco3-fault: $(E3P_DIR)/views/hist_part.lef
	mkdir -p $(E3P_DIR)/check_fault
	python3 scripts/lef_compare.py $(E3P_DIR)/views/hist_part.lef $(E3P_DIR)/check_fault/hist_part.lef \
		--move-pin 'ring_out_data[2]' 0.48
	if python3 scripts/lef_compare.py $(LRP_VIEW_DIR)/hist_part.lef $(E3P_DIR)/check_fault/hist_part.lef \
		> $(E3P_DIR)/check_fault/lef.log 2>&1; then \
		cat $(E3P_DIR)/check_fault/lef.log; echo "check-lef-eco3-fault: the moved pin passed"; exit 1; fi
	grep 'PIN ring_out_data\[2\] differs' $(E3P_DIR)/check_fault/lef.log

# ----------------------------------------------------------------------------
# Top: parasitics, timing and GDS on the ECO partition
# ----------------------------------------------------------------------------

E3_PART_LEF  := $(E3P_DIR)/views/hist_part.lef
E3_SPEFS     := $(foreach corner,slow typ fast,$(E3_DIR)/6_final_$(corner).spef)
E3_EXTRACT   := flow/grade/extract.tcl flow/grade/rc.tcl flow/common/extract.tcl flow/common/platform.tcl \
                $(E3_DIR)/6_final.def $(E3_PART_LEF)

$(E3_DIR)/stamps/extract.sha256: $(E3_EXTRACT) layout-inputs
	@$(call layout_stamp,$@,$(E3_EXTRACT),openroad)

$(E3_DIR)/6_final_slow.spef: $(E3_DIR)/stamps/extract.sha256
	@echo "layout: hist_top_lr_eco3 extraction"
	EXTRACT_DEF=$(E3_DIR)/6_final.def EXTRACT_LEFS=$(E3_PART_LEF) EXTRACT_OUT=$(E3_DIR)/6_final \
		$(LR_OPENROAD) flow/grade/extract.tcl > $(E3_DIR)/logs/extract.log 2>&1 \
		|| { tail -n 20 $(E3_DIR)/logs/extract.log; exit 1; }

$(E3_DIR)/6_final_typ.spef $(E3_DIR)/6_final_fast.spef: $(E3_DIR)/6_final_slow.spef

E3_TIMING_IN := flow/grade/timing.tcl flow/common/platform.tcl $(LR_SDC) $(E3_DIR)/6_final.def $(E3_SPEFS) \
                $(E3_PART_LEF) $(E3P_DIR)/views/hist_part_slow.lib $(E3P_DIR)/views/hist_part_fast.lib

$(E3_DIR)/stamps/timing.sha256: $(E3_TIMING_IN) layout-inputs
	@$(call layout_stamp,$@,$(E3_TIMING_IN),openroad)

$(E3_DIR)/reports/6_final_timing.rpt: $(E3_DIR)/stamps/timing.sha256
	@echo "layout: hist_top_lr_eco3 timing"
	for mode in func shift; do for corner in slow fast; do \
		TIMING_DEF=$(E3_DIR)/6_final.def TIMING_LEFS=$(E3_PART_LEF) \
		TIMING_LIBS=$(E3P_DIR)/views/hist_part_CORNER.lib TIMING_SPEF=$(E3_DIR)/6_final TIMING_SDC=$(LR_SDC) \
		TIMING_MODE=$$mode CORNER=$$corner TIMING_OUT=$(E3_DIR)/reports/6_final_$${mode}_$$corner \
		$(LR_OPENROAD) flow/grade/timing.tcl > $(E3_DIR)/logs/timing_$${mode}_$$corner.log 2>&1 \
		|| { tail -n 20 $(E3_DIR)/logs/timing_$${mode}_$$corner.log; exit 1; }; \
	done; done
	cat $(E3_DIR)/reports/6_final_{func,shift}_{slow,fast}.rpt > $@.new
	cat $@.new
	awk 'NF != 4 { bad = 1 } $$3 < 0 || $$4 < 0 { bad = 1 } END { exit bad || NR == 0 }' $@.new \
		|| { echo "hist_top_lr_eco3: negative slack or an unread summary"; rm -f $@.new; exit 1; }
	mv $@.new $@

E3_GDS_LEFS := $(TOP_KIT_DIR)/lef/sg13g2_tech.lef $(TOP_KIT_DIR)/lef/sg13g2_stdcell.lef $(E3_PART_LEF)

$(eval $(call eco2_gds,hist_top_lr_eco3,$(E3_DIR),$(E3P_DIR),$(E3_GDS_LEFS)))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: final-part-lr-eco3 final-top-lr-eco3 image-eco3
final-part-lr-eco3: $(E3P_DIR)/6_final.odb $(E3P_DIR)/6_final_def.v $(E3P_DIR)/6_final.gds $(E3P_SPEFS) \
	$(E3P_DIR)/views/hist_part_slow.lib $(E3P_DIR)/reports/6_final_timing.rpt $(E3P_SYNTH)/hist_part.v
final-top-lr-eco3: $(E3_DIR)/6_final.odb $(E3_DIR)/6_final_def.v $(E3_DIR)/6_final.gds $(E3_SPEFS) \
	$(E3_DIR)/reports/6_final_timing.rpt $(E3_SYNTH)/hist_top.v
image-eco3: doc/img/hist_part_lr_eco3_change.png doc/img/hist_top_lr_eco3_change.png

# ----------------------------------------------------------------------------
# Released levels against their manifest
# ----------------------------------------------------------------------------

# Release 2.0's levels join the manifest, which is written again from a
# clean build of release 2.0's commit, so that every later build shows them
# unchanged
RELEASED_DIRS += $(LRP_DIR) $(LR_DIR)
