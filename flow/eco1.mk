# ============================================================================
# eco1.mk: ECO 1 on the routed top, its sources and synthesis
# ============================================================================

ECO1_DIR     := build/hist_top_eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_SYNTH   := $(ECO1_DIR)/synth
ECO1_STAMPS  := $(ECO1_DIR)/stamps
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# The released RTL and bench stay as they are. The patches apply to a copy,
# without fuzz, so that a patch which no longer fits stops the build.
ECO1_SRC_IN := $(ALL_RTL) tb/hist_tb.sv $(ECO1_PATCHES)

$(ECO1_STAMPS)/src.sha256: synth-inputs
	@$(call synth_stamp,$@,$(ECO1_SRC_IN),eco1)

$(ECO1_SRC)/applied.txt: $(ECO1_STAMPS)/src.sha256
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
		patch -p1 -d $(ECO1_SRC) --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
		echo $$patch >> $@.new; \
	done
	mv $@.new $@

ECO1_RTL := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(TOP_RTL))

$(ECO1_RTL) $(ECO1_SRC)/tb/hist_tb.sv: $(ECO1_SRC)/applied.txt

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/applied.txt

# ----------------------------------------------------------------------------
# Synthesis with the released script and settings
# ----------------------------------------------------------------------------

$(ECO1_SYNTH)/inputs.sha256: synth-inputs $(ECO1_SRC)/applied.txt
	@$(call synth_stamp,$@,$(ECO1_RTL) $(SYNTH_COMMON) constraints/hist_top.sdc,$(SYNTH_VERSION) $(TOP_WORDS))

$(ECO1_SYNTH)/hist_top.v: $(ECO1_SYNTH)/inputs.sha256
	$(call synth_run,hist_top,$(ECO1_SYNTH),constraints/hist_top.sdc,$(TOP_WORDS),$(ECO1_RTL))

.PHONY: eco1-synth
eco1-synth: $(ECO1_SYNTH)/hist_top.v

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

# The registers whose function the patches change, by their names without
# the synthesis suffix. The sign-off's equivalence check shows that no other
# register changed.
ECO1_REGISTERS := u_return.cut u_return.out_data[3]

ECO1_CONE_IN := scripts/eco_cone.py $(ECO1_SYNTH)/hist_top.v $(TOP_DIR)/6_final.v \
                $(TOP_KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PART_VIEWS)/hist_part_slow.lib

$(ECO1_STAMPS)/cones.sha256: $(ECO1_CONE_IN) layout-inputs
	@$(call layout_stamp,$@,$(ECO1_CONE_IN),$(ECO1_REGISTERS))

