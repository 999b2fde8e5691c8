# ============================================================================
# lp.mk: tool rules of the low-power release
# ============================================================================

# ----------------------------------------------------------------------------
# Equivalence of the placed low-power partition
# ----------------------------------------------------------------------------

# The same job on release 1.3's sources, hints and placed netlist, in a
# folder of its own
EQ_LP_DIR          := build/eq_lp
EQ_LP_PART_NETLIST ?= $(LPP_DIR)/3_place.v

$(LPP_DIR)/3_place.v: $(LPP_DIR)/3_place.odb

.PHONY: eq-part-lp
eq-part-lp: $(LPP_SYNTH)/hist_part.v $(EQ_LP_PART_NETLIST)
	rm -rf $(EQ_LP_DIR)/in $(EQ_LP_DIR)/report.json $(EQ_LP_DIR)/eqcheck.log
	mkdir -p $(EQ_LP_DIR)/in
	$(SYNTH) ref --top hist_part $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
		--findings $(EQ_LP_DIR)/in/ref.found -o $(EQ_LP_DIR)/in/ref.v $(LPP_RTL) > $(EQ_LP_DIR)/ref.log 2>&1 \
		|| { cat $(EQ_LP_DIR)/ref.log; exit 1; }
	python3 tools/strip_ports.py $(EQ_LP_PART_NETLIST) $(EQ_LP_DIR)/in/net.v --top hist_part --port scan_out
	cp -r $(LPP_SYNTH)/hints $(EQ_LP_DIR)/in/hints
	sed -e 's|@PDK_ROOT@|$(PDK_ROOT)|g' -e 's|@THREADS@|$(THREADS)|g' tools/eqcheck_part.yaml > $(EQ_LP_DIR)/job.yaml
	cd "$$(realpath $(EQ_LP_DIR))" && status=0 && { $(EQUIV) --config job.yaml > eqcheck.out 2>&1 || status=$$?; } && \
		{ grep -h -e 'Verdict' -e 'diagnosis' eqcheck.out || true; } && exit $$status
