# ============================================================================
# Makefile: synthesis and layout of both levels
# ============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
.DEFAULT_GOAL := final-part
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# $1 is rewritten only when the content of the files $2 or the words $3
# change. A stage depends on its stamp, and the stamp on the phony
# layout-inputs, so the stamp is checked on every call and the stage runs
# again on new content and never on new dates alone.
layout_stamp = mkdir -p $(dir $1) && { sha256sum $2 && echo '$3'; } > $1.new && \
	{ if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi; }

.PHONY: layout-inputs
layout-inputs:

# A bench's plusarg set is one word, with a tilde for each space: ls_words
# gives its words and ls_name the run's name, by its test and seed. They
# stand here, ahead of every include, because the rules that an include
# makes with eval expand them as it is read.
ls_words = $(subst ~, ,$1)
ls_name  = $(patsubst +test=%,%,$(filter +test=%,$(call ls_words,$1)))$(patsubst \
           +seed=%,_seed%,$(filter +seed=%,$(call ls_words,$1)))

# Warnings of the timer that a constraint names no object or does nothing.
# A stage whose log holds one fails.
UNMATCHED_CONSTRAINT := \[WARNING STA-0(36[0-9]|471)\]

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# Whole sign-off runs, one folder a level
SIGNOFF_DIR := build/signoff

include tools/tools.mk
include flow/part.mk
include flow/top.mk
include flow/checks.mk
include flow/decks.mk
include flow/eco1.mk
include flow/grade.mk
include flow/grade_ir.mk
include flow/grade_checks.mk
include flow/lp.mk
include flow/held.mk
include flow/lp_top.mk
include flow/lp_checks.mk
include flow/lp_ir.mk
include flow/lp_decks.mk
include flow/lr_decks.mk
include flow/eco2.mk
include flow/lockstep.mk
include flow/bench_faults.mk
include flow/mutants_probe.mk
include tools/lp.mk
include flow/lr.mk
include tools/lr.mk
include flow/lr_part.mk
include flow/lr_top.mk
include flow/lr_checks.mk
include flow/eco3.mk
include flow/eco3_checks.mk
include flow/eco4.mk
include flow/eco4_checks.mk


# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Each level's power and drop run comes ahead of its whole run, because the
# summed IR check reads them and the top's whole run plants a fault in them.
# The partition goes first, because the top's power and levels checks read
# its whole run, then the project's own checks. A target fails if any of
# its steps failed.
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-release-1.0 signoff-part signoff-top
signoff-part: final-part $(E2_DIR)/src/applied.txt
	signoff run signoff/hist_part.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/hist_part

signoff-top: final-top
	signoff run signoff/hist_top.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/hist_top

signoff-release-1.0: final-part final-top
	status=0; \
	$(MAKE) ir-part || status=1; \
	$(MAKE) signoff-part || status=1; \
	$(MAKE) ir-top || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

# Release 1.2 is the 125 MHz grade. Its partition is the released layout,
# whose whole run at 8.0 ns the top's levels and power checks read.
.PHONY: signoff-part-125 signoff-top-125 signoff-release-1.2
signoff-part-125: final-part
	signoff run signoff/hist_part_125.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/hist_part_125

signoff-top-125: final-125
	signoff run signoff/hist_top_125.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/hist_top_125

signoff-release-1.2: final-part final-125
	status=0; \
	$(MAKE) timing-part-125 || status=1; \
	$(MAKE) ir-part-125 || status=1; \
	$(MAKE) signoff-part-125 || status=1; \
	$(MAKE) ir-top-125 || status=1; \
	$(MAKE) signoff-top-125 || status=1; \
	$(MAKE) checks-125 || status=1; \
	$(MAKE) handoff-125 || status=1; \
	exit $$status

# Release 1.3 is release 1.2's function with the clocks of idle registers
# stopped. Its partition is laid out again, and the top reads that
# partition's views and whole run.
.PHONY: signoff-part-lp signoff-top-lp signoff-release-1.3
signoff-part-lp: final-part-lp $(E2L_DIR)/src/applied.txt
	signoff run signoff/hist_part_lp.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/hist_part_lp

signoff-top-lp: final-top-lp
	signoff run signoff/hist_top_lp.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/hist_top_lp

