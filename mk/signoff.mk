HANDOFF := $(BUILD)/views
SIGNOFF_OUT := $(BUILD)/signoff_runs
SIGNOFF_JOBS ?= 8

# hand-off views of one level: GDS, LEF, netlist, constraints, and Liberty and
# SPEF for each corner, each corner from a session of its own
$(HANDOFF)/$(LEVEL)/$(LEVEL).gds: $(BUILD)/$(LEVEL)/eco.gds $(BUILD)/$(LEVEL)/eco.odb flow/lib/handoff.tcl $(VIEWS_$(LEVEL))
	mkdir -p $(@D)
	for corner in slow typ fast; do \
	  LEVEL=$(LEVEL) SDC=$(SDC_$(LEVEL)) CORNER=$$corner OUT=$(abspath $(@D)) \
	  $(call layout,flow/lib/handoff.tcl,$(@D)/$$corner.log) || exit 1; \
	done
	if test $(LEVEL) = ifp_partition; then cp $(PARTITION_VIEWS)/ifp_partition.lef $(@D)/; fi
	cp $(BUILD)/$(LEVEL)/eco.gds $@

# The project's own checks are the make targets that doc/checks.rst lists as
# ``make NAME``. Both levels are rebuilt from nothing and judged, the
# partition first, and the run fails at the end if any step failed.
PROJECT_CHECKS = $(shell sed -n 's/.*``make \([a-z0-9_-]*\)``.*/\1/p' doc/checks.rst 2>/dev/null | sort -u)

signoff:
	$(MAKE) clean
	$(MAKE) gds-all
	failed=0; \
	signoff run signoff/ifp_partition.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/ifp_partition || failed=1; \
	signoff run signoff/ifp_top.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/ifp_top || failed=1; \
	if test -z "$(PROJECT_CHECKS)"; then echo "signoff: doc/checks.rst lists no project checks"; failed=1; fi; \
	for check in $(PROJECT_CHECKS); do $(MAKE) $$check || failed=1; done; \
	exit $$failed
