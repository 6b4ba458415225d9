DESIGN_NAME := wryneck_im2c
BUILD ?= build
THREADS ?= 8

.PHONY: all synth floorplan place early-def check-floorplan report-place
all: place

include tools/flow.mk
-include tools/sim.mk

# FLOW
synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/cells_by_unit.rpt
floorplan: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/floorplan.def $(SYNTH_DIR)/cells_by_unit.rpt
place: $(FLOW_RESULTS)/3_place.odb
early-def: $(FLOW_RESULTS)/placed.def
check-floorplan: $(FLOW_RESULTS)/floorplan.def $(FLOW_RESULTS)/placed.def
	$(CHECK_FLOORPLAN)
report-place: $(BUILD)/reports/placed_slack.rpt
