LEVEL ?= ifp_partition

include mk/config.mk
include tools/tools.mk
include mk/kit.mk
include mk/stages.mk

.PHONY: all kit synth floorplan power place abstract picture utilization place-all clean
.DEFAULT_GOAL := place-all

all: place-all

kit: $(KIT)/kit.tcl
synth: $(BUILD)/$(LEVEL)/synth/synth.v
floorplan: $(BUILD)/$(LEVEL)/floorplan.odb
power: $(BUILD)/$(LEVEL)/power.odb
place: $(BUILD)/$(LEVEL)/place.odb
abstract: $(BUILD)/ifp_partition/abstract/ifp_partition.lef
picture: $(BUILD)/$(LEVEL)/pictures/place.png
utilization: $(BUILD)/$(LEVEL)/reports/utilization.rpt

place-all:
	$(MAKE) place picture utilization abstract LEVEL=ifp_partition
	$(MAKE) place picture utilization LEVEL=ifp_top

clean:
	rm -rf $(BUILD)/ifp_partition $(BUILD)/ifp_top $(KIT)
