SIM_THREADS ?= 4
SIM_CPUS ?= 0-3
SIM := taskset -c $(SIM_CPUS) poppy sim --threads $(SIM_THREADS)
SIM_DIR := $(BUILD)/checks/sim

CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_LIBRARY := $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach macro,$(KIT_MACROS),$(SRAM_MODELS)/$(macro).v) \
  $(CELL_MODELS)/sg13g2_udp.v -v $(CELL_MODELS)/sg13g2_stdcell.v

SYNTH_NETLIST_ifp_top ?= $(BUILD)/ifp_top/synth/synth.v
SYNTH_NETLIST_ifp_partition ?= $(BUILD)/ifp_partition/synth/synth.v
SCAN_NETLIST_ifp_top ?= $(BUILD)/ifp_top/eco.v
SCAN_NETLIST_ifp_partition ?= $(BUILD)/ifp_partition/eco.v

scan_flops = $(shell grep -cE '^\s*sg13g2_sdf[a-z]*_[0-9]+\s' $(1) 2>/dev/null || echo 0)

# $(call sim_run,LOG,PASS LINE,ARGUMENTS)
sim_run = $(SIM) $(3) > $(1) 2>&1; status=$$?; grep -E 'FAIL|ERROR|error:' $(1) | head -20; \
  tail -1 $(1); test $$status -eq 0 && grep -q '$(2)' $(1)

# $(call sim_fails,LOG,ARGUMENTS)
sim_fails = $(SIM) $(2) > $(1) 2>&1; status=$$?; grep -E 'FAIL|ERROR' $(1) | head -5; \
  if test $$status -eq 0; then echo "$(1): passed on a bad input"; exit 1; fi

.PHONY: fourstate fourstate-selftest scan-shift scan-shift-selftest

fourstate:
	mkdir -p $(SIM_DIR)
	$(call sim_run,$(SIM_DIR)/fourstate_rtl.log,^four-state: every,--top fourstate_tb tools/sim/fourstate_tb.sv $(SIM_LIBRARY) $(DESIGN_FILES_ifp_top))
	if test -f $(SYNTH_NETLIST_ifp_top) && test -f $(SYNTH_NETLIST_ifp_partition); then \
	  $(call sim_run,$(SIM_DIR)/fourstate_netlist.log,^four-state: every,--top fourstate_tb -nospecify tools/sim/fourstate_tb.sv \
	    $(SIM_LIBRARY) $(SYNTH_NETLIST_ifp_top) $(SYNTH_NETLIST_ifp_partition)); \
	else \
	  echo "four-state: no synthesized netlist at $(SYNTH_NETLIST_ifp_top) and $(SYNTH_NETLIST_ifp_partition)"; \
	  exit 1; \
	fi

# a reset left out must leave the outputs unknown
fourstate-selftest:
	mkdir -p $(SIM_DIR)
	$(call sim_fails,$(SIM_DIR)/fourstate_no_core_reset.log,--top fourstate_tb tools/sim/fourstate_tb.sv $(SIM_LIBRARY) $(DESIGN_FILES_ifp_top) +skip_reset=core)

scan-shift:
	mkdir -p $(SIM_DIR)
	for netlist in $(SCAN_NETLIST_ifp_partition) $(SCAN_NETLIST_ifp_top); do \
	  test -f $$netlist || { echo "scan shift: no stitched netlist at $$netlist, so the chains were not simulated"; exit 1; }; \
	done
	$(call sim_run,$(SIM_DIR)/scan_shift_partition.log,^scan shift: 4 chains pass,--top scan_shift_tb -nospecify -D LEVEL_PARTITION \
	  tools/sim/scan_shift_tb.sv $(SIM_LIBRARY) $(SCAN_NETLIST_ifp_partition) \
	  +total=$(call scan_flops,$(SCAN_NETLIST_ifp_partition)) +max_length=$(call scan_flops,$(SCAN_NETLIST_ifp_partition)))
	$(call sim_run,$(SIM_DIR)/scan_shift_top.log,^scan shift: 20 chains pass,--top scan_shift_tb -nospecify -D LEVEL_TOP \
	  tools/sim/scan_shift_tb.sv $(SIM_LIBRARY) $(SCAN_NETLIST_ifp_top) $(SCAN_NETLIST_ifp_partition) \
	  +total=$$(( $(call scan_flops,$(SCAN_NETLIST_ifp_top)) + 4 * $(call scan_flops,$(SCAN_NETLIST_ifp_partition)) )) \
	  +max_length=$$(( $(call scan_flops,$(SCAN_NETLIST_ifp_top)) + $(call scan_flops,$(SCAN_NETLIST_ifp_partition)) )))

# the hand-made netlist passes; an inverting and a broken copy of it fail
SCAN_CASE := tests/cases/checks/scan_tiny.v
SCAN_CASE_RUN = --top scan_shift_tb -nospecify tools/sim/scan_shift_tb.sv $(1) $(CELL_MODELS)/sg13g2_udp.v \
  -v $(CELL_MODELS)/sg13g2_stdcell.v +total=5 +max_length=16

scan-shift-selftest:
	mkdir -p $(SIM_DIR)
	sed 's/sg13g2_inv_1 u_chain1_invert (.A(chain1_a_n), .Y(chain1_b))/sg13g2_buf_1 u_chain1_invert (.A(chain1_a_n), .X(chain1_b))/' \
	  $(SCAN_CASE) > $(SIM_DIR)/scan_tiny_inverted.v
	sed 's/.SCD(chain0_a)/.SCD(d[1])/' $(SCAN_CASE) > $(SIM_DIR)/scan_tiny_broken.v
	! cmp -s $(SCAN_CASE) $(SIM_DIR)/scan_tiny_inverted.v && ! cmp -s $(SCAN_CASE) $(SIM_DIR)/scan_tiny_broken.v
	$(call sim_run,$(SIM_DIR)/scan_tiny.log,^scan shift: 2 chains pass,$(call SCAN_CASE_RUN,$(SCAN_CASE)))
	$(call sim_fails,$(SIM_DIR)/scan_tiny_inverted.log,$(call SCAN_CASE_RUN,$(SIM_DIR)/scan_tiny_inverted.v))
	$(call sim_fails,$(SIM_DIR)/scan_tiny_broken.log,$(call SCAN_CASE_RUN,$(SIM_DIR)/scan_tiny_broken.v))
