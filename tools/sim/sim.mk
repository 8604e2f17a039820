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
SCAN_NETLIST_ifp_top_2x2 ?= $(BUILD)/ifp_top_2x2/eco.v

# Spare flops have their clock and reset tied off and join no chain, so they
# are not counted, but for those that a change list (SPARES_USED) names.
scan_flops = $(shell awk -v used="$(SPARES_USED)" 'BEGIN { while (used != "" && (getline line < used) > 0) \
  if (match(line, /^spare[^ ]*/)) keep[substr(line, RSTART, RLENGTH)] = 1 } \
  $$1 ~ /^sg13g2_sdf[a-z]*_[0-9]+$$/ && ($$2 !~ /^spare/ || ($$2 in keep)) { count++ } END { print count + 0 }' $(1) 2>/dev/null || echo 0)

# $(call sim_run,LOG,PASS LINE,ARGUMENTS)
sim_run = $(SIM) $(3) > $(1) 2>&1; status=$$?; grep -E 'FAIL|ERROR|error:' $(1) | head -20; \
  tail -1 $(1); test $$status -eq 0 && grep -q '$(2)' $(1)

# $(call sim_fails,LOG,ARGUMENTS)
sim_fails = $(SIM) $(2) > $(1) 2>&1; status=$$?; grep -E 'FAIL|ERROR' $(1) | head -5; \
  if test $$status -eq 0; then echo "$(1): passed on a bad input"; exit 1; fi

.PHONY: fourstate fourstate-selftest scan-shift scan-shift-selftest regport-reset regport-reset-selftest \
  regport-reset-core-selftest regport-reset-two-resets-selftest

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
	for netlist in $(SCAN_NETLIST_ifp_partition) $(SCAN_NETLIST_ifp_top) $(SCAN_NETLIST_ifp_top_2x2); do \
	  test -f $$netlist || { echo "scan shift: no stitched netlist at $$netlist, so the chains were not simulated"; exit 1; }; \
	done
	$(call sim_run,$(SIM_DIR)/scan_shift_partition.log,^scan shift: 4 chains pass,--top scan_shift_tb -nospecify -D LEVEL_PARTITION \
	  tools/sim/scan_shift_tb.sv $(SIM_LIBRARY) $(SCAN_NETLIST_ifp_partition) \
	  +total=$(call scan_flops,$(SCAN_NETLIST_ifp_partition)) +max_length=$(call scan_flops,$(SCAN_NETLIST_ifp_partition)))
	$(call sim_run,$(SIM_DIR)/scan_shift_top.log,^scan shift: 20 chains pass,--top scan_shift_tb -nospecify -D LEVEL_TOP \
	  tools/sim/scan_shift_tb.sv $(SIM_LIBRARY) $(SCAN_NETLIST_ifp_top) $(SCAN_NETLIST_ifp_partition) \
	  +total=$$(( $(call scan_flops,$(SCAN_NETLIST_ifp_top)) + 4 * $(call scan_flops,$(SCAN_NETLIST_ifp_partition)) )) \
	  +max_length=$$(( $(call scan_flops,$(SCAN_NETLIST_ifp_top)) + $(call scan_flops,$(SCAN_NETLIST_ifp_partition)) )))
	$(call sim_run,$(SIM_DIR)/scan_shift_top_2x2.log,^scan shift: 20 chains pass,--top scan_shift_tb -nospecify -D LEVEL_TOP \
	  tools/sim/scan_shift_tb.sv $(SIM_LIBRARY) $(SCAN_NETLIST_ifp_top_2x2) $(SCAN_NETLIST_ifp_partition) \
	  +total=$$(( $(call scan_flops,$(SCAN_NETLIST_ifp_top_2x2)) + 4 * $(call scan_flops,$(SCAN_NETLIST_ifp_partition)) )) \
	  +max_length=$$(( $(call scan_flops,$(SCAN_NETLIST_ifp_top_2x2)) + $(call scan_flops,$(SCAN_NETLIST_ifp_partition)) )))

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

# regport_release_3_3.patch restores release 3.3's register port,
# regport_release_3_2.patch after it release 3.2's, and regport_release.patch
# after that release 3.1's. Release 3.1 must fail at the reset edge on an
# unknown or a second answer, release 3.2 on the data of a read answered
# during a core reset that reached the request synchronizer after the core,
# and release 3.3 on the data of a read answered during a second core reset
# that reached read_load before the acknowledge.
REGPORT_DIR := $(BUILD)/checks/regport
REGPORT_RELEASE_3_3 := tests/cases/checks/regport_release_3_3.patch
REGPORT_RELEASE_3_2 := tests/cases/checks/regport_release_3_2.patch
REGPORT_RELEASE := tests/cases/checks/regport_release.patch
REGPORT_RUN = --top regport_reset_tb tools/sim/regport_reset_tb.sv $(SIM_LIBRARY) $(1)
REGPORT_WITHOUT_READ_LOAD := -D REGPORT_WITHOUT_READ_LOAD
REGPORT_COPY = $(patsubst rtl/%,$(REGPORT_DIR)/$(1)/rtl/%,$(DESIGN_FILES_ifp_top))

