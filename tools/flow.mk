GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
PYTHON ?= python3

ROOT := $(CURDIR)
BUILD_ABS := $(abspath $(BUILD))
PDK_REF := $(PDK_ROOT)/sky130A/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
SRAM_MASTERS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
VIEWS := $(BUILD)/views
SRAM_LIBS := $(foreach sram,$(SRAM_MASTERS),$(VIEWS)/$(sram).lib)
SRAM_LEFS := $(foreach sram,$(SRAM_MASTERS),$(VIEWS)/$(sram).lef)
SLOW_LIB := $(PDK_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB := $(PDK_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef

# MACHINE TOOLS
# The tools and the PDK are installed on the machine, not by the project, so CI stops here
# with their names when one is missing.
.PHONY: check-tools
check-tools:
	@status=0; \
	for tool in $(GATESYN) $(LAYPNR) $(EQCHECK) poppy $(OPENROAD) verilator $(SIGNOFF); do \
	  if command -v $$tool > /dev/null; then echo "found $$(command -v $$tool)"; \
	  else echo "missing tool: $$tool is not on PATH"; status=1; fi; \
	done; \
	for path in $(SLOW_LIB) $(FAST_LIB) $(PDK_REF)/sky130_sram_macros/lib $(FLOW_HOME)/Makefile $(PLATFORM_DIR)/lef /opt/signoff/sdc.tcl; do \
	  if [ -e $$path ]; then echo "found $$path"; \
	  else echo "missing file: $$path (PDK_ROOT is '$(PDK_ROOT)', FLOW_HOME is '$(FLOW_HOME)')"; status=1; fi; \
	done; \
	exit $$status

# Writes the output of a command to the target only where its content changes, so that later
# steps see a new time stamp only for new content.
define write_if_changed
	@mkdir -p $(@D)
	@$(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

.PHONY: FORCE
FORCE:

# RUN-TIME SRAM VIEWS
# Liberty without the 0.04 ns pin transition limit, which stops repair at ss; the constraints set
# the limit instead. LEF with a gate area on each input pin, which the kit's abstract lacks, so that
# antenna repair sees the wires into the macros.
$(VIEWS)/%.lib: $(PDK_REF)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@.new && mv $@.new $@

$(VIEWS)/%.lef: $(PDK_REF)/sky130_sram_macros/lef/%.lef
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@.new && mv $@.new $@

# SYNTHESIS (gatesyn)
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v
FILE_LIST ?= rtl/files.f
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
RTL_FILES = $(foreach file,$(shell sed -e 's|//.*||' -e '/^ *+/d' $(FILE_LIST) 2>/dev/null),\
  $(if $(wildcard $(file)),$(file),$(dir $(FILE_LIST))$(file)))
SYNTH_DONT_USE = $(shell $(ORFS) print-DONT_USE_CELLS 2>/dev/null | sed -n 's/^DONT_USE_CELLS: //p')

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call write_if_changed,sha256sum $(FILE_LIST) $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl $(SLOW_LIB))

$(SYNTH_DIR)/netlist.v: $(SYNTH_DIR)/inputs.sha $(SRAM_LIBS) $(SRAM_LEFS)
	@mkdir -p $(SYNTH_DIR)/reports
	DESIGN_NAME=$(DESIGN_NAME) SYNTH_THREADS=$(THREADS) \
	SYNTH_FILE_LIST=$(FILE_LIST) SYNTH_SDC=$(SDC_FUNC) \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(SYNTH_DIR)/reports SYNTH_STAGES=$(SYNTH_DIR)/stages \
	SYNTH_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

$(SYNTH_NETLIST): $(SYNTH_DIR)/netlist.v
	$(call write_if_changed,cat $<)

$(SYNTH_DIR)/cells_by_unit.rpt: $(SYNTH_NETLIST) scripts/count_cells.py
	$(PYTHON) scripts/count_cells.py $< $@

# LAYOUT (OpenROAD-flow-scripts run by laypnr)
FLOW_HOME_DIR := $(BUILD_ABS)/flow
FLOW_RESULTS := $(BUILD)/flow/results/sky130hd/$(DESIGN_NAME)/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_HOME_DIR) BLOCK_ROOT=$(ROOT) BLOCK_BUILD=$(BUILD_ABS) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS)
# Shell lines that export the flow's own values of the named variables
flow_settings = $(ORFS) $(addprefix print-,$(1)) | sed -n "s/^\([A-Z_0-9]*\): \(.*\)$$/export \1='\2'/p"
ORFS_OLD = -o $(abspath $(FLOW_RESULTS))/1_2_yosys.v -o $(abspath $(FLOW_RESULTS))/1_2_yosys.sdc

