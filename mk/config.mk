THREADS ?= 8
CPUS ?= 0-7

# build/ is a link to a cache on the team machines; elsewhere it is made as a plain folder
BUILD := build
KIT := $(BUILD)/kit
$(shell test -e $(BUILD) || mkdir -p $(BUILD))

PDK_ROOT ?= /opt/pdk
PDK_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

PYTHON ?= python3
GDS_MERGE := taskset -c $(CPUS) $(or $(PYTHON_EXE),python3)
STAMP := sh scripts/stamp.sh
VIEWER := QT_QPA_PLATFORM=offscreen taskset -c $(CPUS) openroad -exit -no_splash -no_init -threads $(THREADS)

# design files and constraints; both can be given on the command line
design_key = $(shell $(PYTHON) -c 'import json,sys; d=json.load(open(sys.argv[1])); v=d[sys.argv[2]]; print(" ".join(v) if isinstance(v,list) else v)' designs/$(1).json $(2) 2>/dev/null)
DESIGN_FILES_ifp_partition ?= $(call design_key,ifp_partition,files)
DESIGN_FILES_ifp_top ?= $(call design_key,ifp_top,files)
# the flow closes at the 140 MHz grade (specification, section "Speed grades")
SDC_ifp_partition ?= constraints/ifp_partition_func_140.sdc
SDC_ifp_top ?= constraints/ifp_top_func_140.sdc
SDC_130_ifp_partition := constraints/ifp_partition_func.sdc
SDC_130_ifp_top := constraints/ifp_top_func.sdc

# The derivative in two rows of two lays out the block's top module anew,
# from the same netlist and constraints (specification, section "Derivative
# outline").
BASE_ifp_top_2x2 := ifp_top
base = $(or $(BASE_$(1)),$(1))
SDC_ifp_top_2x2 ?= $(SDC_ifp_top)

export THREADS PDK_ROOT PLATFORM_DIR
export KIT_DIR := $(abspath $(KIT))
export BUILD_DIR := $(abspath $(BUILD))
export FLOW_DIR := $(abspath flow)
