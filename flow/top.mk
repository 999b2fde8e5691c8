# ============================================================================
# top.mk: hist_top layout stages through placement
# ============================================================================

TOP_DIR     := build/hist_top
TOP_LOGS    := $(TOP_DIR)/logs
TOP_STAMPS  := $(TOP_DIR)/stamps
TOP_NETLIST := $(TOP_SYNTH)/hist_top.v
TOP_SDC     := constraints/hist_top.sdc
TOP_COMMON  := flow/top/settings.tcl flow/top/common.tcl $(TOP_SDC)
TOP_IMAGE   := doc/img/hist_top_placed.png

# The partition's abstract and both timing views
TOP_PART_VIEWS := $(PART_VIEWS)/hist_part.lef $(PART_VIEWS)/hist_part_slow.lib \
                  $(PART_VIEWS)/hist_part_fast.lib

TOP_ENV = TOP_BUILD=$(TOP_DIR) PART_VIEWS=$(PART_VIEWS) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# $1 checkpoint, $2 script, $3 further inputs. A stage reads the checkpoint
# before it, writes $1.odb and logs to logs/$1.log. Its stamp holds the
# content of every input, so new dates alone never run it again.
define top_stage
$(TOP_STAMPS)/$1.sha256: $2 $3 $(TOP_COMMON) layout-inputs
	@$$(call layout_stamp,$$@,$2 $3 $(TOP_COMMON),$$(PNR))

$(TOP_DIR)/$1.odb: $(TOP_STAMPS)/$1.sha256
	@mkdir -p $(TOP_LOGS)
	@echo "layout: hist_top $1"
	$(TOP_ENV) $$(PNR) $2 > $(TOP_LOGS)/$1.log 2>&1 \
		|| { tail -n 40 $(TOP_LOGS)/$1.log; exit 1; }
endef

$(eval $(call top_stage,2_1_floorplan,flow/top/floorplan.tcl,$(TOP_NETLIST) $(TOP_PART_VIEWS)))
$(eval $(call top_stage,2_2_pdn,flow/top/pdn.tcl,$(TOP_DIR)/2_1_floorplan.odb))
$(eval $(call top_stage,2_floorplan,flow/top/scan_swap.tcl,$(TOP_DIR)/2_2_pdn.odb))
$(eval $(call top_stage,3_1_global_place,flow/top/global_place.tcl,$(TOP_DIR)/2_floorplan.odb))
$(eval $(call top_stage,3_2_scan_stitch,flow/top/scan_stitch.tcl,$(TOP_DIR)/3_1_global_place.odb))
$(eval $(call top_stage,3_place,flow/top/detail_place.tcl,$(TOP_DIR)/3_2_scan_stitch.odb))

# The views come from the partition's own rules
$(PART_VIEWS)/hist_part.lef $(PART_VIEWS)/hist_part_fast.lib: $(PART_VIEWS)/hist_part_slow.lib

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# OpenROAD draws it from the DEF, since it cannot read the flow's database
$(TOP_STAMPS)/image.sha256: flow/top/image.tcl $(TOP_DIR)/3_place.odb layout-inputs
	@$(call layout_stamp,$@,flow/top/image.tcl $(TOP_DIR)/3_place.def $(PART_VIEWS)/hist_part.lef,openroad)

$(TOP_IMAGE): $(TOP_STAMPS)/image.sha256
	@mkdir -p $(TOP_LOGS) $(dir $@)
	QT_QPA_PLATFORM=offscreen $(TOP_ENV) openroad -exit -no_splash -no_init flow/top/image.tcl \
		> $(TOP_LOGS)/image.log 2>&1 || { tail -n 20 $(TOP_LOGS)/image.log; exit 1; }

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: floorplan-top place-top image-top clean-top

floorplan-top: $(TOP_DIR)/2_floorplan.odb
place-top: $(TOP_DIR)/3_place.odb
image-top: $(TOP_IMAGE)

clean-top:
	rm -rf $(TOP_DIR)/*.odb $(TOP_DIR)/*.def $(TOP_DIR)/*.v $(TOP_DIR)/*.txt \
		$(TOP_STAMPS) $(TOP_LOGS) $(TOP_DIR)/reports
