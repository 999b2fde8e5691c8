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

# Warnings of the timer that a constraint names no object or does nothing.
# A stage whose log holds one fails.
UNMATCHED_CONSTRAINT := \[WARNING STA-0(36[0-9]|471)\]

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

include tools/tools.mk
include flow/part.mk
include flow/top.mk
include flow/checks.mk
include flow/decks.mk


# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Each level's power and drop run comes ahead of its whole run, because the
# summed IR check reads them and the top's whole run plants a fault in them.
# The partition goes first, because the top's power and levels checks read
# its whole run, then the project's own checks. The target fails if any of
# them failed.
SIGNOFF_DIR   := build/signoff
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-part signoff-top
signoff-part: final-part
	signoff run signoff/hist_part.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/hist_part

signoff-top: final-top
	signoff run signoff/hist_top.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/hist_top

signoff: final-part final-top
	status=0; \
	$(MAKE) ir-part || status=1; \
	$(MAKE) signoff-part || status=1; \
	$(MAKE) ir-top || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Views, constraints and workload activity of both levels for chip
# integration, and their read-back
include flow/handoff.mk

# ----------------------------------------------------------------------------
# Generated records
# ----------------------------------------------------------------------------

# Tables and maps of the documents, from the last whole runs and views
.PHONY: records
records:
	python3 scripts/pin_table.py build/hist_top/views/hist_top.lef --out doc/pin_table.rst
	python3 scripts/worst_paths.py $(SIGNOFF_DIR)/hist_part $(SIGNOFF_DIR)/hist_top --out runs/paths_tables.rst
	$(MAKE) ir-report IR_MAPS=doc/img IR_REPORT_DIR=build/records/ir
