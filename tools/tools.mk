SYNTH_TOOL := taskset -c $(CPUS) gatesyn
LAYOUT_TOOL := taskset -c $(CPUS) laypnr -exit -no_splash -no_init -threads $(THREADS)
SYNTH_SCRIPT := tools/synth.tcl
export SYNTH_SDC_DIR := /opt/signoff

# $(call synthesize,LOG)
synthesize = $(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(1) 2>&1

# $(call layout,SCRIPT,LOG)
layout = $(LAYOUT_TOOL) $(1) > $(2) 2>&1

# timer of the flat view across both levels
FLAT_TIMER := $(LAYOUT_TOOL)

SYNTH_INPUTS := $(SYNTH_SCRIPT) tools/tools.mk
