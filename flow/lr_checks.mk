# ============================================================================
# lr_checks.mk: own checks of the long-range release
# ============================================================================

# The released checks on the layouts of release 2.0 and its patched sources.
# Their scripts name the 512x16 and 9-bit bins, so the long-range checks
# give them the 1024x16's views and a bench written for 10-bit bins.
LR_CHECK_DIR := build/checks_lr
LR_CHECKS     = $(LR_CHECK_DIR)/hist_top_lr
LRP_CHECKS    = $(LR_CHECK_DIR)/hist_part_lr

LR_CHECK_MODELS := $(subst 512x16,1024x16,$(CHECK_MODELS))

# The routed netlists by default, the placed ones while the layouts are
# under way
LRP_SCAN_NETLIST  ?= $(LRP_DIR)/6_final.v
LR_SCAN_NETLIST   ?= $(LR_DIR)/6_final_def.v
LRP_RESET_NETLIST ?= $(LRP_DIR)/6_final.v
LR_RESET_NETLIST  ?= $(LR_DIR)/6_final.v

# ----------------------------------------------------------------------------
# Scan chain rules
# ----------------------------------------------------------------------------

# Eight core_clk chains and the ring chain at each level, with lengths from
# the netlists themselves and the spare cells on no chain. The partition's
# stitcher splits its core flops evenly, so its core chains differ by at most
# one flop. The top's stitcher cuts its own core flops into segments of
# ceil(N / 8) with the rest on chain 7, up to 7 fewer, and adds four
# partition chains, so the block's core chains may differ by 11 flops. The
# routed top has 1,556 to 1,562.
LRP_CHAIN_SPREAD := 1
LR_CHAIN_SPREAD  := 11
LR_SCAN_CHAINS    = --clock-chain $(G_CORE_CHAINS):core_clk --clock-chain $(ring_chain_index):ring_clk
LRP_SCAN_EXPECT   = $(LR_SCAN_CHAINS) --spread $(G_CORE_CHAINS):$(LRP_CHAIN_SPREAD)
LR_SCAN_EXPECT    = $(LR_SCAN_CHAINS) --spread $(G_CORE_CHAINS):$(LR_CHAIN_SPREAD) \
                    --on-chain $(ring_chain_index):u_return.cut

# $1 top module, $2 netlists, $3 work folder, $4 further options
define scan_shift_lr
python3 scripts/scan_shift_lr.py --top $1 $(addprefix --netlist ,$2) --models "$(strip $(LR_CHECK_MODELS))" \
	--sim "$(SIM_GATES)" --out $3 $4
endef

.PHONY: check-scan-part-lr check-scan-top-lr check-scan-lr
check-scan-part-lr:
	$(call need_tool,SIM_GATES)
	$(call scan_shift_lr,hist_part,$(LRP_SCAN_NETLIST),$(LRP_CHECKS)/scan_part,$(LRP_SCAN_EXPECT))

check-scan-top-lr:
	$(call need_tool,SIM_GATES)
	$(call scan_shift_lr,hist_top,$(LR_SCAN_NETLIST) $(LRP_SCAN_NETLIST),$(LR_CHECKS)/scan_top,$(LR_SCAN_EXPECT))

check-scan-lr:
	@status=0; \
	$(MAKE) --no-print-directory check-scan-part-lr || status=1; \
	$(MAKE) --no-print-directory check-scan-top-lr || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

.PHONY: check-floorplan-lr
check-floorplan-lr:
	@status=0; \
	$(MAKE) --no-print-directory check-floorplan-part-lr || status=1; \
	$(MAKE) --no-print-directory check-floorplan-top-lr || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

# The released benches with the widths and phase lengths of 1,024 bins
LR_RESET_BENCH := $(LR_CHECK_DIR)/reset_xcheck_lr.sv

$(LR_RESET_BENCH): scripts/reset_xcheck_lr.py scripts/reset_xcheck.sv
	python3 scripts/reset_xcheck_lr.py $@

# $1 simulator command, $2 bench module, $3 sources, $4 work folder. A run
# passes only when the bench prints its pass line.
define reset_xcheck_lr
mkdir -p $4
printf '%s\n' $(LR_CHECK_MODELS) $3 $(LR_RESET_BENCH) > $4/files.f
$1 -f $4/files.f --top $2 > $4/sim.log 2>&1 || \
	{ grep -h 'reset_xcheck:' $4/sim.log | head -n 20; grep -v warning $4/sim.log | tail -n 5; exit 1; }
grep -h 'reset_xcheck: PASS' $4/sim.log || { tail -n 20 $4/sim.log; exit 1; }
endef

.PHONY: check-reset-part-lr check-reset-top-lr check-reset-lr check-reset-top-netlist-lr
check-reset-part-lr: $(LR_RESET_BENCH)
	$(call need_tool,SIM_GATES)
	@test -f $(LRP_RESET_NETLIST) || { echo "missing input $(LRP_RESET_NETLIST)"; exit 1; }
	$(call reset_xcheck_lr,$(SIM_GATES),reset_xcheck_part,$(LRP_RESET_NETLIST),$(LRP_CHECKS)/reset_part)

