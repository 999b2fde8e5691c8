# ============================================================================
# checks.mk: scan, reset, flat timing, clock and IR checks
# ============================================================================

CHECK_DIR := build/checks

CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Kit models of the cells, and of the SRAM as a function
CHECK_MODELS := +define+FUNCTIONAL \
                -v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                -v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
                $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

CHECK_RTL := $(filter %_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
             $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Stops a recipe whose tool command is not defined
need_tool = $(if $($1),,$(error $1 is not set: the tool commands are defined in tools/tools.mk))

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The routed netlists and their parasitics by default. The word CORNER in a
# SPEF name stands for slow or fast. An empty FLAT_TOP_SPEF times the
# netlists with ideal clocks and no wires, for placed netlists.
SCAN_PART_NETLIST  ?= build/hist_part/6_final.v
SCAN_TOP_NETLIST   ?= build/hist_top/6_final.v
RESET_PART_NETLIST ?= build/hist_part/6_final.v
RESET_TOP_NETLIST  ?= build/hist_top/6_final.v
FLAT_PART_NETLIST  ?= build/hist_part/6_final.v
FLAT_TOP_NETLIST   ?= build/hist_top/6_final.v
FLAT_PART_SPEF     ?= build/hist_part/6_final_CORNER.spef
FLAT_TOP_SPEF      ?= build/hist_top/6_final.spef
FLOORPLAN_PART_DEF ?= build/hist_part/3_place.def
IR_PART_RUN        ?= build/ir/hist_part
IR_TOP_RUN         ?= build/ir/hist_top

FLAT_ENV = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) \
           FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_PART_SPEF=$(FLAT_PART_SPEF)

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

.PHONY: check-floorplan-part
check-floorplan-part:
	python3 scripts/check_floorplan.py hist_part $(FLOORPLAN_PART_DEF)

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# Expected chain lengths of the top as options of the script, for example
# "--reference build/hist_top/6_final.v --longer 8:1" for a netlist whose
# chain 8 carries one flop more than the released one. Without them every
# flop must still be on a chain.
SCAN_TOP_EXPECT ?=

# $1 top module, $2 netlists, $3 work folder, $4 further options
define scan_shift
python3 scripts/scan_shift.py --top $1 $(addprefix --netlist ,$2) --models "$(strip $(CHECK_MODELS))" \
	--sim "$(SIM_GATES)" --out $3 $4
endef

.PHONY: check-scan-part check-scan-top
check-scan-part:
	$(call need_tool,SIM_GATES)
	$(call scan_shift,hist_part,$(SCAN_PART_NETLIST),$(CHECK_DIR)/scan_part)

check-scan-top:
	$(call need_tool,SIM_GATES)
	$(call scan_shift,hist_top,$(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST),$(CHECK_DIR)/scan_top,$(SCAN_TOP_EXPECT))

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

# The top runs on its RTL, which an ECO's patched copy can replace, and on
# its routed netlist with four copies of the routed partition
RESET_TOP_RTL ?= $(CHECK_RTL)

# $1 simulator command, $2 bench module, $3 sources, $4 work folder. A run
# passes only when the bench prints its pass line.
define reset_xcheck
mkdir -p $4
printf '%s\n' $(CHECK_MODELS) $3 scripts/reset_xcheck.sv > $4/files.f
$1 -f $4/files.f --top $2 > $4/sim.log 2>&1 || { grep -v warning $4/sim.log | tail -n 20; exit 1; }
grep -h 'reset_xcheck: PASS' $4/sim.log || { tail -n 20 $4/sim.log; exit 1; }
endef

.PHONY: check-reset-top check-reset-top-netlist check-reset-part
check-reset-top:
	$(call need_tool,SIM)
	$(call reset_xcheck,$(SIM),reset_xcheck_top,$(RESET_TOP_RTL),$(CHECK_DIR)/reset_top)