$(ECO1_DIR)/cones.txt: $(ECO1_STAMPS)/cones.sha256
	python3 scripts/eco_cone.py --new $(ECO1_SYNTH)/hist_top.v --old $(TOP_DIR)/6_final.v \
		--liberty $(TOP_KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --liberty $(PART_VIEWS)/hist_part_slow.lib \
		--block hist_part $(addprefix --register ,$(ECO1_REGISTERS)) --out $@

# ----------------------------------------------------------------------------
# ECO round
# ----------------------------------------------------------------------------

# The released routed top and the parasitics of its sign-off run. A missing
# sign-off run stops the round.
ECO1_SPEF_DIR := $(SIGNOFF_DIR)/hist_top/parasitics
ECO1_SPEFS    := $(ECO1_SPEF_DIR)/slow_1p08V_125C.spef $(ECO1_SPEF_DIR)/fast_1p32V_m40C.spef
ECO1_LOGS     := $(ECO1_DIR)/logs
ECO1_COMMON   := flow/eco1/settings.tcl flow/eco1/common.tcl $(TOP_COMMON) $(TOP_TIMING)
ECO1_ENV      := TOP_BUILD=$(ECO1_DIR) PART_VIEWS=$(PART_VIEWS) TOP_SDC=$(TOP_SDC) ECO_START=$(TOP_DIR)/6_final.odb \
                 ECO_SPEF_DIR=$(ECO1_SPEF_DIR)

# $1 checkpoint, $2 script, $3 further inputs, as for the top's stages
define eco1_stage
$(ECO1_STAMPS)/$1.sha256: $2 $3 $(ECO1_COMMON) layout-inputs
	@$$(call layout_stamp,$$@,$2 $3 $(ECO1_COMMON),$$(PNR))

$(ECO1_DIR)/$1.odb: $(ECO1_STAMPS)/$1.sha256
	@mkdir -p $(ECO1_LOGS)
	@echo "layout: hist_top_eco1 $1"
	$(ECO1_ENV) $$(PNR) $2 > $(ECO1_LOGS)/$1.log 2>&1 \
		|| { tail -n 40 $(ECO1_LOGS)/$1.log; exit 1; }
	@! grep -E '$$(UNMATCHED_CONSTRAINT)' $(ECO1_LOGS)/$1.log \
		|| { echo "hist_top_eco1 $1: a constraint matches nothing"; rm -f $$@; exit 1; }
endef

$(eval $(call eco1_stage,eco_1_open,flow/eco1/open.tcl,$(TOP_DIR)/6_final.odb $(ECO1_SPEFS) $(TOP_PART_VIEWS)))
$(eval $(call eco1_stage,eco_2_cones,flow/eco1/cones.tcl,$(ECO1_DIR)/eco_1_open.odb $(ECO1_DIR)/cones.txt))
$(eval $(call eco1_stage,eco_3_scan,flow/eco1/scan.tcl,$(ECO1_DIR)/eco_2_cones.odb))
$(eval $(call eco1_stage,eco_4_sweep,flow/eco1/sweep.tcl,$(ECO1_DIR)/eco_3_scan.odb))
$(eval $(call eco1_stage,eco_5_place,flow/eco1/place.tcl,$(ECO1_DIR)/eco_4_sweep.odb))
$(eval $(call eco1_stage,eco_6_repair,flow/eco1/repair.tcl,$(ECO1_DIR)/eco_5_place.odb $(ECO1_SPEFS)))
$(eval $(call eco1_stage,eco_7_route,flow/eco1/route.tcl,$(ECO1_DIR)/eco_6_repair.odb))
$(eval $(call eco1_stage,eco_8_antenna,flow/eco1/antenna.tcl,$(ECO1_DIR)/eco_7_route.odb))
$(eval $(call eco1_stage,5_route,flow/eco1/fill.tcl,$(ECO1_DIR)/eco_8_antenna.odb))
$(eval $(call eco1_stage,6_final,flow/top/final.tcl,$(ECO1_DIR)/5_route.odb))

$(ECO1_DIR)/6_final.def $(ECO1_DIR)/6_final.v $(ECO1_DIR)/6_final.spef: $(ECO1_DIR)/6_final.odb

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

ECO1_GDS_IN := flow/top/gds.py $(ECO1_DIR)/6_final.def $(PART_DIR)/6_final.gds $(TOP_GDS_LEFS) $(TOP_GDS_CELL)

$(ECO1_STAMPS)/gds.sha256: $(ECO1_GDS_IN) layout-inputs
	@$(call layout_stamp,$@,$(ECO1_GDS_IN),klayout)

$(ECO1_DIR)/6_final.gds: $(ECO1_STAMPS)/gds.sha256
	@mkdir -p $(ECO1_LOGS)
	@echo "layout: hist_top_eco1 gds"
	klayout -zz -r flow/top/gds.py -rd tech=$(TOP_KIT_DIR)/sg13g2.lyt -rd def_file=$(ECO1_DIR)/6_final.def \
		-rd lefs="$(TOP_GDS_LEFS)" -rd cells=$(TOP_GDS_CELL) \
		-rd blocks=$(PART_DIR)/6_final.gds -rd top=hist_top -rd out=$@ \
		> $(ECO1_LOGS)/gds.log 2>&1 || { tail -n 20 $(ECO1_LOGS)/gds.log; rm -f $@; exit 1; }

.PHONY: final-eco1
final-eco1: $(ECO1_DIR)/6_final.odb $(ECO1_DIR)/6_final.gds

# ----------------------------------------------------------------------------
# Own checks of the ECO top
# ----------------------------------------------------------------------------

# The released top's checks, on the ECO database and the patched copy
ECO1_CHECKS := build/checks/eco1

# The ring clock's chain, the last of the top's nine
ring_chain_index := 8
ECO1_IR_RUN := build/ir/hist_top_eco1
ECO1_FLAT   := FLAT_TOP_NETLIST=$(ECO1_DIR)/6_final.v FLAT_TOP_SPEF=$(ECO1_DIR)/6_final.spef CHECK_DIR=$(ECO1_CHECKS)

.PHONY: check-floorplan-eco1 check-scan-eco1 check-reset-eco1 check-flat-timing-eco1 check-clock-eco1 \
        ir-eco1 check-ir-eco1 checks-eco1
check-floorplan-eco1:
	$(TOP_CHECK_FLOORPLAN) $(ECO1_DIR)/6_final.def --routed --taps $(TOP_DIR)/taps.txt

# Chain 8 carries the flag, one flop more than in the released top
check-scan-eco1:
	$(MAKE) --no-print-directory check-scan-top SCAN_TOP_NETLIST=$(ECO1_DIR)/6_final.v CHECK_DIR=$(ECO1_CHECKS) \
		SCAN_TOP_EXPECT="--reference $(TOP_DIR)/6_final.v --longer $(ring_chain_index):1"

check-reset-eco1: $(ECO1_SRC)/applied.txt
	$(MAKE) --no-print-directory check-reset-top RESET_TOP_RTL="$(ECO1_RTL)" CHECK_DIR=$(ECO1_CHECKS)

check-flat-timing-eco1:
	$(MAKE) --no-print-directory check-flat-timing $(ECO1_FLAT)

check-clock-eco1:
	$(MAKE) --no-print-directory check-clock $(ECO1_FLAT)

ir-eco1:
	$(call ir_run,signoff/hist_top_eco1.toml,$(ECO1_IR_RUN))

check-ir-eco1:
	$(MAKE) --no-print-directory check-ir IR_TOP_RUN=$(ECO1_IR_RUN) CHECK_DIR=$(ECO1_CHECKS)

checks-eco1:
	status=0; \
	for check in floorplan scan reset flat-timing clock ir; do \
		$(MAKE) --no-print-directory check-$$check-eco1 || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: signoff-eco1
signoff-eco1: final-eco1
	signoff run signoff/hist_top_eco1.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/hist_top_eco1