signoff-release-1.3: final-part-lp final-top-lp
	status=0; \
	$(MAKE) held || status=1; \
	$(MAKE) held-fault || status=1; \
	$(MAKE) ir-part-lp || status=1; \
	$(MAKE) signoff-part-lp || status=1; \
	$(MAKE) ir-top-lp || status=1; \
	$(MAKE) signoff-top-lp || status=1; \
	$(MAKE) checks-lp || status=1; \
	$(MAKE) power-correct-lp || status=1; \
	$(MAKE) check-ir-correct-lp || status=1; \
	$(MAKE) handoff-lp || status=1; \
	exit $$status

# Release 1.4 is ECO 2 on the routed tops of releases 1.1 and 1.3, each of
# which reads its released top's sign-off parasitics. The partitions are
# those of releases 1.1 and 1.3, whose benches take the 1.4 tops' sources
# as their environment. The lock-step run of release 1.2 against release
# 1.3, each with ECO 2, comes first, with its fault.
.PHONY: signoff-release-1.4
signoff-release-1.4:
	status=0; \
	$(MAKE) lockstep || status=1; \
	$(MAKE) lockstep-fault || status=1; \
	$(MAKE) final-eco2 || status=1; \
	$(MAKE) ir-eco2 || status=1; \
	$(MAKE) signoff-eco2 || status=1; \
	$(MAKE) checks-eco2 || status=1; \
	$(MAKE) handoff-eco2 || status=1; \
	$(MAKE) final-lp-eco2 || status=1; \
	$(MAKE) ir-lp-eco2 || status=1; \
	$(MAKE) signoff-lp-eco2 || status=1; \
	$(MAKE) checks-lp-eco2 || status=1; \
	$(MAKE) handoff-lp-eco2 || status=1; \
	exit $$status

# Release 2.0 is the long-range derivative, laid out on its own floorplan
# from release 1.4's low-power sources with the patches of lr/. Its first
# whole runs are expected to fail on what the records list as open.
.PHONY: signoff-part-lr signoff-top-lr signoff-release-2.0
signoff-part-lr: final-part-lr $(LR_SRC)/applied.txt
	signoff run signoff/hist_part_lr.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/hist_part_lr

signoff-top-lr: final-top-lr $(LR_SYNTH)/hist_top.v
	signoff run signoff/hist_top_lr.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/hist_top_lr

signoff-release-2.0:
	status=0; \
	$(MAKE) final-part-lr || status=1; \
	$(MAKE) final-top-lr || status=1; \
	$(MAKE) held-lr || status=1; \
	$(MAKE) ir-part-lr || status=1; \
	$(MAKE) signoff-part-lr || status=1; \
	$(MAKE) ir-top-lr || status=1; \
	$(MAKE) signoff-top-lr || status=1; \
	$(MAKE) checks-lr || status=1; \
	$(MAKE) handoff-lr || status=1; \
	$(MAKE) handoff-check-lr || status=1; \
	exit $$status

# Release 2.1 is ECO 3 on release 2.0's routed partition and top, which
# reads release 2.0's sign-off parasitics, so it follows release 2.0. The
# partition goes first, since the top reads its views, GDS and whole run.
.PHONY: signoff-part-lr-eco3 signoff-top-lr-eco3 signoff-release-2.1
signoff-part-lr-eco3: final-part-lr-eco3
	signoff run signoff/hist_part_lr_eco3.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/hist_part_lr_eco3

signoff-top-lr-eco3: final-top-lr-eco3
	signoff run signoff/hist_top_lr_eco3.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/hist_top_lr_eco3

signoff-release-2.1:
	status=0; \
	$(MAKE) final-part-lr-eco3 || status=1; \
	$(MAKE) final-top-lr-eco3 || status=1; \
	$(MAKE) ir-part-lr-eco3 || status=1; \
	$(MAKE) signoff-part-lr-eco3 || status=1; \
	$(MAKE) ir-top-lr-eco3 || status=1; \
	$(MAKE) signoff-top-lr-eco3 || status=1; \
	$(MAKE) checks-lr-eco3 || status=1; \
	$(MAKE) handoff-lr-eco3 || status=1; \
	$(MAKE) handoff-check-lr-eco3 || status=1; \
	exit $$status

# Releases 1.5 and 2.2 are ECO 4 on the routed tops of releases 1.4 and
# 2.1, whose partitions, whole runs and drop runs they read, so each
# follows its released line.
.PHONY: signoff-release-1.5 signoff-release-2.2
signoff-release-1.5:
	status=0; \
	$(MAKE) final-eco4 || status=1; \
	$(MAKE) ir-eco4 || status=1; \
	$(MAKE) signoff-eco4 || status=1; \
	$(MAKE) checks-eco4 || status=1; \
	$(MAKE) handoff-eco4 || status=1; \
	$(MAKE) handoff-check-eco4 || status=1; \
	$(MAKE) final-lp-eco4 || status=1; \
	$(MAKE) ir-lp-eco4 || status=1; \
	$(MAKE) signoff-lp-eco4 || status=1; \
	$(MAKE) checks-lp-eco4 || status=1; \
	$(MAKE) handoff-lp-eco4 || status=1; \
	$(MAKE) handoff-check-lp-eco4 || status=1; \
	exit $$status

