# ============================================================================
# lr.mk: long-range release 2.0, sources and synthesis
# ============================================================================
#
# Release 1.4's low-power function with 1,024 bins a pixel. The patches of
# lr/ go onto a copy of release 1.4's low-power sources, after its own list,
# so that releases 1.0 to 1.4 rebuild unchanged.

LR_DIR      := build/hist_top_lr
LR_SRC      := $(LR_DIR)/src
LR_SYNTH    := $(LR_DIR)/synth
LRP_DIR     := build/hist_part_lr
LRP_SYNTH   := $(LRP_DIR)/synth
LR_SDC      := constraints/hist_top.sdc
LRP_SDC     := constraints/hist_part.sdc
LR_SRAM     := RM_IHPSG13_2P_1024x16_c2_bm_bist

LR_PATCHES  := $(E2L_PATCHES) $(sort $(wildcard lr/*.patch))

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

$(LR_DIR)/stamps/src.sha256: synth-inputs
	@$(call synth_stamp,$@,$(ALL_RTL) tb/hist_tb.sv $(LR_PATCHES),$(LR_PATCHES))

$(LR_SRC)/applied.txt: $(LR_DIR)/stamps/src.sha256
	rm -rf $(LR_SRC)
	mkdir -p $(LR_SRC)
	cp -r rtl tb $(LR_SRC)/
	for patch in $(LR_PATCHES); do \
		patch -p1 -d $(LR_SRC) --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
		echo $$patch >> $@.new; \
	done
	mv $@.new $@

LR_RTL  := $(patsubst rtl/%,$(LR_SRC)/rtl/%,$(TOP_RTL))
LRP_RTL := $(patsubst rtl/%,$(LR_SRC)/rtl/%,$(PART_RTL))

$(LR_RTL) $(LR_SRC)/tb/hist_tb.sv: $(LR_SRC)/applied.txt

.PHONY: lr-src
lr-src: $(LR_SRC)/applied.txt

# ----------------------------------------------------------------------------
# Synthesis at 8.695 ns
# ----------------------------------------------------------------------------

$(LRP_SYNTH)/inputs.sha256: synth-inputs $(LR_SRC)/applied.txt
	@$(call synth_stamp,$@,$(LRP_RTL) $(SYNTH_LR_COMMON) $(LRP_SDC),$(SYNTH_VERSION) $(PART_WORDS) $(LR_SRAM))

$(LRP_SYNTH)/hist_part.v: $(LRP_SYNTH)/inputs.sha256
	$(call synth_run_lr,hist_part,$(LRP_SYNTH),$(LRP_SDC),$(PART_WORDS),$(LRP_RTL))

$(LR_SYNTH)/inputs.sha256: synth-inputs $(LR_SRC)/applied.txt
	@$(call synth_stamp,$@,$(LR_RTL) $(SYNTH_LR_COMMON) $(LR_SDC),$(SYNTH_VERSION) $(TOP_WORDS) $(LR_SRAM))

$(LR_SYNTH)/hist_top.v: $(LR_SYNTH)/inputs.sha256
	$(call synth_run_lr,hist_top,$(LR_SYNTH),$(LR_SDC),$(TOP_WORDS),$(LR_RTL))

.PHONY: synth-part-lr synth-top-lr
synth-part-lr: $(LRP_SYNTH)/hist_part.v
synth-top-lr: $(LR_SYNTH)/hist_top.v

# ----------------------------------------------------------------------------
# Released levels against their manifest
# ----------------------------------------------------------------------------

# Release 1.4's ECO tops join the manifest, which is written again from a
# clean build of release 1.4's commit
RELEASED_DIRS += $(E2_DIR) $(E2L_DIR)
