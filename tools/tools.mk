# ============================================================================
# tools.mk: tool commands, synthesis and equivalence rules
# ============================================================================

THREADS ?= 6

# ----------------------------------------------------------------------------
# Tool commands
# ----------------------------------------------------------------------------

PNR       = laypnr -exit -no_init -no_splash -threads $(THREADS)
SYNTH     = gatesyn
EQUIV     = eqcheck
SIM       = poppy sim --threads $(THREADS) --build-threads $(THREADS)
SIM_GATES = $(SIM) -nospecify

# Simulator words that write the switching activity of the instance {scope}
# to the SAIF file {saif}, from {ticks} of the simulation's precision to the
# end of the run. The simulator leaves the cells of -v libraries out of the
# file, so a script adds their pins from the netlist.
SIM_ACTIVITY = --activity {saif} --activity-scope {scope} --activity-from {ticks}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

TOP_ONLY_RTL := $(addprefix rtl/,hist_top.sv commit_ctrl.sv exposure_ctrl.sv ring_return.sv \
                stream_merge.sv stream_slice.sv strobe_regs.sv)
ALL_RTL      := $(sort $(wildcard rtl/*.sv))
TOP_RTL      := $(filter %_pkg.sv,$(ALL_RTL)) $(filter-out %_pkg.sv,$(ALL_RTL))
PART_RTL     := $(filter-out $(TOP_ONLY_RTL),$(TOP_RTL))

# ----------------------------------------------------------------------------
# Hash stamps
# ----------------------------------------------------------------------------

# $1 is rewritten only when the content of the files $2 or the words $3
# change, so that a rule behind it runs again on content and not on dates
synth_stamp = mkdir -p $(dir $1) && { sha256sum $2 && echo '$3'; } | sha256sum > $1.new && \
	{ if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi; }

.PHONY: synth-inputs
synth-inputs:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

PART_SYNTH := build/hist_part/synth
TOP_SYNTH  := build/hist_top/synth

# Units are kept whole, so that every cell of the netlist carries its unit's
# instance path for placement and reports. It costs about 2% of cells.
PART_KEEP := hist_lane coates_engine frame_seq readout ring_node
TOP_KEEP  := stream_merge exposure_ctrl strobe_regs commit_ctrl ring_node ring_return

PART_WORDS := $(addprefix -keep ,$(PART_KEEP))
TOP_WORDS  := -blackbox hist_part -async core_rst_n -async ring_rst_n $(addprefix -keep ,$(TOP_KEEP))

SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
SYNTH_COMMON  := tools/synth.tcl /opt/signoff/sdc.tcl

# $1 level, $2 folder, $3 constraints, $4 further words, $5 sources
define synth_run
rm -f $2/$1.v
$(SYNTH) --run-record $2/run.json tools/synth.tcl -top $1 -out $2 -sdc $3 \
	-threads $(THREADS) $4 $5 > $2/synth.log 2>&1 \
	|| { tail -n 40 $2/synth.log; exit 1; }
grep -h -e 'FLOW-040' -e 'PROOF-001' -e 'inferred clock gates' $2/synth.log || true
endef

$(PART_SYNTH)/inputs.sha256: synth-inputs
	@$(call synth_stamp,$@,$(PART_RTL) $(SYNTH_COMMON) constraints/hist_part.sdc,$(SYNTH_VERSION) $(PART_WORDS))

$(PART_SYNTH)/hist_part.v: $(PART_SYNTH)/inputs.sha256
	$(call synth_run,hist_part,$(PART_SYNTH),constraints/hist_part.sdc,$(PART_WORDS),$(PART_RTL))

$(TOP_SYNTH)/inputs.sha256: synth-inputs
	@$(call synth_stamp,$@,$(TOP_RTL) $(SYNTH_COMMON) constraints/hist_top.sdc,$(SYNTH_VERSION) $(TOP_WORDS))

$(TOP_SYNTH)/hist_top.v: $(TOP_SYNTH)/inputs.sha256
	$(call synth_run,hist_top,$(TOP_SYNTH),constraints/hist_top.sdc,$(TOP_WORDS),$(TOP_RTL))

.PHONY: synth-part synth-top
synth-part: $(PART_SYNTH)/hist_part.v
synth-top: $(TOP_SYNTH)/hist_top.v

# ----------------------------------------------------------------------------
# Equivalence of the placed partition
# ----------------------------------------------------------------------------

# eqcheck refuses a path through a link and inputs in its working folder, so
# it runs in the real folder behind build/eq with its inputs in eq/in
EQ_DIR          := build/eq
EQ_PART_NETLIST ?= build/hist_part/3_place.v

EQ_KIT  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQ_LIBS := $(EQ_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
           $(EQ_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib

# The placement stage writes its netlist beside its database
build/hist_part/3_place.v: build/hist_part/3_place.odb

.PHONY: eq-part
eq-part: $(PART_SYNTH)/hist_part.v $(EQ_PART_NETLIST)
	rm -rf $(EQ_DIR)/in $(EQ_DIR)/report.json $(EQ_DIR)/eqcheck.log
	mkdir -p $(EQ_DIR)/in
	$(SYNTH) ref --top hist_part $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
		--findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v $(PART_RTL) > $(EQ_DIR)/ref.log 2>&1 \
		|| { cat $(EQ_DIR)/ref.log; exit 1; }
	python3 tools/strip_ports.py $(EQ_PART_NETLIST) $(EQ_DIR)/in/net.v --top hist_part --port scan_out
	cp -r $(PART_SYNTH)/hints $(EQ_DIR)/in/hints
	sed -e 's|@PDK_ROOT@|$(PDK_ROOT)|g' -e 's|@THREADS@|$(THREADS)|g' tools/eqcheck_part.yaml > $(EQ_DIR)/job.yaml
	cd "$$(realpath $(EQ_DIR))" && status=0 && { $(EQUIV) --config job.yaml > eqcheck.out 2>&1 || status=$$?; } && \
		{ grep -h -e 'Verdict' -e 'diagnosis' eqcheck.out || true; } && exit $$status
