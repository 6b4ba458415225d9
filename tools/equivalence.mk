EQCHECK ?= eqcheck
EQUIV_DIR := $(BUILD)/equivalence
EQUIV_CLOCKS := rx_clk tx_clk hclk scan_clk
EQUIV_WALL_S ?= 1800
EQUIV_THREADS ?= $(THREADS)

.PHONY: equivalence equivalence-synth equivalence-placed
equivalence: equivalence-synth equivalence-placed

# REFERENCE (gatesyn ref)
# The SRAMs and the clock mux and root gate cells come from their Liberty in both designs, so the
# macros are compared at their pins and the kit cells by their functions.
$(EQUIV_DIR)/ref.v: $(FILE_LIST) $(RTL_FILES) $(SLOW_LIB) $(SRAM_LIBS)
	@mkdir -p $(@D)
	$(GATESYN) ref --top $(DESIGN_NAME) --lib $(SLOW_LIB) $(addprefix --lib ,$(SRAM_LIBS)) \
	  --findings $(EQUIV_DIR)/ref.findings -o $@ $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; rm -f $@; exit 1; }

$(EQUIV_DIR)/%/in/ref.v: $(EQUIV_DIR)/ref.v
	@mkdir -p $(@D)
	cp $< $<.boxes $(@D)/

# NETLISTS
# Both proofs take the stages of the synthesis run as hints.
$(EQUIV_DIR)/synth/in/netlist.v: $(SYNTH_DIR)/netlist.v
	@mkdir -p $(@D)
	rm -rf $(@D)/stages
	cp -r $(SYNTH_DIR)/stages $(@D)/stages
	cp $< $@

$(EQUIV_DIR)/placed/in/netlist.v: $(FLOW_RESULTS)/3_place.odb $(SYNTH_DIR)/netlist.v scripts/write_netlist.tcl
	@mkdir -p $(@D)
	rm -rf $(@D)/stages
	cp -r $(SYNTH_DIR)/stages $(@D)/stages
	NETLIST_SOURCE=$< NETLIST_OUTPUT=$@ $(LAYPNR) -exit scripts/write_netlist.tcl > $(@D)/../write_netlist.log 2>&1 \
	  || { tail -20 $(@D)/../write_netlist.log; rm -f $@; exit 1; }

# JOB (eqcheck)
# The reference holds x where the RTL reads past the end of an array (ref.findings, kind x), so
# an x of the reference may take any value. With four clocks the pulse rule stays off.
# The proof is of functional mode, with test_mode and scan_en held low. With them free, the
# reset bypasses and root muxes of shift mode left it without an answer after nine minutes.
empty :=
space := $(empty) $(empty)
comma := ,
yaml_list = [$(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))]

equivalence_job = \
  echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
  echo "liberty_files: $(call yaml_list,$(realpath $(SLOW_LIB) $(SRAM_LIBS)))"; \
  echo "mode: replace"; \
  echo "golden_x: dont_care"; \
  echo "coarse_cells: true"; \
  echo "clock: $(call yaml_list,$(EQUIV_CLOCKS))"; \
  echo "control_rule: off"; \
  echo "constants: {test_mode: 0, scan_en: 0}"; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(EQUIV_THREADS)"; \
  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'eqcheck.log'"

$(EQUIV_DIR)/%/job.yaml: FORCE $(SLOW_LIB) $(SRAM_LIBS)
	$(call write_if_changed,{ $(equivalence_job); })

# PROOF (eqcheck)
# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the
# real folder and reads its inputs from in/. Only exit 0 is a proof, and 2 is no answer.
equivalence-synth equivalence-placed: equivalence-%: $(EQUIV_DIR)/%/in/ref.v $(EQUIV_DIR)/%/in/netlist.v $(EQUIV_DIR)/%/job.yaml
	cd "$$(realpath $(EQUIV_DIR)/$*)" && rm -rf eqcheck.work.* report.json && \
	  { $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -6 run.log; \
	    echo "eqcheck on the $* netlist: exit $$status"; exit $$status; }
