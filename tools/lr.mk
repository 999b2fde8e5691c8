# ============================================================================
# lr.mk: tool rules of the long-range release
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis with the 1024x16
# ----------------------------------------------------------------------------

# The released script, with the SRAM that it reads replaced by LR_SRAM
SYNTH_LR_COMMON := tools/synth_lr.tcl $(SYNTH_COMMON)

# $1 level, $2 folder, $3 constraints, $4 further words, $5 sources
define synth_run_lr
rm -f $2/$1.v
mkdir -p $2
LR_SRAM=$(LR_SRAM) $(SYNTH) --run-record $2/run.json tools/synth_lr.tcl -top $1 -out $2 -sdc $3 \
	-threads $(THREADS) $4 $5 > $2/synth.log 2>&1 \
	|| { tail -n 40 $2/synth.log; exit 1; }
grep -h -e 'FLOW-040' -e 'PROOF-001' -e 'inferred clock gates' $2/synth.log || true
endef

# ----------------------------------------------------------------------------
# Layout commands
# ----------------------------------------------------------------------------

# The derivative's layout runs at a thread count of its own, whatever
# THREADS is, because the router's results repeat exactly only at a fixed
# count
LR_THREADS := 6
PNR_LR      = laypnr -exit -no_init -no_splash -threads $(LR_THREADS)

# ----------------------------------------------------------------------------
# Equivalence of the placed long-range partition
# ----------------------------------------------------------------------------

# The released job with the 1024x16's view, on release 2.0's sources, hints
# and placed netlist, in a folder of its own
EQ_LR_DIR          := build/eq_lr
EQ_LR_PART_NETLIST ?= $(LRP_DIR)/3_place.v
EQ_LR_LIBS         := $(subst 512x16,1024x16,$(EQ_LIBS))

$(LRP_DIR)/3_place.v: $(LRP_DIR)/3_place.odb

.PHONY: eq-part-lr
eq-part-lr: $(LRP_SYNTH)/hist_part.v $(EQ_LR_PART_NETLIST)
	rm -rf $(EQ_LR_DIR)/in $(EQ_LR_DIR)/report.json $(EQ_LR_DIR)/eqcheck.log
	mkdir -p $(EQ_LR_DIR)/in
	$(SYNTH) ref --top hist_part $(addprefix --lib ,$(EQ_LR_LIBS)) --remove-port scan_out \
		--findings $(EQ_LR_DIR)/in/ref.found -o $(EQ_LR_DIR)/in/ref.v $(LRP_RTL) > $(EQ_LR_DIR)/ref.log 2>&1 \
		|| { cat $(EQ_LR_DIR)/ref.log; exit 1; }
	python3 tools/strip_ports.py $(EQ_LR_PART_NETLIST) $(EQ_LR_DIR)/in/net.v --top hist_part --port scan_out
	cp -r $(LRP_SYNTH)/hints $(EQ_LR_DIR)/in/hints
	sed -e 's|@PDK_ROOT@|$(PDK_ROOT)|g' -e 's|@THREADS@|$(THREADS)|g' -e 's|_512x16_|_1024x16_|' \
		tools/eqcheck_part.yaml > $(EQ_LR_DIR)/job.yaml
	grep -q '_1024x16_' $(EQ_LR_DIR)/job.yaml || { echo "eq-part-lr: the job names no 1024x16 view"; exit 1; }
	cd "$$(realpath $(EQ_LR_DIR))" && status=0 && { $(EQUIV) --config job.yaml > eqcheck.out 2>&1 || status=$$?; } && \
		{ grep -h -e 'Verdict' -e 'diagnosis' eqcheck.out || true; } && exit $$status
