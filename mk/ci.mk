include mk/checks.mk

CI_DIR := $(BUILD)/ci
SIGNOFF := signoff run
SIGNOFF_CORES ?= 8

.PHONY: ci ci-model ci-function ci-flow ci-gate ci-early ci-targets ci-equiv

ci: ci-model ci-function ci-flow ci-gate ci-early ci-targets ci-equiv

ci-model:
	$(PYTHON) model/selfcheck.py

ci-function:
	$(SIGNOFF) signoff/ifp_partition.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(CI_DIR)/ifp_partition.function
	$(SIGNOFF) signoff/ifp_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(CI_DIR)/ifp_top.function
	$(MAKE) bound-rules

ci-flow:
	$(MAKE) route-all

ci-early: ci-flow
	$(SIGNOFF) signoff/ifp_partition.toml --early $(BUILD)/ifp_partition/place.def -j $(SIGNOFF_CORES) --out $(CI_DIR)/ifp_partition.early
	$(SIGNOFF) signoff/ifp_top.toml --early $(BUILD)/ifp_top/place.def -j $(SIGNOFF_CORES) --out $(CI_DIR)/ifp_top.early

ci-targets: ci-flow
	sh scripts/listed.sh check_targets/ifp_partition -- env LEVEL=ifp_partition STAGE=place $(VIEWER) scripts/check_targets.tcl
	sh scripts/listed.sh check_targets/ifp_top -- env LEVEL=ifp_top STAGE=place $(VIEWER) scripts/check_targets.tcl

ci-equiv: ci-flow
	$(MAKE) equiv

# the routed ECO is the flow's last stage, and its database is the one handed on
ci-gate: ci-flow $(BUILD)/ifp_partition/eco.odb $(BUILD)/ifp_top/eco.odb
	sh scripts/listed.sh flow/ifp_partition -- env LEVEL=ifp_partition STAGE=eco $(VIEWER) scripts/flow_gate.tcl
	sh scripts/listed.sh flow/ifp_top -- env LEVEL=ifp_top STAGE=eco $(VIEWER) scripts/flow_gate.tcl
