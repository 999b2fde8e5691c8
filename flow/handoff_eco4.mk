# ============================================================================
# handoff_eco4.mk: hand-off views of release 1.5's two tops
# ============================================================================

# Release 1.4's rules (flow/handoff_eco2.mk) on the ECO 4 databases, with
# the partitions' views of releases 1.0 and 1.3. Release 2.2's views come
# from release 2.0's rules (flow/eco4_checks.mk).
$(eval $(call eco2_handoff,hist_top_eco4,$(E4_DIR),$(PART_DIR),hist_part,$(TOP_SDC),designs/hist_top_eco4.json))
$(eval $(call eco2_handoff,hist_top_lp_eco4,$(E4L_DIR),$(LPP_DIR),hist_part_lp,$(LP_SDC),designs/hist_top_lp_eco4.json))
$(eval $(call eco2_handoff_check,hist_top_eco4,$(E4_DIR),$(PART_DIR),hist_part,$(TOP_SDC),constraints/hist_part.sdc,8.695))
$(eval $(call eco2_handoff_check,hist_top_lp_eco4,$(E4L_DIR),$(LPP_DIR),hist_part_lp,$(LP_SDC),$(LPP_SDC),8.0))

# Each fails on a view that is missing or empty, and lists the rest with
# their sums
.PHONY: handoff-eco4 handoff-lp-eco4 handoff-check-eco4 handoff-check-lp-eco4
handoff-eco4: $(hist_top_eco4_HANDOFF_VIEWS)
	@status=0; for view in $^; do [ -s $$view ] || { echo "handoff: missing or empty view $$view"; status=1; }; done; \
		exit $$status
	cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$^) > views_eco4.sha256
	@du -h $^

handoff-lp-eco4: $(hist_top_lp_eco4_HANDOFF_VIEWS)
	@status=0; for view in $^; do [ -s $$view ] || { echo "handoff: missing or empty view $$view"; status=1; }; done; \
		exit $$status
	cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$^) > views_lp_eco4.sha256
	@du -h $^

handoff-check-eco4: handoff-check-hist_top_eco4
handoff-check-lp-eco4: handoff-check-hist_top_lp_eco4
