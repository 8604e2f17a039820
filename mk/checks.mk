include tools/sim/sim.mk
include tools/equiv/equiv.mk

LEVELS := ifp_partition ifp_top
check_layout = env LEVEL=$(1) STAGE=$(2) $(3) $(VIEWER) scripts/$(4).tcl
FLAT_REPORTS ?= $(BUILD)/ifp_top/reports
check_flat = env STAGE=eco $(1) $(FLAT_TIMER) scripts/$(2).tcl

.PHONY: check-targets check-rules check-skew check-flat-timing

check-targets:
	for level in $(LEVELS); do $(call check_layout,$$level,place,,check_targets) || exit 1; done

check-rules:
	for level in $(LEVELS); do $(call check_layout,$$level,eco,,check_rules) || exit 1; done

check-skew:
	failed=0; for corner in slow fast; do \
	  $(call check_flat,CORNER=$$corner REPORT=$(FLAT_REPORTS)/skew_$$corner.rpt,check_skew) || failed=1; \
	done; exit $$failed

check-flat-timing:
	failed=0; for mode in func shift; do for corner in slow fast; do \
	  $(call check_flat,MODE=$$mode CORNER=$$corner REPORT=$(FLAT_REPORTS)/flat_timing_$${mode}_$$corner.rpt,check_flat_timing) || failed=1; \
	done; done; exit $$failed

# the stricter antenna deck, both levels side by side on a core each
.PHONY: check-antenna check-antenna-ifp_partition check-antenna-ifp_top
check-antenna:
	$(MAKE) -j2 check-antenna-ifp_partition check-antenna-ifp_top

check-antenna-ifp_partition check-antenna-ifp_top: check-antenna-%:
	taskset -c $(word $(if $(filter ifp_top,$*),2,1),$(subst -, ,$(CPUS))) \
	  sh scripts/antenna_strict.sh $(BUILD)/$*/eco.gds $* $(BUILD)/$*/reports/antenna_strict
