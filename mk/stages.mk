.SECONDEXPANSION:
.SECONDARY:
.PHONY: FORCE
FORCE:

COMMON_TCL := flow/lib/common.tcl $(KIT)/kit.tcl
level_tcl = flow/$(1)/setup.tcl
sdc_files = $(SDC_$(1)) $(wildcard constraints/$(call base,$(1))_io.sdc)

SYNTH_BLACKBOX_ifp_partition :=
SYNTH_BLACKBOX_ifp_top := ifp_partition
PARTITION_VIEWS := $(BUILD)/ifp_partition/views
PARTITION_VIEWS_130 := $(BUILD)/ifp_partition/views_130
VIEWS_ifp_partition :=
VIEWS_ifp_top := $(PARTITION_VIEWS)/ifp_partition.lef $(PARTITION_VIEWS)/ifp_partition_slow.lib
VIEWS_ifp_top_2x2 := $(VIEWS_ifp_top)
GDS_ifp_partition :=
GDS_ifp_top := $(BUILD)/ifp_partition/eco.gds
GDS_ifp_top_2x2 := $(GDS_ifp_top)

synth_inputs = $(DESIGN_FILES_$(1)) $(call sdc_files,$(1)) $(SYNTH_INPUTS) $(KIT)/kit.tcl
floorplan_inputs = $(BUILD)/$(1)/synth/synth.v $(COMMON_TCL) $(call level_tcl,$(1)) flow/$(1)/floorplan.tcl \
  flow/lib/floorplan.tcl flow/lib/tracks.tcl flow/lib/scan.tcl flow/lib/spares.tcl $(call sdc_files,$(1)) $(VIEWS_$(1))
power_inputs = $(BUILD)/$(1)/floorplan.odb $(COMMON_TCL) $(call level_tcl,$(1)) flow/$(1)/power.tcl flow/lib/power.tcl flow/lib/reserve.tcl
place_inputs = $(BUILD)/$(1)/power.odb $(COMMON_TCL) $(call level_tcl,$(1)) flow/lib/place.tcl flow/lib/scan.tcl flow/lib/spares.tcl $(call sdc_files,$(1)) $(VIEWS_$(1))

# checksums of each stage's inputs
$(BUILD)/%/stamps/synth.sum: $$(call synth_inputs,$$*) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(BUILD)/%/stamps/floorplan.sum: $$(call floorplan_inputs,$$*) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(BUILD)/%/stamps/power.sum: $$(call power_inputs,$$*) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(BUILD)/%/stamps/place.sum: $$(call place_inputs,$$*) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
clock_inputs = $(BUILD)/$(1)/place.odb $(COMMON_TCL) $(call level_tcl,$(1)) flow/lib/clock.tcl flow/$(1)/clock.tcl \
  flow/lib/scan.tcl $(call sdc_files,$(1)) $(VIEWS_$(1))
groute_inputs = $(BUILD)/$(1)/clock.odb $(COMMON_TCL) $(call level_tcl,$(1)) flow/lib/groute.tcl flow/$(1)/route.tcl \
  flow/lib/clock_layers.tcl $(call sdc_files,$(1)) $(VIEWS_$(1))
route_inputs = $(BUILD)/$(1)/groute.odb $(COMMON_TCL) $(call level_tcl,$(1)) flow/lib/route.tcl flow/lib/clock_layers.tcl $(call sdc_files,$(1)) $(VIEWS_$(1))
eco_inputs = $(BUILD)/$(1)/route.odb $(COMMON_TCL) $(call level_tcl,$(1)) flow/lib/eco.tcl flow/lib/eco_shift.tcl \
  flow/$(1)/eco.tcl flow/lib/eco_timing.tcl flow/lib/corners.tcl flow/lib/clock_layers.tcl $(call sdc_files,$(1)) \
  constraints/$(call base,$(1))_shift.sdc $(VIEWS_$(1))
