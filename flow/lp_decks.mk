# ============================================================================
# lp_decks.mk: kit DRC runs on release 1.3's final GDS
# ============================================================================

# The runs read each level's GDS as it stands and never remake it. The
# folder that holds both levels can be set to a clean clone's build.
LP_DECK_BUILD ?= build
LP_DECK_PART  := $(LP_DECK_BUILD)/hist_part_lp/6_final.gds
LP_DECK_TOP   := $(LP_DECK_BUILD)/hist_top_lp/6_final.gds

# ----------------------------------------------------------------------------
# Full rule set, extra rules included
# ----------------------------------------------------------------------------

.PHONY: drc-full-part-lp drc-full-top-lp
drc-full-part-lp:
	$(call drc_full,$(LP_DECK_PART),hist_part,$(DECK_DIR)/drc_hist_part_lp)

drc-full-top-lp:
	$(call drc_full,$(LP_DECK_TOP),hist_top,$(DECK_DIR)/drc_hist_top_lp)

# ----------------------------------------------------------------------------
# Strict antenna deck
# ----------------------------------------------------------------------------

# As antenna_strict in decks.mk, but given the GDS itself rather than a
# level's folder under build/
# $1 GDS, $2 run folder, $3 top cell
define antenna_strict_gds
@test -s $1 || { echo "missing input $1"; exit 1; }
rm -rf $2 && mkdir -p $2
python3 -c 'import json, sys; rules = json.load(open(sys.argv[1])); \
	values = rules["drc_rules"]; \
	values.update({name: float(values[name]) * float(sys.argv[2]) for name in ("Ant_a", "Ant_b", "Ant_c", "Ant_d")}); \
	json.dump(rules, open(sys.argv[3], "w"), indent=1)' $(ANTENNA_RULES) $(ANTENNA_SCALE) $2/rules.json
klayout -b -r $(ANTENNA_STRICT) -rd input=$(abspath $1) -rd topcell=$3 \
	-rd drc_json_default=$(abspath $2/rules.json) -rd report=$(abspath $2/antenna.lyrdb) > $2/antenna.log 2>&1 \
	|| { tail -n 20 $2/antenna.log; exit 1; }
grep -q "Loaded default DRC rules values from $(abspath $2/rules.json)" $2/antenna.log \
	|| { echo "antenna deck: rule values of $2/rules.json not loaded"; exit 1; }
python3 scripts/drc_summary.py --deck antenna $2 | tee $2/summary.txt
endef

.PHONY: antenna-strict-part-lp antenna-strict-top-lp
antenna-strict-part-lp: $(ANTENNA_STRICT)
	$(call antenna_strict_gds,$(LP_DECK_PART),$(DECK_DIR)/$(ANTENNA_RUN)_hist_part_lp,hist_part)

antenna-strict-top-lp: $(ANTENNA_STRICT)
	$(call antenna_strict_gds,$(LP_DECK_TOP),$(DECK_DIR)/$(ANTENNA_RUN)_hist_top_lp,hist_top)
