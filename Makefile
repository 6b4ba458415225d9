DESIGN_NAME := wryneck_im2c
BUILD ?= build
THREADS ?= 8

.PHONY: all synth floorplan place cts grt route final early-def check-floorplan report-place report-cts report-grt report-route clock-report layout-image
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
early-def: $(FLOW_RESULTS)/placed.def
check-floorplan: $(FLOW_RESULTS)/floorplan.def $(FLOW_RESULTS)/placed.def
	$(CHECK_FLOORPLAN)
report-place: $(BUILD)/reports/placed_slack.rpt
report-cts: $(BUILD)/reports/cts_slack.rpt
report-grt: $(BUILD)/reports/grt_slack.rpt
report-route: $(BUILD)/reports/route_slack.rpt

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

# CONSTRAINT CHECK
# Each mode's SDC on the placed design, at ss with the run-time SRAM views.
MODE_SDCS := constraints/func.sdc constraints/shift.sdc
.PHONY: check-constraints
check-constraints: $(FLOW_RESULTS)/placed.def $(SRAM_LIBS) $(SRAM_LEFS)
	@mkdir -p $(BUILD)/reports
	@status=0; \
	for sdc in $(MODE_SDCS); do \
	  log=$(BUILD)/reports/constraints_$$(basename $$sdc .sdc).log; \
	  LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" LIBERTY_FILES="$(SLOW_LIB) $(SRAM_LIBS)" \
	    PLACED_DEF=$(FLOW_RESULTS)/placed.def MODE_SDC=$$sdc \
	    $(OPENROAD) -no_splash -exit scripts/check_constraints.tcl > $$log 2>&1 || status=1; \
	  grep -v '^\[INFO' $$log; \
	  grep -q '^CONSTRAINT CHECK PASSED' $$log || status=1; \
	done; \
	exit $$status

# SIGN-OFF
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/$(DESIGN_NAME).toml
FUNCTION_CHECKS := lock,design,bench,mutants
.PHONY: signoff-function signoff-early
signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/ci_function

signoff-early: $(FLOW_RESULTS)/placed.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/placed.def --out $(BUILD)/signoff/ci_early

# CI
# Every step runs, whatever an earlier one gave, and build/ci/results keeps one line for each.
CI_STEPS := signoff-function placement check-constraints equivalence signoff-early check-floorplan
.PHONY: ci placement
placement: synth place early-def

ci:
	@mkdir -p $(BUILD)/ci
	@rm -f $(BUILD)/ci/results
	@for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  start=$$(date +%s); \
	  { $(MAKE) --no-print-directory $$step; echo $$? > $(BUILD)/ci/$$step.status; } 2>&1 | tee $(BUILD)/ci/$$step.log; \
	  seconds=$$(($$(date +%s) - start)); \
	  if [ "$$(cat $(BUILD)/ci/$$step.status)" = 0 ]; then verdict=pass; else verdict=FAIL; fi; \
	  echo "$$verdict $$step $$seconds" >> $(BUILD)/ci/results; \
	done
	@echo
	@awk '{ printf "%-5s %-20s %6d s\n", $$1, $$2, $$3 }' $(BUILD)/ci/results
	@passed=$$(grep -c '^pass' $(BUILD)/ci/results); failed=$$(grep -c '^FAIL' $(BUILD)/ci/results); \
	echo "$$passed passed, $$failed failed"; \
	test "$$failed" -eq 0

# LAYOUT PICTURE
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
IMAGE_DEF ?= $(FLOW_RESULTS)/placed.def
IMAGE_FILE ?= $(BUILD)/reports/placed.png
layout-image: $(IMAGE_DEF) $(SRAM_LEFS)
	@mkdir -p $(dir $(IMAGE_FILE))
	IMAGE_DEF=$(IMAGE_DEF) IMAGE_FILE=$(IMAGE_FILE) \
	IMAGE_LEFS="$(CELL_LEF) $(SRAM_LEFS)" $(KLAYOUT_PYTHON) scripts/layout_image.py
