# ============================================================================
# Makefile: synthesis and layout of both levels
# ============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
.DEFAULT_GOAL := place-part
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

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

include tools/tools.mk
include flow/part.mk
include flow/top.mk
include flow/checks.mk

