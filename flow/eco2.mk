# ============================================================================
# eco2.mk: ECO 2 on the routed tops of releases 1.1 and 1.3
# ============================================================================

# Release 1.4 is ECO 2 on two routed tops: release 1.1's at 115 MHz
# (hist_top_eco2) and release 1.3's at 125 MHz (hist_top_lp_eco2). The patch
# lies in a folder of its own, outside the list that releases 1.1 to 1.3
# apply, so that their copies stay as they were.
ECO2_PATCH   := eco/eco2/ring_return_commit_allow.patch
E2_DIR       := build/hist_top_eco2
E2L_DIR      := build/hist_top_lp_eco2
E2_PATCHES   := $(ECO1_PATCHES) $(ECO2_PATCH)
E2L_PATCHES  := $(LP_PATCHES) $(ECO2_PATCH)

# ----------------------------------------------------------------------------
# Patched copies and their synthesis
# ----------------------------------------------------------------------------

# $1 folder, $2 patches, $3 constraints. The released synthesis script and
# words, on a copy patched without fuzz.
define eco2_sources
$1/stamps/src.sha256: synth-inputs
	@$$(call synth_stamp,$$@,$(ALL_RTL) tb/hist_tb.sv $2,$2)

$1/src/applied.txt: $1/stamps/src.sha256
	rm -rf $1/src
	mkdir -p $1/src
	cp -r rtl tb $1/src/
	for patch in $2; do \
		patch -p1 -d $1/src --fuzz=0 --no-backup-if-mismatch < $$$$patch || exit 1; \
		echo $$$$patch >> $$@.new; \
	done
	mv $$@.new $$@

$(patsubst rtl/%,$1/src/rtl/%,$(TOP_RTL)) $1/src/tb/hist_tb.sv: $1/src/applied.txt

$1/synth/inputs.sha256: synth-inputs $1/src/applied.txt
	@$$(call synth_stamp,$$@,$(patsubst rtl/%,$1/src/rtl/%,$(TOP_RTL)) $(SYNTH_COMMON) $3,$$(SYNTH_VERSION) $(TOP_WORDS))

$1/synth/hist_top.v: $1/synth/inputs.sha256
	$$(call synth_run,hist_top,$1/synth,$3,$(TOP_WORDS),$(patsubst rtl/%,$1/src/rtl/%,$(TOP_RTL)))
endef

$(eval $(call eco2_sources,$(E2_DIR),$(E2_PATCHES),$(TOP_SDC)))
$(eval $(call eco2_sources,$(E2L_DIR),$(E2L_PATCHES),$(LP_SDC)))

E2_RTL  := $(patsubst rtl/%,$(E2_DIR)/src/rtl/%,$(TOP_RTL))
E2L_RTL := $(patsubst rtl/%,$(E2L_DIR)/src/rtl/%,$(TOP_RTL))

.PHONY: eco2-src eco2-synth
eco2-src: $(E2_DIR)/src/applied.txt $(E2L_DIR)/src/applied.txt
eco2-synth: $(E2_DIR)/synth/hist_top.v $(E2L_DIR)/synth/hist_top.v

# ----------------------------------------------------------------------------
# Gated net
# ----------------------------------------------------------------------------

# The net that carries commit_allow to the top node's registers, found in
# the released routed netlist by its function over the return stage's
# registers
ECO2_TERM := --input r=u_return.commit_request --input a=u_return.u_acknowledge_sync.stage2 \
             --input f=u_return.in_flight --input h=u_return.holding_load --input 'c=u_return.ready_count[4]' \
             --term '!(r^a) * !f * !h * c' --load u_node.commit_accepted --load 'u_node.out_data[5]' \
             --gate-input u_node.commit_accepted
