include tools/sim/sim.mk
include tools/equiv/equiv.mk

LEVELS := ifp_partition ifp_top
check_layout = env LEVEL=$(1) STAGE=$(2) $(3) $(VIEWER) scripts/$(4).tcl

.PHONY: check-targets check-rules check-skew check-flat-timing

check-targets:
	for level in $(LEVELS); do $(call check_layout,$$level,place,,check_targets) || exit 1; done

check-rules:
	for level in $(LEVELS); do $(call check_layout,$$level,eco,,check_rules) || exit 1; done

check-skew:
	for corner in slow fast; do $(call check_layout,ifp_top,eco,CORNER=$$corner,check_skew) || exit 1; done

check-flat-timing:
	for mode in func shift; do for corner in slow fast; do \
	  $(call check_layout,ifp_top,eco,MODE=$$mode CORNER=$$corner,check_flat_timing) || exit 1; \
	done; done
