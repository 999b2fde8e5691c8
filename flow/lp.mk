# ============================================================================
# lp.mk: low-power release 1.3, sources and synthesis
# ============================================================================
#
# Release 1.2's function at 8.0 ns with the clocks of idle registers
# stopped. The patches of lp/ go onto a copy of the released RTL after those
# of ECO 1, so that releases 1.0 to 1.2 rebuild unchanged.

LP_DIR      := build/hist_top_lp
LP_SRC      := $(LP_DIR)/src
LP_SYNTH    := $(LP_DIR)/synth
LPP_DIR     := build/hist_part_lp
LPP_SYNTH   := $(LPP_DIR)/synth
LP_SDC      := constraints/hist_top_125.sdc
LPP_SDC     := constraints/hist_part_125.sdc

LP_PATCHES  := $(ECO1_PATCHES) $(sort $(wildcard lp/*.patch))

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

LP_SRC_IN := $(ALL_RTL) tb/hist_tb.sv $(LP_PATCHES)

$(LP_DIR)/stamps/src.sha256: synth-inputs
	@$(call synth_stamp,$@,$(LP_SRC_IN),lp)

$(LP_SRC)/applied.txt: $(LP_DIR)/stamps/src.sha256
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r rtl tb $(LP_SRC)/
	for patch in $(LP_PATCHES); do \
		patch -p1 -d $(LP_SRC) --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
		echo $$patch >> $@.new; \
	done
	mv $@.new $@

LP_RTL      := $(patsubst rtl/%,$(LP_SRC)/rtl/%,$(TOP_RTL))
LPP_RTL     := $(patsubst rtl/%,$(LP_SRC)/rtl/%,$(PART_RTL))

$(LP_RTL) $(LP_SRC)/tb/hist_tb.sv: $(LP_SRC)/applied.txt

.PHONY: lp-src
lp-src: $(LP_SRC)/applied.txt

# ----------------------------------------------------------------------------
# Synthesis at 8.0 ns
# ----------------------------------------------------------------------------

$(LPP_SYNTH)/inputs.sha256: synth-inputs $(LP_SRC)/applied.txt
	@$(call synth_stamp,$@,$(LPP_RTL) $(SYNTH_COMMON) $(LPP_SDC),$(SYNTH_VERSION) $(PART_WORDS))

$(LPP_SYNTH)/hist_part.v: $(LPP_SYNTH)/inputs.sha256
	$(call synth_run,hist_part,$(LPP_SYNTH),$(LPP_SDC),$(PART_WORDS),$(LPP_RTL))

$(LP_SYNTH)/inputs.sha256: synth-inputs $(LP_SRC)/applied.txt
	@$(call synth_stamp,$@,$(LP_RTL) $(SYNTH_COMMON) $(LP_SDC),$(SYNTH_VERSION) $(TOP_WORDS))

$(LP_SYNTH)/hist_top.v: $(LP_SYNTH)/inputs.sha256
	$(call synth_run,hist_top,$(LP_SYNTH),$(LP_SDC),$(TOP_WORDS),$(LP_RTL))

.PHONY: synth-part-lp synth-top-lp
synth-part-lp: $(LPP_SYNTH)/hist_part.v
synth-top-lp: $(LP_SYNTH)/hist_top.v

include flow/lp_part.mk
