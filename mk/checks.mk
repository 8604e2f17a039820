include tools/sim/sim.mk
include tools/equiv/equiv.mk

# the block's top and the derivative in two rows, each with the same partition
TOP_LEVELS := ifp_top ifp_top_2x2
LEVELS := ifp_partition $(TOP_LEVELS)
check_layout = env LEVEL=$(1) STAGE=$(2) $(3) $(VIEWER) scripts/$(4).tcl
# the folder that holds each top's report folder, LEVEL/reports
FLAT_REPORTS ?= $(BUILD)
check_flat = env STAGE=eco $(1) $(FLAT_TIMER) scripts/$(2).tcl

.PHONY: check-targets check-rules check-skew check-flat-timing

check-targets:
	failed=0; for level in $(LEVELS); do $(call check_layout,$$level,place,,check_targets) || failed=1; done; exit $$failed

check-rules:
	failed=0; for level in $(LEVELS); do $(call check_layout,$$level,eco,,check_rules) || failed=1; done; exit $$failed

check-skew:
	failed=0; for level in $(TOP_LEVELS); do for corner in slow fast; do \
	  $(call check_flat,LEVEL=$$level CORNER=$$corner REPORT=$(FLAT_REPORTS)/$$level/reports/skew_$$corner.rpt,check_skew) \
	    || failed=1; \
	done; done; exit $$failed