ECO2_LIB  := $(TOP_KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# ----------------------------------------------------------------------------
# ECO round
# ----------------------------------------------------------------------------

# The steps are written once and run on both tops. Opening, routing,
# antenna repair and fill are ECO 1's scripts, and the low-power top runs
# every step under the grade's settings and wire values, as it was laid
# out. $1 level, $2 folder, $3 released folder, $4 its sign-off run,
# $5 environment, $6 "grade" or empty, $7 final stage, $8 further inputs
# of every stage, $9 the released grid's taps.
define eco2_round
$2/stamps/gate.sha256: scripts/eco_gate.py $3/6_final.v $(ECO2_LIB) layout-inputs
	@$$(call layout_stamp,$$@,scripts/eco_gate.py $3/6_final.v $(ECO2_LIB),$(subst ',,$(ECO2_TERM)))

$2/gate.txt: $2/stamps/gate.sha256
	python3 scripts/eco_gate.py --netlist $3/6_final.v --liberty $(ECO2_LIB) $(ECO2_TERM) --out $$@

$(call eco2_stage,$1,$2,eco_1_open,flow/eco1/open.tcl,$3/6_final.odb $4/parasitics/slow_1p08V_125C.spef \
	$4/parasitics/fast_1p32V_m40C.spef,$5 ECO_START=$3/6_final.odb ECO_SPEF_DIR=$4/parasitics,$6,$8)
$(call eco2_stage,$1,$2,eco_2_insert,flow/eco2/insert.tcl,$2/eco_1_open.odb $2/gate.txt,$5 ECO_SPEF_DIR=$4/parasitics,$6,$8)
$(call eco2_stage,$1,$2,eco_6_repair,flow/eco2/repair.tcl,$2/eco_2_insert.odb,$5 ECO_SPEF_DIR=$4/parasitics,$6,$8)
$(call eco2_stage,$1,$2,eco_7_route,flow/eco1/route.tcl,$2/eco_6_repair.odb,$5,$6,$8)
$(call eco2_stage,$1,$2,eco_8_antenna,flow/eco1/antenna.tcl,$2/eco_7_route.odb,$5,$6,$8)
$(call eco2_stage,$1,$2,5_route,flow/eco1/fill.tcl,$2/eco_8_antenna.odb,$5,$6,$8)
$(call eco2_stage,$1,$2,6_final,$7,$2/5_route.odb,$5,$6,$8)

$2/6_final.def $2/6_final.v: $2/6_final.odb

# The grid is the released one, and so are its taps
$2/taps.txt: $9
	cp $$< $$@
endef

# $1 level, $2 folder, $3 checkpoint, $4 script, $5 further inputs,
# $6 environment, $7 "grade" or empty, $8 further inputs of every stage. A
# stage's log with an unmatched constraint fails it.
define eco2_stage
$2/stamps/$3.sha256: $4 $5 $(ECO2_COMMON) $8 layout-inputs
	@$$(call layout_stamp,$$@,$4 $5 $(ECO2_COMMON) $8,$$(PNR) $7)

$2/$3.odb: $2/stamps/$3.sha256
	@mkdir -p $2/logs $2/reports
	@echo "layout: $1 $3"
	$6 $(if $7,GRADE_SCRIPT=$4 $$(PNR) flow/grade/top.tcl,$$(PNR) $4) > $2/logs/$3.log 2>&1 \
		|| { tail -n 40 $2/logs/$3.log; exit 1; }
	@! grep -E '$$(UNMATCHED_CONSTRAINT)' $2/logs/$3.log \
		|| { echo "$1 $3: a constraint matches nothing"; rm -f $$@; exit 1; }
endef

ECO2_COMMON := flow/eco2/settings.tcl flow/eco2/common.tcl flow/eco1/settings.tcl flow/eco1/common.tcl \
               $(TOP_COMMON) $(TOP_TIMING)

E2_ENV  := TOP_BUILD=$(E2_DIR) PART_VIEWS=$(PART_VIEWS) TOP_SDC=$(TOP_SDC)
E2L_ENV := TOP_BUILD=$(E2L_DIR) PART_VIEWS=$(LPP_VIEWS) TOP_SDC=$(LP_SDC)

$(eval $(call eco2_round,hist_top_eco2,$(E2_DIR),$(ECO1_DIR),$(SIGNOFF_DIR)/hist_top_eco1,$(E2_ENV),,flow/top/final.tcl,,$(TOP_DIR)/taps.txt))
$(eval $(call eco2_round,hist_top_lp_eco2,$(E2L_DIR),$(LP_DIR),$(SIGNOFF_DIR)/hist_top_lp,$(E2L_ENV),grade,flow/grade/final.tcl,\
	$(LP_COMMON),$(LP_DIR)/taps.txt))

# ----------------------------------------------------------------------------
# Parasitics and timing as sign-off reads them
# ----------------------------------------------------------------------------

# Both levels, as for release 1.3: one SPEF a corner with the sign-off's
# RC, and the flow's timing on it. $1 level, $2 folder, $3 partition
# views, $4 constraints.
define eco2_timing
$2/stamps/extract.sha256: flow/grade/extract.tcl flow/grade/rc.tcl flow/common/extract.tcl flow/common/platform.tcl \
		$2/6_final.def $3/hist_part.lef layout-inputs
	@$$(call layout_stamp,$$@,$$(filter-out layout-inputs,$$^),openroad)

$2/6_final_slow.spef: $2/stamps/extract.sha256
	@echo "layout: $1 extraction"
	EXTRACT_DEF=$2/6_final.def EXTRACT_LEFS=$3/hist_part.lef EXTRACT_OUT=$2/6_final \
		openroad -exit -no_init -no_splash -threads $(THREADS) flow/grade/extract.tcl \
		> $2/logs/extract.log 2>&1 || { tail -n 20 $2/logs/extract.log; exit 1; }

$2/6_final_typ.spef $2/6_final_fast.spef: $2/6_final_slow.spef

$2/stamps/timing.sha256: flow/grade/timing.tcl flow/common/platform.tcl $4 $2/6_final.def \
		$(foreach corner,slow typ fast,$2/6_final_$(corner).spef) $3/hist_part.lef \
		$3/hist_part_slow.lib $3/hist_part_fast.lib layout-inputs
	@$$(call layout_stamp,$$@,$$(filter-out layout-inputs,$$^),openroad)

# Fails on a negative slack in either mode at either corner
$2/reports/6_final_timing.rpt: $2/stamps/timing.sha256
	@echo "layout: $1 timing"
	for mode in func shift; do for corner in slow fast; do \
		TIMING_DEF=$2/6_final.def TIMING_LEFS=$3/hist_part.lef TIMING_LIBS=$3/hist_part_CORNER.lib \
		TIMING_SPEF=$2/6_final TIMING_SDC=$4 TIMING_MODE=$$$$mode CORNER=$$$$corner \
		TIMING_OUT=$2/reports/6_final_$$$${mode}_$$$$corner \
		openroad -exit -no_init -no_splash -threads $(THREADS) flow/grade/timing.tcl \
		> $2/logs/timing_$$$${mode}_$$$$corner.log 2>&1 || { tail -n 20 $2/logs/timing_$$$${mode}_$$$$corner.log; exit 1; }; \
	done; done
	cat $2/reports/6_final_{func,shift}_{slow,fast}.rpt > $$@.new
	cat $$@.new
	awk '$$$$3 < 0 || $$$$4 < 0 { bad = 1 } END { exit bad }' $$@.new || { echo "$1: negative slack"; exit 1; }
	mv $$@.new $$@
endef

$(eval $(call eco2_timing,hist_top_eco2,$(E2_DIR),$(PART_VIEWS),$(TOP_SDC)))
$(eval $(call eco2_timing,hist_top_lp_eco2,$(E2L_DIR),$(LPP_VIEWS),$(LP_SDC)))

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# $1 level, $2 folder, $3 partition folder, $4 LEF files
define eco2_gds
$2/stamps/gds.sha256: flow/top/gds.py $2/6_final.def $3/6_final.gds $4 $(TOP_GDS_CELL) layout-inputs
	@$$(call layout_stamp,$$@,$$(filter-out layout-inputs,$$^),klayout)

$2/6_final.gds: $2/stamps/gds.sha256
	@echo "layout: $1 gds"
	klayout -zz -r flow/top/gds.py -rd tech=$(TOP_KIT_DIR)/sg13g2.lyt -rd def_file=$2/6_final.def \
		-rd lefs="$4" -rd cells=$(TOP_GDS_CELL) -rd blocks=$3/6_final.gds -rd top=hist_top -rd out=$$@ \
		> $2/logs/gds.log 2>&1 || { tail -n 20 $2/logs/gds.log; rm -f $$@; exit 1; }
endef

$(eval $(call eco2_gds,hist_top_eco2,$(E2_DIR),$(PART_DIR),$(TOP_GDS_LEFS)))
$(eval $(call eco2_gds,hist_top_lp_eco2,$(E2L_DIR),$(LPP_DIR),$(LP_GDS_LEFS)))

.PHONY: final-eco2 final-lp-eco2
final-eco2: $(E2_DIR)/6_final.odb $(E2_DIR)/taps.txt $(E2_DIR)/reports/6_final_timing.rpt $(E2_DIR)/6_final.gds
final-lp-eco2: $(E2L_DIR)/6_final.odb $(E2L_DIR)/taps.txt $(E2L_DIR)/reports/6_final_timing.rpt $(E2L_DIR)/6_final.gds

# ----------------------------------------------------------------------------
# Own checks of the ECO tops
# ----------------------------------------------------------------------------

# The released tops' checks on the ECO databases and patched copies. No
# register is added, so every chain keeps the released top's length.
E2_CHECKS  := $(CHECK_DIR)/hist_top_eco2
E2L_CHECKS := $(CHECK_DIR)/hist_top_lp_eco2
E2_IR_RUN  := build/ir/hist_top_eco2
E2L_IR_RUN := build/ir/hist_top_lp_eco2
E2_FLAT    := FLAT_TOP_NETLIST=$(E2_DIR)/6_final.v FLAT_TOP_SPEF=$(E2_DIR)/6_final.spef CHECK_DIR=$(E2_CHECKS)
E2L_FLAT   := FLAT_TOP_NETLIST=$(E2L_DIR)/6_final.v FLAT_TOP_SPEF=$(E2L_DIR)/6_final_CORNER.spef \
              FLAT_PART_NETLIST=$(LPP_DIR)/6_final.v FLAT_PART_SPEF=$(LPP_DIR)/6_final_CORNER.spef \
              CHECK_DIR=$(E2L_CHECKS)

.PHONY: check-floorplan-eco2 check-scan-eco2 check-reset-eco2 check-reset-top-netlist-eco2 check-flat-timing-eco2 \
        check-clock-eco2 ir-eco2 check-ir-eco2 checks-eco2
check-floorplan-eco2:
	$(TOP_CHECK_FLOORPLAN) $(E2_DIR)/6_final.def --routed --taps $(TOP_DIR)/taps.txt

check-scan-eco2:
	$(MAKE) --no-print-directory check-scan-top SCAN_TOP_NETLIST=$(E2_DIR)/6_final.v CHECK_DIR=$(E2_CHECKS) \
		SCAN_TOP_EXPECT="--reference $(ECO1_DIR)/6_final.v"

check-reset-eco2: $(E2_DIR)/src/applied.txt
	$(MAKE) --no-print-directory check-reset-top RESET_TOP_RTL="$(E2_RTL)" CHECK_DIR=$(E2_CHECKS)

check-reset-top-netlist-eco2:
	$(MAKE) --no-print-directory check-reset-top-netlist RESET_TOP_NETLIST=$(E2_DIR)/6_final.v \
		RESET_PART_NETLIST=$(PART_DIR)/6_final.v CHECK_DIR=$(E2_CHECKS)

check-flat-timing-eco2:
	$(MAKE) --no-print-directory check-flat-timing $(E2_FLAT)

check-clock-eco2:
	$(MAKE) --no-print-directory check-clock $(E2_FLAT)

ir-eco2:
	$(call ir_run,signoff/hist_top_eco2.toml,$(E2_IR_RUN))

check-ir-eco2:
	python3 scripts/ir_sum.py --top-run $(E2_IR_RUN) --part-run $(IR_PART_RUN)

checks-eco2:
	status=0; \
	for check in floorplan scan reset reset-top-netlist flat-timing clock ir; do \
		$(MAKE) --no-print-directory check-$$check-eco2 || status=1; \
	done; \
	exit $$status

.PHONY: check-floorplan-lp-eco2 check-scan-lp-eco2 check-reset-lp-eco2 check-reset-top-netlist-lp-eco2 \
        check-flat-timing-lp-eco2 check-clock-lp-eco2 ir-lp-eco2 check-ir-lp-eco2 held-lp-eco2 checks-lp-eco2
check-floorplan-lp-eco2:
	PART_VIEWS=$(LPP_VIEWS) python3 scripts/check_floorplan.py hist_top $(E2L_DIR)/6_final.def --routed \
		--taps $(LP_DIR)/taps.txt --signoff signoff/hist_top_lp_eco2.toml --whole-buses --slits

check-scan-lp-eco2:
	$(MAKE) --no-print-directory check-scan-top SCAN_TOP_NETLIST=$(E2L_DIR)/6_final.v \
		SCAN_PART_NETLIST=$(LPP_DIR)/6_final.v CHECK_DIR=$(E2L_CHECKS) \
		SCAN_TOP_EXPECT="$(LP_SCAN_EXPECT) --reference $(LP_DIR)/6_final.v"

check-reset-lp-eco2: $(E2L_DIR)/src/applied.txt
	$(MAKE) --no-print-directory check-reset-top RESET_TOP_RTL="$(E2L_RTL)" CHECK_DIR=$(E2L_CHECKS)

check-reset-top-netlist-lp-eco2:
	$(MAKE) --no-print-directory check-reset-top-netlist RESET_TOP_NETLIST=$(E2L_DIR)/6_final.v \
		RESET_PART_NETLIST=$(LPP_DIR)/6_final.v CHECK_DIR=$(E2L_CHECKS)

check-flat-timing-lp-eco2:
	FLAT_SDC=$(LP_SDC) $(MAKE) --no-print-directory check-flat-timing $(E2L_FLAT)

check-clock-lp-eco2:
	FLAT_SDC=$(LP_SDC) $(MAKE) --no-print-directory check-clock $(E2L_FLAT)

ir-lp-eco2:
	@test -s $(IR_PART_LP_REPORT) || { echo "missing $(IR_PART_LP_REPORT): run the partition's whole sign-off first"; exit 1; }
	$(call ir_run,signoff/hist_top_lp_eco2.toml,$(E2L_IR_RUN))

check-ir-lp-eco2:
	python3 scripts/ir_sum.py --top-run $(E2L_IR_RUN) --part-run $(IR_PART_LP_RUN)

# Release 1.3's held-data runs on the ECO copy, with the partitions' ports.
# Here the bench's verdict must pass too.
$(HELD_DIR)/lp_eco2/files.f: $(E2L_DIR)/src/applied.txt
	mkdir -p $(dir $@)
	{ echo '// Generated by flow/eco2.mk'; printf '%s\n' $(CHECK_MODELS) $(HELD_DEFINE) $(E2L_RTL) \
		$(E2L_DIR)/src/tb/hist_tb.sv; } > $@

held-lp-eco2: $(HELD_DIR)/lp_eco2/files.f
	$(call need_tool,SIM)
	$(call held_runs,$(HELD_DIR)/lp_eco2/files.f,$(call held_plusargs,designs/hist_top_lp_eco2.json),$(HELD_DIR)/lp_eco2/runs)
	@! grep -v 'BENCH PASS' $(HELD_DIR)/lp_eco2/runs/summary.txt || { echo "held-lp-eco2: a bench run failed"; exit 1; }

checks-lp-eco2:
	status=0; \
	for check in floorplan scan reset reset-top-netlist flat-timing clock ir; do \
		$(MAKE) --no-print-directory check-$$check-lp-eco2 || status=1; \
	done; \
	$(MAKE) --no-print-directory held-lp-eco2 || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: signoff-eco2 signoff-lp-eco2
signoff-eco2: final-eco2 $(E2_DIR)/synth/hist_top.v
	signoff run signoff/hist_top_eco2.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/hist_top_eco2

signoff-lp-eco2: final-lp-eco2 $(E2L_DIR)/synth/hist_top.v
	signoff run signoff/hist_top_lp_eco2.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/hist_top_lp_eco2

# ----------------------------------------------------------------------------
# Released levels against their manifest
# ----------------------------------------------------------------------------

# ECO 2 must leave releases 1.0 to 1.3 as they were built. Their patched
# sources, synthesized netlists and routed DEFs must hash as the manifest
# gives, and so must each GDS with its time records cleared. The manifest
# was written from a clean build of release 1.3's commit, and no other
# build folder is read. Release 1.2's partition is release 1.0's layout.
RELEASED_MANIFEST := flow/released_manifest.txt
RELEASED_DIRS     := $(PART_DIR) $(TOP_DIR) $(ECO1_DIR) $(G_DIR) $(LPP_DIR) $(LP_DIR)
RELEASED_ARGS      = --dirs $(patsubst build/%,%,$(RELEASED_DIRS))
COMPARE_DIR       := build/compare

# Writes the manifest from BUILD, which SOURCE names for its header
.PHONY: released-manifest
released-manifest:
	@test -n "$(BUILD)" && test -n "$(SOURCE)" || { echo "released-manifest needs BUILD and SOURCE"; exit 1; }
	python3 scripts/released_manifest.py write --build $(BUILD) $(RELEASED_ARGS) --source "$(SOURCE)" --out $(RELEASED_MANIFEST)

.PHONY: compare-released compare-released-fault
compare-released:
	python3 scripts/released_manifest.py check --build build $(RELEASED_ARGS) --manifest $(RELEASED_MANIFEST)

# Passes only when the comparison fails on a copy with one DEF component
# moved, and on one with one GDS shape moved, and names the changed file
compare-released-fault:
	@status=0; for kind in def gds; do \
		python3 scripts/released_manifest.py fault --build build $(RELEASED_ARGS) --kind $$kind --out $(COMPARE_DIR)/fault_$$kind || exit 1; \
		if python3 scripts/released_manifest.py check --build $(COMPARE_DIR)/fault_$$kind $(RELEASED_ARGS) \
			--manifest $(RELEASED_MANIFEST) > $(COMPARE_DIR)/fault_$$kind.log 2>&1; then \
			echo "compare-released-fault: the moved $$kind passed"; status=1; \
		elif [ "$$(grep -c '^DIFFERS' $(COMPARE_DIR)/fault_$$kind.log)" = 1 ] && grep -q "^DIFFERS .*\.$$kind," $(COMPARE_DIR)/fault_$$kind.log \
			&& ! grep -q '^MISSING\|^EXTRA' $(COMPARE_DIR)/fault_$$kind.log; then \
			echo "compare-released-fault: moved $$kind seen: $$(grep '^DIFFERS' $(COMPARE_DIR)/fault_$$kind.log)"; \
		else echo "compare-released-fault: moved $$kind failed for another cause, see $(COMPARE_DIR)/fault_$$kind.log"; status=1; fi; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Decks on the merged GDS
# ----------------------------------------------------------------------------

# The kit's whole DRC deck and the strict antenna deck on both ECO tops,
# read as they stand from a folder that can be a clean clone's build
E2_DECK_BUILD ?= build

.PHONY: drc-full-eco2 drc-full-lp-eco2 antenna-strict-eco2 antenna-strict-lp-eco2
drc-full-eco2:
	$(call drc_full,$(E2_DECK_BUILD)/hist_top_eco2/6_final.gds,hist_top,$(DECK_DIR)/drc_hist_top_eco2)

drc-full-lp-eco2:
	$(call drc_full,$(E2_DECK_BUILD)/hist_top_lp_eco2/6_final.gds,hist_top,$(DECK_DIR)/drc_hist_top_lp_eco2)

antenna-strict-eco2: $(ANTENNA_STRICT)
	$(call antenna_strict_gds,$(E2_DECK_BUILD)/hist_top_eco2/6_final.gds,$(DECK_DIR)/$(ANTENNA_RUN)_hist_top_eco2,hist_top)

antenna-strict-lp-eco2: $(ANTENNA_STRICT)
	$(call antenna_strict_gds,$(E2_DECK_BUILD)/hist_top_lp_eco2/6_final.gds,$(DECK_DIR)/$(ANTENNA_RUN)_hist_top_lp_eco2,hist_top)