regport-reset:
	mkdir -p $(REGPORT_DIR)
	$(call sim_run,$(REGPORT_DIR)/regport_reset.log,^regport reset: [0-9]* cases pass,$(call REGPORT_RUN,$(DESIGN_FILES_ifp_top)))

regport-reset-selftest:
	rm -rf $(REGPORT_DIR)/release && mkdir -p $(REGPORT_DIR)/release
	cp -r rtl $(REGPORT_DIR)/release/
	patch -d $(REGPORT_DIR)/release -p1 --forward --no-backup-if-mismatch --quiet < $(REGPORT_RELEASE_3_3)
	patch -d $(REGPORT_DIR)/release -p1 --forward --no-backup-if-mismatch --quiet < $(REGPORT_RELEASE_3_2)
	patch -d $(REGPORT_DIR)/release -p1 --forward --no-backup-if-mismatch --quiet < $(REGPORT_RELEASE)
	$(call sim_fails,$(REGPORT_DIR)/regport_reset_release.log,$(call REGPORT_RUN,$(REGPORT_WITHOUT_READ_LOAD) $(call REGPORT_COPY,release)))
	grep -qE 'FAIL read, core reset [0-9.]+ ns before the edge after the acknowledge synchronizer rose.*(unknown|answered [2-9])' \
	  $(REGPORT_DIR)/regport_reset_release.log || { echo "regport reset: the release failed, but not at the reset edge"; exit 1; }

regport-reset-core-selftest:
	rm -rf $(REGPORT_DIR)/release_3_2 && mkdir -p $(REGPORT_DIR)/release_3_2
	cp -r rtl $(REGPORT_DIR)/release_3_2/
	patch -d $(REGPORT_DIR)/release_3_2 -p1 --forward --no-backup-if-mismatch --quiet < $(REGPORT_RELEASE_3_3)
	patch -d $(REGPORT_DIR)/release_3_2 -p1 --forward --no-backup-if-mismatch --quiet < $(REGPORT_RELEASE_3_2)
	$(call sim_fails,$(REGPORT_DIR)/regport_reset_release_3_2.log,$(call REGPORT_RUN,$(REGPORT_WITHOUT_READ_LOAD) $(call REGPORT_COPY,release_3_2)))
	grep -qE 'FAIL read, core reset [0-9.]+ ns before core_clk edge [0-9]+ after the acknowledge rose, the synchronizer [0-9.]+ ns after the core.*(reg_rdata is [0-9a-fA-FxXzZ]*[xX]|during the core reset)' \
	  $(REGPORT_DIR)/regport_reset_release_3_2.log || { echo "regport reset: release 3.2 failed, but not on the data of a read during the core reset"; exit 1; }

regport-reset-two-resets-selftest:
	rm -rf $(REGPORT_DIR)/release_3_3 && mkdir -p $(REGPORT_DIR)/release_3_3
	cp -r rtl $(REGPORT_DIR)/release_3_3/
	patch -d $(REGPORT_DIR)/release_3_3 -p1 --forward --no-backup-if-mismatch --quiet < $(REGPORT_RELEASE_3_3)
	$(call sim_fails,$(REGPORT_DIR)/regport_reset_release_3_3.log,$(call REGPORT_RUN,$(call REGPORT_COPY,release_3_3)))
	grep -qE 'FAIL read, two core resets, .*reaching read_load [0-9.]+ ns before the rest.*: ID read 0x[0-9a-fA-F]{8}, not 0x49465002' \
	  $(REGPORT_DIR)/regport_reset_release_3_3.log || { echo "regport reset: release 3.3 failed, but not on the data of a read during the second core reset"; exit 1; }

# Bound rules: the bench runs below with tb/ifp_bound_rules.sv, whose checkers
# are bound into the design's modules, on the RTL and on each mutant patch.
# The test_mode run starts the design from all ones, as the sign-off
# command's mutants start, so that a register without reset still holds 1
# when its reset is released with the clocks stopped. The resets run starts
# from random values, which differ between a lane's output word and the head
# of its buffer. The kit's SRAM models report hold checks at the zero-delay
# edges of the RTL, which would bury the pass line, so timing checks are off.
BOUND_DIR := $(BUILD)/checks/bound
BOUND_CASES := tests/cases/mutants
BOUND_RUNS := resets test_mode
BOUND_START_resets := random:4
BOUND_START_test_mode := 1
BOUND_TIMEOUT_S ?= 600
BOUND_OPTIONS = --build-threads $(SIM_THREADS) --timescale 1ns/1ps +notimingchecks --two-state-module ifp_top

bench_key = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open("designs/ifp_top.json"))["bench"][sys.argv[1]]))' $(1))
BENCH_FILES_ifp_top ?= $(call bench_key,files)
bench_plusargs = $(shell $(PYTHON) -c 'import json,sys; print(next(p for p in json.load(open("designs/ifp_top.json"))["bench"]["plusargs"] if p.split()[0] == "+test=" + sys.argv[1]))' $(1))