check-reset-top-netlist:
	$(call need_tool,SIM_GATES)
	@for netlist in $(RESET_TOP_NETLIST) $(RESET_PART_NETLIST); do \
		test -f $$netlist || { echo "missing input $$netlist"; exit 1; }; \
	done
	$(call reset_xcheck,$(SIM_GATES),reset_xcheck_top,$(RESET_TOP_NETLIST) $(RESET_PART_NETLIST),$(CHECK_DIR)/reset_top_netlist)

check-reset-part:
	$(call need_tool,SIM_GATES)
	@test -f $(RESET_PART_NETLIST) || { echo "missing input $(RESET_PART_NETLIST)"; exit 1; }
	$(call reset_xcheck,$(SIM_GATES),reset_xcheck_part,$(RESET_PART_NETLIST),$(CHECK_DIR)/reset_part)

# ----------------------------------------------------------------------------
# Flat timing and clock tree
# ----------------------------------------------------------------------------

# Both modes and both clock corners run to the end before the verdict
.PHONY: check-flat-timing check-clock
check-flat-timing:
	$(call need_tool,PNR)
	@mkdir -p $(CHECK_DIR)/flat_timing
	@status=0; for mode in func shift; do \
		SIGNOFF_MODE=$$mode FLAT_REPORTS=$(CHECK_DIR)/flat_timing $(FLAT_ENV) $(PNR) scripts/flat_timing.tcl \
			> $(CHECK_DIR)/flat_timing/$$mode.log 2>&1 || status=1; \
		grep -h -e '^flat_timing' -e "^$$mode " $(CHECK_DIR)/flat_timing/$$mode.log || status=1; \
	done; exit $$status

check-clock:
	$(call need_tool,PNR)
	@mkdir -p $(CHECK_DIR)/clock
	@status=0; for corner in slow fast; do \
		CLOCK_CORNER=$$corner $(FLAT_ENV) $(PNR) scripts/clock_metrics.tcl \
			> $(CHECK_DIR)/clock/$$corner.log 2>&1 || status=1; \
		grep -h -e '^clock_metrics' -e "^$$corner " -e '^     ' $(CHECK_DIR)/clock/$$corner.log || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Summed IR drop
# ----------------------------------------------------------------------------

# Power and static drop of each level come from sign-off runs of their own,
# so that the summed check and its fault in a whole run read finished files.
# The files that the checks read are copied out of the run's folder, which
# the sign-off command leaves out of a fault's copy of the build.
IR_FILES := ir/VDD.voltage.csv ir/VSS.voltage.csv ir/VDD.current.csv ir/VSS.current.csv ir/VDD.log ir/VSS.log \
            layout/final.v layout/final.def power/instances.tsv report.json

# $1 configuration, $2 folder
define ir_run
rm -rf $2 && mkdir -p $2
signoff run $1 --only power,ir -j $(THREADS) --out $2/run
cd $2/run && cp --parents $(IR_FILES) ..
endef

.PHONY: ir-part ir-top ir-runs check-ir
ir-part:
	$(call ir_run,signoff/hist_part.toml,$(IR_PART_RUN))

ir-top:
	$(call ir_run,signoff/hist_top.toml,$(IR_TOP_RUN))

ir-runs: ir-part ir-top

check-ir:
	python3 scripts/ir_sum.py --top-run $(IR_TOP_RUN) --part-run $(IR_PART_RUN)

# ----------------------------------------------------------------------------
# All
# ----------------------------------------------------------------------------

.PHONY: checks
checks: check-floorplan-part check-floorplan-top check-scan-part check-scan-top check-reset-top check-reset-top-netlist \
        check-reset-part check-flat-timing check-clock check-ir

# ----------------------------------------------------------------------------
# IR report
# ----------------------------------------------------------------------------

# IR_MAPS=doc/img renews the maps that the run record shows
IR_REPORT_DIR ?= $(CHECK_DIR)/ir_report
IR_MAPS       ?= $(IR_REPORT_DIR)

.PHONY: ir-report
ir-report:
	python3 scripts/ir_report.py --top-run $(IR_TOP_RUN) --part-run $(IR_PART_RUN) --out $(IR_REPORT_DIR) \
		--maps $(IR_MAPS)