# LAYPNR SETTINGS BY STAGE
# Crosstalk cures are turned off ahead of timing-driven placement (tools/pnr_parts.tcl).
PNR_PARTS_TCL := $(ROOT)/tools/pnr_parts.tcl
ORFS += PRE_GLOBAL_PLACE_TCL=$(PNR_PARTS_TCL)

# The tree builder spends skew on setup unless a bound is given. The bound leaves the tree half of
# the 0.6 ns that the specification allows within a domain, and routing and OCV the rest. Leaves
# aim at 0.2 ns of slew at ss, which took 0.2 ns off the rx_clk tree against the libraries' pace
# and stays within the 150 ps that sign-off allows at typical. Every level but the leaves takes
# the double spacing of the tree's own rule, since the wires' coupling held about 0.15 ns of the
# estimator's insertion delay at global routing; double width added load and slowed it.
# The tree is built of clock cells of drive 4 and up: it padded early rx_clk branches with buf_1,
# buf_2 and clkbuf_1, which came out up to 0.2 ns later on routed wires at ss than it planned and
# held the latest sinks of both rx_clk domains.
TREE_CELLS := $(addprefix sky130_fd_sc_hd__,clkbuf_4 clkbuf_8 clkbuf_16 clkinv_4 clkinv_8 clkinv_16)
TREE_ARGS := -max_skew 0.3 -max_slew 0.2 -apply_ndr full -buf_list {$(TREE_CELLS)}
ORFS += CTS_ARGS='$(TREE_ARGS)'

# Evening out of the tree after it is built (tools/clock_repair.tcl)
ORFS += CLOCK_REPAIR_TCL=$(ROOT)/tools/clock_repair.tcl

# Repair of the nets under case analysis after the tree and after global routing
# (tools/case_ports.tcl)
ORFS += CASE_PORTS_TCL=$(ROOT)/tools/case_ports.tcl

# Hold repair mends only the ends that miss hold (flow/hold_pads.tcl lists what it adds). With the
# margin alone it padded 110 functional ends of release 1.1 that met hold.
ORFS += HOLD_REPAIR_ARGS=-hold_missed_only

# Spread builds (make spread): the register and rows perturbations are made by the flow's hooks,
# the seed one by the placer's own seed.
ifneq ($(PERTURB),)
ORFS += PERTURB=$(PERTURB)
endif
ifeq ($(PERTURB),seed)
ORFS += GLOBAL_PLACEMENT_ARGS='-random_seed 2'
endif

# Repair on extracted wires after detailed routing (tools/routed_repair.tcl)
ORFS += ROUTED_REPAIR_TCL=$(ROOT)/tools/routed_repair.tcl

# The flow starts from the netlist and constraints copied in by content, and make's -o keeps it
# from running its own synthesis; a new netlist removes the flow's first database instead.
$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	@mkdir -p $(@D)
	@if ! cmp -s $< $@; then cp $< $@; rm -f $(FLOW_RESULTS)/1_synth.odb; fi

$(FLOW_RESULTS)/1_2_yosys.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	@if ! cmp -s $< $@; then cp $< $@; rm -f $(FLOW_RESULTS)/1_synth.odb; fi

# Settings of each stage: a change removes that stage's first database, so it and what follows run again.
$(BUILD)/stamps/floorplan.sha: FORCE
	$(call write_if_changed,{ sha256sum flow/config.mk flow/floorplan.tcl flow/floorplan_grid.tcl flow/pins.tcl flow/pin_sides.tcl flow/macro_place.tcl \
	  flow/macro_common.tcl flow/fence.tcl \
	  flow/regions.tcl flow/cluster_*.tcl $(wildcard flow/arrangements/$(FLOORPLAN).tcl) flow/post_floorplan.tcl flow/scan_swap.tcl flow/tapcell.tcl \
	  flow/pdn.tcl flow/post_pdn.tcl; echo FLOORPLAN=$(FLOORPLAN) PERTURB=$(PERTURB); })
	@if [ $@ -nt $(FLOW_RESULTS)/2_1_floorplan.odb ]; then rm -f $(FLOW_RESULTS)/2_1_floorplan.odb; fi

$(BUILD)/stamps/place.sha: FORCE
	$(call write_if_changed,{ sha256sum flow/config.mk flow/padding.tcl flow/post_global_place.tcl flow/clock_roots.tcl \
	  flow/scan_stitch.tcl flow/test_nets.tcl tools/pnr_parts.tcl; echo PERTURB=$(PERTURB); })
	@if [ $@ -nt $(FLOW_RESULTS)/3_3_place_gp.odb ]; then rm -f $(FLOW_RESULTS)/3_3_place_gp.odb; fi

