HANDOFF := $(BUILD)/views
HANDOFF_140 := $(BUILD)/views_140
SIGNOFF_OUT := $(BUILD)/signoff_runs
SIGNOFF_JOBS ?= 8
# the speed grade of a hand-off: empty for 130 MHz, _140 for 140 MHz
GRADE ?=

# Hand-off views of one level, from its final layout. Each corner's timing
# view is written in a session of its own, and the manifest gives every
# file's size, the command that wrote it and the checkout's commit.
HANDOFF_INPUTS := $(COMMON_TCL) flow/lib/handoff.tcl flow/lib/abstract.tcl flow/lib/corners.tcl scripts/pin_order.tcl scripts/check_rules.tcl \
  scripts/spare_report.tcl \
  scripts/check_gds.py $(addprefix constraints/$(call base,$(LEVEL)),_func$(GRADE).sdc _shift$(GRADE).sdc _io.sdc)
HANDOFF_COMMIT = $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)$(shell git diff --quiet HEAD -- 2>/dev/null || echo ' with local changes')
handoff_env = LEVEL=$(LEVEL) OUT=$(abspath $(@D))
# the constraints of the level's module, one file a mode
HANDOFF_SDC ?= constraints/$(call base,$(LEVEL))

$(HANDOFF)/$(LEVEL)/$(LEVEL).gds: $(BUILD)/$(LEVEL)/eco.gds $(BUILD)/$(LEVEL)/eco.odb $(BUILD)/$(LEVEL)/eco.def $(HANDOFF_INPUTS) $(VIEWS_$(LEVEL))
	rm -rf $(@D) && mkdir -p $(@D)/logs
	set -e; \
	manifest=$(@D)/manifest.txt; \
	record() { command=$$1; shift; for file in "$$@"; do \
	  printf '%-30s %11s  %s\n' $$file $$(stat -c %s $(@D)/$$file) "$$command" >> $$manifest; done; }; \
	printf 'hand-off views of %s at %s MHz from %s, commit %s\n\n' $(LEVEL) $(if $(GRADE),140,130) $(BUILD)/$(LEVEL)/eco.odb "$(HANDOFF_COMMIT)" > $$manifest; \
	printf '%-30s %11s  %s\n' file bytes command >> $$manifest; \
	for mode in func shift; do \
	  $(handoff_env) SDC=$(HANDOFF_SDC)_$${mode}$(GRADE).sdc MODE=$$mode $(call layout,flow/lib/handoff.tcl,$(@D)/logs/$$mode.log); \
	  record "MODE=$$mode SDC=$(HANDOFF_SDC)_$${mode}$(GRADE).sdc flow/lib/handoff.tcl" $(LEVEL)_$$mode.sdc; \
	done; \
	record "MODE=func flow/lib/handoff.tcl" $(LEVEL).v $(LEVEL)_supply.v $(LEVEL)_slow.spef $(LEVEL)_typ.spef $(LEVEL)_fast.spef; \
	for corner in slow typ fast; do \
	  $(handoff_env) SDC=$(HANDOFF_SDC)_func$(GRADE).sdc CORNER=$$corner $(call layout,flow/lib/abstract.tcl,$(@D)/logs/$$corner.log); \
	  record "SDC=$(HANDOFF_SDC)_func$(GRADE).sdc CORNER=$$corner flow/lib/abstract.tcl" $(LEVEL)_$$corner.lib; \
	done; \
	record "CORNER=slow flow/lib/abstract.tcl" $(LEVEL).lef; \
	for corner in slow typ fast; do \
	  $(handoff_env) SDC=$(HANDOFF_SDC)_shift$(GRADE).sdc MODE=shift CORNER=$$corner \
	    $(call layout,flow/lib/abstract.tcl,$(@D)/logs/shift_$$corner.log); \
	  record "MODE=shift CORNER=$$corner flow/lib/abstract.tcl" $(LEVEL)_shift_$$corner.lib; \
	done; \
	LEVEL=$(LEVEL) VIEWS=$(abspath $(@D)) $(VIEWER) scripts/pin_order.tcl > $(@D)/logs/pin_order.log 2>&1 \
	  || { tail -1 $(@D)/logs/pin_order.log; exit 1; }; \
	record "VIEWS=$(@D) scripts/pin_order.tcl" $(LEVEL)_pin_order.txt; \
	LEVEL=$(LEVEL) STAGE=eco REPORTS=$(abspath $(@D)) $(VIEWER) scripts/check_rules.tcl > $(@D)/logs/conformance.log 2>&1 \
	  || { grep '^conformance: ' $(@D)/conformance.rpt && ! grep -q '^FAIL   inputs' $(@D)/conformance.rpt; }; \
	record "STAGE=eco REPORTS=$(@D) scripts/check_rules.tcl" conformance.rpt reserved_tracks_sram.rpt; \
	LEVEL=$(LEVEL) STAGE=eco REPORT=$(abspath $(@D))/$(LEVEL)_spares.txt $(VIEWER) scripts/spare_report.tcl \
	  > $(@D)/logs/spares.log 2>&1 || { tail -1 $(@D)/logs/spares.log; exit 1; }; \
	record "STAGE=eco scripts/spare_report.tcl" $(LEVEL)_spares.txt; \
	cp $(BUILD)/$(LEVEL)/eco.odb $(@D)/$(LEVEL).odb; \
	cp $(BUILD)/$(LEVEL)/eco.def $(@D)/$(LEVEL).def; \
	record "flow stage eco" $(LEVEL).odb $(LEVEL).def; \
	$(GDS_MERGE) scripts/check_gds.py $(call base,$(LEVEL)) $(BUILD)/$(LEVEL)/eco.gds $(BUILD)/$(LEVEL)/eco.def > $(@D)/logs/gds.log 2>&1 \
	  || { cat $(@D)/logs/gds.log; exit 1; }; \
	cp $(BUILD)/$(LEVEL)/eco.gds $@.new; \
	printf '%-30s %11s  %s\n' $(LEVEL).gds $$(stat -c %s $@.new) "flow stage gds, merged, scripts/check_gds.py" >> $$manifest; \
	mv $@.new $@

