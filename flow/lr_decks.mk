# ============================================================================
# lr_decks.mk: kit DRC runs on release 2.0's final GDS
# ============================================================================

# The runs read each level's GDS as it stands and never remake it. The
# folder that holds both levels can be set to a clean clone's build. The
# top's GDS is the one merged with the partition's.
LR_DECK_BUILD ?= build
LR_DECK_PART  := $(LR_DECK_BUILD)/hist_part_lr/6_final.gds
LR_DECK_TOP   := $(LR_DECK_BUILD)/hist_top_lr/6_final.gds

# ----------------------------------------------------------------------------
# Full rule set, extra rules included
# ----------------------------------------------------------------------------

.PHONY: drc-full-part-lr drc-full-top-lr
drc-full-part-lr:
	$(call drc_full,$(LR_DECK_PART),hist_part,$(DECK_DIR)/drc_hist_part_lr)

drc-full-top-lr:
	$(call drc_full,$(LR_DECK_TOP),hist_top,$(DECK_DIR)/drc_hist_top_lr)

# ----------------------------------------------------------------------------
# Strict antenna deck
# ----------------------------------------------------------------------------

# The strict copy of the kit's deck is written into a folder of release
# 2.0, with the edits of decks.mk, so that these runs leave the released
# runs' copy as it is
LR_ANTENNA_STRICT := $(DECK_DIR)/strict_lr/antenna_strict.drc

$(LR_ANTENNA_STRICT): $(DECK_KIT)/rule_decks/antenna.drc
	mkdir -p $(dir $@)
	sed $(ANTENNA_SED) $< > $@
	@test $$(grep -c '"d" => diode, var =>' $@) -eq 1 || { echo "antenna deck: edit did not apply"; rm -f $@; exit 1; }

.PHONY: antenna-strict-part-lr antenna-strict-top-lr
antenna-strict-part-lr antenna-strict-top-lr: ANTENNA_STRICT := $(LR_ANTENNA_STRICT)

antenna-strict-part-lr: $(LR_ANTENNA_STRICT)
	$(call antenna_strict_gds,$(LR_DECK_PART),$(DECK_DIR)/$(ANTENNA_RUN)_hist_part_lr,hist_part)

antenna-strict-top-lr: $(LR_ANTENNA_STRICT)
	$(call antenna_strict_gds,$(LR_DECK_TOP),$(DECK_DIR)/$(ANTENNA_RUN)_hist_top_lr,hist_top)
