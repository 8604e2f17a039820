include mk/checks.mk

CI_DIR := $(BUILD)/ci
SIGNOFF := signoff run
SIGNOFF_CORES ?= 8

.PHONY: ci ci-model ci-function ci-flow ci-gate ci-early ci-targets ci-equiv ci-eco

ci: ci-model ci-function ci-flow ci-gate ci-early ci-targets ci-equiv $(if $(ECO_NAME),ci-eco)

ci-model:
	$(PYTHON) model/selfcheck.py

ci-function:
	$(SIGNOFF) signoff/ifp_partition.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(CI_DIR)/ifp_partition.function
	$(SIGNOFF) signoff/ifp_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(CI_DIR)/ifp_top.function
	$(SIGNOFF) signoff/ifp_partition_140.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(CI_DIR)/ifp_partition_140.function
	$(SIGNOFF) signoff/ifp_top_140.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(CI_DIR)/ifp_top_140.function
	$(SIGNOFF) signoff/ifp_top_2x2.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(CI_DIR)/ifp_top_2x2.function
	$(SIGNOFF) signoff/ifp_top_2x2_140.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(CI_DIR)/ifp_top_2x2_140.function
	for level in ifp_partition ifp_top; do \
	  $(PYTHON) scripts/grade_design.py --check designs/$$level.json designs/$${level}_140.json || exit 1; \
	done
	$(MAKE) bound-rules
	$(MAKE) regport-reset regport-reset-selftest regport-reset-core-selftest regport-reset-two-resets-selftest

ci-flow:
	$(MAKE) route-all

# the 130 MHz grade's top reads the partition's views of that grade
ci-early: ci-flow
	$(MAKE) partition-views-130
	$(SIGNOFF) signoff/ifp_partition.toml --early $(BUILD)/ifp_partition/place.def -j $(SIGNOFF_CORES) --out $(CI_DIR)/ifp_partition.early
	$(SIGNOFF) signoff/ifp_top.toml --early $(BUILD)/ifp_top/place.def -j $(SIGNOFF_CORES) --out $(CI_DIR)/ifp_top.early
	$(SIGNOFF) signoff/ifp_partition_140.toml --early $(BUILD)/ifp_partition/place.def -j $(SIGNOFF_CORES) --out $(CI_DIR)/ifp_partition_140.early
	$(SIGNOFF) signoff/ifp_top_140.toml --early $(BUILD)/ifp_top/place.def -j $(SIGNOFF_CORES) --out $(CI_DIR)/ifp_top_140.early
	$(SIGNOFF) signoff/ifp_top_2x2.toml --early $(BUILD)/ifp_top_2x2/place.def -j $(SIGNOFF_CORES) --out $(CI_DIR)/ifp_top_2x2.early
	$(SIGNOFF) signoff/ifp_top_2x2_140.toml --early $(BUILD)/ifp_top_2x2/place.def -j $(SIGNOFF_CORES) --out $(CI_DIR)/ifp_top_2x2_140.early

ci-targets: ci-flow
	sh scripts/listed.sh check_targets/ifp_partition -- env LEVEL=ifp_partition STAGE=place $(VIEWER) scripts/check_targets.tcl
	sh scripts/listed.sh check_targets/ifp_top -- env LEVEL=ifp_top STAGE=place $(VIEWER) scripts/check_targets.tcl
	sh scripts/listed.sh check_targets/ifp_top_2x2 -- env LEVEL=ifp_top_2x2 STAGE=place $(VIEWER) scripts/check_targets.tcl

ci-equiv: ci-flow
	$(MAKE) equiv

# the routed ECO is the flow's last stage, and its database is the one handed on
ci-gate: ci-flow $(BUILD)/ifp_partition/eco.odb $(BUILD)/ifp_top/eco.odb $(BUILD)/ifp_top_2x2/eco.odb
	sh scripts/listed.sh flow/ifp_partition -- env LEVEL=ifp_partition STAGE=eco $(VIEWER) scripts/flow_gate.tcl
	sh scripts/listed.sh flow/ifp_top -- env LEVEL=ifp_top STAGE=eco $(VIEWER) scripts/flow_gate.tcl
	sh scripts/listed.sh flow/ifp_top_2x2 -- env LEVEL=ifp_top_2x2 STAGE=eco $(VIEWER) scripts/flow_gate.tcl

# a metal-only change on the routed top, while one is open (ECO_NAME): its
# testbench, mutants and coverage on the patched RTL, its layout through the
# router, the flow gate, the targets with the used spares, and its proof
ci-eco: ci-flow
	$(MAKE) eco-synth eco-metal
	$(SIGNOFF) signoff/ifp_top_eco.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(CI_DIR)/ifp_top_eco.function
	sh scripts/listed.sh flow/ifp_top-eco -- env BUILD_DIR=$(abspath $(ECO_BUILD)) LEVEL=ifp_top STAGE=metal $(VIEWER) scripts/flow_gate.tcl
	sh scripts/listed.sh check_targets/ifp_top-eco -- env BUILD_DIR=$(abspath $(ECO_BUILD)) LEVEL=ifp_top STAGE=metal \
	  SPARES_USED=$(abspath $(ECO_CHANGES)) $(VIEWER) scripts/check_targets.tcl
	$(MAKE) equiv-ifp_top DESIGN_FILES_ifp_top="$(eco_files)" EQUIV_NETLIST=$(ECO_TOP)/metal.v EQUIV_DIR=$(ECO_BUILD)/equiv
