SYNTH_TOOL := taskset -c $(CPUS) gatesyn
LAYOUT_TOOL := taskset -c $(CPUS) laypnr -exit -no_splash -no_init -threads $(THREADS)
SYNTH_SCRIPT := tools/synth.tcl
export SYNTH_SDC_DIR := /opt/signoff

# $(call synthesize,LOG)
synthesize = $(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(1) 2>&1

# The router ends a detailed route whose count of violations falls slowly.
# Around the top's merge buffer it stopped so at 1,408 and closed when let
# go on, so every detailed route may run up to 20 minutes.
export ROUTE_OPTIONS := -droute_time_limit 1200

# $(call layout,SCRIPT,LOG)
layout = $(LAYOUT_TOOL) $(1) > $(2) 2>&1

# timer of the flat view across both levels
FLAT_TIMER := $(LAYOUT_TOOL)

SYNTH_INPUTS := $(SYNTH_SCRIPT) tools/tools.mk