# The project's own checks are the make targets that doc/checks.rst lists as
# ``make NAME``. Both levels are rebuilt from nothing and judged, the
# partition first, and the run fails at the end if any step failed.
# A target that is no check (the sign-off target itself, the views) is left
# out, should the text name it so.
PROJECT_CHECKS = $(filter-out signoff views handoff clean magic-partition magic-top magic-kit-sram $(if $(ECO_NAME),,eco-checks),$(shell sed -n 's/.*``make \([a-z0-9_-]*\)``.*/\1/p' doc/checks.rst 2>/dev/null | sort -u))

# The IR drop sources are committed point lists, since sign-off reads them
# before any layout exists. They are found again in each routed top, and a
# change of outline or grid fails here until the new lists are committed.
# Each top also writes the points where it feeds its partitions; the
# partition's committed list is the block's top's.
.PHONY: ir-sources
ir-sources: scripts/ir_sources.tcl
	failed=0; for level in $(TOP_LEVELS); do \
	  out=$(BUILD)/ir_sources/$$level; mkdir -p $$out; \
	  LEVEL=$$level OUT=$(abspath $(BUILD))/ir_sources/$$level $(VIEWER) scripts/ir_sources.tcl \
	    > $$out/ir_sources.log 2>&1 || { tail -1 $$out/ir_sources.log; failed=1; }; \
	  cmp $$out/$${level}_sources.toml signoff/$${level}_sources.toml || failed=1; \
	done; \
	cmp $(BUILD)/ir_sources/ifp_top/ifp_partition_sources.toml signoff/ifp_partition_sources.toml || failed=1; \
	exit $$failed

# One layout per level, signed off at both speed grades: each grade's top
# runs name their own grade's partition run (specification, section "Speed
# grades").
signoff:
	$(MAKE) clean
	$(MAKE) gds-all
	failed=0; \
	$(MAKE) ir-sources || failed=1; \
	$(MAKE) partition-views-130 || failed=1; \
	for grade in "" _140; do \
	  signoff run signoff/ifp_partition$$grade.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/ifp_partition$$grade || failed=1; \
	done; \
	for level in $(TOP_LEVELS); do for grade in "" _140; do \
	  signoff run signoff/$$level$$grade.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/$$level$$grade || failed=1; \
	done; done; \
	$(if $(ECO_NAME),$(MAKE) eco || failed=1; \
	signoff run signoff/ifp_top_eco.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/ifp_top_eco || failed=1;) \
	if test -z "$(PROJECT_CHECKS)"; then echo "signoff: doc/checks.rst lists no project checks"; failed=1; fi; \
	for check in $(PROJECT_CHECKS); do $(MAKE) $$check || failed=1; done; \
	exit $$failed