signoff-release-2.2:
	status=0; \
	$(MAKE) final-top-lr-eco4 || status=1; \
	$(MAKE) ir-top-lr-eco4 || status=1; \
	$(MAKE) signoff-top-lr-eco4 || status=1; \
	$(MAKE) checks-lr-eco4 || status=1; \
	$(MAKE) handoff-lr-eco4 || status=1; \
	$(MAKE) handoff-check-lr-eco4 || status=1; \
	exit $$status

# The bench's ring checks are first seen to fail on faulty sources. Release
# 1.1 is ECO 1 on the released routed top, which reads the parasitics of the
# top's sign-off run, so it follows release 1.0. The correlation of the
# grade's timing reads release 1.1's sign-off runs. The coverage and mutant
# figures that the failing commit run hides at the released levels are
# measured by probe runs that sign nothing off. Releases 2.0 and 2.1
# follow, then ECO 4's releases 1.5 and 2.2. Once every release is built,
# releases 1.0 to 2.0 are compared with their manifest.
signoff: final-part final-top
	status=0; \
	$(MAKE) eco2-src || status=1; \
	$(MAKE) bench-faults || status=1; \
	$(MAKE) signoff-release-1.0 || status=1; \
	$(MAKE) final-eco1 || status=1; \
	$(MAKE) ir-eco1 || status=1; \
	$(MAKE) signoff-eco1 || status=1; \
	$(MAKE) checks-eco1 || status=1; \
	$(MAKE) handoff-eco1 || status=1; \
	$(MAKE) correlation || status=1; \
	$(MAKE) signoff-release-1.2 || status=1; \
	$(MAKE) signoff-release-1.3 || status=1; \
	$(MAKE) signoff-release-1.4 || status=1; \
	$(MAKE) mutants-probe || status=1; \
	$(MAKE) signoff-release-2.0 || status=1; \
	$(MAKE) signoff-release-2.1 || status=1; \
	$(MAKE) signoff-release-1.5 || status=1; \
	$(MAKE) signoff-release-2.2 || status=1; \
	$(MAKE) compare-released || status=1; \
	$(MAKE) compare-released-fault || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Views, constraints and workload activity of both levels for chip
# integration, and their read-back
include flow/handoff.mk
include flow/handoff_eco1.mk
include flow/handoff_125.mk
include flow/handoff_lp.mk
include flow/handoff_eco2.mk
include flow/handoff_lr.mk
include flow/handoff_eco4.mk

# ----------------------------------------------------------------------------
# Generated records
# ----------------------------------------------------------------------------

# Tables and maps of the documents, from the last whole runs and views
.PHONY: records
records:
	python3 scripts/pin_table.py build/hist_top/views/hist_top.lef --out doc/pin_table.rst
	python3 scripts/worst_paths.py $(SIGNOFF_DIR)/hist_part $(SIGNOFF_DIR)/hist_top --out runs/paths_tables.rst
	$(MAKE) ir-report IR_MAPS=doc/img IR_REPORT_DIR=build/records/ir
	{ echo ".. Generated by scripts/ir_report.py (make records) from the drop runs in build/ir."; echo; \
		cat build/records/ir/ir_report.rst; } > runs/ir_tables.rst

# The grade's worst paths, from its whole runs
.PHONY: records-125
records-125:
	python3 scripts/worst_paths.py $(SIGNOFF_DIR)/hist_part_125 $(SIGNOFF_DIR)/hist_top_125 --out runs/paths_125_tables.rst

# Release 1.2's power by class, unit, gate and register group, from which
# release 1.3's gating plan follows, and release 1.3's worst paths
.PHONY: records-lp
records-lp:
	python3 scripts/power_table.py --part $(SIGNOFF_DIR)/hist_part_125 --top $(SIGNOFF_DIR)/hist_top_125 \
		--groups scripts/power_groups.tsv --out runs/power_tables.rst
	python3 scripts/worst_paths.py $(SIGNOFF_DIR)/hist_part_lp $(SIGNOFF_DIR)/hist_top_lp --out runs/paths_lp_tables.rst
