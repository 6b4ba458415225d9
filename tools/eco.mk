# RELEASE 1.2 ECO (gatesyn, laypnr)
# The patch in eco/ is applied to a copy of the sources, the patched RTL is synthesized in a build
# folder of its own, and release 1.1's routed database takes on the changed cones by laypnr's
# update_netlist. Each later stage reads the database of the one before and writes its own, under
# the flow's variant eco, whose final report and GDS come from the flow itself.
ECO_PATCH := eco/release_1_2.patch
ECO_DIR := $(BUILD)/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_RESULTS := $(BUILD)/flow/results/sky130hd/$(DESIGN_NAME)/eco
ECO_REPORTS := $(ECO_DIR)/reports
ECO_START := $(FLOW_RESULTS)/6_final.odb
ECO_COPIED := rtl tb tests doc design.json
ECO_SYNTH := $(ECO_DIR)/synth/$(DESIGN_NAME).v
ECO_FINAL_DEF := $(ECO_RESULTS)/6_final.def
ECO_FINAL_NETLIST := $(ECO_RESULTS)/6_final.v
ECO_GDS := $(ECO_RESULTS)/$(DESIGN_NAME).gds
ECO_CHAINS := $(ECO_REPORTS)/scan_chains.rpt
ECO_HANDOFF := $(ECO_DIR)/handoff
ECO_SIGNOFF_CONFIG := signoff/$(DESIGN_NAME)_eco.toml
ECO_BRANCH_ONLY := $(ECO_DIR)/branch_only
ECO_BRANCH_ONLY_RESULTS := $(ECO_RESULTS)/branch_only
ECO_BRANCH_CLOCK := $(ECO_DIR)/branch_clock/reports
# A sink may move by this much with no cause named: the functional ECO against the branch-only
# layout, the branch stage against the release.
ECO_CLOCK_TOLERANCE_NS ?= 0.005
ECO_CLOCK_BRANCH := $(ECO_REPORTS)/branch.tsv
ECO_CLOCK_NEW_SINKS ?= u_bus_command.held_return[32]$$_DFF_P_/CLK
ECO_FILL_CELLS := $(addprefix sky130_fd_sc_hd__,fill_1 fill_2 fill_4 fill_8)

ECO_SESSION = ECO_LOAD_TCL=$(ROOT)/eco/load.tcl ECO_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
  ECO_LIBS="$(SLOW_LIB) $(SRAM_LIBS)"
# The stages run at a fixed thread count, since the router's result depends on it and the release
# run must give the routing that was recorded.
ECO_THREADS := 8
# Runs an ECO stage, and shows the end of its log on a failure
define eco_stage
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)/logs
	$(ECO_SESSION) $(1) $(LAYPNR) -no_splash -threads $(ECO_THREADS) -exit $(2) > $(ECO_REPORTS)/logs/$(3).log 2>&1 \
	  || { grep -v '^\[\|^read\|GRT-0250' $(ECO_REPORTS)/logs/$(3).log | tail -8; exit 1; }
	@grep '^eco \|^clock hold' $(ECO_REPORTS)/logs/$(3).log || true
endef

.PHONY: eco eco-source eco-synth eco-clock-check eco-sim-random eco-handoff eco-handoff-check eco-signoff

# PATCHED SOURCES
# A copy of the release's sources with the patch applied, a file list and a design.json that name
# the copy, redone when the patch or a copied file changes.
$(ECO_DIR)/source.sha: FORCE
	$(call write_if_changed,{ sha256sum $(ECO_PATCH) eco/source_paths.py; find $(ECO_COPIED) -type f | sort | xargs sha256sum; })

$(ECO_SOURCE)/applied: $(ECO_DIR)/source.sha
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	cd $(ECO_SOURCE) && patch -p1 --quiet --no-backup-if-mismatch < $(ROOT)/$(ECO_PATCH)
	$(PYTHON) eco/source_paths.py $(ECO_SOURCE)
	touch $@

eco-source: $(ECO_SOURCE)/applied

# PATCHED SYNTHESIS
# The same synthesis as the release's, in the ECO's own build folder
$(ECO_SYNTH): $(ECO_SOURCE)/applied FORCE
	@$(MAKE) --no-print-directory synth BUILD=$(ECO_DIR) FILE_LIST=$(ECO_SOURCE)/files.f

eco-synth: $(ECO_SYNTH)

