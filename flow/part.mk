# ============================================================================
# part.mk: hist_part layout stages through placement
# ============================================================================

PART_DIR     := build/hist_part
PART_LOGS    := $(PART_DIR)/logs
PART_VIEWS   := $(PART_DIR)/views
PART_STAMPS  := $(PART_DIR)/stamps
PART_NETLIST := $(PART_DIR)/synth/hist_part.v
PART_SDC     := constraints/hist_part.sdc
PART_COMMON  := flow/common/platform.tcl flow/part/settings.tcl $(PART_SDC)
PART_IMAGE   := doc/img/hist_part_placed.png

PART_ENV = BUILD_DIR=$(PART_DIR) NETLIST=$(PART_NETLIST) SDC_FILE=$(PART_SDC)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# $1 checkpoint, $2 script, $3 further inputs. Each stage reads the one
# before it, writes $1.odb, and logs to logs/$1.log.
define part_stage
$(PART_STAMPS)/$1.sha256: $2 $3 $(PART_COMMON) layout-inputs
	@$$(call layout_stamp,$$@,$2 $3 $(PART_COMMON),$$(PNR))

$(PART_DIR)/$1.odb: $(PART_STAMPS)/$1.sha256
	@mkdir -p $(PART_LOGS)
	@echo "layout: hist_part $1"
	$(PART_ENV) $$(PNR) $2 > $(PART_LOGS)/$1.log 2>&1 \
		|| { tail -n 40 $(PART_LOGS)/$1.log; exit 1; }
endef

$(eval $(call part_stage,2_1_floorplan,flow/part/floorplan.tcl,$(PART_NETLIST)))
$(eval $(call part_stage,2_2_scan_swap,flow/part/scan_swap.tcl,flow/common/scan.tcl $(PART_DIR)/2_1_floorplan.odb))
$(eval $(call part_stage,2_floorplan,flow/part/pdn.tcl,$(PART_DIR)/2_2_scan_swap.odb))
$(eval $(call part_stage,3_1_global,flow/part/global_place.tcl,$(PART_DIR)/2_floorplan.odb))
$(eval $(call part_stage,3_2_scan_stitch,flow/part/scan_stitch.tcl,flow/common/scan.tcl $(PART_DIR)/3_1_global.odb))
$(eval $(call part_stage,3_place,flow/part/detail_place.tcl,$(PART_DIR)/3_2_scan_stitch.odb))

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------

# One session a corner, and the abstract with the slow one
$(PART_STAMPS)/views.sha256: flow/part/views.tcl $(PART_DIR)/3_place.odb $(PART_COMMON) layout-inputs
	@$(call layout_stamp,$@,flow/part/views.tcl $(PART_DIR)/3_place.odb $(PART_COMMON),$(PNR))

$(PART_VIEWS)/hist_part_slow.lib: $(PART_STAMPS)/views.sha256
	@mkdir -p $(PART_LOGS) $(PART_VIEWS)
	@echo "layout: hist_part views"
	for corner in slow typ fast; do \
		CORNER=$$corner $(PART_ENV) $(PNR) flow/part/views.tcl > $(PART_LOGS)/views_$$corner.log 2>&1 \
			|| { tail -n 40 $(PART_LOGS)/views_$$corner.log; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Picture and floorplan check
# ----------------------------------------------------------------------------

# The picture is drawn by OpenROAD, which reads the DEF, since the layout
# database of the flow is not in its format
$(PART_STAMPS)/image.sha256: flow/part/image.tcl $(PART_DIR)/3_place.odb $(PART_COMMON) layout-inputs
	@$(call layout_stamp,$@,flow/part/image.tcl $(PART_DIR)/3_place.def $(PART_COMMON),openroad)

$(PART_IMAGE): $(PART_STAMPS)/image.sha256
	@mkdir -p $(PART_LOGS)
	QT_QPA_PLATFORM=offscreen $(PART_ENV) openroad -exit -no_splash -no_init flow/part/image.tcl \
		> $(PART_LOGS)/image.log 2>&1 || { tail -n 20 $(PART_LOGS)/image.log; exit 1; }

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: floorplan-part place-part views-part image-part check-part clean-part

floorplan-part: $(PART_DIR)/2_floorplan.odb
place-part: $(PART_DIR)/3_place.odb $(PART_VIEWS)/hist_part_slow.lib
views-part: $(PART_VIEWS)/hist_part_slow.lib
image-part: $(PART_IMAGE)

check-part: $(PART_DIR)/3_place.odb
	python3 scripts/check_floorplan.py hist_part $(PART_DIR)/3_place.def

clean-part:
	rm -rf $(PART_DIR)/*.odb $(PART_DIR)/*.def $(PART_DIR)/*.v $(PART_STAMPS) \
		$(PART_LOGS) $(PART_DIR)/reports $(PART_VIEWS)
