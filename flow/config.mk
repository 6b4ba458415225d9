# DESIGN
export DESIGN_NAME = wryneck_im2c
export DESIGN_NICKNAME = wryneck_im2c
export PLATFORM = sky130hd
export FLOW_VARIANT = base

# SYNTHESIS
# The netlist comes from the block's own synthesis step, so the flow only reads it.
export SYNTH_NETLIST_FILES = $(BLOCK_BUILD)/synth/wryneck_im2c.v
export SDC_FILE = $(BLOCK_ROOT)/constraints/func.sdc
export FUNC_SDC_FILE = $(SDC_FILE)
export SHIFT_SDC_FILE = $(BLOCK_ROOT)/constraints/shift.sdc

# CORNERS AND VIEWS
# The SRAMs have a typical view only, so the same run-time copy serves both corners.
SRAM_MASTERS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_VIEWS = $(BLOCK_BUILD)/views
SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(foreach sram,$(SRAM_MASTERS),$(SRAM_VIEWS)/$(sram).lib)
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(foreach sram,$(SRAM_MASTERS),$(SRAM_VIEWS)/$(sram).lib)
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LEFS = $(foreach sram,$(SRAM_MASTERS),$(SRAM_VIEWS)/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAM_MASTERS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(sram).gds)

# FLOORPLAN
export FLOORPLAN_UTILIZATION = 0.46
export FLOORPLAN_ASPECT_RATIO = 1.1
export FLOORPLAN_MARGIN = 10
# Four macros, three inner gaps of 60 um and two outer channels of 30 um.
export CARRIER_ROW_WIDTH = 2159.12
# Outline fixed at RTL freeze (derived in the specification, Floorplan, Core size).
export CORE_AREA = 10.120 10.880 2243.880 2042.720
export DIE_AREA = 0 0 2254.000 2053.600
export MACRO_PLACE_HALO = 4 4
# Revision 1.1 builds the side columns, one of the macro arrangements in flow/arrangements,
# which share their placement scripts. FLOORPLAN=banded builds the floorplan of release 1.0.
FLOORPLAN ?= side_columns
ifeq ($(FLOORPLAN),banded)
export FOOTPRINT_TCL = $(BLOCK_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_ROOT)/flow/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(BLOCK_ROOT)/flow/regions.tcl
else
export ARRANGEMENT_TCL = $(BLOCK_ROOT)/flow/arrangements/$(FLOORPLAN).tcl
export FOOTPRINT_TCL = $(BLOCK_ROOT)/flow/cluster_pins.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_ROOT)/flow/cluster_macros.tcl
export POST_MACRO_PLACE_TCL = $(BLOCK_ROOT)/flow/cluster_regions.tcl
endif
export POST_FLOORPLAN_TCL = $(BLOCK_ROOT)/flow/post_floorplan.tcl
export SCAN_SWAP_TCL = $(BLOCK_ROOT)/flow/scan_swap.tcl
export TAPCELL_TCL = $(BLOCK_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(BLOCK_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(BLOCK_ROOT)/flow/post_pdn.tcl
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER = met4
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# PLACEMENT
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(BLOCK_ROOT)/flow/post_global_place.tcl
export SCAN_STITCH_TCL = $(BLOCK_ROOT)/flow/scan_stitch.tcl
export SCAN_CHAIN_REPORT = $(BLOCK_BUILD)/reports/scan_chains.rpt
export PRE_DETAIL_PLACE_TCL = $(BLOCK_ROOT)/flow/padding.tcl

# CLOCK TREE
# Port budgets count from the built tree, so timing repair waits for the constraints to be read again.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(BLOCK_ROOT)/flow/pre_cts.tcl
export POST_CTS_TCL = $(BLOCK_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
# The stock repair on the global routes pads every end within the hold margin, so the routing
# hook repairs slew, setup and the ends that miss hold in its place.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_ROOT)/flow/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(BLOCK_ROOT)/flow/post_global_route.tcl
# Antennas are repaired by the hook above, with a margin that the stock repair lacks.
export SKIP_ANTENNA_REPAIR = 1
# After detailed routing the hook repairs them with bridges and diodes only.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(BLOCK_ROOT)/flow/post_detail_route.tcl
# Slow-corner wire values for the repair on routed wires, as sign-off reads them at ss
export ROUTE_RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
# Fast-corner wire values for the shift-mode repair, whose only binding check is hold at ff, where
# sign-off reads the minimum rules. Read with the slow values, nine crossings into synchronizers
# that met the margin there missed shift hold at sign-off by up to 0.023 ns.
export ROUTE_RC_RULES_FAST = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