# both speed grades on the one layout, the 140 MHz reports named so
check-flat-timing:
	failed=0; for pair in $(foreach level,$(TOP_LEVELS),$(level):$(call base,$(level))); do \
	  level=$${pair%%:*}; module=$${pair#*:}; \
	  for grade in "" _140; do for mode in func shift; do for corner in slow fast; do \
	  $(call check_flat,LEVEL=$$level MODE=$$mode CORNER=$$corner SDC=$(abspath constraints)/$${module}_$$mode$$grade.sdc \
	    REPORT=$(FLAT_REPORTS)/$$level/reports/flat_timing$${grade}_$${mode}_$$corner.rpt,check_flat_timing) || failed=1; \
	done; done; done; done; exit $$failed

# The stricter antenna deck, every level side by side on a core of its own,
# the levels in order on the cores of CPUS. The GDS's top cell is the level's
# module.
cpu_list = $(shell seq $(firstword $(subst -, ,$(CPUS))) $(lastword $(subst -, ,$(CPUS))))
level_number = $(firstword $(foreach i,$(shell seq $(words $(LEVELS))),$(if $(filter $(1),$(word $(i),$(LEVELS))),$(i))))
.PHONY: check-antenna $(addprefix check-antenna-,$(LEVELS))
check-antenna:
	$(MAKE) -j$(words $(LEVELS)) $(addprefix check-antenna-,$(LEVELS))

$(addprefix check-antenna-,$(LEVELS)): check-antenna-%:
	taskset -c $(or $(word $(call level_number,$*),$(cpu_list)),$(lastword $(cpu_list))) \
	  sh scripts/antenna_strict.sh $(BUILD)/$*/eco.gds $(call base,$*) $(BUILD)/$*/reports/antenna_strict

# Magic's full rules on each level's final GDS, with the partition (at the
# top) and the kit's SRAMs cut down to the shapes that the level's own can
# reach (checks, section "Magic at the top"). The partition takes about 75
# minutes on one core and the top about 90 in two strips on two cores, so
# make signoff leaves them out and they run beside it.
# MAGIC_BUILD names the build folder whose layouts are read.
MAGIC_BUILD ?= $(BUILD)
MAGIC_OUT ?= $(BUILD)/magic
MAGIC_GDS_ifp_partition ?= $(MAGIC_BUILD)/ifp_partition/eco.gds
MAGIC_GDS_ifp_top ?= $(MAGIC_BUILD)/ifp_top/eco.gds
MAGIC_CUT_ifp_partition = --macro $(KIT_MACROS)
MAGIC_CUT_ifp_top = ifp_partition --macro $(KIT_MACROS)
MAGIC_TIMEOUT_ifp_partition ?= 3h
MAGIC_TIMEOUT_ifp_top ?= 6h
MAGIC_CPU_ifp_partition ?= $(firstword $(subst -, ,$(CPUS)))
MAGIC_CPU_ifp_top ?= $(lastword $(subst -, ,$(CPUS)))

# More than one CPU in MAGIC_CPU_LEVEL splits the level into as many strips,
# one a core, each in its own folder under the level's.
.PHONY: magic-partition magic-top
magic-partition magic-top: magic-%:
	@count=$(words $(MAGIC_CPU_ifp_$*)); index=0; pids=""; \
	for cpu in $(MAGIC_CPU_ifp_$*); do \
	  out=$(MAGIC_OUT)/ifp_$*; slice=""; \
	  if [ $$count -gt 1 ]; then out=$$out/strip$$index; slice="$$index $$count"; fi; \
	  MAGIC_SLICE="$$slice" taskset -c $$cpu sh scripts/magic_drc.sh ifp_$* $(MAGIC_GDS_ifp_$*) $$out \
	    $(MAGIC_TIMEOUT_ifp_$*) $(MAGIC_CUT_ifp_$*) & pids="$$pids $$!"; \
	  index=$$((index + 1)); \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status

# The worst setup paths of each level by class, on its final database and
# the kit's Liberty (runs record "The 140 MHz grade"). It judges nothing.
PATH_SLACK_MAX ?= 0.5
.PHONY: path-classes
path-classes:
	for pair in $(foreach level,$(LEVELS),$(level):$(call base,$(level))); do \
	  level=$${pair%%:*}; module=$${pair#*:}; \
	  LEVEL=$$level SDC=constraints/$${module}_func$(GRADE).sdc SLACK_MAX=$(PATH_SLACK_MAX) \
	    REPORT=$(abspath $(BUILD))/$$level/reports/path_classes$(GRADE).rpt \
	    $(call layout,scripts/path_classes.tcl,$(BUILD)/$$level/logs/path_classes$(GRADE).log) || exit 1; \
	  sed -n '/^class/,/^endpoints/p' $(BUILD)/$$level/reports/path_classes$(GRADE).rpt; \
	done

# Evidence for the listed Magic markers inside the kit's two-port SRAM
# (checks, section "Magic at the top"): the kit's KLayout deck on the SRAM as
# drawn and on a copy without its SRAM marker layer, and the top's Magic
# V1.c1 markers held to the copy's. It reads the top's run of make magic-top
# under MAGIC_OUT and judges no layout of the project.
MAGIC_KIT_CELL ?= RM_IHPSG13_2P_512x32_c2_bm_bist
MAGIC_KIT_OUT ?= $(MAGIC_OUT)/kit_sram
MAGIC_KIT_RULE ?= V1.c1
KIT_DRC_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc
# the kit's deck takes a relative report path from the input's folder
kit_deck = taskset -c $(CPUS) klayout -b -r $(KIT_DRC_DECK) -rd input=$(1) -rd topcell=$(MAGIC_KIT_CELL) \
  -rd report=$(abspath $(MAGIC_KIT_OUT))/$(2).lyrdb -rd threads=$(THREADS) -rd run_mode=$(3) \
  -rd log=$(abspath $(MAGIC_KIT_OUT))/$(2).log > $(MAGIC_KIT_OUT)/$(2).out 2>&1
.PHONY: magic-kit-sram
magic-kit-sram:
	rm -rf $(MAGIC_KIT_OUT) && mkdir -p $(MAGIC_KIT_OUT)
	$(PYTHON) tests/cases/checks/sram_without_marker.py \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(MAGIC_KIT_CELL).gds $(MAGIC_KIT_OUT)/without_marker.gds
	$(call kit_deck,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(MAGIC_KIT_CELL).gds,drawn,deep)
	$(call kit_deck,$(MAGIC_KIT_OUT)/without_marker.gds,without_marker,flat)
	$(PYTHON) scripts/magic_kit_compare.py $(MAGIC_GDS_ifp_top) $(MAGIC_KIT_CELL) $(MAGIC_KIT_RULE) \
	  $(MAGIC_KIT_OUT)/drawn.lyrdb $(MAGIC_KIT_OUT)/without_marker.lyrdb \
	  $(wildcard $(MAGIC_OUT)/ifp_top/markers.txt $(MAGIC_OUT)/ifp_top/strip*/markers.txt) \
	  > $(MAGIC_KIT_OUT)/compare.rpt; status=$$?; cat $(MAGIC_KIT_OUT)/compare.rpt; exit $$status