gds_inputs = $(BUILD)/$(1)/eco.def flow/lib/gds.py flow/lib/fill.py $(KIT)/kit.tcl $(wildcard flow/*/setup.tcl) \
  $(GDS_$(1)) $(VIEWS_$(1))

# the derivative takes the block's top netlist as it is
$(BUILD)/ifp_top_2x2/synth/synth.v: $(BUILD)/ifp_top/synth/synth.v
	mkdir -p $(@D) $(BUILD)/ifp_top_2x2/logs $(BUILD)/ifp_top_2x2/reports
	cp $< $@
	cp $(BUILD)/ifp_top/reports/cell_count.rpt $(BUILD)/ifp_top_2x2/reports/cell_count.rpt

$(BUILD)/%/synth/synth.v: $(BUILD)/%/stamps/synth.sum
	mkdir -p $(@D) $(BUILD)/$*/logs $(BUILD)/$*/reports
	SYNTH_TOP=$* SYNTH_DIR=$(abspath $(@D)) SYNTH_FILES="$(DESIGN_FILES_$*)" SYNTH_SDC=$(SDC_$*) \
	SYNTH_BLACKBOX="$(SYNTH_BLACKBOX_$*)" $(call synthesize,$(BUILD)/$*/logs/synth.log)
	$(PYTHON) scripts/cell_count.py $@ $* > $(BUILD)/$*/reports/cell_count.rpt

$(BUILD)/%/stamps/clock.sum: $$(call clock_inputs,$$*) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(BUILD)/%/stamps/groute.sum: $$(call groute_inputs,$$*) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(BUILD)/%/stamps/route.sum: $$(call route_inputs,$$*) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(BUILD)/%/stamps/eco.sum: $$(call eco_inputs,$$*) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(BUILD)/%/stamps/gds.sum: $$(call gds_inputs,$$*) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(BUILD)/ifp_partition/stamps/views.sum: $(BUILD)/ifp_partition/eco.odb $(COMMON_TCL) flow/lib/abstract.tcl flow/lib/corners.tcl \
  $(call sdc_files,ifp_partition) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(BUILD)/ifp_partition/stamps/views_130.sum: $(BUILD)/ifp_partition/eco.odb $(COMMON_TCL) flow/lib/abstract.tcl flow/lib/corners.tcl \
  $(SDC_130_ifp_partition) constraints/ifp_partition_io.sdc FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD)/%/floorplan.odb: $(BUILD)/%/stamps/floorplan.sum
	mkdir -p $(BUILD)/$*/logs $(BUILD)/$*/reports
	LEVEL=$* SDC=$(SDC_$*) $(call layout,flow/lib/floorplan.tcl,$(BUILD)/$*/logs/floorplan.log)

$(BUILD)/%/power.odb: $(BUILD)/%/stamps/power.sum
	LEVEL=$* SDC=$(SDC_$*) $(call layout,flow/lib/power.tcl,$(BUILD)/$*/logs/power.log)

$(BUILD)/%/place.odb: $(BUILD)/%/stamps/place.sum
	LEVEL=$* SDC=$(SDC_$*) $(call layout,flow/lib/place.tcl,$(BUILD)/$*/logs/place.log)

$(BUILD)/%/clock.odb: $(BUILD)/%/stamps/clock.sum
	LEVEL=$* SDC=$(SDC_$*) $(call layout,flow/lib/clock.tcl,$(BUILD)/$*/logs/clock.log)

$(BUILD)/%/groute.odb: $(BUILD)/%/stamps/groute.sum
	LEVEL=$* SDC=$(SDC_$*) $(call layout,flow/lib/groute.tcl,$(BUILD)/$*/logs/groute.log)

$(BUILD)/%/route.odb: $(BUILD)/%/stamps/route.sum
	LEVEL=$* SDC=$(SDC_$*) $(call layout,flow/lib/route.tcl,$(BUILD)/$*/logs/route.log)

# the last stage's database and DEF, with the scripted ECOs applied: hold
# in shift mode, then setup and hold in the functional mode, then a report
# of the result in shift mode
$(BUILD)/%/eco.odb: $(BUILD)/%/stamps/eco.sum
	rm -f $(addprefix $(BUILD)/$*/reports/,eco_drc.rpt eco_shift_drc.rpt eco_antenna.rpt eco_shift_antenna.rpt)
	LEVEL=$* SDC=constraints/$(call base,$*)_shift.sdc ECO_SHIFT=repair \
	  $(call layout,flow/lib/eco_shift.tcl,$(BUILD)/$*/logs/eco_shift.log)
	LEVEL=$* SDC=$(SDC_$*) $(call layout,flow/lib/eco.tcl,$(BUILD)/$*/logs/eco.log)
	LEVEL=$* SDC=constraints/$(call base,$*)_shift.sdc ECO_SHIFT=report \
	  $(call layout,flow/lib/eco_shift.tcl,$(BUILD)/$*/logs/eco_shift_report.log)

# the functional pass writes the DEF with the database
$(BUILD)/%/eco.def: $(BUILD)/%/eco.odb ;

# levels whose GDS gets metal and active fill
FILL_LEVELS := ifp_partition ifp_top ifp_top_2x2

$(BUILD)/%/eco.gds: $(BUILD)/%/stamps/gds.sum
	LEVEL=$* CELL=$(call base,$*) DEF=$(abspath $(BUILD)/$*/eco.def) GDS=$(abspath $@) EXTRA_GDS="$(abspath $(GDS_$*))" \
	FILL=$(if $(filter $*,$(FILL_LEVELS)),1,0) \
	EXTRA_LEFS="$(abspath $(filter %.lef,$(VIEWS_$*)))" \
	  $(GDS_MERGE) flow/lib/gds.py > $(BUILD)/$*/logs/gds.log 2>&1

# The partition's views come from its final layout. Each corner's timing
# view is written in a session of its own, from constraints without a
# driving cell on the clock port, since that cell would count into every arc.
$(PARTITION_VIEWS)/ifp_partition.lef $(PARTITION_VIEWS)/ifp_partition_slow.lib: $(BUILD)/ifp_partition/stamps/views.sum
	mkdir -p $(PARTITION_VIEWS)
	printf 'set driving_cell 0\nsource %s\n' $(SDC_ifp_partition) > $(PARTITION_VIEWS)/views.sdc
	for corner in slow typ fast; do \
	  LEVEL=ifp_partition SDC=$(abspath $(PARTITION_VIEWS))/views.sdc CORNER=$$corner \
	  $(call layout,flow/lib/abstract.tcl,$(PARTITION_VIEWS)/$$corner.log) || exit 1; \
	done

# The flow closes at 140 MHz, and its views serve that grade's sign-off of
# the top. The 130 MHz grade's sign-off of the top reads views of the same
# layout written from that grade's constraints.
.PHONY: partition-views-130
partition-views-130: $(PARTITION_VIEWS_130)/ifp_partition_slow.lib
$(PARTITION_VIEWS_130)/ifp_partition_slow.lib: $(BUILD)/ifp_partition/stamps/views_130.sum
	rm -rf $(PARTITION_VIEWS_130) && mkdir -p $(PARTITION_VIEWS_130)
	printf 'set driving_cell 0\nsource %s\n' $(SDC_130_ifp_partition) > $(PARTITION_VIEWS_130)/views.sdc
	for corner in slow typ fast; do \
	  LEVEL=ifp_partition SDC=$(abspath $(PARTITION_VIEWS_130))/views.sdc CORNER=$$corner OUT=$(abspath $(PARTITION_VIEWS_130)) \
	  $(call layout,flow/lib/abstract.tcl,$(PARTITION_VIEWS_130)/$$corner.log) || exit 1; \
	done

$(BUILD)/%/pictures/$(STAGE).png: $(BUILD)/%/$(STAGE).def scripts/picture.tcl
	mkdir -p $(@D)
	LEVEL=$* STAGE=$(STAGE) $(VIEWER) scripts/picture.tcl > $(BUILD)/$*/logs/picture_$(STAGE).log 2>&1

$(BUILD)/%/reports/utilization_$(STAGE).rpt: $(BUILD)/%/$(STAGE).def scripts/utilization.tcl
	LEVEL=$* STAGE=$(STAGE) $(VIEWER) scripts/utilization.tcl > $(BUILD)/$*/logs/utilization_$(STAGE).log 2>&1
	grep -A40 '^utilization' $(BUILD)/$*/logs/utilization_$(STAGE).log > $@

# pictures of the final layouts for runs/, reduced to 32 colours to stay small
runs/%.png: $(BUILD)/%/pictures/eco.png
	convert $< -colors 32 $@