check-reset-top-lr: $(LR_RESET_BENCH) $(LR_SRC)/applied.txt
	$(call need_tool,SIM)
	$(call reset_xcheck_lr,$(SIM),reset_xcheck_top,$(LR_RTL),$(LR_CHECKS)/reset_top)

# The top on its sources, the partition on its routed netlist
check-reset-lr:
	@status=0; \
	$(MAKE) --no-print-directory check-reset-part-lr || status=1; \
	$(MAKE) --no-print-directory check-reset-top-lr || status=1; \
	exit $$status

# The routed top with four copies of the routed partition
check-reset-top-netlist-lr: $(LR_RESET_BENCH)
	$(call need_tool,SIM_GATES)
	@for netlist in $(LR_RESET_NETLIST) $(LRP_RESET_NETLIST); do \
		test -f $$netlist || { echo "missing input $$netlist"; exit 1; }; \
	done
	$(call reset_xcheck_lr,$(SIM_GATES),reset_xcheck_top,$(LR_RESET_NETLIST) $(LRP_RESET_NETLIST),$(LR_CHECKS)/reset_top_netlist)

# ----------------------------------------------------------------------------
# Flat timing and clock tree
# ----------------------------------------------------------------------------

# The released scripts under flat_lr.tcl, which loads the 1024x16's
# Liberty. Both modes and both clock corners run to the end before the
# verdict.
LR_FLAT_TOP_NETLIST  ?= $(LR_DIR)/6_final.v
LR_FLAT_TOP_SPEF     ?= $(LR_DIR)/6_final_CORNER.spef
LR_FLAT_PART_NETLIST ?= $(LRP_DIR)/6_final.v
LR_FLAT_PART_SPEF    ?= $(LRP_DIR)/6_final_CORNER.spef