# Later stages hash their scripts and the values that the flow gives their settings, so that an
# edit elsewhere in the configuration leaves them be.
stage_inputs = { sha256sum $(1); $(ORFS) $(addprefix print-,$(2)) | grep -v '^make'; }
CTS_SETTINGS = CORNERS CTS_ARGS CLOCK_REPAIR_TCL CASE_PORTS_TCL SKIP_CTS_REPAIR_TIMING PRE_CTS_TCL POST_CTS_TCL \
  HOLD_SLACK_MARGIN HOLD_REPAIR_ARGS SETUP_SLACK_MARGIN FUNC_SDC_FILE SHIFT_SDC_FILE
GRT_SETTINGS = CORNERS CASE_PORTS_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER \
  PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL GLOBAL_ROUTE_ARGS SKIP_INCREMENTAL_REPAIR \
  SKIP_ANTENNA_REPAIR MAX_REPAIR_ANTENNAS_ITER_GRT HOLD_SLACK_MARGIN HOLD_REPAIR_ARGS SETUP_SLACK_MARGIN RECOVER_POWER \
  FUNC_SDC_FILE SHIFT_SDC_FILE
ROUTE_SETTINGS = PRE_DETAIL_ROUTE_TCL POST_DETAIL_ROUTE_TCL DETAILED_ROUTE_ARGS DETAILED_ROUTE_END_ITERATION \
  SKIP_ANTENNA_REPAIR_POST_DRT MAX_REPAIR_ANTENNAS_ITER_DRT OR_SEED FILL_CELLS PRE_FILLCELL_TCL \
  FUNC_SDC_FILE SHIFT_SDC_FILE ROUTE_RC_RULES ROUTE_RC_RULES_FAST ROUTED_REPAIR_TCL HOLD_REPAIR_ARGS
FINAL_SETTINGS = USE_FILL ADDITIONAL_GDS PRE_FINAL_REPORT_TCL POST_FINAL_REPORT_TCL

$(BUILD)/stamps/cts.sha: FORCE
	$(call write_if_changed,$(call stage_inputs,flow/padding.tcl flow/pre_cts.tcl flow/post_cts.tcl flow/clock_regions.tcl flow/test_nets.tcl flow/shift_hold.tcl flow/hold_pads.tcl \
	  tools/case_ports.tcl tools/clock_repair.tcl $(SDC_FUNC) $(SDC_SHIFT),$(CTS_SETTINGS)))
	@if [ $@ -nt $(FLOW_RESULTS)/4_1_cts.odb ]; then rm -f $(FLOW_RESULTS)/4_1_cts.odb; fi

$(BUILD)/stamps/grt.sha: FORCE
	$(call write_if_changed,$(call stage_inputs,flow/padding.tcl flow/pre_global_route.tcl flow/post_global_route.tcl flow/clock_regions.tcl flow/test_nets.tcl \
	  flow/shift_hold.tcl flow/hold_pads.tcl tools/case_ports.tcl $(SDC_FUNC) $(SDC_SHIFT),$(GRT_SETTINGS)))
	@if [ $@ -nt $(FLOW_RESULTS)/5_1_grt.odb ]; then rm -f $(FLOW_RESULTS)/5_1_grt.odb; fi

$(BUILD)/stamps/route.sha: FORCE
	$(call write_if_changed,$(call stage_inputs,flow/post_detail_route.tcl flow/hold_pads.tcl flow/unit_names.tcl tools/routed_repair.tcl $(SDC_FUNC) $(SDC_SHIFT),$(ROUTE_SETTINGS)))
	@if [ $@ -nt $(FLOW_RESULTS)/5_2_route.odb ]; then rm -f $(FLOW_RESULTS)/5_2_route.odb; fi

$(BUILD)/stamps/final.sha: FORCE
	$(call write_if_changed,$(call stage_inputs,/dev/null,$(FINAL_SETTINGS)))
	@if [ $@ -nt $(FLOW_RESULTS)/6_1_fill.odb ]; then rm -f $(FLOW_RESULTS)/6_1_fill.odb; fi

FLOW_INPUTS = $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(SRAM_LIBS) $(SRAM_LEFS)

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_INPUTS) $(BUILD)/stamps/floorplan.sha FORCE
	$(ORFS) $(ORFS_OLD) floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(BUILD)/stamps/place.sha FORCE
	$(ORFS) $(ORFS_OLD) place

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(BUILD)/stamps/cts.sha FORCE
	$(ORFS) $(ORFS_OLD) cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(BUILD)/stamps/grt.sha FORCE
	$(ORFS) $(ORFS_OLD) grt

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(BUILD)/stamps/route.sha FORCE
	$(ORFS) $(ORFS_OLD) route

