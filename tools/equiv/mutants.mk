# Proof attempts that a surviving mutant changes no output of its module in
# functional mode. Each mutant is a patch in tests/cases/mutants, applied to a
# copy of the RTL. The module stands in a harness from the same folder that
# feeds its reset through the partition's reset synchronizer, so that every
# reset lasts two edges as in the partition. gatesyn synthesizes the harness
# from the RTL and from the copy, and eqcheck compares the two from the reset
# on, with the clears taken at the clock edge. Run from the checkout:
#   make -f tools/equiv/mutants.mk equiv-mutants BUILD=build/NAME CPUS=0-2 THREADS=3
# Only exit 0 of eqcheck passes. A difference, no answer within the budget or
# a patch that no longer applies fails the target.

BUILD ?= build
CPUS ?= 0-7
THREADS ?= 4
KIT ?= $(BUILD)/kit
MUTANT_DIR := $(BUILD)/equiv/mutants
MUTANT_BUDGET_S ?= 300
MUTANT_CASES := tests/cases/mutants
MUTANT_LIBS = $(abspath $(KIT))/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(abspath $(KIT))/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# harness and the RTL files under it
MUTANT_corner_turn_issued := ifp_corner_turn_synced \
  rtl/common/ifp_clock_gate.sv rtl/common/ifp_reset_sync.sv rtl/common/ifp_sram_512x64.sv \
  rtl/partition/ifp_corner_turn.sv
MUTANT_lane_load_valid_2 := ifp_lane_load_synced \
  rtl/common/ifp_reset_sync.sv rtl/partition/ifp_lane_load.sv

MUTANTS := corner_turn_issued lane_load_valid_2

comma := ,
empty :=
space := $(empty) $(empty)
gatesyn_unit = taskset -c $(CPUS) gatesyn --top $(1) $(addprefix --lib ,$(MUTANT_LIBS)) \
  --lef $(abspath $(KIT))/lef/sg13g2_tech.lef --same-polarity --threads $(THREADS)

.PHONY: equiv-mutants $(addprefix equiv-mutant-,$(MUTANTS))

equiv-mutants: $(addprefix equiv-mutant-,$(MUTANTS))

$(addprefix equiv-mutant-,$(MUTANTS)): equiv-mutant-%:
	$(eval work := $(abspath $(MUTANT_DIR))/$*)
	$(eval harness := $(firstword $(MUTANT_$*)))
	$(eval files := $(wordlist 2,100,$(MUTANT_$*)) $(abspath $(MUTANT_CASES))/$(harness).sv)
	rm -rf $(work) && mkdir -p $(work)/in $(work)/out $(work)/copy
	cp -r rtl $(work)/copy/
	cd $(work)/copy && patch -p1 --no-backup-if-mismatch < $(abspath $(MUTANT_CASES))/$*.patch
	$(call gatesyn_unit,$(harness)) -o $(work)/in/golden.v $(files) > $(work)/out/golden.log 2>&1
	cd $(work)/copy && $(call gatesyn_unit,$(harness)) -o $(work)/in/mutant.v $(files) > $(work)/out/mutant.log 2>&1
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/golden.v']" \
	  "  - ['in/mutant.v']" \
	  "verilog_design1_top: '$(harness)'" \
	  "verilog_design2_top: '$(harness)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(MUTANT_LIBS),'$(realpath $(lib))'))]" \
	  "mode: reset" \
	  "reset: {rst_n: 0}" \
	  "reset_cycles: 2" \
	  "golden_x: free" \
	  "clock: ['clk']" \
	  "control_rule: off" \
	  "clears: at_edge" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(MUTANT_BUDGET_S)" \
	  "report_json: out/proof.json" \
	  "log_file: out/proof.log" > $(work)/job.yaml
	cd $$(realpath $(work)) && timeout $$(( $(MUTANT_BUDGET_S) + 60 )) taskset -c $(CPUS) eqcheck --config job.yaml \
	  > out/eqcheck.txt 2>&1; status=$$?; grep -E 'Verdict|diagnosis' out/eqcheck.txt | cut -c1-400; \
	  echo "equiv mutant $*: exit $$status"; test $$status -eq 0