# NETLIST MIRROR
# The patched netlist with the scan chains, port cells and register masters of the release's
# routed database, so that only the RTL change differs between them
$(ECO_DIR)/scan_map.tsv: $(ECO_START) eco/scan_map.tcl eco/load.tcl
	@mkdir -p $(ECO_REPORTS)/logs
	$(ECO_SESSION) ECO_START_ODB=$(ECO_START) SCAN_MAP=$@.new $(LAYPNR) -no_splash -exit eco/scan_map.tcl \
	  > $(ECO_REPORTS)/logs/scan_map.log 2>&1 || { tail -5 $(ECO_REPORTS)/logs/scan_map.log; exit 1; }
	mv $@.new $@

$(ECO_DIR)/mirror.v $(ECO_DIR)/mirror.rpt &: $(ECO_SYNTH) $(ECO_DIR)/scan_map.tsv eco/scan_mirror.py
	$(PYTHON) eco/scan_mirror.py $(ECO_SYNTH) $(ECO_DIR)/scan_map.tsv $(ECO_DIR)/mirror.v $(ECO_DIR)/mirror.rpt

# STAGES
$(ECO_RESULTS)/1_netlist.odb $(ECO_REPORTS)/changes.tsv &: $(ECO_START) $(ECO_DIR)/mirror.v tools/eco_netlist.tcl eco/load.tcl
	$(call eco_stage,ECO_START_ODB=$(ECO_START) ECO_MIRROR=$(ECO_DIR)/mirror.v ECO_CHANGES=$(ECO_REPORTS)/changes.tsv \
	  ECO_OUTPUT=$(ECO_RESULTS)/1_netlist.odb,tools/eco_netlist.tcl,1_netlist)

# Placement repairs hold on placement estimates with this margin, in both modes at both corners.
ECO_HOLD_MARGIN ?= 0.1
$(ECO_DIR)/hold_margin.setting: FORCE
	$(call write_if_changed,echo $(ECO_HOLD_MARGIN))

ECO_TIMING = ECO_FAST_LIBS="$(FAST_LIB) $(SRAM_LIBS)" ECO_FUNC_SDC=$(ROOT)/$(SDC_FUNC) ECO_SHIFT_SDC=$(ROOT)/$(SDC_SHIFT) \
  ECO_SET_RC=$(PLATFORM_DIR)/setRC.tcl ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_REPAIR_TCL=$(ROOT)/tools/eco_repair.tcl
$(ECO_RESULTS)/2_place.odb $(ECO_REPORTS)/fill_changes.tsv &: $(ECO_RESULTS)/2_branch.odb $(ECO_DIR)/hold_margin.setting eco/place.tcl tools/eco_repair.tcl eco/load.tcl $(SDC_FUNC) $(SDC_SHIFT)
	$(call eco_stage,ECO_INPUT=$(ECO_RESULTS)/2_branch.odb ECO_CHANGES=$(ECO_REPORTS)/changes.tsv ECO_FILL_CHANGES=$(ECO_REPORTS)/fill_changes.tsv \
	  $(ECO_TIMING) ECO_OUTPUT=$(ECO_RESULTS)/2_place.odb,eco/place.tcl,2_place)

# Layers of the nets that the ECO routes or extends (tools/eco_net_layers.tcl)
ECO_NET_LAYERS ?= met1-met2
$(ECO_DIR)/net_layers.setting: FORCE
	$(call write_if_changed,echo $(ECO_NET_LAYERS))

# CLOCK BRANCH
# The branch to the filter's total gate (the correction domain's latest sinks) is taken off the
# buffer that sends it out through the control block and back, and hung on a tap cell under the
# trunk that passes 75 um from it, with its new net on the clock layers. The stage runs ahead of
# the ECO's placement, at the tap site that the branch-only reference chose, so that the new
# cells are legalized round the tap.
ECO_BRANCH_SETTINGS := ECO_BRANCH_CELL=clkbuf_leaf_2__2756_ ECO_TAP_NET=clknet_leaf_0__2756_ \
  ECO_ROOT_GATE=u_cor_clock.u_gate.u_cell ECO_TAP_MASTER=sky130_fd_sc_hd__clkbuf_4 \
  ECO_TAP_NAME=clkbuf_tap_0__2756_ ECO_BRANCH_NET=clknet_tap_0__2756_ \
  ECO_BRANCH_GATE=u_filter.u_total_gate.u_cell/CLK ECO_BRANCH_AIM=3.45
ECO_BRANCH_LAYERS ?= met3-met4
$(ECO_DIR)/branch.setting: FORCE
	$(call write_if_changed,echo $(ECO_BRANCH_SETTINGS) $(ECO_BRANCH_LAYERS))

