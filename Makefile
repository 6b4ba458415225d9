DESIGN_NAME := wryneck_im2c
BUILD ?= build
THREADS ?= 8
# A build folder keeps the floorplan that it was first made with.
FLOORPLAN ?= $(or $(shell cat $(BUILD)/floorplan.setting 2>/dev/null),side_columns)
export FLOORPLAN
$(shell mkdir -p $(BUILD) && echo $(FLOORPLAN) > $(BUILD)/floorplan.setting)

.PHONY: all synth floorplan place cts grt grt-def route final early-def check-floorplan report-place report-cts report-grt report-route clock-report timing-classes layout-image layout-image-clocks handoff
all: place

include tools/flow.mk
include tools/equivalence.mk
-include tools/sim.mk
include tools/power.mk

# FLOW
synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/cells_by_unit.rpt
floorplan: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/floorplan.def $(SYNTH_DIR)/cells_by_unit.rpt
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/wryneck_im2c.gds
grt-def: $(FLOW_RESULTS)/grt.def
early-def: $(FLOW_RESULTS)/placed.def
check-floorplan: $(CHECKED_FLOORPLAN) $(CHECKED_PLACEMENT)
	$(CHECK_FLOORPLAN)
# The routed layout is checked as well, since repairs after placement load the scan_en buffers.
.PHONY: check-floorplan-routed
check-floorplan-routed: $(CHECKED_FLOORPLAN) $(FLOW_RESULTS)/6_final.def
	$(MAKE) --no-print-directory check-floorplan CHECKED_PLACEMENT=$(FLOW_RESULTS)/6_final.def
report-place: $(BUILD)/reports/placed_slack.rpt
report-cts: $(BUILD)/reports/cts_slack.rpt
report-grt: $(BUILD)/reports/grt_slack.rpt
report-route: $(BUILD)/reports/route_slack.rpt

