# POWER RATIO (Verilator on the routed netlist, OpenROAD for power)
POWER_NETLIST ?= $(FLOW_RESULTS)/6_final.v
POWER_SPEF ?= $(FLOW_RESULTS)/6_final.spef
POWER_VIEWS ?= $(VIEWS)
POWER_LIB ?= $(SLOW_LIB)
POWER_SDC ?= $(SDC_FUNC)
POWER_LIMIT ?= 0.15
POWER_COVERAGE ?= 0.90
POWER_DIR ?= $(BUILD)/power
POWER_THREADS ?= 4
POWER_MACRO_LIBS = $(foreach sram,$(SRAM_MASTERS),$(POWER_VIEWS)/$(sram).lib)
POWER_MACRO_LEFS = $(foreach sram,$(SRAM_MASTERS),$(POWER_VIEWS)/$(sram).lef)
POWER_SIM = $(POWER_DIR)/verilator/Vpower
POWER_REPORTS = $(POWER_DIR)/$(basename $(notdir $(POWER_LIB)))
POWER_CELL_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
POWER_RUNS = workload idle
POWER_RUN_ARGS = +seed=1 +period_ns=10.851 +verilator+rand+reset+2 +verilator+seed+1

# The PDK's cell models run on behavioural primitives, because its table primitives let every
# flop pass its new D straight through in this simulator.
POWER_CELLS = -DFUNCTIONAL -DUNIT_DELAY= tools/verilator_primitives.v -v $(POWER_CELL_DIR)/sky130_fd_sc_hd.v

# Each run has static pattern rules, so that a missing input stops make instead of leaving
# the old reports in use.
.PHONY: power-ratio

# SIMULATOR
$(POWER_SIM): $(POWER_NETLIST) $(SIM_MODELS) $(SIM_BENCH) tools/power_window.cpp tools/verilator_primitives.v
	@mkdir -p $(@D)
	verilator --cc --exe --build --timing --trace-saif --trace-underscore \
	  --x-initial unique --x-assign unique -j $(POWER_THREADS) \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps --top-module wryneck_tb \
	  -Mdir $(@D) -o Vpower $(abspath tools/power_window.cpp) \
	  $(POWER_CELLS) $(SIM_MODELS) $(POWER_NETLIST) $(SIM_BENCH) > $(@D)/build.log 2>&1 \
	  || { tail -40 $(@D)/build.log; exit 1; }

# WINDOW
# A plain run of the test prints the start and end of its steady part as FIGURE lines.
$(POWER_RUNS:%=$(POWER_DIR)/%.window): $(POWER_DIR)/%.window: $(POWER_SIM)
	$(POWER_SIM) +test=$* $(POWER_RUN_ARGS) > $(POWER_DIR)/$*_plain.log 2>&1 || true
	@grep -q '^BENCH PASS' $(POWER_DIR)/$*_plain.log || { grep -E '^(ERROR|BENCH)' $(POWER_DIR)/$*_plain.log | head; exit 1; }
	@grep -E '^FIGURE $*_(start|end)_ns ' $(POWER_DIR)/$*_plain.log > $@.new
	@test "$$(cut -d' ' -f2 $@.new | tr '\n' ' ')" = "$*_start_ns $*_end_ns " \
	  || { echo "$*: the run printed no FIGURE $*_start_ns and $*_end_ns"; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# ACTIVITY
# The traced run must repeat the plain run's window exactly.
$(POWER_RUNS:%=$(POWER_DIR)/%.saif): $(POWER_DIR)/%.saif: $(POWER_DIR)/%.window
	$(POWER_SIM) +test=$* $(POWER_RUN_ARGS) +saif=$@.new \
	  +window_start_ns=$$(awk '/_start_ns/ { print $$3 }' $<) +window_end_ns=$$(awk '/_end_ns/ { print $$3 }' $<) \
	  > $(POWER_DIR)/$*_traced.log 2>&1 || true
	@grep -q '^BENCH PASS' $(POWER_DIR)/$*_traced.log || { grep -E '^(ERROR|BENCH)' $(POWER_DIR)/$*_traced.log | head; exit 1; }
	@grep -E '^FIGURE $*_(start|end)_ns ' $(POWER_DIR)/$*_traced.log | cmp -s - $< \
	  || { echo "$*: the traced run's window differs from the plain run's"; exit 1; }
	@grep '^WINDOW traced' $(POWER_DIR)/$*_traced.log || { echo "$*: no window was traced"; exit 1; }
	@mv $@.new $@

# POWER OF EACH RUN
$(POWER_RUNS:%=$(POWER_REPORTS)/%.power): $(POWER_REPORTS)/%.power: $(POWER_DIR)/%.saif $(POWER_NETLIST) $(POWER_SPEF) $(POWER_LIB) $(POWER_MACRO_LIBS) \
  $(POWER_MACRO_LEFS) $(POWER_SDC) scripts/power_report.tcl
	@mkdir -p $(@D)
	@rm -f $@
	POWER_LEFS="$(TECH_LEF) $(CELL_LEF) $(POWER_MACRO_LEFS)" POWER_LIBERTY="$(POWER_LIB) $(POWER_MACRO_LIBS)" \
	  POWER_NETLIST=$(POWER_NETLIST) POWER_TOP=$(DESIGN_NAME) POWER_SDC=$(POWER_SDC) POWER_SPEF=$(POWER_SPEF) \
	  POWER_SCOPE=TOP/wryneck_tb/dut POWER_ACTIVITY=$< POWER_OUTPUT=$(@D)/$* \
	  $(OPENROAD) -no_splash -threads $(POWER_THREADS) -exit scripts/power_report.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -20 $(@D)/$*.log; exit 1; }

power-ratio: $(POWER_REPORTS)/workload.power $(POWER_REPORTS)/idle.power
	tclsh scripts/power_ratio.tcl $(POWER_REPORTS)/workload $(POWER_REPORTS)/idle $(POWER_LIMIT) $(POWER_COVERAGE)