# The hand-off models against the flat view of the same layouts, pin by pin
# and path group by path group, one session for each top, mode and corner
# (scripts/model_check.tcl). The flat view is timed
# here with the hand-off constraints and parasitics, so that the two differ in
# the models alone; its own pass or fail is the project's flat timing check,
# and only its report is read. A miss passes only if signoff/pending lists it.
# A LEVEL given on the command line checks that top alone.
model_check_levels = $(if $(filter command line,$(origin LEVEL)),$(LEVEL),$(TOP_LEVELS))
.PHONY: model-check
model-check:
	failed=0; for level in $(model_check_levels); do for mode in func shift; do for corner in slow fast; do \
	  views=$(abspath $(HANDOFF)); flat=$$views/$$level/flat_timing_$${mode}_$$corner.rpt; rm -f $$flat; \
	  $(call check_flat,LEVEL=$$level MODE=$$mode CORNER=$$corner SDC=$$views/$$level/$${level}_$$mode.sdc \
	    TOP_SPEF=$$views/$$level/$${level}_$$corner.spef \
	    PARTITION_SPEF=$$views/ifp_partition/ifp_partition_$$corner.spef REPORT=$$flat,check_flat_timing) \
	    > $$views/$$level/logs/flat_timing_$${mode}_$$corner.log 2>&1; \
	  sh scripts/listed.sh model_check/$$level -- env LEVEL=$$level MODE=$$mode CORNER=$$corner VIEWS=$$views \
	    FLAT_REPORT=$$flat REPORT=$$views/$$level/model_check_$${mode}_$$corner.rpt \
	    $(FLAT_TIMER) scripts/model_check.tcl || failed=1; \
	done; done; done; exit $$failed

# Fill's effect on timing, bounded from above (runs record "Release 1.3").
# Each level's own metal fill from its GDS goes into a copy of its routed
# DEF as one grounded special net (scripts/fill_def.tcl), and the sign-off
# command's slack group times that copy with its own extraction, and the
# flat view of both levels is timed on the parasitics of those runs in the
# functional mode. It prints figures and judges nothing: the grounded fill is
# a bound, not the layout, so the flat view's verdict is not taken.
FILL_PROBE := $(BUILD)/fill_probe
.PHONY: fill-probe
fill-probe: $(BUILD)/ifp_partition/eco.gds $(BUILD)/ifp_top/eco.gds
	rm -rf $(FILL_PROBE)
	for level in ifp_partition ifp_top; do \
	  mkdir -p $(FILL_PROBE)/$$level && \
	  for file in $(abspath $(BUILD))/$$level/*; do ln -s $$file $(FILL_PROBE)/$$level/; done && \
	  rm $(FILL_PROBE)/$$level/eco.def && \
	  $(GDS_MERGE) scripts/fill_boxes.py $(BUILD)/$$level/eco.gds $$level $(FILL_PROBE)/$$level/fill_boxes.txt && \
	  LEVEL=$$level FILL_BOXES=$(abspath $(FILL_PROBE))/$$level/fill_boxes.txt OUT_DEF=$(abspath $(FILL_PROBE))/$$level/eco.def \
	    $(call layout,scripts/fill_def.tcl,$(FILL_PROBE)/$$level/fill_def.log) && \
	  grep '^fill_def:' $(FILL_PROBE)/$$level/fill_def.log && \
	  signoff run signoff/$$level.toml --only slack -j $(SIGNOFF_JOBS) -D build=$(abspath $(FILL_PROBE)) \
	    --out $(abspath $(FILL_PROBE))/signoff_$$level || exit 1; \
	  for spef in $(SIGNOFF_OUT)/$$level/parasitics/typ_1p20V_25C.spef $(FILL_PROBE)/signoff_$$level/parasitics/typ_1p20V_25C.spef; do \
	    test -f $$spef && awk -v file=$$spef '/^\*D_NET/ && $$2 !~ /FILL_PROBE/ { total += $$3 } \
	      END { printf "fill-probe: %.3f pF on the signal nets in %s\n", total, file }' $$spef; \
	  done; \
	done
	for corner in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	  spef=$${corner#*:}.spef; \
	  $(call check_flat,MODE=func CORNER=$${corner%%:*} REPORT=$(abspath $(FILL_PROBE))/flat_timing_func_$${corner%%:*}.rpt \
	    TOP_SPEF=$(abspath $(FILL_PROBE))/signoff_ifp_top/parasitics/$$spef \
	    PARTITION_SPEF=$(abspath $(FILL_PROBE))/signoff_ifp_partition/parasitics/$$spef,check_flat_timing) \
	    > $(FILL_PROBE)/flat_timing_func_$${corner%%:*}.log 2>&1; \
	  grep '^flat timing: whole view' $(FILL_PROBE)/flat_timing_func_$${corner%%:*}.log || exit 1; \
	done