$(ECO_RESULTS)/2_branch.odb $(ECO_REPORTS)/branch.tsv $(ECO_REPORTS)/branch_fill.tsv $(ECO_REPORTS)/branch_shapes.tsv &: \
  $(ECO_RESULTS)/1_netlist.odb $(ECO_BRANCH_ONLY)/branch.tsv $(ECO_DIR)/branch.setting eco/branch.tcl eco/load.tcl
	$(call eco_stage,ECO_INPUT=$(ECO_RESULTS)/1_netlist.odb $(ECO_BRANCH_SETTINGS) ECO_BRANCH_FILE=$(ECO_REPORTS)/branch.tsv \
	  ECO_TAP_SITE=$(ECO_BRANCH_ONLY)/branch.tsv \
	  ECO_BRANCH_FILL=$(ECO_REPORTS)/branch_fill.tsv ECO_BRANCH_SHAPES=$(ECO_REPORTS)/branch_shapes.tsv \
	  ECO_OUTPUT=$(ECO_RESULTS)/2_branch.odb,eco/branch.tcl,2_branch)

$(ECO_RESULTS)/3_route.odb: $(ECO_DIR)/net_layers.setting $(ECO_RESULTS)/2_place.odb eco/route.tcl eco/clock_hold.tcl tools/eco_net_layers.tcl flow/pre_global_route.tcl
	$(call eco_stage,ECO_INPUT=$(ECO_RESULTS)/2_place.odb ECO_CHANGES=$(ECO_REPORTS)/changes.tsv ECO_OUTPUT=$@ \
	  ECO_GLOBAL_ROUTE_TCL=$(ROOT)/flow/pre_global_route.tcl ECO_NET_LAYERS_TCL=$(ROOT)/tools/eco_net_layers.tcl \
	  ECO_NET_LAYERS=$(ECO_NET_LAYERS) ECO_BRANCH_LAYERS=$(ECO_BRANCH_LAYERS) \
	  ECO_DRC_REPORT=$(ECO_REPORTS)/3_route_drc.rpt,eco/route.tcl,3_route)

$(ECO_RESULTS)/3_route.def: $(ECO_RESULTS)/3_route.odb flow/write_def.tcl
	DEF_SOURCE=$< DEF_OUTPUT=$@ $(LAYPNR) -exit flow/write_def.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

# BRANCH-ONLY REFERENCE
# Release 1.1's routed database with only the clock branch stage applied, routed and extracted
# as the ECO is. Its clock report is the reference for the functional change's own shifts.
$(ECO_BRANCH_ONLY)/changes.tsv:
	@mkdir -p $(@D)
	touch $@

$(ECO_BRANCH_ONLY_RESULTS)/2_branch.odb $(ECO_BRANCH_ONLY)/branch.tsv $(ECO_BRANCH_ONLY)/branch_shapes.tsv &: \
  $(ECO_START) $(ECO_DIR)/branch.setting eco/branch.tcl eco/load.tcl
	@mkdir -p $(ECO_BRANCH_ONLY_RESULTS) $(ECO_BRANCH_ONLY)
	$(call eco_stage,ECO_INPUT=$(ECO_START) $(ECO_BRANCH_SETTINGS) ECO_BRANCH_FILE=$(ECO_BRANCH_ONLY)/branch.tsv \
	  ECO_BRANCH_FILL=$(ECO_BRANCH_ONLY)/branch_fill.tsv ECO_BRANCH_SHAPES=$(ECO_BRANCH_ONLY)/branch_shapes.tsv \
	  ECO_OUTPUT=$(ECO_BRANCH_ONLY_RESULTS)/2_branch.odb,eco/branch.tcl,branch_only_2_branch)

$(ECO_BRANCH_ONLY_RESULTS)/3_route.odb: $(ECO_BRANCH_ONLY_RESULTS)/2_branch.odb $(ECO_BRANCH_ONLY)/changes.tsv $(ECO_DIR)/net_layers.setting \
  eco/route.tcl eco/clock_hold.tcl tools/eco_net_layers.tcl flow/pre_global_route.tcl
	$(call eco_stage,ECO_INPUT=$< ECO_CHANGES=$(ECO_BRANCH_ONLY)/changes.tsv ECO_OUTPUT=$@ \
	  ECO_GLOBAL_ROUTE_TCL=$(ROOT)/flow/pre_global_route.tcl ECO_NET_LAYERS_TCL=$(ROOT)/tools/eco_net_layers.tcl \
	  ECO_NET_LAYERS=$(ECO_NET_LAYERS) ECO_BRANCH_LAYERS=$(ECO_BRANCH_LAYERS) \
	  ECO_DRC_REPORT=$(ECO_BRANCH_ONLY)/3_route_drc.rpt,eco/route.tcl,branch_only_3_route)

