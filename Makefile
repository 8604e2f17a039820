LEVEL ?= ifp_partition
STAGE ?= eco

include mk/config.mk
include tools/tools.mk
include mk/kit.mk
include mk/stages.mk
include mk/signoff.mk
include mk/eco.mk
-include mk/ci.mk

.PHONY: all kit synth floorplan power place clock groute route eco gds partition-views handoff picture utilization \
  place-all route-all gds-all views model-check run-pictures signoff clean
.DEFAULT_GOAL := route-all

all: gds-all

kit: $(KIT)/kit.tcl
synth: $(BUILD)/$(LEVEL)/synth/synth.v
floorplan: $(BUILD)/$(LEVEL)/floorplan.odb
power: $(BUILD)/$(LEVEL)/power.odb
place: $(BUILD)/$(LEVEL)/place.odb
clock: $(BUILD)/$(LEVEL)/clock.odb
groute: $(BUILD)/$(LEVEL)/groute.odb
route: $(BUILD)/$(LEVEL)/route.odb
eco: $(BUILD)/$(LEVEL)/eco.odb
gds: $(BUILD)/$(LEVEL)/eco.gds
partition-views: $(PARTITION_VIEWS)/ifp_partition.lef
handoff: $(HANDOFF)/$(LEVEL)/$(LEVEL).gds
picture: $(BUILD)/$(LEVEL)/pictures/$(STAGE).png
utilization: $(BUILD)/$(LEVEL)/reports/utilization_$(STAGE).rpt

# the top reads the routed partition's views, so its placement waits for them
place-all:
	$(MAKE) place picture utilization LEVEL=ifp_partition STAGE=place
	$(MAKE) place picture utilization LEVEL=ifp_top STAGE=place
	$(MAKE) place picture utilization LEVEL=ifp_top_2x2 STAGE=place

route-all:
	$(MAKE) route picture utilization LEVEL=ifp_partition STAGE=route
	$(MAKE) route picture utilization LEVEL=ifp_top STAGE=route
	$(MAKE) route picture utilization LEVEL=ifp_top_2x2 STAGE=route

gds-all:
	$(MAKE) gds picture utilization LEVEL=ifp_partition STAGE=eco
	$(MAKE) gds picture utilization LEVEL=ifp_top STAGE=eco
	$(MAKE) gds picture utilization LEVEL=ifp_top_2x2 STAGE=eco

# hand-off views of both speed grades, each with its model check
views:
	$(MAKE) handoff LEVEL=ifp_partition
	$(MAKE) handoff LEVEL=ifp_top
	$(MAKE) handoff LEVEL=ifp_top_2x2
	$(MAKE) model-check
	$(MAKE) handoff LEVEL=ifp_partition HANDOFF=$(HANDOFF_140) GRADE=_140
	$(MAKE) handoff LEVEL=ifp_top HANDOFF=$(HANDOFF_140) GRADE=_140
	$(MAKE) handoff LEVEL=ifp_top_2x2 HANDOFF=$(HANDOFF_140) GRADE=_140
	$(MAKE) model-check HANDOFF=$(HANDOFF_140)
	$(if $(ECO_NAME),$(MAKE) views-eco)

run-pictures: runs/ifp_partition.png runs/ifp_top.png runs/ifp_top_2x2.png

clean:
	rm -rf $(BUILD)/ifp_partition $(BUILD)/ifp_top $(BUILD)/ifp_top_2x2 $(BUILD)/eco $(KIT) $(HANDOFF) $(HANDOFF_140)
