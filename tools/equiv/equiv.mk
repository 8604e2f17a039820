EQUIV_THREADS ?= 4
EQUIV_CPUS ?= 8-11
EQUIV_BUDGET_S ?= 300
EQUIV_DIR := $(BUILD)/equiv
EQUIV_STAGES := floorplan power place clock groute route eco
EQUIV_LIBS = $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach macro,$(KIT_MACROS),$(KIT)/lib/$(macro)_slow_1p08V_125C.lib)

EQUIV_CLOCKS_ifp_partition := core_clk
EQUIV_CLOCKS_ifp_top := core_clk sensor_clk reg_clk
EQUIV_CLOCKS_ifp_top_2x2 := $(EQUIV_CLOCKS_ifp_top)

# The partition is proved a second time with the rule against pulses on
# clocks and clears, with test_mode held at 0, because the reset bypass mux may
# pulse while test_mode changes. At the top the rule does not apply to three
# asynchronous clocks with free registers.
EQUIV_PULSE_CONSTANTS_ifp_partition := test_mode=0
EQUIV_PULSE_CONSTANTS_ifp_top :=
EQUIV_PULSE_CONSTANTS_ifp_top_2x2 :=

EQUIV := taskset -c $(EQUIV_CPUS) eqcheck
EQUIV_SYNTH := taskset -c $(EQUIV_CPUS) gatesyn

.PHONY: equiv equiv-ifp_partition equiv-ifp_top equiv-ifp_top_2x2 equiv-selftest

equiv: equiv-ifp_partition equiv-ifp_top equiv-ifp_top_2x2

# The flow's synthesis script runs again as it is, with the stages added to
# its synthesize call. They guide the proof only if the netlist comes out the
# same as the flow's.
# The derivative's level proves its own layout against the block's top
# module, whose netlist it shares.
# $(call equiv_run,LEVEL,FOLDER,PREPARE OPTIONS,EXPECTED EXIT)
define equiv_run
	rm -rf $(2) && mkdir -p $(2)/in $(2)/out $(2)/synth
	@echo "equiv $(1): synthesis again with its stages"
	THREADS=$(EQUIV_THREADS) SYNTH_TOP=$(call base,$(1)) SYNTH_DIR=$(abspath $(2))/synth \
	SYNTH_FILES="$(DESIGN_FILES_$(call base,$(1)))" SYNTH_SDC=$(SDC_$(1)) SYNTH_BLACKBOX="$(SYNTH_BLACKBOX_$(call base,$(1)))" \
	  $(EQUIV_SYNTH) -e 'rename synthesize synthesize_plain' \
	  'proc synthesize {args} {synthesize_plain {*}$$args -stages $(abspath $(2))/in/stages}' \
	  'source $(SYNTH_SCRIPT)' > $(2)/out/synth.log 2>&1
	if cmp -s $(2)/synth/synth.v $(BUILD)/$(1)/synth/synth.v; then \
	  echo "equiv $(1): stages describe $(BUILD)/$(1)/synth/synth.v" && touch $(2)/hints; \
	else \
	  echo "equiv $(1): synthesis now gives another netlist than $(BUILD)/$(1)/synth/synth.v, so the proof runs without stages" && \
	  rm -rf $(2)/in/stages; \
	fi
	$(EQUIV_SYNTH) ref --top $(call base,$(1)) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  $(addprefix --blackbox ,$(SYNTH_BLACKBOX_$(call base,$(1)))) \
	  --remove-port scan_out --findings $(2)/out/ref.findings --threads $(EQUIV_THREADS) -o $(2)/in/ref.v \
	  $(DESIGN_FILES_$(call base,$(1))) > $(2)/out/ref.log 2>&1 || { tail -20 $(2)/out/ref.log; exit 1; }
	$(PYTHON) tools/equiv/prepare.py --level-dir $(BUILD)/$(1) --stages $(EQUIV_STAGES) --work $(2) --top $(call base,$(1)) \
	  --drop-ports scan_out --libs $(EQUIV_LIBS) --clocks $(EQUIV_CLOCKS_$(1)) --constants scan_en=0 \
	  $(if $(EQUIV_PULSE_CONSTANTS_$(1)),--pulse-constants $(EQUIV_PULSE_CONSTANTS_$(1))) \
	  --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET_S) $$(test -e $(2)/hints && echo --hints) $(3)
	cd $$(realpath $(2)) && failed=0 && \
	for job in function $(if $(EQUIV_PULSE_CONSTANTS_$(1)),pulses); do \
	  start=$$(date +%s); \
	  timeout $$(( $(EQUIV_BUDGET_S) + 60 )) $(EQUIV) --config $$job.yaml > out/$$job.txt 2>&1; \
	  status=$$?; end=$$(date +%s); \
	  grep -E 'Verdict|diagnosis' out/$$job.txt | cut -c1-600; \
	  echo "equiv $(1) $$job: exit $$status in $$(( end - start )) s, netlist $$(cat out/netlist.txt)"; \
	  test $$status -eq $(4) || failed=1; \
	done; \
	test $$failed -eq 0
endef

equiv-ifp_partition equiv-ifp_top equiv-ifp_top_2x2: equiv-%:
	$(call equiv_run,$*,$(EQUIV_DIR)/$*,$(if $(EQUIV_NETLIST),--netlist $(EQUIV_NETLIST)),0)

# one NAND of the partition's netlist turned into a NOR must be found
equiv-selftest:
	$(call equiv_run,ifp_partition,$(EQUIV_DIR)/selftest,--break-gate sg13g2_nand2_1 sg13g2_nor2_1,1)