$(ECO_BRANCH_ONLY_RESULTS)/3_route.def: $(ECO_BRANCH_ONLY_RESULTS)/3_route.odb flow/write_def.tcl
	DEF_SOURCE=$< DEF_OUTPUT=$@ $(LAYPNR) -exit flow/write_def.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

$(ECO_BRANCH_CLOCK)/clock_report.sinks: $(ECO_BRANCH_ONLY_RESULTS)/3_route.def scripts/clock_report.tcl
	@$(MAKE) --no-print-directory clock-report CLOCK_DEF=$< BUILD=$(ECO_DIR)/branch_clock || true
	@test -s $@ || { echo "branch-only clock report wrote no sink listing"; exit 1; }

.PHONY: eco-branch-only
eco-branch-only: $(ECO_BRANCH_CLOCK)/clock_report.sinks

# CLOCK CHECK BEFORE FILL
# Clock reports of release 1.1, of the branch-only reference and of the routed ECO, compared
# sink by sink by class: the branch against its aim and the insertion limit, the parents and the
# new register's leaf against the branch-only layout, and every other shift of the functional ECO
# against the branch-only layout, as coupling only where the clock path's extracted capacitance
# changed with it. The held clock nets' shapes
# and pins are compared with the release's, less the branch stage's record. The ECO stops here on
# a miss, or when a clock report fails its own limits. ECO_CLOCK_GATE=0 lets it go on to fill and
# GDS with the miss on record, and eco-clock-check still fails on it.
ECO_CLOCK_GATE ?= 1
ECO_CLOCK_RELEASE := $(ECO_DIR)/release_clock/reports/clock_report
ECO_CLOCK_BRANCH_ONLY := $(ECO_BRANCH_CLOCK)/clock_report
ECO_CLOCK_ROUTED := $(ECO_DIR)/routed_clock/reports/clock_report
ECO_CLOCK_SHAPES := $(ECO_DIR)/release_shapes.tsv $(ECO_BRANCH_ONLY)/clock_shapes.tsv $(ECO_REPORTS)/clock_shapes.tsv
ECO_CLOCK_RECORDS := $(ECO_BRANCH_ONLY)/branch_shapes.tsv $(ECO_REPORTS)/branch_shapes.tsv
ECO_MOVED_SINKS := $(ECO_REPORTS)/moved_sinks.tsv
ECO_CLOCK_INPUTS := $(addsuffix .sinks,$(ECO_CLOCK_RELEASE) $(ECO_CLOCK_BRANCH_ONLY) $(ECO_CLOCK_ROUTED)) \
  $(ECO_CLOCK_SHAPES) $(ECO_CLOCK_RECORDS) $(ECO_CLOCK_BRANCH)
ECO_CLOCK_COMPARE = $(foreach sink,$(ECO_CLOCK_NEW_SINKS),--new-sink '$(sink)') --tolerance $(ECO_CLOCK_TOLERANCE_NS) \
  --wiring $(ECO_CLOCK_SHAPES) $(ECO_CLOCK_RECORDS) \
  $(addsuffix .rpt,$(ECO_CLOCK_RELEASE) $(ECO_CLOCK_BRANCH_ONLY) $(ECO_CLOCK_ROUTED)) $(ECO_CLOCK_BRANCH)

# A clock report that fails its limits still writes its listing, which the compare judges; one
# that does not run leaves none. The release's DEF is read, not remade: its rule would call the
# flow again.
$(ECO_CLOCK_RELEASE).sinks: $(ECO_START) scripts/clock_report.tcl
	@rm -f $@
	@$(MAKE) --no-print-directory clock-report CLOCK_DEF=$(FLOW_RESULTS)/6_final.def \
	  BUILD=$(ECO_DIR)/release_clock > /dev/null 2>&1 || true
	@test -s $@ || { echo "no clock listing of the release in $@"; exit 1; }

$(ECO_CLOCK_ROUTED).sinks: $(ECO_RESULTS)/3_route.def scripts/clock_report.tcl
	@rm -f $@
	@$(MAKE) --no-print-directory clock-report CLOCK_DEF=$< BUILD=$(ECO_DIR)/routed_clock || true
	@test -s $@ || { echo "no clock listing of the routed ECO in $@"; exit 1; }

