# ============================================================================
# decks.mk: kit DRC runs on the final GDS outside sign-off
# ============================================================================

DECK_DIR   := build/decks
DECK_KIT   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
DECK_CORES ?= 4

# ----------------------------------------------------------------------------
# Full rule set, extra rules included
# ----------------------------------------------------------------------------

# The sign-off runs leave the extra rules out, as a release run over 10,000
# cells does. These targets run the whole deck once on a level's final GDS,
# as it stands, without remaking it. The density rules are left out, as in
# sign-off, because the block carries no fill and the chip's fill meets them.
# Markers inside the kit's SRAM layout are listed apart: the SRAMs alone
# give the same ones (drc-full-sram).
DECK_KIT_CELLS := RM_IHPSG13_*

# $1 GDS, $2 top cell, $3 run folder
define drc_full
@test -s $1 || { echo "missing input $1"; exit 1; }
rm -rf $3 && mkdir -p $3
cd $3 && $(PYTHON_EXE) $(DECK_KIT)/run_drc.py --path=$(abspath $1) --topcell=$2 --run_dir=. --no_density \
	--mp=$(DECK_CORES) > drc.log 2>&1 || grep -q "Violations were detected" drc.log || { tail -n 20 drc.log; exit 1; }
python3 scripts/drc_summary.py --deck full --kit-cells '$(DECK_KIT_CELLS)' $3 | tee $3/summary.txt
endef

.PHONY: drc-full-part drc-full-top drc-full-eco1 drc-full-sram
drc-full-part:
	$(call drc_full,build/hist_part/6_final.gds,hist_part,$(DECK_DIR)/drc_hist_part)

drc-full-top:
	$(call drc_full,build/hist_top/6_final.gds,hist_top,$(DECK_DIR)/drc_hist_top)

drc-full-eco1:
	$(call drc_full,build/hist_top_eco1/6_final.gds,hist_top,$(DECK_DIR)/drc_hist_top_eco1)

DECK_SRAM := RM_IHPSG13_2P_512x16_c2_bm_bist

drc-full-sram:
	mkdir -p $(DECK_DIR)/sram
	klayout -zz -r scripts/sram_pair.py -rd sram=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(DECK_SRAM).gds \
		-rd name=$(DECK_SRAM) -rd out=$(DECK_DIR)/sram/sram_pair.gds
	$(call drc_full,$(DECK_DIR)/sram/sram_pair.gds,sram_pair,$(DECK_DIR)/drc_sram)

# ----------------------------------------------------------------------------
# Strict antenna deck
# ----------------------------------------------------------------------------

# The kit's antenna deck counts a diode anywhere on a gate's net, also one
# that only a higher metal joins, and then judges the gate by the looser
# limit. This copy sets a layer's ratio to zero only where a diode joins on
# that layer, and judges every other gate by the limit without a diode. It
# is written into the build folder at run time.
ANTENNA_STRICT := $(DECK_DIR)/antenna_strict.drc
ANTENNA_SED    := -e 's/area(d) > 0.16 ? 1 : 0/0/' \
                  -e 's/{ var =>/{ "d" => diode, var =>/' \
                  -e 's/area(\#{var})/area(d) > 0.16 ? 0 : &/' \
                  -e "s|^ *script_dir = .*|script_dir = '$(DECK_KIT)/rule_decks'|"

$(ANTENNA_STRICT): $(DECK_KIT)/rule_decks/antenna.drc
	mkdir -p $(DECK_DIR)
	sed $(ANTENNA_SED) $< > $@
	@test $$(grep -c '"d" => diode, var =>' $@) -eq 1 || { echo "antenna deck: edit did not apply"; rm -f $@; exit 1; }

# The deck reports only gates over a ratio limit. ANTENNA_SCALE below 1
# lowers the ratio limits (Ant.a to Ant.d) by that factor, in a copy of the
# kit's default rule values, so that a second run brackets the worst ratios.
# The deck lets its default values override those of the technology file,
# so the default file is the one replaced.
ANTENNA_SCALE ?= 1
ANTENNA_RUN   := $(if $(filter 1,$(ANTENNA_SCALE)),antenna,antenna_x$(ANTENNA_SCALE))
ANTENNA_RULES := $(DECK_KIT)/rule_decks/sg13g2_tech_default.json

# $1 level's build folder, $2 run folder, $3 top cell
define antenna_strict
@test -s build/$1/6_final.gds || { echo "missing input build/$1/6_final.gds"; exit 1; }
rm -rf $2 && mkdir -p $2
python3 -c 'import json, sys; rules = json.load(open(sys.argv[1])); \
	values = rules["drc_rules"]; \
	values.update({name: float(values[name]) * float(sys.argv[2]) for name in ("Ant_a", "Ant_b", "Ant_c", "Ant_d")}); \
	json.dump(rules, open(sys.argv[3], "w"), indent=1)' $(ANTENNA_RULES) $(ANTENNA_SCALE) $2/rules.json
klayout -b -r $(ANTENNA_STRICT) -rd input=$(abspath build/$1/6_final.gds) -rd topcell=$3 \
	-rd drc_json_default=$(abspath $2/rules.json) -rd report=$(abspath $2/antenna.lyrdb) > $2/antenna.log 2>&1 \
	|| { tail -n 20 $2/antenna.log; exit 1; }
grep -q "Loaded default DRC rules values from $(abspath $2/rules.json)" $2/antenna.log \
	|| { echo "antenna deck: rule values of $2/rules.json not loaded"; exit 1; }
python3 scripts/drc_summary.py --deck antenna $2 | tee $2/summary.txt
endef

.PHONY: antenna-strict-part antenna-strict-top antenna-strict-eco1
antenna-strict-part: $(ANTENNA_STRICT)
	$(call antenna_strict,hist_part,$(DECK_DIR)/$(ANTENNA_RUN)_hist_part,hist_part)

antenna-strict-top: $(ANTENNA_STRICT)
	$(call antenna_strict,hist_top,$(DECK_DIR)/$(ANTENNA_RUN)_hist_top,hist_top)

antenna-strict-eco1: $(ANTENNA_STRICT)
	$(call antenna_strict,hist_top_eco1,$(DECK_DIR)/$(ANTENNA_RUN)_hist_top_eco1,hist_top)

# The strict deck must report an inverter whose input carries 1 mm of Metal1
.PHONY: antenna-strict-selftest
antenna-strict-selftest: $(ANTENNA_STRICT)
	rm -rf $(DECK_DIR)/antenna_selftest && mkdir -p $(DECK_DIR)/antenna_selftest
	klayout -zz -r tests/faults/antenna_wire.py -rd cells=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
		-rd out=$(DECK_DIR)/antenna_selftest/antenna_wire.gds
	klayout -b -r $(ANTENNA_STRICT) -rd input=$(abspath $(DECK_DIR)/antenna_selftest/antenna_wire.gds) \
		-rd topcell=antenna_wire -rd report=$(abspath $(DECK_DIR)/antenna_selftest/antenna.lyrdb) \
		> $(DECK_DIR)/antenna_selftest/antenna.log 2>&1 || { tail -n 20 $(DECK_DIR)/antenna_selftest/antenna.log; exit 1; }
	! python3 scripts/drc_summary.py --deck antenna $(DECK_DIR)/antenna_selftest | tee $(DECK_DIR)/antenna_selftest/summary.txt
	grep -q "Ant.b_Metal1 .* largest value 6[0-9][0-9]" $(DECK_DIR)/antenna_selftest/summary.txt