# mutant patch and the checker scope that must report it, in the instance of the draw
BOUND_MUTANTS := partition_open_bursts sram_256x16_read_in_write reset_sync_first_stage sram_512x64_read_in_write \
  lane_period_pair corner_turn_issued lane_reader_index lane_load_valid_2 spectrum_port_push
BOUND_CATCH_partition_open_bursts := u_partition2.open_burst_rule.open_bursts_match
BOUND_CATCH_sram_256x16_read_in_write := u_gather.u_reg_table.u_macro.port_a_rule.no_read_in_write
BOUND_CATCH_reset_sync_first_stage := u_partition0.u_reset_sync.reset_first_stage.held_in_reset
BOUND_CATCH_sram_512x64_read_in_write := u_partition0.u_corner_turn.u_bank_b.u_macro.port_a_rule.no_read_in_write
BOUND_CATCH_lane_period_pair := u_partition0.g_lane\[0\].u_lane.period_pair_rule.period_pair_held
BOUND_CATCH_corner_turn_issued := u_partition0.u_corner_turn.reset_issued.held_in_reset
BOUND_CATCH_lane_reader_index := u_partition0.g_lane\[0\].u_lane.u_reader.reset_index.held_in_reset
BOUND_CATCH_lane_load_valid_2 := u_partition0.g_lane\[0\].u_lane.u_load.reset_valid_2.held_in_reset
BOUND_CATCH_spectrum_port_push := u_partition0.u_spectrum_port.head_rule.head_held

# $(call bound_sim,LOG,RTL FOLDER,RUN): true when the run passes by the bench's rule
bound_sim = timeout $(BOUND_TIMEOUT_S) $(SIM) $(BOUND_OPTIONS) --two-state=$(BOUND_START_$(3)) --top ifp_top_tb $(SIM_LIBRARY) \
  $(patsubst rtl/%,$(2)/%,$(DESIGN_FILES_ifp_top)) $(BENCH_FILES_ifp_top) tb/ifp_bound_rules.sv \
  $(call bench_plusargs,$(3)) > $(1) 2>&1 && grep -qx 'test $(3)' $(1) && tail -1 $(1) | grep -qx 'BENCH PASS' \
  && ! grep -qE 'BENCH FAIL|ERROR|error:' $(1)

# every count of every rule, added up over the runs, must be above 0
bound_totals = awk '/^bound rule / { rules[$$3] = 1; line[$$3] = $$0; for (i = 4; i <= NF; i++) if ($$i ~ /^[0-9]+$$/) total[$$3, i] += $$i } \
  END { for (rule in rules) { split(line[rule], field, " "); text = "bound rules, all runs: " rule; \
  for (i = 4; i <= length(field); i++) { if ((rule, i) in total) { text = text " " total[rule, i]; if (total[rule, i] == 0) bad = 1 } \
  else text = text " " field[i] } print text; count++ } if (count != 6) { print "bound rules: " count " rules reported, expected 6"; bad = 1 } \
  exit bad }' $(1)

.PHONY: bound-rules bound-mutants $(addprefix bound-mutant-,$(BOUND_MUTANTS))

bound-rules:
	rm -rf $(BOUND_DIR)/rtl_runs && mkdir -p $(BOUND_DIR)/rtl_runs
	$(foreach run,$(BOUND_RUNS),$(call bound_sim,$(BOUND_DIR)/rtl_runs/$(run).log,rtl,$(run)) \
	  || { grep -E 'BENCH|ERROR|error:' $(BOUND_DIR)/rtl_runs/$(run).log | head -20; exit 1; };)
	$(call bound_totals,$(BOUND_DIR)/rtl_runs/*.log)

# each patch must fail a run, at its own checker
bound-mutants: bound-rules $(addprefix bound-mutant-,$(BOUND_MUTANTS))

$(addprefix bound-mutant-,$(BOUND_MUTANTS)): bound-mutant-%: bound-rules
	rm -rf $(BOUND_DIR)/$* && mkdir -p $(BOUND_DIR)/$*
	cp -r rtl $(BOUND_DIR)/$*/
	patch -d $(BOUND_DIR)/$* -p1 --no-backup-if-mismatch --quiet < $(BOUND_CASES)/$*.patch
	passed=0; \
	$(foreach run,$(BOUND_RUNS),$(call bound_sim,$(BOUND_DIR)/$*/$(run).log,$(BOUND_DIR)/$*/rtl,$(run)) && passed=$$((passed + 1));) \
	grep -h -m1 -B1 'Scope: .*$(BOUND_CATCH_$*)$$' $(BOUND_DIR)/$*/*.log | head -2; \
	if test $$passed -eq $(words $(BOUND_RUNS)); then echo "mutant $*: every run passed"; exit 1; fi; \
	if ! grep -q 'Scope: .*$(BOUND_CATCH_$*)$$' $(BOUND_DIR)/$*/*.log; then \
	  echo "mutant $*: failed, but not at $(BOUND_CATCH_$*)"; grep -h -m4 -E 'ERROR|BENCH FAIL' $(BOUND_DIR)/$*/*.log; exit 1; \
	fi; \
	echo "mutant $*: caught by $(BOUND_CATCH_$*)"