LR_FLAT_ENV = FLAT_SDC=$(LR_SDC) FLAT_TOP_NETLIST=$(LR_FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(LR_FLAT_TOP_SPEF) \
              FLAT_PART_NETLIST=$(LR_FLAT_PART_NETLIST) FLAT_PART_SPEF=$(LR_FLAT_PART_SPEF)

.PHONY: check-flat-timing-lr check-clock-lr
check-flat-timing-lr:
	$(call need_tool,PNR)
	@mkdir -p $(LR_CHECKS)/flat_timing
	@status=0; for mode in func shift; do \
		SIGNOFF_MODE=$$mode FLAT_REPORTS=$(LR_CHECKS)/flat_timing FLAT_SCRIPT=scripts/flat_timing.tcl $(LR_FLAT_ENV) \
			$(PNR) scripts/flat_lr.tcl > $(LR_CHECKS)/flat_timing/$$mode.log 2>&1 || status=1; \
		grep -h -e '^flat_timing' -e "^$$mode " $(LR_CHECKS)/flat_timing/$$mode.log || status=1; \
	done; exit $$status

check-clock-lr:
	$(call need_tool,PNR)
	@mkdir -p $(LR_CHECKS)/clock
	@status=0; for corner in slow fast; do \
		CLOCK_CORNER=$$corner FLAT_SCRIPT=scripts/clock_metrics_lr.tcl $(LR_FLAT_ENV) \
			$(PNR) scripts/flat_lr.tcl > $(LR_CHECKS)/clock/$$corner.log 2>&1 || status=1; \
		grep -h -e '^clock_metrics' -e "^$$corner " -e '^     ' $(LR_CHECKS)/clock/$$corner.log || status=1; \
		grep -q '^clock_metrics: PASS on ring_clk' $(LR_CHECKS)/clock/$$corner.log || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Held data
# ----------------------------------------------------------------------------

# Release 1.3's held-data runs on the long-range sources and bench, with the
# partitions' ports. The bench's verdict must pass too.
LR_BENCH_PATCH := lr/hist_tb.patch
LR_HELD_DIR    := $(LR_CHECK_DIR)/held

$(LR_HELD_DIR)/files.f: $(LR_SRC)/applied.txt
	mkdir -p $(dir $@)
	{ echo '// Generated by flow/lr_checks.mk'; printf '%s\n' $(LR_CHECK_MODELS) $(HELD_DEFINE) $(LR_RTL) \
		$(LR_SRC)/tb/hist_tb.sv; } > $@

.PHONY: held-lr
held-lr: $(LR_HELD_DIR)/files.f
	$(call need_tool,SIM)
	@grep -qx '$(LR_BENCH_PATCH)' $(LR_SRC)/applied.txt \
		|| { echo "held-lr: $(LR_SRC) has no $(LR_BENCH_PATCH), so its bench is release 1.4's"; exit 1; }
	$(call held_runs,$(LR_HELD_DIR)/files.f,$(call held_plusargs,designs/hist_top_lr.json),$(LR_HELD_DIR)/runs)
	@! grep -v 'BENCH PASS' $(LR_HELD_DIR)/runs/summary.txt || { echo "held-lr: a bench run failed"; exit 1; }

# ----------------------------------------------------------------------------
# Summed IR drop
# ----------------------------------------------------------------------------

# Power and drop runs of each level, summed with the shares of the released
# levels. The top's run loads each partition with the power of the
# partition's whole run.
IR_PART_LR_RUN    ?= $(LR_CHECK_DIR)/ir/hist_part_lr
IR_TOP_LR_RUN     ?= $(LR_CHECK_DIR)/ir/hist_top_lr
IR_PART_LR_REPORT := $(SIGNOFF_DIR)/hist_part_lr/report.json

.PHONY: ir-part-lr ir-top-lr check-ir-lr
ir-part-lr:
	$(call ir_run,signoff/hist_part_lr.toml,$(IR_PART_LR_RUN))

ir-top-lr:
	@test -s $(IR_PART_LR_REPORT) || { echo "missing $(IR_PART_LR_REPORT): run the partition's whole sign-off first"; exit 1; }
	$(call ir_run,signoff/hist_top_lr.toml,$(IR_TOP_LR_RUN))

check-ir-lr:
	python3 scripts/ir_sum.py --top-run $(IR_TOP_LR_RUN) --part-run $(IR_PART_LR_RUN)

# ----------------------------------------------------------------------------
# Correction window
# ----------------------------------------------------------------------------

# The workload run measured over the second gap's CORRECT phase alone, from
# the cycle after the drain to the cycle in which the engines go idle
# (160,480.332 to 178,437.572 ns, 2,065 cycles, as the sequencer's phase
# shows in the long-range workload run). The times are the bench's clock
# edges, whose half period rounds to 4.348 ns at its 1 ps precision. The
# copies of the configurations are made as for release 1.3, and the virus
# window is that of the power runs above.
LR_CORRECT_FROM_NS := 160480.332
LR_CORRECT_TO_NS   := 178437.572
LR_CORRECT_DIR     := $(LR_CHECK_DIR)/correct
IR_PART_LR_CORRECT := $(LR_CORRECT_DIR)/hist_part_lr
IR_TOP_LR_CORRECT  := $(LR_CORRECT_DIR)/hist_top_lr

# $1 configuration, $2 copy
define lr_window_config
mkdir -p $(dir $2)
sed -e 's|^from_ns  = "workload_start_ns"|from_ns  = $(LR_CORRECT_FROM_NS)|' \
	-e 's|^to_ns    = "workload_end_ns"|to_ns    = $(LR_CORRECT_TO_NS)|' $1 > $2
grep -q '^from_ns  = $(LR_CORRECT_FROM_NS)$$' $2 && grep -q '^to_ns    = $(LR_CORRECT_TO_NS)$$' $2 \
	|| { echo "$2: the window was not set"; exit 1; }
endef

.PHONY: power-correct-lr check-ir-correct-lr
power-correct-lr:
	$(call lr_window_config,signoff/hist_part_lr.toml,$(LR_CORRECT_DIR)/hist_part_lr.toml)
	$(call ir_run,$(LR_CORRECT_DIR)/hist_part_lr.toml,$(IR_PART_LR_CORRECT))
	part_mw=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
		$(IR_PART_LR_CORRECT)/run/report.json) && \
	sed -e '\|^report = "$(IR_PART_LR_REPORT)"$$|d' -e "s|^\[power\]$$|[power]\nmacro_mw.hist_part = $$part_mw|" \
		signoff/hist_top_lr.toml > $(LR_CORRECT_DIR)/hist_top_part.toml
	$(call lr_window_config,$(LR_CORRECT_DIR)/hist_top_part.toml,$(LR_CORRECT_DIR)/hist_top_lr.toml)
	! grep -q '^report = ' $(LR_CORRECT_DIR)/hist_top_lr.toml && grep -q '^macro_mw.hist_part = [0-9]' $(LR_CORRECT_DIR)/hist_top_lr.toml \
		|| { echo "hist_top_lr.toml: the partition's power was not replaced"; exit 1; }
	$(call ir_run,$(LR_CORRECT_DIR)/hist_top_lr.toml,$(IR_TOP_LR_CORRECT))
	python3 scripts/window_power.py --label virus --run $(IR_PART_LR_RUN)/run --run $(IR_TOP_LR_RUN)/run \
		--label correct --run $(IR_PART_LR_CORRECT)/run --run $(IR_TOP_LR_CORRECT)/run

check-ir-correct-lr:
	python3 scripts/ir_sum.py --top-run $(IR_TOP_LR_CORRECT) --part-run $(IR_PART_LR_CORRECT)

# ----------------------------------------------------------------------------
# All
# ----------------------------------------------------------------------------

# The drop runs come after the checks that need no sign-off run, and the
# top's needs the partition's whole run
.PHONY: checks-lr
checks-lr:
	status=0; \
	for check in floorplan scan reset reset-top-netlist flat-timing clock; do \
		$(MAKE) --no-print-directory check-$$check-lr || status=1; \
	done; \
	for target in held-lr ir-part-lr ir-top-lr check-ir-lr power-correct-lr check-ir-correct-lr; do \
		$(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status
