# ============================================================================
# eco4.mk: ECO 4, the commit's return kept whole across either reset
# ============================================================================
#
# The patches of eco/eco4 go onto copies of release 1.4's two tops
# (release 1.5) and release 2.1's top (release 2.2), after each line's own
# patches, so that every released level rebuilds unchanged. The patched
# copies are synthesized with the released settings only as equivalence
# references. The layouts are the released routed tops, changed by one
# scripted round each: on release 1.4's tops a new gate is placed, as in
# ECO 2, and on release 2.1's top one spare group is taken in metal only,
# as in ECO 3. The partitions are not changed.

ECO4_RTL      := eco/eco4/ring_return_commit_reset.patch eco/eco4/hist_top_holding_enable.patch
E4_DIR        := build/hist_top_eco4
E4L_DIR       := build/hist_top_lp_eco4
E4R_DIR       := build/hist_top_lr_eco4
E4_PATCHES    := $(E2_PATCHES) $(ECO4_RTL) eco/eco4/hist_tb_commit_reset.patch
E4L_PATCHES   := $(E2L_PATCHES) $(ECO4_RTL) eco/eco4/hist_tb_commit_reset.patch
E4R_PATCHES   := $(E3_ALL) $(ECO4_RTL) eco/eco4/hist_tb_commit_reset_lr.patch
ECO4_LIBERTY  := $(TOP_KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# ----------------------------------------------------------------------------
# Patched copies and equivalence references of release 1.5
# ----------------------------------------------------------------------------

$(eval $(call eco2_sources,$(E4_DIR),$(E4_PATCHES),$(TOP_SDC)))
$(eval $(call eco2_sources,$(E4L_DIR),$(E4L_PATCHES),$(LP_SDC)))

.PHONY: eco4-src eco4-synth
eco4-src: $(E4_DIR)/src/applied.txt $(E4L_DIR)/src/applied.txt $(E4R_DIR)/src/applied.txt
eco4-synth: $(E4_DIR)/synth/hist_top.v $(E4L_DIR)/synth/hist_top.v $(E4R_DIR)/synth/hist_top.v

# ----------------------------------------------------------------------------
# Round of release 1.5
# ----------------------------------------------------------------------------

# The plan comes from the released routed netlist. The steps are ECO 1's
# opening, routing, antenna repair and fill around this round's insert and
# repair, and the low-power top runs every step under the grade's settings,
# as it was laid out. $1 level, $2 folder, $3 released folder, $4 its
# sign-off run, $5 environment, $6 "grade" or empty, $7 final stage, $8
# further inputs of every stage, $9 the released grid's taps.
ECO4_COMMON := flow/eco4/settings.tcl flow/eco4/common.tcl flow/eco1/settings.tcl flow/eco1/common.tcl \
               $(TOP_COMMON) $(TOP_TIMING)

define eco4_round
$2/stamps/plan.sha256: scripts/eco4_plan.py scripts/eco3_plan.py $3/6_final.v $(ECO4_LIBERTY) layout-inputs
	@$$(call layout_stamp,$$@,scripts/eco4_plan.py scripts/eco3_plan.py $3/6_final.v $(ECO4_LIBERTY),plan)

$2/plan.txt: $2/stamps/plan.sha256
	@mkdir -p $2/logs
	python3 scripts/eco4_plan.py $3/6_final.v --liberty $(ECO4_LIBERTY) --out $$@.new > $2/logs/plan.log 2>&1 \
		|| { cat $2/logs/plan.log; exit 1; }
	mv $$@.new $$@

$(call eco2_stage,$1,$2,eco_1_open,flow/eco1/open.tcl,$3/6_final.odb $4/parasitics/slow_1p08V_125C.spef \
	$4/parasitics/fast_1p32V_m40C.spef,$5 ECO_START=$3/6_final.odb ECO_SPEF_DIR=$4/parasitics,$6,$8 $(ECO4_COMMON))
$(call eco2_stage,$1,$2,eco_2_insert,flow/eco4/insert.tcl,$2/eco_1_open.odb $2/plan.txt,$5 ECO_SPEF_DIR=$4/parasitics,$6,$8 $(ECO4_COMMON))
$(call eco2_stage,$1,$2,eco_6_repair,flow/eco4/repair.tcl,$2/eco_2_insert.odb,$5 ECO_SPEF_DIR=$4/parasitics,$6,$8 $(ECO4_COMMON))
$(call eco2_stage,$1,$2,eco_7_route,flow/eco1/route.tcl,$2/eco_6_repair.odb,$5,$6,$8 $(ECO4_COMMON))
$(call eco2_stage,$1,$2,eco_8_antenna,flow/eco1/antenna.tcl,$2/eco_7_route.odb,$5,$6,$8 $(ECO4_COMMON))
$(call eco2_stage,$1,$2,5_route,flow/eco1/fill.tcl,$2/eco_8_antenna.odb,$5,$6,$8 $(ECO4_COMMON))
$(call eco2_stage,$1,$2,6_final,$7,$2/5_route.odb,$5,$6,$8 $(ECO4_COMMON))

$2/6_final.def $2/6_final.v: $2/6_final.odb

# The grid is the released one, and so are its taps
$2/taps.txt: $9
	cp $$< $$@
endef

E4_ENV  := TOP_BUILD=$(E4_DIR) PART_VIEWS=$(PART_VIEWS) TOP_SDC=$(TOP_SDC)
E4L_ENV := TOP_BUILD=$(E4L_DIR) PART_VIEWS=$(LPP_VIEWS) TOP_SDC=$(LP_SDC)

$(eval $(call eco4_round,hist_top_eco4,$(E4_DIR),$(E2_DIR),$(SIGNOFF_DIR)/hist_top_eco2,$(E4_ENV),,flow/top/final.tcl,,$(TOP_DIR)/taps.txt))
$(eval $(call eco4_round,hist_top_lp_eco4,$(E4L_DIR),$(E2L_DIR),$(SIGNOFF_DIR)/hist_top_lp_eco2,$(E4L_ENV),grade,flow/grade/final.tcl,\
	$(LP_COMMON),$(LP_DIR)/taps.txt))

$(eval $(call eco2_timing,hist_top_eco4,$(E4_DIR),$(PART_VIEWS),$(TOP_SDC)))
$(eval $(call eco2_timing,hist_top_lp_eco4,$(E4L_DIR),$(LPP_VIEWS),$(LP_SDC)))
$(eval $(call eco2_gds,hist_top_eco4,$(E4_DIR),$(PART_DIR),$(TOP_GDS_LEFS)))
$(eval $(call eco2_gds,hist_top_lp_eco4,$(E4L_DIR),$(LPP_DIR),$(LP_GDS_LEFS)))

.PHONY: final-eco4 final-lp-eco4
final-eco4: $(E4_DIR)/6_final.odb $(E4_DIR)/taps.txt $(E4_DIR)/reports/6_final_timing.rpt $(E4_DIR)/6_final.gds
final-lp-eco4: $(E4L_DIR)/6_final.odb $(E4L_DIR)/taps.txt $(E4L_DIR)/reports/6_final_timing.rpt $(E4L_DIR)/6_final.gds

# ----------------------------------------------------------------------------
# Patched copy and equivalence reference of release 2.2
# ----------------------------------------------------------------------------

E4R_SRC   := $(E4R_DIR)/src
E4R_SYNTH := $(E4R_DIR)/synth

$(E4R_DIR)/stamps/src.sha256: synth-inputs
	@$(call synth_stamp,$@,$(ALL_RTL) tb/hist_tb.sv $(E4R_PATCHES),$(E4R_PATCHES))

$(E4R_SRC)/applied.txt: $(E4R_DIR)/stamps/src.sha256
	rm -rf $(E4R_SRC)
	mkdir -p $(E4R_SRC)
	cp -r rtl tb $(E4R_SRC)/
	for patch in $(E4R_PATCHES); do \
		patch -p1 -d $(E4R_SRC) --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
		echo $$patch >> $@.new; \
	done
	mv $@.new $@

E4R_RTL := $(patsubst rtl/%,$(E4R_SRC)/rtl/%,$(TOP_RTL))

$(E4R_RTL) $(E4R_SRC)/tb/hist_tb.sv: $(E4R_SRC)/applied.txt

$(E4R_SYNTH)/inputs.sha256: synth-inputs $(E4R_SRC)/applied.txt
	@$(call synth_stamp,$@,$(E4R_RTL) $(SYNTH_LR_COMMON) $(LR_SDC),$(SYNTH_VERSION) $(TOP_WORDS) $(LR_SRAM))

$(E4R_SYNTH)/hist_top.v: $(E4R_SYNTH)/inputs.sha256
	$(call synth_run_lr,hist_top,$(E4R_SYNTH),$(LR_SDC),$(TOP_WORDS),$(E4R_RTL))

# ----------------------------------------------------------------------------
# Round of release 2.2
# ----------------------------------------------------------------------------

# The plan comes from release 2.1's routed DEF and its netlist; the round
# then tries the plan's groups, nearest first, each with the nearest other
# group for the gates of a second, until one routes clean on Metal1 to
# Metal5, and the change's wiring goes into the edited DEF, which
# the final stage reads into the ECO database. The partition is release
# 2.1's.
E4R_START      := $(E3_DIR)
E4R_LEFS       := $(E3_LEFS)
E4R_LIBS_SLOW  := $(E3_LIBS_SLOW)
E4R_LIBS_FAST  := $(E3_LIBS_FAST)
E4R_SPEFS      := $(E3_DIR)/6_final_slow.spef $(E3_DIR)/6_final_fast.spef

$(E4R_DIR)/stamps/plan.sha256: scripts/eco4_plan.py scripts/eco3_plan.py $(E4R_START)/6_final_def.v \
		$(E4R_START)/6_final.def $(ECO4_LIBERTY) layout-inputs
	@$(call layout_stamp,$@,scripts/eco4_plan.py scripts/eco3_plan.py $(E4R_START)/6_final_def.v \
		$(E4R_START)/6_final.def $(ECO4_LIBERTY),spares)

$(E4R_DIR)/plan.txt: $(E4R_DIR)/stamps/plan.sha256
	@mkdir -p $(E4R_DIR)/logs
	python3 scripts/eco4_plan.py $(E4R_START)/6_final_def.v --def $(E4R_START)/6_final.def \
		--tech-lef $(PART_KIT)/lef/sg13g2_tech.lef --liberty $(ECO4_LIBERTY) --spares --out $@.new \
		> $(E4R_DIR)/logs/plan.log 2>&1 || { cat $(E4R_DIR)/logs/plan.log; exit 1; }
	mv $@.new $@

E4R_ROUND_IN := flow/eco4/edit.tcl flow/eco4/route.tcl scripts/eco3_splice.py $(E4R_DIR)/plan.txt \
                $(E4R_START)/6_final.odb $(E4R_START)/6_final.def $(LR_SDC) $(E4R_LEFS) $(E4R_LIBS_SLOW) \
                $(E4R_LIBS_FAST) $(E4R_SPEFS)

$(E4R_DIR)/stamps/round.sha256: $(E4R_ROUND_IN) layout-inputs
	@$(call layout_stamp,$@,$(E4R_ROUND_IN),$(PNR_LR))

$(E4R_DIR)/6_final.def: $(E4R_DIR)/stamps/round.sha256
	@echo "layout: hist_top_lr_eco4 ECO 4 round"
	rm -rf $(E4R_DIR)/round && mkdir -p $(E4R_DIR)/round $(E4R_DIR)/logs $(E4R_DIR)/reports
	rm -f $(E4R_DIR)/reports/round.rpt
	chosen=""; for group in $$(awk '$$1 == "group" { print $$2 }' $(E4R_DIR)/plan.txt); do \
		group2=$$(awk -v first=$$group '$$1 == "group2" && $$2 != first { print $$2; exit }' $(E4R_DIR)/plan.txt); \
		ECO_DB=$(E4R_START)/6_final.odb ECO_PLAN=$(E4R_DIR)/plan.txt ECO_GROUP=$$group ECO_GROUP2="$$group2" ECO_SDC=$(LR_SDC) \
		ECO_SPEF_SLOW=$(E3_DIR)/6_final_slow.spef ECO_SPEF_FAST=$(E3_DIR)/6_final_fast.spef \
		ECO_LIBS_SLOW="$(E4R_LIBS_SLOW)" ECO_LIBS_FAST="$(E4R_LIBS_FAST)" ECO_OUT=$(E4R_DIR)/round/edit_$$group \
		ECO_PREFIX=eco4_ ECO_SPARE_PREFIX=spare_ \
			$(PNR_LR) flow/eco4/edit.tcl > $(E4R_DIR)/logs/edit_$$group.log 2>&1 \
			|| { tail -n 20 $(E4R_DIR)/logs/edit_$$group.log; exit 1; }; \
		nets=$$(sed -n 's/^route_nets //p' $(E4R_DIR)/round/edit_$$group.rpt); \
		if ECO_LEFS="$(E4R_LEFS)" ECO_DEF=$(E4R_DIR)/round/edit_$$group.def ECO_ROUTE_NETS="$$nets" \
			ECO_OUT=$(E4R_DIR)/round/route_$$group $(PNR_LR) flow/eco4/route.tcl \
			> $(E4R_DIR)/logs/route_$$group.log 2>&1; then chosen=$$group; break; fi; \
		echo "round: $$group does not serve: $$(grep -h -e 'route.tcl:' -e '^eco4: FAIL' \
			$(E4R_DIR)/logs/route_$$group.log | head -n 3)" | tee -a $(E4R_DIR)/reports/round.rpt; \
	done; \
	test -n "$$chosen" || { echo "hist_top_lr_eco4: no spare group of the plan routes clean; the round stops"; exit 1; }; \
	python3 scripts/eco3_splice.py $(E4R_DIR)/round/edit_$$chosen.def $(E4R_DIR)/round/route_$$chosen.def \
		--nets "$$(sed -n 's/^route_nets //p' $(E4R_DIR)/round/edit_$$chosen.rpt)" --out $@.new; \
	{ echo "# Round of ECO 4 on hist_top_lr_eco4, written by flow/eco4.mk from flow/eco4/edit.tcl and route.tcl"; \
	  echo "group $$chosen"; cat $(E4R_DIR)/round/edit_$$chosen.rpt $(E4R_DIR)/round/route_$$chosen.rpt; } \
		>> $(E4R_DIR)/reports/round.rpt
	mv $@.new $@

$(E4R_DIR)/stamps/final.sha256: flow/eco3/final.tcl $(E4R_DIR)/6_final.def $(E4R_LEFS) layout-inputs
	@$(call layout_stamp,$@,flow/eco3/final.tcl $(E4R_DIR)/6_final.def $(E4R_LEFS),$(PNR_LR))

# ECO 3's final stage, given the spares that both rounds took, so that its
# report lists release 2.1's as taken too
$(E4R_DIR)/6_final.odb: $(E4R_DIR)/stamps/final.sha256 $(E3_DIR)/reports/round.rpt
	grep -h '^spare taken: ' $(E3_DIR)/reports/round.rpt $(E4R_DIR)/reports/round.rpt > $(E4R_DIR)/reports/taken.txt
	ECO_LEFS="$(E4R_LEFS)" ECO_DEF=$(E4R_DIR)/6_final.def ECO_ROUND=$(E4R_DIR)/reports/taken.txt ECO_SPARE_PREFIX=spare_ \
		ECO_OUT=$(E4R_DIR)/6_final $(PNR_LR) flow/eco3/final.tcl > $(E4R_DIR)/logs/final.log 2>&1 \
		|| { tail -n 20 $(E4R_DIR)/logs/final.log; exit 1; }
	sed '1s/^# Spare cells after ECO 3,/# Spare cells after ECO 4,/' $(E4R_DIR)/6_final_spares.txt > $(E4R_DIR)/reports/spares.txt
	rm $(E4R_DIR)/6_final_spares.txt

$(E4R_DIR)/6_final.v: $(E4R_DIR)/6_final.odb

# Netlist of the routed DEF, with its net names
$(E4R_DIR)/stamps/def_netlist.sha256: flow/lr/def_netlist.tcl $(E4R_DIR)/6_final.def layout-inputs
	@$(call layout_stamp,$@,flow/lr/def_netlist.tcl $(E4R_DIR)/6_final.def $(E4R_LEFS),openroad)

$(E4R_DIR)/6_final_def.v: $(E4R_DIR)/stamps/def_netlist.sha256
	NETLIST_LEFS="$(E4R_LEFS)" NETLIST_DEF=$(E4R_DIR)/6_final.def NETLIST_OUT=$@ \
		openroad -exit -no_init -no_splash flow/lr/def_netlist.tcl > $(E4R_DIR)/logs/def_netlist.log 2>&1 \
		|| { tail -n 20 $(E4R_DIR)/logs/def_netlist.log; rm -f $@; exit 1; }

# The changed region, drawn from the round's routing session
$(E4R_DIR)/stamps/image.sha256: flow/eco3/image.tcl $(E4R_DIR)/6_final.def $(E4R_DIR)/reports/round.rpt layout-inputs
	@$(call layout_stamp,$@,flow/eco3/image.tcl $(E4R_DIR)/6_final.def $(E4R_DIR)/reports/round.rpt $(E4R_LEFS),openroad)

doc/img/hist_top_lr_eco4_change.png: $(E4R_DIR)/stamps/image.sha256
	group=$$(sed -n 's/^group //p' $(E4R_DIR)/reports/round.rpt) && \
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(E4R_LEFS)" IMAGE_DEF=$(E4R_DIR)/round/route_$$group.def \
		IMAGE_ROUND=$(E4R_DIR)/reports/round.rpt IMAGE_PNG=$@ \
		openroad -exit -no_init -no_splash flow/eco3/image.tcl > $(E4R_DIR)/logs/image.log 2>&1 \
		|| { tail -n 20 $(E4R_DIR)/logs/image.log; exit 1; }

# ----------------------------------------------------------------------------
# Release 2.2: parasitics, timing and GDS on release 2.1's partition
# ----------------------------------------------------------------------------

E4R_SPEF3    := $(foreach corner,slow typ fast,$(E4R_DIR)/6_final_$(corner).spef)
E4R_EXTRACT  := flow/grade/extract.tcl flow/grade/rc.tcl flow/common/extract.tcl flow/common/platform.tcl \
                $(E4R_DIR)/6_final.def $(E3_PART_LEF)

$(E4R_DIR)/stamps/extract.sha256: $(E4R_EXTRACT) layout-inputs
	@$(call layout_stamp,$@,$(E4R_EXTRACT),openroad)

$(E4R_DIR)/6_final_slow.spef: $(E4R_DIR)/stamps/extract.sha256
	@echo "layout: hist_top_lr_eco4 extraction"
	EXTRACT_DEF=$(E4R_DIR)/6_final.def EXTRACT_LEFS=$(E3_PART_LEF) EXTRACT_OUT=$(E4R_DIR)/6_final \
		$(LR_OPENROAD) flow/grade/extract.tcl > $(E4R_DIR)/logs/extract.log 2>&1 \
		|| { tail -n 20 $(E4R_DIR)/logs/extract.log; exit 1; }

$(E4R_DIR)/6_final_typ.spef $(E4R_DIR)/6_final_fast.spef: $(E4R_DIR)/6_final_slow.spef

E4R_TIMING_IN := flow/grade/timing.tcl flow/common/platform.tcl $(LR_SDC) $(E4R_DIR)/6_final.def $(E4R_SPEF3) \
                 $(E3_PART_LEF) $(E3P_DIR)/views/hist_part_slow.lib $(E3P_DIR)/views/hist_part_fast.lib

$(E4R_DIR)/stamps/timing.sha256: $(E4R_TIMING_IN) layout-inputs
	@$(call layout_stamp,$@,$(E4R_TIMING_IN),openroad)

$(E4R_DIR)/reports/6_final_timing.rpt: $(E4R_DIR)/stamps/timing.sha256
	@echo "layout: hist_top_lr_eco4 timing"
	for mode in func shift; do for corner in slow fast; do \
		TIMING_DEF=$(E4R_DIR)/6_final.def TIMING_LEFS=$(E3_PART_LEF) \
		TIMING_LIBS=$(E3P_DIR)/views/hist_part_CORNER.lib TIMING_SPEF=$(E4R_DIR)/6_final TIMING_SDC=$(LR_SDC) \
		TIMING_MODE=$$mode CORNER=$$corner TIMING_OUT=$(E4R_DIR)/reports/6_final_$${mode}_$$corner \
		$(LR_OPENROAD) flow/grade/timing.tcl > $(E4R_DIR)/logs/timing_$${mode}_$$corner.log 2>&1 \
		|| { tail -n 20 $(E4R_DIR)/logs/timing_$${mode}_$$corner.log; exit 1; }; \
	done; done
	cat $(E4R_DIR)/reports/6_final_{func,shift}_{slow,fast}.rpt > $@.new
	cat $@.new
	awk 'NF != 4 { bad = 1 } $$3 < 0 || $$4 < 0 { bad = 1 } END { exit bad || NR == 0 }' $@.new \
		|| { echo "hist_top_lr_eco4: negative slack or an unread summary"; rm -f $@.new; exit 1; }
	mv $@.new $@

$(eval $(call eco2_gds,hist_top_lr_eco4,$(E4R_DIR),$(E3P_DIR),$(E3_GDS_LEFS)))

.PHONY: final-top-lr-eco4
final-top-lr-eco4: $(E4R_DIR)/6_final.odb $(E4R_DIR)/6_final_def.v $(E4R_DIR)/6_final.gds $(E4R_SPEF3) \
	$(E4R_DIR)/reports/6_final_timing.rpt $(E4R_SYNTH)/hist_top.v

.PHONY: image-eco4
image-eco4: doc/img/hist_top_lr_eco4_change.png
