# ============================================================================
# mutants_probe.mk: coverage and mutant figures while the commit run fails
# ============================================================================

# The sign-off's coverage and mutant checks need every run to pass, and the
# commit run fails at the levels of releases 1.0 to 1.3 on the second
# commit at distance 1 (tb/pending). These probe runs take each such
# level's configuration as it stands, with only +skip_distance_one added to
# the commit run, and judge those two checks alone. They sign nothing off.
MP_DIR    := build/mutants_probe
MP_LEVELS := hist_top hist_top_eco1 hist_part_125 hist_top_125 hist_top_lp

define mp_rule
$(MP_DIR)/$1/$1.toml: signoff/$1.toml $$(shell sed -n 's/^design *= *"\(.*\)"/\1/p' signoff/$1.toml)
	mkdir -p $(MP_DIR)/$1
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
		runs = design["bench"]["plusargs"]; \
		hits = [i for i, run in enumerate(runs) if run.split()[0] == "+test=commit"]; \
		assert len(hits) == 1, "no single commit run"; \
		runs[hits[0]] += " +skip_distance_one"; \
		json.dump(design, open(sys.argv[2], "w"), indent=2)' \
		$$(shell sed -n 's/^design *= *"\(.*\)"/\1/p' signoff/$1.toml) $(MP_DIR)/$1/$1.json
	sed -e 's|^design *= *".*"|design  = "$(MP_DIR)/$1/$1.json"|' signoff/$1.toml > $$@
	grep -q '^design  = "$(MP_DIR)/$1/$1.json"' $$@

.PHONY: mutants-probe-$1
mutants-probe-$1: $(MP_DIR)/$1/$1.toml
	signoff run $(MP_DIR)/$1/$1.toml --only coverage,mutants -j $(THREADS) --out $(MP_DIR)/$1/run > $(MP_DIR)/$1/run.log 2>&1 || true
	@grep -E '^(PASS|FAIL|ERROR|OPEN) +(coverage|mutants)' $(MP_DIR)/$1/run.log || { tail -n 5 $(MP_DIR)/$1/run.log; exit 1; }
	@python3 -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
		print("$1", *(f"{k}={figures[k]}" for k in sorted(figures) if "mutant" in k or "coverage" in k))' $(MP_DIR)/$1/run/report.json
endef

$(foreach level,$(MP_LEVELS),$(eval $(call mp_rule,$(level))))

.PHONY: mutants-probe
mutants-probe:
	@status=0; for level in $(MP_LEVELS); do \
		$(MAKE) --no-print-directory mutants-probe-$$level || status=1; \
	done; exit $$status
