.SECONDEXPANSION:
.SECONDARY:
.PHONY: FORCE
FORCE:

COMMON_TCL := flow/lib/common.tcl $(KIT)/kit.tcl
level_tcl = flow/$(1)/setup.tcl
sdc_files = $(SDC_$(1)) $(wildcard constraints/$(1)_io.sdc)

SYNTH_BLACKBOX_ifp_partition :=
SYNTH_BLACKBOX_ifp_top := ifp_partition
ABSTRACT := $(BUILD)/ifp_partition/abstract
VIEWS_ifp_partition :=
VIEWS_ifp_top := $(ABSTRACT)/ifp_partition.lef $(ABSTRACT)/ifp_partition_slow.lib

synth_inputs = $(DESIGN_FILES_$(1)) $(call sdc_files,$(1)) $(SYNTH_INPUTS) $(KIT)/kit.tcl
floorplan_inputs = $(BUILD)/$(1)/synth/synth.v $(COMMON_TCL) $(call level_tcl,$(1)) flow/$(1)/floorplan.tcl \
  flow/lib/floorplan.tcl flow/lib/tracks.tcl flow/lib/scan.tcl $(call sdc_files,$(1)) $(VIEWS_$(1))
power_inputs = $(BUILD)/$(1)/floorplan.odb $(COMMON_TCL) $(call level_tcl,$(1)) flow/$(1)/power.tcl flow/lib/power.tcl flow/lib/reserve.tcl
place_inputs = $(BUILD)/$(1)/power.odb $(COMMON_TCL) $(call level_tcl,$(1)) flow/lib/place.tcl flow/lib/scan.tcl $(call sdc_files,$(1)) $(VIEWS_$(1))

# checksums of each stage's inputs
$(BUILD)/%/stamps/synth.sum: $$(call synth_inputs,$$*) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(BUILD)/%/stamps/floorplan.sum: $$(call floorplan_inputs,$$*) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(BUILD)/%/stamps/power.sum: $$(call power_inputs,$$*) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(BUILD)/%/stamps/place.sum: $$(call place_inputs,$$*) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(BUILD)/ifp_partition/stamps/abstract.sum: $(BUILD)/ifp_partition/place.odb $(COMMON_TCL) flow/lib/abstract.tcl $(call sdc_files,ifp_partition) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD)/%/synth/synth.v: $(BUILD)/%/stamps/synth.sum
	mkdir -p $(@D) $(BUILD)/$*/logs $(BUILD)/$*/reports
	SYNTH_TOP=$* SYNTH_DIR=$(abspath $(@D)) SYNTH_FILES="$(DESIGN_FILES_$*)" SYNTH_SDC=$(SDC_$*) \
	SYNTH_BLACKBOX="$(SYNTH_BLACKBOX_$*)" $(call synthesize,$(BUILD)/$*/logs/synth.log)
	$(PYTHON) scripts/cell_count.py $@ $* > $(BUILD)/$*/reports/cell_count.rpt

$(BUILD)/%/floorplan.odb: $(BUILD)/%/stamps/floorplan.sum
	mkdir -p $(BUILD)/$*/logs $(BUILD)/$*/reports
	LEVEL=$* SDC=$(SDC_$*) $(call layout,flow/lib/floorplan.tcl,$(BUILD)/$*/logs/floorplan.log)

$(BUILD)/%/power.odb: $(BUILD)/%/stamps/power.sum
	LEVEL=$* SDC=$(SDC_$*) $(call layout,flow/lib/power.tcl,$(BUILD)/$*/logs/power.log)

$(BUILD)/%/place.odb: $(BUILD)/%/stamps/place.sum
	LEVEL=$* SDC=$(SDC_$*) $(call layout,flow/lib/place.tcl,$(BUILD)/$*/logs/place.log)

# one session for the abstract and one for each corner's timing view
$(ABSTRACT)/ifp_partition.lef $(ABSTRACT)/ifp_partition_slow.lib: $(BUILD)/ifp_partition/stamps/abstract.sum
	mkdir -p $(ABSTRACT)
	grep -v set_driving_cell $(SDC_ifp_partition) > $(ABSTRACT)/views.sdc
	for corner in slow typ fast; do \
	  LEVEL=ifp_partition SDC=$(abspath $(ABSTRACT))/views.sdc CORNER=$$corner \
	  $(call layout,flow/lib/abstract.tcl,$(ABSTRACT)/$$corner.log) || exit 1; \
	done

$(BUILD)/%/pictures/place.png: $(BUILD)/%/place.odb scripts/picture.tcl
	mkdir -p $(@D)
	LEVEL=$* STAGE=place $(VIEWER) scripts/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1

$(BUILD)/%/reports/utilization.rpt: $(BUILD)/%/place.odb scripts/utilization.tcl
	LEVEL=$* STAGE=place $(VIEWER) scripts/utilization.tcl > $(BUILD)/$*/logs/utilization.log 2>&1
	grep -A40 '^utilization' $(BUILD)/$*/logs/utilization.log > $@