# FLOORPLAN CHECK PROBE (OpenROAD)
# A copy of the placed design and its chain report trades an estimator scan flop, one of its
# ungated branch where there is one, for a correction scan flop between two chains. The probe
# passes only when the floorplan check fails on exactly those two flops' domains.
PROBE_DIR := $(BUILD)/reports/floorplan_probe
.PHONY: check-floorplan-probe
check-floorplan-probe: $(CHECKED_FLOORPLAN) $(CHECKED_PLACEMENT)
	@mkdir -p $(PROBE_DIR)
	@rm -f $(PROBE_DIR)/*
	@eval "$$($(call flow_settings,TECH_LEF SC_LEF ADDITIONAL_LEFS SCAN_CHAIN_REPORT))" && \
	PROBE_LEFS="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" PROBE_DEF=$(CHECKED_PLACEMENT) \
	PROBE_CHAINS=$(or $(CHECKED_CHAINS),$$SCAN_CHAIN_REPORT) PROBE_DIR=$(PROBE_DIR) \
	$(OPENROAD) -no_splash -exit scripts/floorplan_probe.tcl > $(PROBE_DIR)/probe.log 2>&1; \
	status=$$?; grep '^floorplan probe' $(PROBE_DIR)/probe.log; exit $$status
	@status=0; \
	$(MAKE) --no-print-directory check-floorplan CHECKED_PLACEMENT=$(PROBE_DIR)/placed.def \
	  CHECKED_CHAINS=$(PROBE_DIR)/scan_chains.rpt > $(PROBE_DIR)/check.log 2>&1 || status=$$?; \
	grep '^FAIL' $(PROBE_DIR)/check.log | sort > $(PROBE_DIR)/failures.txt; \
	sort $(PROBE_DIR)/expected.txt > $(PROBE_DIR)/expected_sorted.txt; \
	cat $(PROBE_DIR)/failures.txt; \
	if [ $$status != 0 ] && cmp -s $(PROBE_DIR)/expected_sorted.txt $(PROBE_DIR)/failures.txt; then \
	  echo "floorplan probe: PASS, the check failed on the two moved flops and nothing else"; \
	else \
	  echo "floorplan probe: FAIL, the check ended with status $$status, expected exactly:"; \
	  cat $(PROBE_DIR)/expected_sorted.txt; exit 1; \
	fi

# CLOCK SKEW AND INSERTION DELAY (OpenROAD)
# The limits are the specification's, at ss with OCV. A scratch run may pass a lower one, or
# another CLOCK_DEF, to see the check fail.
CLOCK_DEF ?= $(FLOW_RESULTS)/6_final.def
CLOCK_MAX_SKEW ?= 0.6
CLOCK_MAX_INSERTION ?= 3.5
CLOCK_PARASITICS ?= $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
clock-report: $(SRAM_LIBS) $(SRAM_LEFS)
	@mkdir -p $(BUILD)/reports
	CLOCK_DEF=$(CLOCK_DEF) CLOCK_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
	CLOCK_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" CLOCK_SDC=$(SDC_FUNC) \
	CLOCK_PARASITICS=$(CLOCK_PARASITICS) CLOCK_SET_RC=$(PLATFORM_DIR)/setRC.tcl \
	CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) CLOCK_MAX_INSERTION=$(CLOCK_MAX_INSERTION) \
	CLOCK_REPORT=$(BUILD)/reports/clock_report.rpt \
	$(OPENROAD) -no_splash -exit scripts/clock_report.tcl > $(BUILD)/reports/clock_report.log 2>&1; \
	status=$$?; grep -v '^\[' $(BUILD)/reports/clock_report.log | tail -12; exit $$status

# SPREAD OF THE CLOCK TREES
# The kept layout is built again three times, each perturbed as a later change would perturb it:
# a register added on a correction leaf, the rx_clk synchronizer region one row higher, and
# another placement start. Each is routed and its clock report set beside the kept layout's
# (run make clock-report first). The kept layout must reach both rx_clk domains' latest sinks by
# the aim, and no spread build by the limit.
SPREAD_CASES := register rows seed
SPREAD_AIM := 3.30
SPREAD_LIMIT := 3.40
SPREAD_THREADS := 4
.PHONY: spread
spread:
	@for case in $(SPREAD_CASES); do \
	  mkdir -p $(BUILD)/spread/$$case; \
	  cp -a $(BUILD)/synth $(BUILD)/views $(BUILD)/spread/$$case/; \
	  { $(MAKE) --no-print-directory final BUILD=$(BUILD)/spread/$$case PERTURB=$$case THREADS=$(SPREAD_THREADS) && \
	    $(MAKE) --no-print-directory clock-report BUILD=$(BUILD)/spread/$$case; } > $(BUILD)/spread/$$case.log 2>&1 & \
	done; wait
	$(PYTHON) scripts/spread_table.py $(SPREAD_AIM) $(SPREAD_LIMIT) kept=$(BUILD)/reports/clock_report.rpt \
	  $(foreach case,$(SPREAD_CASES),$(case)=$(BUILD)/spread/$(case)/reports/clock_report.rpt) > $(BUILD)/reports/spread.rpt; \
	  status=$$?; cat $(BUILD)/reports/spread.rpt; exit $$status

# CLOCK DETOUR PROBE
# The clock report must fail on release 1.1's routed layout and its extracted SPEF, where the
# latest correction path goes out along the trunk and back to the total gate's sum registers,
# while the skew, insertion, clock sense and coverage checks pass there. Both files are required.
DETOUR_PROBE_DIR := $(BUILD)/detour_probe
.PHONY: clock-detour-probe
clock-detour-probe:
	@test -f "$(DETOUR_PROBE_DEF)" -a -f "$(DETOUR_PROBE_SPEF)" || \
	  { echo "clock detour probe: FAIL: set DETOUR_PROBE_DEF and DETOUR_PROBE_SPEF to release 1.1's routed DEF and its SPEF"; exit 1; }
	@if $(MAKE) --no-print-directory clock-report BUILD=$(DETOUR_PROBE_DIR) CLOCK_DEF=$(DETOUR_PROBE_DEF) \
	  CLOCK_PARASITICS=$(DETOUR_PROBE_SPEF) > $(BUILD)/detour_probe.log 2>&1; then \
	  echo "clock detour probe: FAIL: the clock report passed"; exit 1; fi
	@report=$(DETOUR_PROBE_DIR)/reports/clock_report.rpt; \
	grep -q '^clock report: FAIL' $$report || { echo "clock detour probe: FAIL: the clock report did not finish"; exit 1; }; \
	awk '/^domain /{table=1; next} table && /^$$/{exit} table && $$8 != "PASS" {bad=1} END {exit bad}' $$report \
	  || { echo "clock detour probe: FAIL: a skew, insertion or sense check failed as well"; exit 1; }; \
	grep -q '^register clock pins outside every domain tree: 0$$' $$report \
	  || { echo "clock detour probe: FAIL: sinks outside the domain trees"; exit 1; }; \
	latest=$$(awk '$$1 == "correction" && $$2 == "rx_clk" {print $$9; exit}' $$report); \
	awk -v sink="$$latest" '/^correction  [0-9]+ latest sinks/ {on=1; next} on && /^[a-z]/ {exit} \
	  on && /detour through:/ {gate=0} on && /u_filter.u_total_gate.u_cell\/GCLK/ {gate=1} \
	  on && gate && $$1 == sink {found=1} END {exit !found}' $$report \
	  || { echo "clock detour probe: FAIL: the latest correction sink $$latest is not a detour through the total gate"; exit 1; }; \
	grep -F -A2 "  $$latest " $$report; \
	grep '^paths with a detour' $$report; \
	echo "clock detour probe: PASS (rejected on $$latest)"

# CLOCK PATHS
# Stage by stage, the clock paths of the earliest, latest and farthest sinks of each domain, on the
# parasitics that the clock report extracted (run make clock-report first), or on placement
# estimates with PATHS_SPEF=placement.
PATHS_SPEF ?= $(BUILD)/reports/clock_report.spef
.PHONY: clock-paths
clock-paths: $(SRAM_LIBS) $(SRAM_LEFS)
	PATHS_DEF=$(CLOCK_DEF) PATHS_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
	PATHS_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" PATHS_SDC=$(SDC_FUNC) PATHS_SPEF=$(PATHS_SPEF) PATHS_SET_RC=$(PLATFORM_DIR)/setRC.tcl \
	$(OPENROAD) -no_splash -exit scripts/clock_paths.tcl > $(BUILD)/reports/clock_paths.log 2>&1; \
	status=$$?; grep -v '^\[' $(BUILD)/reports/clock_paths.log; exit $$status

# RX_CLK TREE GEOMETRY
# Sink boxes, reach from the pin and path depth of each rx_clk domain and local gate, on the
# parasitics that the clock report extracted, or on placement estimates with GEOMETRY_PARASITICS=placement.
GEOMETRY_PARASITICS ?= $(BUILD)/reports/clock_report.spef
GEOMETRY_REPORT ?= $(BUILD)/reports/clock_geometry.rpt
.PHONY: clock-geometry
clock-geometry: $(SRAM_LIBS) $(SRAM_LEFS)
	@mkdir -p $(dir $(GEOMETRY_REPORT))
	GEOMETRY_DEF=$(CLOCK_DEF) GEOMETRY_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
	GEOMETRY_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" GEOMETRY_SDC=$(SDC_FUNC) GEOMETRY_PARASITICS=$(GEOMETRY_PARASITICS) \
	GEOMETRY_SET_RC=$(PLATFORM_DIR)/setRC.tcl GEOMETRY_REPORT=$(GEOMETRY_REPORT) \
	$(OPENROAD) -no_splash -exit scripts/clock_geometry.tcl > $(GEOMETRY_REPORT:.rpt=.log) 2>&1; \
	status=$$?; grep -v '^\[' $(GEOMETRY_REPORT:.rpt=.log); exit $$status

# TIMING BY PATH CLASS
# The worst path of each class with its slack: setup and recovery at ss, hold and removal at ff,
# in both modes. Each corner and mode runs in a session of its own with one Liberty corner
# loaded, two sessions at a time on one thread each. The parasitics are extracted with the kit's
# rules for the corner, as sign-off does, unless a .spef is given. A scratch run may pass another
# SDC to see the check fail.
CLASS_DEF ?= $(FLOW_RESULTS)/6_final.def
CLASS_FUNC_SDC ?= $(SDC_FUNC)
CLASS_SHIFT_SDC ?= $(SDC_SHIFT)
CLASS_SS_PARASITICS ?= $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
CLASS_FF_PARASITICS ?= $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
CLASS_DIR := $(BUILD)/reports/timing_classes
CLASS_REPORT := $(BUILD)/reports/timing_classes.rpt
.PHONY: timing-classes
timing-classes: $(SRAM_LIBS) $(SRAM_LEFS)
	@mkdir -p $(CLASS_DIR)
	@rm -f $(CLASS_DIR)/*.rows $(CLASS_REPORT)
	@session() { \
	  CLASS_MODE=$$1 CLASS_SDC=$$2 CLASS_CORNER=$$3 CLASS_CHECK=$$4 CLASS_LIBS="$$5 $(SRAM_LIBS)" \
	  CLASS_PARASITICS=$$6 CLASS_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" CLASS_DEF=$(CLASS_DEF) \
	  CLASS_ROWS=$(CLASS_DIR)/$$1_$$3.rows CLASS_PATHS=$(CLASS_DIR)/$$1_$$3.paths \
	  $(OPENROAD) -no_splash -threads 1 -exit scripts/timing_classes.tcl > $(CLASS_DIR)/$$1_$$3.log 2>&1; \
	}; \
	status=0; \
	session func $(CLASS_FUNC_SDC) ss_100C_1v60 setup $(SLOW_LIB) $(CLASS_SS_PARASITICS) & func=$$!; \
	session shift $(CLASS_SHIFT_SDC) ss_100C_1v60 setup $(SLOW_LIB) $(CLASS_SS_PARASITICS) & shift=$$!; \
	wait $$func || status=1; wait $$shift || status=1; \
	session func $(CLASS_FUNC_SDC) ff_n40C_1v95 hold $(FAST_LIB) $(CLASS_FF_PARASITICS) & func=$$!; \
	session shift $(CLASS_SHIFT_SDC) ff_n40C_1v95 hold $(FAST_LIB) $(CLASS_FF_PARASITICS) & shift=$$!; \
	wait $$func || status=1; wait $$shift || status=1; \
	{ echo "Worst path of each class, DEF $(CLASS_DEF)"; \
	  echo "SDC $(CLASS_FUNC_SDC) and $(CLASS_SHIFT_SDC), parasitics at ss $(notdir $(CLASS_SS_PARASITICS)), at ff $(notdir $(CLASS_FF_PARASITICS))"; \
	  echo "skew: capture clock arrival less launch clock arrival, before the reconvergence credit (ns)"; \
	  echo; \
	  printf "%-5s %-37s %-5s %-13s %-14s %8s %7s  %s\n" check class mode corner type slack skew "startpoint -> endpoint"; \
	  for run in func_ss_100C_1v60 shift_ss_100C_1v60 func_ff_n40C_1v95 shift_ff_n40C_1v95; do \
	    if [ -f $(CLASS_DIR)/$$run.rows ]; then cat $(CLASS_DIR)/$$run.rows; \
	    else echo "FAIL  session $$run wrote no rows: $$(grep -v '^\[' $(CLASS_DIR)/$$run.log | tail -1)"; status=1; fi; \
	  done; \
	  echo; \
	  if [ $$status = 0 ]; then echo "timing classes: PASS"; else echo "timing classes: FAIL"; fi; \
	} > $(CLASS_REPORT); \
	cat $(CLASS_REPORT); \
	exit $$status

# CONSTRAINT CHECK
# Each mode's SDC on the placed design, at ss with the run-time SRAM views.
MODE_SDCS := constraints/func.sdc constraints/shift.sdc
.PHONY: check-constraints
CONSTRAINT_DEF ?= $(FLOW_RESULTS)/placed.def
check-constraints: $(CONSTRAINT_DEF) $(SRAM_LIBS) $(SRAM_LEFS)
	@mkdir -p $(BUILD)/reports
	@status=0; \
	for sdc in $(MODE_SDCS); do \
	  log=$(BUILD)/reports/constraints_$$(basename $$sdc .sdc).log; \
	  LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" LIBERTY_FILES="$(SLOW_LIB) $(SRAM_LIBS)" \
	    PLACED_DEF=$(CONSTRAINT_DEF) MODE_SDC=$$sdc \
	    $(OPENROAD) -no_splash -exit scripts/check_constraints.tcl > $$log 2>&1 || status=1; \
	  grep -v '^\[INFO' $$log; \
	  grep -q '^CONSTRAINT CHECK PASSED' $$log || status=1; \
	done; \
	exit $$status

# SIGN-OFF
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/$(DESIGN_NAME).toml
FUNCTION_CHECKS := lock,design,bench,mutants,coverage
.PHONY: signoff-function signoff-early
signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/ci_function

signoff-early: $(FLOW_RESULTS)/placed.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/placed.def --out $(BUILD)/signoff/ci_early

# STEP RUNNER
# Every step runs, whatever an earlier one gave, and FOLDER/results keeps one line for each.
define run_steps
	@mkdir -p $(1)
	@rm -f $(1)/results
	@for step in $(2); do \
	  echo "=== $$step"; \
	  start=$$(date +%s); \
	  { $(MAKE) --no-print-directory $$step; echo $$? > $(1)/$$step.status; } 2>&1 | tee $(1)/$$step.log; \
	  seconds=$$(($$(date +%s) - start)); \
	  if [ "$$(cat $(1)/$$step.status)" = 0 ]; then verdict=pass; else verdict=FAIL; fi; \
	  echo "$$verdict $$step $$seconds" >> $(1)/results; \
	done
	@echo
	@awk '{ printf "%-5s %-20s %6d s\n", $$1, $$2, $$3 }' $(1)/results
	@passed=$$(grep -c '^pass' $(1)/results); failed=$$(grep -c '^FAIL' $(1)/results); \
	echo "$$passed passed, $$failed failed"; \
	test "$$failed" -eq 0
endef

# CI
CI_STEPS := signoff-function sim-all placement check-constraints equivalence signoff-early check-floorplan
.PHONY: ci placement
placement: synth place early-def

ci:
	$(call run_steps,$(BUILD)/ci,$(CI_STEPS))

# FULL SIGN-OFF
# The layout to GDS, the feed points of the supplies, the hand-off views, the sign-off command on
# every check, and the project's own checks on the final layout, netlist and views. The views come
# before the sign-off command, which compares the committed ones with them.
FINAL_NETLIST := $(FLOW_RESULTS)/6_final.v
SIGNOFF_STEPS := final power-sources handoff signoff-full clock-report clock-paths spread timing-classes power-ratio \
  scan-sim-final sim-random sim-xcheck sim-xcheck-final check-floorplan check-floorplan-routed check-floorplan-probe check-constraints \
  handoff-check
.PHONY: signoff power-sources signoff-full scan-sim-final

# The committed feed points must be those of the layout just built, since sign-off reads them
# from the repository.
power-sources: $(FLOW_RESULTS)/6_final.def
	@mkdir -p $(BUILD)/signoff
	$(PYTHON) scripts/power_sources.py $< $(BUILD)/signoff/power_sources.toml
	@cmp -s $(BUILD)/signoff/power_sources.toml signoff/power_sources.toml || \
	  { echo "signoff/power_sources.toml differs from the layout's straps: copy $(BUILD)/signoff/power_sources.toml over it"; exit 1; }

signoff-full: $(FLOW_RESULTS)/6_final.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) -D build=$(BUILD) --out $(BUILD)/signoff/full

scan-sim-final: $(FINAL_NETLIST)
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(FINAL_NETLIST)

signoff:
	$(call run_steps,$(BUILD)/signoff/steps,$(SIGNOFF_STEPS))

# LAYOUT PICTURE
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
IMAGE_DEF ?= $(FLOW_RESULTS)/placed.def
IMAGE_FILE ?= $(BUILD)/reports/placed.png
layout-image: $(IMAGE_DEF) $(SRAM_LEFS)
	@mkdir -p $(dir $(IMAGE_FILE))
	IMAGE_DEF=$(IMAGE_DEF) IMAGE_FILE=$(IMAGE_FILE) IMAGE_MARKS=$(IMAGE_MARKS) IMAGE_NETS=$(IMAGE_NETS) \
	IMAGE_LEFS="$(CELL_LEF) $(SRAM_LEFS)" $(KLAYOUT_PYTHON) scripts/layout_image.py

# The routed layout with the rx_clk root, the top levels of both gated trees and the ungated
# branches drawn by class, and the mux, root gates, heads and held delay cells marked. The final
# DEF is read as it stands, so that a picture never starts the flow.
CLOCK_MARKS := $(BUILD)/reports/clock_marks.txt
CLOCK_NETS := $(BUILD)/reports/clock_nets.txt
layout-image-clocks: $(SRAM_LIBS) $(SRAM_LEFS)
	@mkdir -p $(BUILD)/reports
	MARKS_DEF=$(FLOW_RESULTS)/6_final.def MARKS_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
	MARKS_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" MARKS_CELLS=$(CLOCK_MARKS) MARKS_NETS=$(CLOCK_NETS) \
	$(OPENROAD) -no_splash -exit scripts/clock_marks.tcl > $(BUILD)/reports/clock_marks.log 2>&1; \
	status=$$?; grep -v '^\[' $(BUILD)/reports/clock_marks.log; exit $$status
	IMAGE_DEF=$(FLOW_RESULTS)/6_final.def IMAGE_FILE=$(BUILD)/reports/routed_clocks.png IMAGE_MARKS=$(CLOCK_MARKS) \
	IMAGE_NETS=$(CLOCK_NETS) IMAGE_LEFS="$(CELL_LEF) $(SRAM_LEFS)" $(KLAYOUT_PYTHON) scripts/layout_image.py

# HAND-OFF VIEWS
# GDS, LEF, the final and logic netlists, SPEF at each corner, and for each mode and corner the
# constraints as plain SDC and a timing model. The clock arrival at the port registers differs by
# about 2 ns between ss and ff, so each corner has its own SDC. Each model is written in an OpenROAD
# session of its own with one corner loaded, from its corner's SDC without the driving cells.
HANDOFF ?= $(BUILD)/handoff
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES := func shift
VIEW_DEF ?= $(FLOW_RESULTS)/6_final.def
VIEW_GDS ?= $(FLOW_RESULTS)/wryneck_im2c.gds
VIEW_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)
SC_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
view_libs = $(SC_LIB_DIR)/sky130_fd_sc_hd__$(1).lib $(SRAM_LIBS)

# Extraction rules of each corner: maximum RC at ss and minimum at ff, as sign-off takes them, and
# nominal at tt
RC_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
RC_ss_100C_1v60 := max
RC_tt_025C_1v80 := nom
RC_ff_n40C_1v95 := min

HANDOFF_VIEWS := $(HANDOFF)/wryneck_im2c.gds $(HANDOFF)/wryneck_im2c.lef \
  $(HANDOFF)/wryneck_im2c.v $(HANDOFF)/wryneck_im2c_logic.v \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/wryneck_im2c_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
    $(HANDOFF)/$(mode)_$(corner).sdc $(HANDOFF)/wryneck_im2c_$(mode)_$(corner).lib \
    $(HANDOFF)/wryneck_im2c_$(mode)_$(corner)_early.lib))

# Runs an OpenROAD script with its log in the hand-off folder, and shows the log's end on a failure
define view_session
	@mkdir -p $(HANDOFF)/logs
	$(1) $(OPENROAD) -no_splash -exit $(2) > $(HANDOFF)/logs/$(3).log 2>&1 \
	  || { tail -5 $(HANDOFF)/logs/$(3).log; exit 1; }
endef

.PHONY: handoff handoff-views
handoff: $(VIEW_DEF) $(VIEW_GDS) $(SRAM_LIBS) $(SRAM_LEFS)
	@$(MAKE) --no-print-directory -j $(THREADS) handoff-views
	@ls $(HANDOFF_VIEWS)

handoff-views: $(HANDOFF_VIEWS)

$(HANDOFF)/wryneck_im2c.gds: $(VIEW_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/wryneck_im2c.lef $(HANDOFF)/wryneck_im2c.v $(HANDOFF)/wryneck_im2c_logic.v &: $(VIEW_DEF) \
  scripts/handoff_layout.tcl
	$(call view_session,VIEW_LEFS="$(VIEW_LEFS)" VIEW_DEF=$(VIEW_DEF) VIEW_DIR=$(HANDOFF),scripts/handoff_layout.tcl,layout)

$(HANDOFF)/wryneck_im2c_%.spef: $(VIEW_DEF) scripts/handoff_extract.tcl
	$(call view_session,VIEW_LEFS="$(VIEW_LEFS)" VIEW_DEF=$(VIEW_DEF) VIEW_RULES=$(RC_RULES).$(RC_$*).calibre \
	  VIEW_SPEF=$@,scripts/handoff_extract.tcl,extract_$*)

# Each mode and corner: the clock arrival at the port registers under the project's constraints, the
# plain SDC written from it, and the timing model
define mode_corner_views
$(HANDOFF)/model/$(1)_$(2).arrivals: $(HANDOFF)/wryneck_im2c_$(2).spef constraints/$(1).sdc scripts/handoff_arrivals.tcl
	@mkdir -p $$(@D)
	$$(call view_session,VIEW_LIBS="$$(call view_libs,$(2))" VIEW_LEFS="$$(VIEW_LEFS)" VIEW_DEF=$$(VIEW_DEF) \
	  VIEW_SPEF=$$< VIEW_SDC=constraints/$(1).sdc VIEW_ARRIVALS=$$@,scripts/handoff_arrivals.tcl,arrivals_$(1)_$(2))

$(HANDOFF)/$(1)_$(2).sdc: constraints/$(1).sdc $(HANDOFF)/model/$(1)_$(2).arrivals scripts/handoff_sdc.tcl
	$$(call view_session,VIEW_SDC=$$< VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_ARRIVALS=$$(word 2,$$^) \
	  VIEW_OUTPUT=$$@,scripts/handoff_sdc.tcl,sdc_$(1)_$(2))

$(HANDOFF)/wryneck_im2c_$(1)_$(2).lib $(HANDOFF)/wryneck_im2c_$(1)_$(2)_early.lib &: $(HANDOFF)/wryneck_im2c_$(2).spef \
  $(HANDOFF)/$(1)_$(2).sdc scripts/handoff_views.tcl
	$$(call view_session,VIEW_LIBS="$$(call view_libs,$(2))" VIEW_LEFS="$$(VIEW_LEFS)" VIEW_DEF=$$(VIEW_DEF) \
	  VIEW_SPEF=$$< VIEW_SDC=$(HANDOFF)/$(1)_$(2).sdc VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_DIR=$(HANDOFF),scripts/handoff_views.tcl,model_$(1)_$(2))
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call mode_corner_views,$(mode),$(corner)))))

# HAND-OFF CHECKS
# The LEF against the GDS, each timing model against STA of the routed block on its SPEF at ss and
# ff, and a chip's read of the LEF and each mode's models with the block placed twice. The model
# and the block are timed with the same hand-off SDC, and their slacks must agree within the
# tolerance; the tables go to $(HANDOFF)/check.
HANDOFF_CHECK := $(HANDOFF)/check
MODEL_TOLERANCE_NS ?= 0.010
CHECK_CORNERS := ss_100C_1v60 ff_n40C_1v95
MODEL_CHECKS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(CHECK_CORNERS),$(HANDOFF_CHECK)/model_$(mode)_$(corner).rpt))
.PHONY: handoff-check check-lef-gds check-models check-chip-read check-port-shift
handoff-check: handoff
	@mkdir -p $(HANDOFF_CHECK)
	@rm -f $(HANDOFF_CHECK)/port_shift.*
	@$(MAKE) --no-print-directory -k -j $(THREADS) check-lef-gds check-models check-chip-read check-port-shift \
	  > $(HANDOFF_CHECK)/checks.log 2>&1; \
	status=$$?; cd $(HANDOFF_CHECK) && grep -h '^FAIL\|CHECK PASSED\|CHECK FAILED\|CHIP READ\|figures compared' \
	  lef_gds.log model_*.log chip_*.log; \
	if [ -f port_shift.log ]; then echo; cat port_shift.log; else echo "PORT SHIFT FAILED: the report did not run"; fi; \
	exit $$status

check-lef-gds: $(HANDOFF)/wryneck_im2c.lef $(HANDOFF)/wryneck_im2c.gds
	@mkdir -p $(HANDOFF_CHECK)
	$(KLAYOUT_PYTHON) scripts/check_lef_gds.py $^ > $(HANDOFF_CHECK)/lef_gds.log 2>&1 \
	  || { cat $(HANDOFF_CHECK)/lef_gds.log; exit 1; }

check-models: $(MODEL_CHECKS)

define model_check
$(HANDOFF_CHECK)/block_$(1)_$(2).txt: $(HANDOFF)/wryneck_im2c_$(2).spef $(HANDOFF)/$(1)_$(2).sdc $(VIEW_DEF) \
  scripts/check_model.tcl scripts/block_ports.tcl
	@mkdir -p $$(@D)
	CHECK_SIDE=block CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_LIBS="$$(call view_libs,$(2))" CHECK_LEFS="$$(VIEW_LEFS)" \
	  CHECK_DEF=$$(VIEW_DEF) CHECK_SPEF=$$< CHECK_SDC=$(HANDOFF)/$(1)_$(2).sdc CHECK_FIGURES=$$@.new \
	  $$(OPENROAD) -no_splash -exit scripts/check_model.tcl > $$(@:.txt=.log) 2>&1 \
	  || { tail -5 $$(@:.txt=.log); exit 1; }
	mv $$@.new $$@

$(HANDOFF_CHECK)/model_$(1)_$(2).rpt: $(HANDOFF_CHECK)/block_$(1)_$(2).txt $(HANDOFF)/wryneck_im2c_$(1)_$(2).lib \
  $(HANDOFF)/wryneck_im2c_$(1)_$(2)_early.lib \
  $(HANDOFF)/wryneck_im2c.lef $(HANDOFF)/wryneck_im2c_logic.v FORCE
	CHECK_SIDE=model CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_MODEL=$(HANDOFF)/wryneck_im2c_$(1)_$(2).lib \
	  CHECK_EARLY_MODEL=$(HANDOFF)/wryneck_im2c_$(1)_$(2)_early.lib \
	  CHECK_LEFS="$(TECH_LEF) $(HANDOFF)/wryneck_im2c.lef" \
	  CHECK_NETLIST=$(HANDOFF)/wryneck_im2c_logic.v CHECK_HOLDER=$(HANDOFF_CHECK)/holder_$(1)_$(2).v \
	  CHECK_SDC=$(HANDOFF)/$(1)_$(2).sdc CHECK_FIGURES=$(HANDOFF_CHECK)/figures_$(1)_$(2).txt \
	  CHECK_BLOCK_FIGURES=$$< CHECK_TOLERANCE_NS=$(MODEL_TOLERANCE_NS) CHECK_TABLE=$$@ \
	  $$(OPENROAD) -no_splash -exit scripts/check_model.tcl > $(HANDOFF_CHECK)/model_$(1)_$(2).log 2>&1 \
	  || { grep -v '^\[' $(HANDOFF_CHECK)/model_$(1)_$(2).log | tail -12; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval $(call model_check,$(mode),$(corner)))))

# PORT TIMING BEFORE AND AFTER
# The port budgets count from the mean clock arrival at the port registers, so a shift of the whole
# rx_clk tree passes them unseen and shows only in the model's arcs to the clock pin. The functional
# models of every corner are set beside those of release 1.2, read from git at its signed-off commit.
# The report judges no shift, which sign-off's port budgets do, and fails only where a figure is
# missing for a bit.
SHIFT_BASE ?= b34ca2d
SHIFT_MODELS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/func_$(corner).sdc \
  $(HANDOFF)/wryneck_im2c_func_$(corner).lib $(HANDOFF)/wryneck_im2c_func_$(corner)_early.lib)
check-port-shift: $(SHIFT_MODELS) scripts/port_shift.py FORCE
	@mkdir -p $(HANDOFF_CHECK)
	@rm -f $(HANDOFF_CHECK)/port_shift.*
	$(PYTHON) scripts/port_shift.py --repository $(CURDIR) --revision $(SHIFT_BASE) --before-dir views \
	  --after-dir $(HANDOFF) --sdc-dir $(HANDOFF) --mode func --corners $(VIEW_CORNERS) \
	  --report $(HANDOFF_CHECK)/port_shift.rpt > $(HANDOFF_CHECK)/port_shift.log 2>&1 \
	  || { cat $(HANDOFF_CHECK)/port_shift.log; exit 1; }

check-chip-read: $(foreach mode,$(VIEW_MODES),$(HANDOFF_CHECK)/chip_$(mode).log)

$(HANDOFF_CHECK)/chip_%.log: $(HANDOFF)/wryneck_im2c.lef $(HANDOFF)/wryneck_im2c_logic.v \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/wryneck_im2c_%_$(corner).lib $(HANDOFF)/wryneck_im2c_%_$(corner)_early.lib) FORCE
	@mkdir -p $(@D)
	CHIP_MODE=$* CHIP_CORNERS="$(VIEW_CORNERS)" \
	  CHIP_MODELS="$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/wryneck_im2c_$*_$(corner).lib)" \
	  CHIP_EARLY_MODELS="$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/wryneck_im2c_$*_$(corner)_early.lib)" \
	  CHIP_TECH_LEF=$(TECH_LEF) CHIP_LEF=$< CHIP_NETLIST=$(word 2,$^) CHIP_TOP=$(HANDOFF_CHECK)/chip_top_$*.v \
	  $(OPENROAD) -no_splash -exit scripts/check_chip_read.tcl > $@.new 2>&1; \
	  status=$$?; mv $@.new $@; grep -v '^\[INFO' $@; exit $$status