$(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb $(BUILD)/stamps/final.sha FORCE
	$(ORFS) $(ORFS_OLD) finish

# The flow's GDS carries each port's shape on the pin datatype alone, which a wire at the chip
# level can stop short of, so the shapes are copied to the drawing datatype as well.
$(FLOW_RESULTS)/wryneck_im2c.gds: $(FLOW_RESULTS)/6_final.gds scripts/gds_pins.py
	klayout -b -r scripts/gds_pins.py -rd input=$< -rd output=$@ > $@.log 2>&1 \
	  || { rm -f $@; tail -5 $@.log; exit 1; }

# DEF copies for the open tools, which cannot read laypnr's databases
$(FLOW_RESULTS)/floorplan.def: $(FLOW_RESULTS)/2_floorplan.odb flow/write_def.tcl
	DEF_SOURCE=$(FLOW_RESULTS)/2_2_floorplan_macro.odb DEF_OUTPUT=$@ $(LAYPNR) -exit flow/write_def.tcl > $@.log 2>&1

$(FLOW_RESULTS)/placed.def: $(FLOW_RESULTS)/3_place.odb flow/write_def.tcl
	DEF_SOURCE=$< DEF_OUTPUT=$@ $(LAYPNR) -exit flow/write_def.tcl > $@.log 2>&1

$(FLOW_RESULTS)/grt.def: $(FLOW_RESULTS)/5_1_grt.odb flow/write_def.tcl
	DEF_SOURCE=$< DEF_OUTPUT=$@ $(LAYPNR) -exit flow/write_def.tcl > $@.log 2>&1

# Placed netlist for the scan shift simulation
$(FLOW_RESULTS)/placed.v: $(FLOW_RESULTS)/3_place.odb flow/write_netlist.tcl
	NETLIST_SOURCE=$< NETLIST_OUTPUT=$@ $(LAYPNR) -exit flow/write_netlist.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

# PLACED TIMING AND ROUTING DEMAND
$(BUILD)/reports/placed_slack.rpt: $(FLOW_RESULTS)/3_place.odb flow/report_placed.tcl $(SDC_FUNC)
	@mkdir -p $(@D)
	eval "$$($(call flow_settings,SLOW_LIB_FILES PLATFORM_DIR MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
	  PRE_GLOBAL_ROUTE_TCL FUNC_SDC_FILE))" && \
	  PLACED_ODB=$< REPORT_DIR=$(@D) $(LAYPNR) -threads $(THREADS) -exit flow/report_placed.tcl > $(@D)/report_placed.log 2>&1 \
	  || { tail -20 $(@D)/report_placed.log; exit 1; }
	@head -12 $@

# TIMING OF EACH LATER STAGE
STAGE_REPORT = eval "$$($(call flow_settings,SLOW_LIB_FILES FAST_LIB_FILES PLATFORM_DIR FUNC_SDC_FILE \
  PRE_GLOBAL_ROUTE_TCL RCX_RULES))" && \
  STAGE_ODB=$< STAGE_PARASITICS=$(1) STAGE_REPORT=$@ $(LAYPNR) -threads $(THREADS) -exit flow/report_timing.tcl \
  > $(@:.rpt=.log) 2>&1 || { tail -20 $(@:.rpt=.log); exit 1; }; head -5 $@

$(BUILD)/reports/cts_slack.rpt: $(FLOW_RESULTS)/4_cts.odb flow/report_timing.tcl $(SDC_FUNC)
	@mkdir -p $(@D)
	$(call STAGE_REPORT,placement)

$(BUILD)/reports/grt_slack.rpt: $(FLOW_RESULTS)/5_1_grt.odb flow/report_timing.tcl $(SDC_FUNC)
	@mkdir -p $(@D)
	$(call STAGE_REPORT,global_routing)

$(BUILD)/reports/route_slack.rpt: $(FLOW_RESULTS)/5_route.odb flow/report_timing.tcl $(SDC_FUNC)
	@mkdir -p $(@D)
	$(call STAGE_REPORT,extraction)

# FLOORPLAN CHECK (OpenROAD)
CHECKED_FLOORPLAN ?= $(FLOW_RESULTS)/floorplan.def
CHECKED_PLACEMENT ?= $(FLOW_RESULTS)/placed.def
CHECKED_CHAINS ?=
CHECK_FLOORPLAN = eval "$$($(call flow_settings,MAX_ROUTING_LAYER FLOORPLAN_UTILIZATION FLOORPLAN_ASPECT_RATIO \
  MACRO_PLACE_HALO TECH_LEF SC_LEF ADDITIONAL_LEFS SCAN_STITCH_TCL SCAN_CHAIN_REPORT))" && \
  $(if $(CHECKED_CHAINS),SCAN_CHAIN_REPORT=$(CHECKED_CHAINS)) \
  FLOORPLAN=$(FLOORPLAN) FLOORPLAN_DEF=$(CHECKED_FLOORPLAN) PLACED_DEF=$(CHECKED_PLACEMENT) \
  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl
