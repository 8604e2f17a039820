# A metal-only change on a release's routed top: an RTL and testbench patch
# (eco/NAME.patch) applied to a copy, that copy synthesized for the proofs,
# and a change list (eco/NAME.changes) applied to the base's final top, with
# the change's constraints (constraints/ifp_top_eco_MODE.sdc) and sign-off
# configuration (signoff/ifp_top_eco.toml). The base's stages and files stay
# as they are. No change is open on this release, so ECO_NAME is empty and
# none of the rules below exists (eco/README.rst).
ECO_NAME ?=
ECO_BUILD := $(BUILD)/eco

# the base-layer check against a copy with one standard cell moved, which it
# must fail, and against the base itself, which it must pass
.PHONY: base-layers-case
base-layers-case: $(BUILD)/ifp_top/eco.gds
	mkdir -p $(ECO_BUILD)/case
	$(GDS_MERGE) tests/cases/checks/move_gds_cell.py $< $(ECO_BUILD)/case/moved.gds
	$(GDS_MERGE) scripts/check_base_layers.py $< $< ifp_partition
	if $(GDS_MERGE) scripts/check_base_layers.py $< $(ECO_BUILD)/case/moved.gds ifp_partition; then \
	  echo "base-layers-case: the copy with a moved cell passed"; exit 1; fi
	echo "base-layers-case: the copy with a moved cell failed, as it must"

ifneq ($(ECO_NAME),)
ECO_PATCH := eco/$(ECO_NAME).patch
ECO_CHANGES := eco/$(ECO_NAME).changes
ECO_SRC := $(ECO_BUILD)/src
ECO_TOP := $(ECO_BUILD)/ifp_top
ECO_JSON := $(ECO_SRC)/designs/ifp_top.json
eco_files = $$($(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_JSON))
eco_env = BUILD_DIR=$(abspath $(ECO_BUILD)) LEVEL=ifp_top

.PHONY: eco-source eco-synth eco-metal eco-gds eco

eco-source: $(ECO_JSON)
eco-synth: $(ECO_TOP)/synth/synth.v
eco-metal: $(ECO_TOP)/metal.odb
eco-gds: $(ECO_TOP)/metal.gds
eco: eco-synth eco-gds

$(ECO_BUILD)/stamps/source.sum: $(ECO_PATCH) scripts/eco_source.py designs/ifp_top.json $(DESIGN_FILES_ifp_top) \
  $(wildcard tb/*.sv) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(ECO_JSON): $(ECO_BUILD)/stamps/source.sum
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb designs $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	$(PYTHON) scripts/eco_source.py $(ECO_SRC)

$(ECO_BUILD)/stamps/synth.sum: $(ECO_JSON) $(SYNTH_INPUTS) $(KIT)/kit.tcl $(call sdc_files,ifp_top) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(ECO_TOP)/synth/synth.v: $(ECO_BUILD)/stamps/synth.sum
	mkdir -p $(@D) $(ECO_TOP)/logs $(ECO_TOP)/reports
	SYNTH_TOP=ifp_top SYNTH_DIR=$(abspath $(@D)) SYNTH_FILES="$(eco_files)" SYNTH_SDC=$(SDC_ifp_top) \
	SYNTH_BLACKBOX="$(SYNTH_BLACKBOX_ifp_top)" $(call synthesize,$(ECO_TOP)/logs/synth.log)

# The partition and its views are the base's, and the spare plan the base's
# floorplan wrote.
$(ECO_BUILD)/stamps/metal.sum: $(BUILD)/ifp_top/eco.odb $(ECO_CHANGES) flow/lib/eco_metal.tcl $(COMMON_TCL) \
  $(call level_tcl,ifp_top) flow/lib/corners.tcl flow/lib/clock_layers.tcl flow/lib/eco_timing.tcl \
  $(call sdc_files,ifp_top) constraints/ifp_top_shift.sdc constraints/ifp_top_eco_func.sdc constraints/ifp_top_eco_shift.sdc \
  $(VIEWS_ifp_top) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(ECO_TOP)/metal.odb: $(ECO_BUILD)/stamps/metal.sum
	mkdir -p $(ECO_TOP)/logs $(ECO_TOP)/reports
	ln -sfn ../ifp_partition $(ECO_BUILD)/ifp_partition
	cp $(BUILD)/ifp_top/reports/spares_plan.rpt $(ECO_TOP)/reports/spares_plan.rpt
	rm -f $(ECO_TOP)/reports/metal_drc.rpt
	$(eco_env) SDC=constraints/ifp_top_eco_func.sdc METAL=apply BASE_DB=$(abspath $(BUILD)/ifp_top/eco.odb) \
	  CHANGES=$(abspath $(ECO_CHANGES)) $(call layout,flow/lib/eco_metal.tcl,$(ECO_TOP)/logs/metal.log)
	$(eco_env) SDC=constraints/ifp_top_eco_shift.sdc METAL=report \
	  $(call layout,flow/lib/eco_metal.tcl,$(ECO_TOP)/logs/metal_shift.log)

$(ECO_TOP)/metal.def: $(ECO_TOP)/metal.odb ;

$(ECO_BUILD)/stamps/gds.sum: $(ECO_TOP)/metal.def $(BUILD)/ifp_top/eco.gds flow/lib/gds.py flow/lib/fill.py flow/lib/eco_fill.py \
  $(KIT)/kit.tcl flow/ifp_top/setup.tcl flow/ifp_top/power.tcl $(GDS_ifp_top) $(VIEWS_ifp_top) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

# The GDS is merged and filled as the base's is, and then takes every shape
# below Metal1 of the top cell, fill included, from the base's GDS.
$(ECO_TOP)/metal.gds: $(ECO_BUILD)/stamps/gds.sum
	LEVEL=ifp_top DEF=$(abspath $(ECO_TOP)/metal.def) GDS=$(abspath $(ECO_TOP)/metal_drawn.gds) \
	EXTRA_GDS="$(abspath $(GDS_ifp_top))" FILL=1 EXTRA_LEFS="$(abspath $(filter %.lef,$(VIEWS_ifp_top)))" \
	  $(GDS_MERGE) flow/lib/gds.py > $(ECO_TOP)/logs/gds.log 2>&1
	$(GDS_MERGE) flow/lib/eco_fill.py $(BUILD)/ifp_top/eco.gds $(ECO_TOP)/metal_drawn.gds $@ >> $(ECO_TOP)/logs/gds.log 2>&1
	rm -f $(ECO_TOP)/metal_drawn.gds

# the change list is written from the base's final DEF by its generator
.PHONY: eco-changes
eco-changes: $(BUILD)/ifp_top/eco.def eco/map_$(ECO_NAME).py
	$(PYTHON) eco/map_$(ECO_NAME).py $(BUILD)/ifp_top/eco.def $(ECO_CHANGES)

# The change's own checks: the flow gate, the floorplan and scan targets with
# the spares that the change list uses, the layers below Metal1 and the
# partition against the base's GDS, a scan shift through every chain of the
# changed netlist, the proof of that netlist against the patched RTL, and
# the bound rules on the patched RTL and bench.
ECO_CHECKS := $(ECO_BUILD)/checks
eco_bench_files = $$($(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(ECO_JSON))

.PHONY: eco-checks
eco-checks: eco
	mkdir -p $(ECO_CHECKS)
	failed=0; \
	$(eco_env) STAGE=metal $(VIEWER) scripts/flow_gate.tcl > $(ECO_CHECKS)/flow_gate.log 2>&1 || failed=1; \
	grep -E '^(PASS|FAIL)|flow gate' $(ECO_CHECKS)/flow_gate.log; \
	$(eco_env) STAGE=metal SPARES_USED=$(abspath $(ECO_CHANGES)) REPORT=$(abspath $(ECO_CHECKS))/targets_metal.rpt \
	  $(VIEWER) scripts/check_targets.tcl > $(ECO_CHECKS)/targets.log 2>&1 || failed=1; \
	grep -E '^(FAIL|PASS) +(spares|chains)|^targets' $(ECO_CHECKS)/targets.log | cut -c1-200; \
	$(GDS_MERGE) scripts/check_base_layers.py $(BUILD)/ifp_top/eco.gds $(ECO_TOP)/metal.gds ifp_partition \
	  > $(ECO_CHECKS)/base_layers.log 2>&1 || failed=1; \
	cat $(ECO_CHECKS)/base_layers.log; \
	$(MAKE) scan-shift SCAN_NETLIST_ifp_top=$(ECO_TOP)/metal.v SIM_DIR=$(ECO_CHECKS)/sim SPARES_USED=$(abspath $(ECO_CHANGES)) \
	  || failed=1; \
	$(MAKE) equiv-ifp_top DESIGN_FILES_ifp_top="$(eco_files)" EQUIV_NETLIST=$(ECO_TOP)/metal.v EQUIV_DIR=$(ECO_BUILD)/equiv \
	  || failed=1; \
	$(MAKE) bound-rules DESIGN_FILES_ifp_top="$(eco_files)" BENCH_FILES_ifp_top="$(eco_bench_files)" \
	  BOUND_DIR=$(ECO_CHECKS)/bound || failed=1; \
	taskset -c $(word 1,$(subst -, ,$(CPUS))) sh scripts/antenna_strict.sh $(ECO_TOP)/metal.gds ifp_top \
	  $(ECO_CHECKS)/antenna_strict || failed=1; \
	exit $$failed

# Views of the changed top, made by the base's hand-off rule on links to the
# change's files, with the change's constraints; the partition's views are
# the base's. Every file that the rule reads is given to make as old (-o),
# because through the links make would otherwise run the base's stages again
# into the change's folder and write the base's top over the change.
ECO_VIEW_INPUTS = $(addprefix $(ECO_TOP)/eco.,odb def gds) \
  $(addprefix $(ECO_BUILD)/ifp_partition/views/,ifp_partition.lef ifp_partition_slow.lib)

.PHONY: views-eco
views-eco: eco
	ln -sfn ../kit $(ECO_BUILD)/kit
	for kind in odb def gds v spef; do ln -sfn metal.$$kind $(ECO_TOP)/eco.$$kind; done
	mkdir -p $(ECO_BUILD)/views && ln -sfn ../../views/ifp_partition $(ECO_BUILD)/views/ifp_partition
	$(MAKE) $(addprefix -o ,$(ECO_VIEW_INPUTS)) handoff model-check LEVEL=ifp_top BUILD=$(ECO_BUILD) \
	  SDC_ifp_top=constraints/ifp_top_eco_func.sdc HANDOFF_SDC=constraints/ifp_top_eco SPARES_USED=$(abspath $(ECO_CHANGES))

endif