# Shapes and pins of every clock net
define clock_shapes
	@mkdir -p $(dir $(2))
	SHAPES_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" SHAPES_DEF=$(1) SHAPES_OUTPUT=$(2).new \
	  $(LAYPNR) -no_splash -threads 1 -exit eco/clock_shapes.tcl > $(2:.tsv=.log) 2>&1 \
	  || { tail -5 $(2:.tsv=.log); exit 1; }
	mv $(2).new $(2)
endef

$(ECO_DIR)/release_shapes.tsv: $(ECO_START) eco/clock_shapes.tcl $(SRAM_LEFS)
	$(call clock_shapes,$(FLOW_RESULTS)/6_final.def,$@)

$(ECO_BRANCH_ONLY)/clock_shapes.tsv: $(ECO_BRANCH_ONLY_RESULTS)/3_route.def eco/clock_shapes.tcl $(SRAM_LEFS)
	$(call clock_shapes,$<,$@)

$(ECO_REPORTS)/clock_shapes.tsv: $(ECO_RESULTS)/3_route.def eco/clock_shapes.tcl $(SRAM_LEFS)
	$(call clock_shapes,$<,$@)

$(ECO_REPORTS)/clock_check.rpt $(ECO_MOVED_SINKS) &: $(ECO_CLOCK_INPUTS) eco/clock_compare.py eco/clock_wiring.py
	$(PYTHON) eco/clock_compare.py $(ECO_CLOCK_COMPARE) --moved $(ECO_MOVED_SINKS) > $@.new; \
	  status=$$?; cat $@.new; mv $@.new $@; if [ $(ECO_CLOCK_GATE) = 1 ]; then exit $$status; fi

eco-clock-check: $(ECO_REPORTS)/clock_check.rpt
	@cat $<
	@grep -q '^clock compare: PASS' $<

# Each probe must see the check reject a bad input. On copies of the ECO's sink listing: a sink
# outside the branch given 6 ps on a clock path whose capacitance did not change, and a sink
# given 16 ps on a path whose capacitance grew. On a copy of the ECO's DEF, a held clock leaf
# lengthened by a few um. And release 1.1's layout with the buffer ahead of the total gate
# swapped for an inverter, which the clock report must reject. That layout is timed on placement
# estimates, because the inverter's pins lie where the buffer's do not, so its routed nets would
# extract without them. The probes read the check's inputs, not its verdict, so they run when the
# check fails.
ECO_CLOCK_PROBES := $(ECO_DIR)/clock_probes
ECO_CLOCK_INVERTED ?= clkbuf_leaf_2__2756_
ECO_CLOCK_LENGTHENED ?= clknet_leaf_0__2755_
ECO_CLOCK_LENGTHENED_UM ?= 3
.PHONY: eco-clock-check-probes
eco-clock-check-probes: $(ECO_CLOCK_INPUTS) eco/clock_compare.py eco/clock_wiring.py eco/clock_probes.py eco/clock_shapes.tcl
	@mkdir -p $(ECO_CLOCK_PROBES)
	$(PYTHON) eco/clock_probes.py shift $(ECO_CLOCK_PROBES) $(ECO_CLOCK_COMPARE)
	$(PYTHON) eco/clock_probes.py coupling $(ECO_CLOCK_PROBES) $(ECO_CLOCK_COMPARE)
	$(PYTHON) eco/clock_probes.py lengthen $(ECO_RESULTS)/3_route.def $(ECO_CLOCK_LENGTHENED) $(ECO_CLOCK_LENGTHENED_UM) \
	  $(ECO_CLOCK_PROBES)/lengthened.def
	$(call clock_shapes,$(ECO_CLOCK_PROBES)/lengthened.def,$(ECO_CLOCK_PROBES)/lengthened_shapes.tsv)
	$(PYTHON) eco/clock_probes.py wiring $(ECO_DIR)/release_shapes.tsv $(ECO_CLOCK_PROBES)/lengthened_shapes.tsv \
	  $(ECO_REPORTS)/branch_shapes.tsv $(ECO_CLOCK_LENGTHENED) \
	  $$(awk -F '\t' '$$1 == "branch_net" { print $$2 }' $(ECO_CLOCK_BRANCH)) $(foreach sink,$(ECO_CLOCK_NEW_SINKS),'$(sink)')
	$(PYTHON) eco/clock_probes.py invert $(FLOW_RESULTS)/6_final.def $(ECO_CLOCK_INVERTED) $(ECO_CLOCK_PROBES)/inverted.def
	@if $(MAKE) --no-print-directory clock-report CLOCK_DEF=$(ECO_CLOCK_PROBES)/inverted.def BUILD=$(ECO_CLOCK_PROBES) \
	  CLOCK_PARASITICS=placement > $(ECO_CLOCK_PROBES)/inverted.log 2>&1; then echo "clock probe invert: FAIL: the clock report passed"; exit 1; fi
	@grep -A3 '^sinks clocked on the falling edge: [1-9]' $(ECO_CLOCK_PROBES)/reports/clock_report.rpt \
	  || { echo "clock probe invert: FAIL: the clock report failed without naming an inverted sink"; exit 1; }
	@echo "clock probe invert: PASS (rejected)"


