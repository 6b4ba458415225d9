SIM_BUILD ?= build/sim
SIM_THREADS ?= 4
TEST ?= workload
SEED ?= 1
PERIOD_NS ?= 10.851
SIM_ARGS ?=

# Root of the RTL and bench sources, so that a patched copy of the tree can be simulated
SIM_ROOT ?= .
SIM_SOURCE = $(if $(filter .,$(SIM_ROOT)),,$(SIM_ROOT)/)

SIM_RTL = $(addprefix $(SIM_SOURCE),$(shell cat $(SIM_SOURCE)rtl/files.f))
SIM_MODELS = $(wildcard $(SIM_SOURCE)tb/models/*.v)
# The design probes and checks are bound in only for the project's own RTL runs, because the
# sign-off bench may not reach inside the design and the netlists keep no hierarchy.
SIM_BENCH = $(SIM_SOURCE)tb/im2c_model.sv $(SIM_SOURCE)tb/wryneck_tb.sv
SIM_BOUND = $(SIM_SOURCE)tb/design_probes.sv $(SIM_SOURCE)tb/design_checks.sv
SIM_SOURCES = $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) $(SIM_BOUND)
SIM_BINARY = $(SIM_BUILD)/verilator/Vwryneck_tb

# Clock mux and clock gate cells come from the PDK's functional models, read where they lie.
SIM_CELL_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_CELLS = -DFUNCTIONAL -DUNIT_DELAY= $(SIM_CELL_DIR)/primitives.v -v $(SIM_CELL_DIR)/sky130_fd_sc_hd.v

# The bench runs listed in design.json, one per line
SIM_RUN_LIST = python3 -c 'import json; print("\n".join(json.load(open("$(SIM_SOURCE)design.json"))["bench"]["plusargs"]))'

.PHONY: sim sim-build sim-all sim-random sim-poppy sim-poppy-all sim-xcheck

# A source copy older than the binary would not rebuild it, so the root is a prerequisite too.
$(SIM_BUILD)/verilator/root.setting: FORCE
	$(call write_if_changed,echo $(abspath $(SIM_ROOT)))

$(SIM_BINARY): $(SIM_SOURCES) $(SIM_SOURCE)rtl/files.f $(SIM_BUILD)/verilator/root.setting
	mkdir -p $(SIM_BUILD)/verilator
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --timescale 1ns/1ps --top-module wryneck_tb -Mdir $(SIM_BUILD)/verilator \
	  $(SIM_CELLS) $(SIM_SOURCES) > $(SIM_BUILD)/verilator/build.log 2>&1 || (tail -40 $(SIM_BUILD)/verilator/build.log; false)

sim-build: $(SIM_BINARY)

sim: $(SIM_BINARY)
	$(SIM_BINARY) +test=$(TEST) +seed=$(SEED) $(SIM_ARGS) +period_ns=$(PERIOD_NS) | tee $(SIM_BUILD)/$(TEST)_$(SEED).log
	grep -E "^BENCH (PASS|FAIL)" $(SIM_BUILD)/$(TEST)_$(SEED).log | tail -1 | grep -q "BENCH PASS"

# Every run of design.json with the design checks, its time and verdict. A run fails on a
# failed design check or without BENCH PASS as its verdict.
sim-all: $(SIM_BINARY)
	@failed=0; \
	$(SIM_RUN_LIST) > $(SIM_BUILD)/runs.txt; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' =' '_-'); \
	  start=$$(date +%s.%N); \
	  $(SIM_BINARY) $$args +period_ns=$(PERIOD_NS) > $(SIM_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(SIM_BUILD)/$$name.log | tail -1); \
	  printf "%-40s %6.2f s  %s\n" "$$args" $$(echo "$$end - $$start" | bc) "$${verdict:-no verdict}"; \
	  grep -E "^FIGURE|DESIGN CHECK" $(SIM_BUILD)/$$name.log || true; \
	  test $$status -eq 0 && test "$$verdict" = "BENCH PASS" || failed=$$((failed + 1)); \
	done < $(SIM_BUILD)/runs.txt; \
	echo "$$failed runs failed"; \
	test $$failed -eq 0

# RANDOM START STATES
# Every run of design.json from a start of zeros and from each random start of SIM_STARTS,
# SIM_JOBS at a time, each job pinned to one CPU of SIM_CPUS. A run fails on a failed design
# check, a crash, a time-out or a verdict other than BENCH PASS.
SIM_STARTS ?= 1 2 3 4 5 6 7 8
SIM_JOBS ?= 4
SIM_CPUS ?= $(shell python3 -c 'import os; print(*sorted(os.sched_getaffinity(0))[:$(SIM_JOBS)])')
SIM_RUN_TIMEOUT ?= 300
SIM_RANDOM_DIR = $(SIM_BUILD)/random

define sim_random_job
set -- $$1
index=$$1
start=$$2
shift 2
args="$$*"
name=$$(echo "$$args" | tr -d '+' | tr ' =' '_-')_$$start
log=$(SIM_RANDOM_DIR)/$$name.log
case $$start in
  zeros) extra= ;;
  *) extra="+verilator+seed+$$start +verilator+rand+reset+2" ;;
esac
set -- $(SIM_CPUS)
shift $$SIM_SLOT
begin=$$(date +%s.%N)
timeout $(SIM_RUN_TIMEOUT) taskset -c $$1 $(abspath $(SIM_BINARY)) $$args $$extra +period_ns=$(PERIOD_NS) > $$log 2>&1
status=$$?
end=$$(date +%s.%N)
verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1)
if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then
  result=pass
elif [ $$status -eq 124 ]; then
  result="FAIL time-out"
else
  result="FAIL $$(grep -m1 -E "ERROR|Error|DESIGN CHECK" $$log | sed 's/.*DESIGN CHECK/DESIGN CHECK/' | cut -c1-100)"
fi
printf "%-44s %-6s %6.2f s  %s\n" "$$args" $$start $$(echo "$$end - $$begin" | bc) "$$result" > $(SIM_RANDOM_DIR)/$$index.result
endef

sim-random: $(SIM_BINARY)
	$(file >$(SIM_BUILD)/random_job.sh,$(sim_random_job))
	@rm -rf $(SIM_RANDOM_DIR); mkdir -p $(SIM_RANDOM_DIR); \
	$(SIM_RUN_LIST) > $(SIM_RANDOM_DIR)/runs.txt || exit 1; \
	index=0; \
	while read -r args; do \
	  for start in zeros $(SIM_STARTS); do \
	    index=$$((index + 1)); printf "%03d %s %s\n" $$index $$start "$$args"; \
	  done; \
	done < $(SIM_RANDOM_DIR)/runs.txt > $(SIM_RANDOM_DIR)/jobs.txt; \
	xargs -d '\n' -n 1 -P $(SIM_JOBS) --process-slot-var=SIM_SLOT sh $(SIM_BUILD)/random_job.sh \
	  < $(SIM_RANDOM_DIR)/jobs.txt; \
	printf "%-44s %-6s %8s  %s\n" run start time verdict; \
	cat $(SIM_RANDOM_DIR)/*.result 2>/dev/null; \
	runs=$$(wc -l < $(SIM_RANDOM_DIR)/jobs.txt); \
	results=$$(cat $(SIM_RANDOM_DIR)/*.result 2>/dev/null | wc -l); \
	failed=$$(cat $(SIM_RANDOM_DIR)/*.result 2>/dev/null | grep -c " FAIL"); \
	echo "$$failed of $$runs runs failed, $$((runs - results)) gave no result"; \
	test $$runs -gt 0 && test $$failed -eq 0 && test $$results -eq $$runs

$(SIM_BUILD)/poppy/files.f: $(SIM_SOURCES) $(SIM_SOURCE)rtl/files.f
	mkdir -p $(SIM_BUILD)/poppy
	printf "%s\n" -DFUNCTIONAL -DUNIT_DELAY= $(SIM_CELL_DIR)/primitives.v -v $(SIM_CELL_DIR)/sky130_fd_sc_hd.v \
	  $(abspath $(SIM_SOURCES)) > $@

sim-poppy: $(SIM_BUILD)/poppy/files.f
	cd $(SIM_BUILD)/poppy && poppy sim -f files.f --top wryneck_tb --seed $(SEED) --timescale 1ns/1ps \
	  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	  +test=$(TEST) +seed=$(SEED) $(SIM_ARGS) +period_ns=$(PERIOD_NS) | tee $(TEST)_$(SEED).log
	grep -E "^BENCH (PASS|FAIL)" $(SIM_BUILD)/poppy/$(TEST)_$(SEED).log | tail -1 | grep -q "BENCH PASS"

sim-poppy-all: $(SIM_BUILD)/poppy/files.f
	@$(SIM_RUN_LIST) | while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' =' '_-'); \
	  (cd $(SIM_BUILD)/poppy && poppy sim -f files.f --top wryneck_tb --seed 1 --timescale 1ns/1ps \
	    --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $$args +period_ns=$(PERIOD_NS) > $$name.log 2>&1); \
	  printf "%-40s %s\n" "$$args" "$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_BUILD)/poppy/$$name.log | tail -1)"; \
	done

# Short four-state run from an unknown start: the bench fails if rx_tready, cor_tvalid,
# hreadyout or hresp is unknown once reset has acted.
sim-xcheck: $(SIM_BUILD)/poppy/files.f
	cd $(SIM_BUILD)/poppy && poppy sim -f files.f --top wryneck_tb --seed 1 --timescale 1ns/1ps \
	  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	  +test=random_start +seed=1 +period_ns=$(PERIOD_NS) > xcheck.log 2>&1; \
	  status=$$?; grep -E "^(ERROR|BENCH)" xcheck.log | tail -5; \
	  test $$status -eq 0 && grep -E "^BENCH (PASS|FAIL)" xcheck.log | tail -1 | grep -q "BENCH PASS"

# FOUR-STATE RUN ON THE FINAL NETLIST
# The run of sim-xcheck on the routed netlist, with the PDK's cell models and no timing checks.
# The bench goes in without the design checks, which name the RTL's hierarchy.
XCHECK_NETLIST ?= $(FLOW_RESULTS)/6_final.v
XCHECK_DIR ?= $(SIM_BUILD)/xcheck_final

.PHONY: sim-xcheck-final
sim-xcheck-final: $(XCHECK_NETLIST) $(SIM_MODELS) $(SIM_BENCH)
	mkdir -p $(XCHECK_DIR)
	printf "%s\n" -DFUNCTIONAL -DUNIT_DELAY= $(SIM_CELL_DIR)/primitives.v -v $(SIM_CELL_DIR)/sky130_fd_sc_hd.v \
	  $(abspath $(SIM_MODELS) $(XCHECK_NETLIST) $(SIM_BENCH)) > $(XCHECK_DIR)/files.f
	cd $(XCHECK_DIR) && poppy sim -f files.f --top wryneck_tb --seed 1 --timescale 1ns/1ps -nospecify \
	  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	  +test=random_start +seed=1 +period_ns=$(PERIOD_NS) > xcheck.log 2>&1; \
	  status=$$?; grep -E "^(ERROR|BENCH)" xcheck.log | tail -5; \
	  test $$status -eq 0 && grep -E "^BENCH (PASS|FAIL)" xcheck.log | tail -1 | grep -q "BENCH PASS"

# SCAN SHIFT ON THE PLACED NETLIST
# Every chain's length comes from the stitching step's report, and the bench fails unless the
# pattern leaves each scan_out intact after exactly that many edges.
SCAN_NETLIST ?= $(FLOW_RESULTS)/placed.v
SCAN_CHAINS ?= $(BUILD)/reports/scan_chains.rpt
SCAN_SIM_DIR = $(SIM_BUILD)/scan
SCAN_LENGTHS = $(shell awk '!/^\#/ && NF >= 4 { count[$$1]++ } END { for (k in count) printf "+length%d=%d ", k, count[k] }' $(SCAN_CHAINS))

.PHONY: scan-sim
scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS) tests/scan/scan_shift_tb.sv $(SIM_MODELS)
	mkdir -p $(SCAN_SIM_DIR)
	printf "%s\n" -DFUNCTIONAL -DUNIT_DELAY= $(SIM_CELL_DIR)/primitives.v -v $(SIM_CELL_DIR)/sky130_fd_sc_hd.v \
	  $(abspath $(SIM_MODELS) $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv) > $(SCAN_SIM_DIR)/files.f
	cd $(SCAN_SIM_DIR) && poppy sim -f files.f --top scan_shift_tb --seed $(SEED) --timescale 1ns/1ps -nospecify \
	  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(SCAN_LENGTHS) +seed=$(SEED) > scan_shift.log 2>&1; \
	  status=$$?; grep -E "^(chain|scan_out|SCAN SHIFT|ERROR|Error)" scan_shift.log | tail -20; \
	  test $$status -eq 0 && grep -q "^SCAN SHIFT PASS" scan_shift.log

# SOLVER LENGTH SWEEP
# The solver alone over every set of dropped regressors (random sets past 12 regressors), each
# solution's length against the model's. SOLVER_TAPS builds it from a copy of the package with
# another tap count.
SOLVER_TAPS ?=
SOLVER_DIR = $(SIM_BUILD)/solver_length$(SOLVER_TAPS)
SOLVER_PACKAGE = $(if $(SOLVER_TAPS),$(SOLVER_DIR)/wryneck_pkg.sv,rtl/wryneck_pkg.sv)
SOLVER_SOURCES = rtl/sync_bit.sv rtl/gram_acc.sv rtl/sram_256x32.sv rtl/solver_multiplier.sv \
  rtl/solver_divider.sv rtl/solver_core.sv tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
  tb/im2c_model.sv tb/solver_length_tb.sv

.PHONY: sim-solver-length
sim-solver-length: $(SOLVER_SOURCES) rtl/wryneck_pkg.sv
	mkdir -p $(SOLVER_DIR)
	$(if $(SOLVER_TAPS),sed 's/parameter int TAPS = [0-9]*;/parameter int TAPS = $(SOLVER_TAPS);/' rtl/wryneck_pkg.sv > $(SOLVER_PACKAGE))
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --timescale 1ns/1ps --top-module solver_length_tb -Mdir $(SOLVER_DIR)/verilator \
	  $(SOLVER_PACKAGE) $(SOLVER_SOURCES) > $(SOLVER_DIR)/build.log 2>&1 || (tail -40 $(SOLVER_DIR)/build.log; false)
	$(SOLVER_DIR)/verilator/Vsolver_length_tb +seed=$(SEED) $(SIM_ARGS) > $(SOLVER_DIR)/run.log 2>&1; \
	  status=$$?; grep -E "^(trial|taps|ERROR)" $(SOLVER_DIR)/run.log | head -40; \
	  test $$status -eq 0 && tail -20 $(SOLVER_DIR)/run.log | grep -q "^SOLVER LENGTH PASS"