# TIMING OF THE MOVED SINKS
# Every sink that the clock check lists as moved by more than 1 ps, on release 1.1's layout and on
# the routed ECO before fill: the paths that it launches and those that it captures, setup at ss
# and hold at ff in both modes. Each layout is extracted once per corner by its functional session,
# whose SPEF the shift session reads, four sessions at a time on one thread each.
ECO_MOVED_CLASSES ?= branch old_parent new_parent
ECO_MOVED_DIR := $(ECO_REPORTS)/moved_timing

# Times the moved sinks into folder $(1) with the functional SDC $(2), reading the SPEFs that
# folder $(3) holds, or extracting them when $(3) is empty, writes the report $(4), and fails on a
# miss when $(5) is 1
define eco_moved_timing
	@mkdir -p $(1)
	@rm -f $(1)/*.rows $(if $(3),,$(1)/*.spef)
	@session() { \
	  MOVED_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" MOVED_LIBS="$$5 $(SRAM_LIBS)" MOVED_LAYOUT=$$1 MOVED_DEF=$$2 \
	  MOVED_MODE=$$3 MOVED_SDC=$$4 MOVED_CHECK=$$6 MOVED_PARASITICS=$$7 MOVED_SPEF=$(1)/$$1_$$6.spef \
	  MOVED_SINKS=$(ECO_MOVED_SINKS) MOVED_BRANCH=$(ECO_REPORTS)/branch.tsv MOVED_ROWS=$(1)/$$1_$$3_$$6.rows \
	  $(OPENROAD) -no_splash -threads 1 -exit eco/moved_timing.tcl > $(1)/$$1_$$3_$$6.log 2>&1; \
	}; \
	layouts="release:$(FLOW_RESULTS)/6_final.def eco:$(ECO_RESULTS)/3_route.def"; \
	for layout in $$layouts; do \
	  name=$${layout%%:*}; def=$${layout#*:}; \
	  session $$name $$def func $(2) $(SLOW_LIB) setup $(if $(3),$(3)/$${name}_setup.spef,$(CLASS_SS_PARASITICS)) & \
	  session $$name $$def func $(2) $(FAST_LIB) hold $(if $(3),$(3)/$${name}_hold.spef,$(CLASS_FF_PARASITICS)) & \
	done; wait; \
	for layout in $$layouts; do \
	  name=$${layout%%:*}; def=$${layout#*:}; \
	  session $$name $$def shift $(SDC_SHIFT) $(SLOW_LIB) setup $(or $(3),$(1))/$${name}_setup.spef & \
	  session $$name $$def shift $(SDC_SHIFT) $(FAST_LIB) hold $(or $(3),$(1))/$${name}_hold.spef & \
	done; wait
	@$(PYTHON) eco/moved_report.py $(ECO_MOVED_SINKS) $(1) $(ECO_MOVED_CLASSES) > $(4).new; \
	  status=$$?; mv $(4).new $(4); cat $(4); if [ $(5) = 1 ]; then exit $$status; fi
endef

$(ECO_REPORTS)/moved_timing.rpt: $(ECO_RESULTS)/3_route.def $(ECO_MOVED_SINKS) $(ECO_REPORTS)/branch.tsv eco/moved_timing.tcl \
  eco/moved_report.py $(SDC_FUNC) $(SDC_SHIFT)
	$(call eco_moved_timing,$(ECO_MOVED_DIR),$(SDC_FUNC),,$@,$(ECO_CLOCK_GATE))

.PHONY: eco-moved-timing
eco-moved-timing: $(ECO_REPORTS)/moved_timing.rpt
	@grep -q '^moved timing: PASS' $<

# The step must fail on the ECO with one moved sink's hold made negative: a copy of the functional
# SDC adds 1 ns of hold uncertainty at that sink's clock pin. It reads the SPEFs of the step above.
ECO_MOVED_PROBE_SINK ?= u_cor_command.held_return[0]$$_DFF_P_
ECO_MOVED_PROBES := $(ECO_DIR)/moved_probe
.PHONY: eco-moved-timing-probe
eco-moved-timing-probe: $(ECO_REPORTS)/moved_timing.rpt
	@mkdir -p $(ECO_MOVED_PROBES)
	@{ cat $(SDC_FUNC); echo 'set_clock_uncertainty -hold 1.0 [get_pins {$(ECO_MOVED_PROBE_SINK)/CLK}]'; } \
	  > $(ECO_MOVED_PROBES)/func.sdc
	$(call eco_moved_timing,$(ECO_MOVED_PROBES),$(ECO_MOVED_PROBES)/func.sdc,$(ECO_MOVED_DIR),$(ECO_MOVED_PROBES)/moved_timing.rpt,0)
	@report=$(ECO_MOVED_PROBES)/moved_timing.rpt; endpoint=$$(echo '$(ECO_MOVED_PROBE_SINK)' | sed 's/[$$]_[A-Z0-9_]*_$$//'); \
	  if grep -q '^moved timing: PASS' $$report; then echo "moved timing probe: FAIL: the step passed"; exit 1; fi; \
	  if grep -q '^failed: no ' $$report; then echo "moved timing probe: FAIL: rows are missing"; exit 1; fi; \
	  grep -q '^failed: negative ECO slack for .* hold func captured' $$report && grep -qF -- "-> $$endpoint/" $$report \
	    || { echo "moved timing probe: FAIL: no negative hold row into $$endpoint"; exit 1; }; \
	  echo "moved timing probe: PASS (rejected)"

$(ECO_RESULTS)/4_fill.odb: $(ECO_RESULTS)/3_route.odb $(ECO_REPORTS)/clock_check.rpt $(ECO_REPORTS)/moved_timing.rpt eco/fill.tcl
	$(call eco_stage,ECO_INPUT=$< ECO_OUTPUT=$@ ECO_FILL_CELLS="$(ECO_FILL_CELLS)",eco/fill.tcl,4_fill)

# FINAL REPORT AND GDS
# The filled database becomes the variant's 6_1_fill.odb, with the release's constraints, and the
# flow writes the final database, DEF, netlist, SPEF and merged GDS from it.
$(ECO_FINAL_DEF) $(ECO_RESULTS)/6_final.gds $(ECO_FINAL_NETLIST) &: $(ECO_RESULTS)/4_fill.odb $(FLOW_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/4_fill.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds > $(ECO_REPORTS)/logs/6_final.log 2>&1 \
	  || { tail -8 $(ECO_REPORTS)/logs/6_final.log; exit 1; }

$(ECO_GDS): $(ECO_RESULTS)/6_final.gds scripts/gds_pins.py
	klayout -b -r scripts/gds_pins.py -rd input=$< -rd output=$@ > $@.log 2>&1 \
	  || { rm -f $@; tail -5 $@.log; exit 1; }

# CHAIN REPORT
# The release's chains with the ECO's new flops behind their neighbours and its removed ones taken
# out. The floorplan check traces the chains in the layout against it.
$(ECO_CHAINS): $(BUILD)/reports/scan_chains.rpt $(ECO_DIR)/mirror.rpt eco/chain_report.py
	@mkdir -p $(@D)
	$(PYTHON) eco/chain_report.py $(BUILD)/reports/scan_chains.rpt $(ECO_DIR)/mirror.rpt > $@.new && mv $@.new $@

eco: $(ECO_FINAL_DEF) $(ECO_GDS) $(ECO_CHAINS)
	@cat $(ECO_REPORTS)/changes.tsv $(ECO_REPORTS)/fill_changes.tsv $(ECO_REPORTS)/branch_fill.tsv | cut -f1 | sort | uniq -c

# HAND-OFF VIEWS AND CHECKS OF THE ECO
# The release's recipes, on the ECO's layout and into the ECO's own folder
ECO_VIEW_ARGS = HANDOFF=$(ECO_HANDOFF) VIEW_DEF=$(ECO_FINAL_DEF) VIEW_GDS=$(ECO_GDS)
eco-handoff: $(ECO_FINAL_DEF) $(ECO_GDS)
	@$(MAKE) --no-print-directory handoff $(ECO_VIEW_ARGS)

eco-handoff-check: eco-handoff
	@$(MAKE) --no-print-directory handoff-check $(ECO_VIEW_ARGS)

eco-signoff: $(ECO_FINAL_DEF) $(ECO_GDS) $(ECO_SOURCE)/applied
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) -D build=$(BUILD) --out $(BUILD)/signoff/eco

# The project's checks of release 1.1, on the ECO's layout, netlist and patched sources
ECO_SIM = SIM_ROOT=$(ECO_SOURCE) SIM_BUILD=$(ECO_DIR)/sim
.PHONY: eco-clock-report eco-clock-paths eco-timing-classes eco-power-ratio eco-scan-sim eco-sim-all eco-xcheck \
  eco-xcheck-final eco-check-floorplan eco-check-constraints eco-handoff-check

eco-clock-report: $(ECO_FINAL_DEF)
	@$(MAKE) --no-print-directory clock-report BUILD=$(ECO_DIR) CLOCK_DEF=$(ECO_FINAL_DEF)

eco-clock-paths: $(ECO_FINAL_DEF)
	@$(MAKE) --no-print-directory clock-paths BUILD=$(ECO_DIR) CLOCK_DEF=$(ECO_FINAL_DEF)

eco-timing-classes: $(ECO_FINAL_DEF)
	@$(MAKE) --no-print-directory timing-classes BUILD=$(ECO_DIR) CLASS_DEF=$(ECO_FINAL_DEF)

eco-power-ratio: $(ECO_FINAL_NETLIST) $(ECO_SOURCE)/applied
	@$(MAKE) --no-print-directory power-ratio BUILD=$(ECO_DIR) $(ECO_SIM) POWER_NETLIST=$(ECO_FINAL_NETLIST) \
	  POWER_SPEF=$(ECO_RESULTS)/6_final.spef

eco-scan-sim: $(ECO_FINAL_NETLIST) $(ECO_CHAINS)
	@$(MAKE) --no-print-directory scan-sim BUILD=$(ECO_DIR) $(ECO_SIM) SCAN_NETLIST=$(ECO_FINAL_NETLIST) SCAN_CHAINS=$(ECO_CHAINS)

eco-sim-all: $(ECO_SOURCE)/applied
	@$(MAKE) --no-print-directory sim-all $(ECO_SIM)

eco-sim-random: $(ECO_SOURCE)/applied
	@$(MAKE) --no-print-directory sim-random $(ECO_SIM)

eco-xcheck: $(ECO_SOURCE)/applied
	@$(MAKE) --no-print-directory sim-xcheck $(ECO_SIM)

eco-xcheck-final: $(ECO_FINAL_NETLIST) $(ECO_SOURCE)/applied
	@$(MAKE) --no-print-directory sim-xcheck-final $(ECO_SIM) XCHECK_NETLIST=$(ECO_FINAL_NETLIST)

eco-check-floorplan: $(ECO_FINAL_DEF) $(ECO_CHAINS)
	@$(MAKE) --no-print-directory check-floorplan CHECKED_PLACEMENT=$(ECO_FINAL_DEF) CHECKED_CHAINS=$(ECO_CHAINS)

eco-check-constraints: $(ECO_FINAL_DEF)
	@$(MAKE) --no-print-directory check-constraints CONSTRAINT_DEF=$(ECO_FINAL_DEF)

# The ECO's bench and coverage through the sign-off command, for CI
.PHONY: signoff-eco-function
signoff-eco-function: $(ECO_SOURCE)/applied
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -D build=$(BUILD) --only lock,design,bench,coverage --out $(BUILD)/signoff/ci_eco_function

# LAYOUT PICTURE OF THE ECO
# The routed ECO with every cell that it added marked
.PHONY: eco-image
eco-image: $(ECO_FINAL_DEF)
	@mkdir -p $(ECO_REPORTS)
	grep -h '^added' $(ECO_REPORTS)/changes.tsv | cut -f2 > $(ECO_REPORTS)/marked.txt
	grep -h 'eco placement: [a-z_]* added' $(ECO_REPORTS)/logs/2_place.log | awk '{ print $$5 }' >> $(ECO_REPORTS)/marked.txt
	awk -F '\t' '$$1 == "branch_root" { sub("/.*", "", $$2); print $$2 }' $(ECO_REPORTS)/branch.tsv >> $(ECO_REPORTS)/marked.txt
	awk -F '\t' '$$1 == "branch_net" { print $$2 }' $(ECO_REPORTS)/branch.tsv > $(ECO_REPORTS)/drawn_nets.txt
	@$(MAKE) --no-print-directory layout-image IMAGE_DEF=$(ECO_FINAL_DEF) IMAGE_FILE=$(ECO_REPORTS)/routed_eco.png \
	  IMAGE_MARKS=$(ECO_REPORTS)/marked.txt IMAGE_NETS=$(ECO_REPORTS)/drawn_nets.txt
