DESIGN_JSON ?= design.json
export FLOW_DIR ?= build/flow
LOG_DIR = $(FLOW_DIR)/logs
REPORT_DIR = $(FLOW_DIR)/reports

PYTHON_EXE ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
THREADS ?= 4
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

design_field = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("$(1)") or []))')
export RTL_FILES := $(call design_field,files)
export RTL_INCLUDES := $(call design_field,inc)

CONSTRAINTS = constraints/clocks.tcl constraints/func.sdc constraints/shift.sdc
TIMING_INPUTS = $(CONSTRAINTS) flow/settings.tcl flow/wire_rc.tcl flow/report_timing.tcl

.PHONY: synth synth-units scan FORCE
.DELETE_ON_ERROR:

# synthesis
SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) flow/settings.tcl flow/synth.tcl

synth: $(FLOW_DIR)/1_synth.v $(REPORT_DIR)/1_synth/timing.txt

$(FLOW_DIR)/1_synth.sha256: $(SYNTH_INPUTS)
$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.sha256
	@mkdir -p $(LOG_DIR)
	$(YOSYS) -q -l $(LOG_DIR)/1_synth.log -c flow/synth.tcl

$(FLOW_DIR)/1_synth_timing.sha256: $(FLOW_DIR)/1_synth.v $(TIMING_INPUTS)
$(REPORT_DIR)/1_synth/timing.txt: TIMING_DESIGN = $(FLOW_DIR)/1_synth.v

# Flat synthesis leaves no trace of the unit in a combinational cell, so the unit counts come from a
# second synthesis that keeps the units apart.
synth-units: $(REPORT_DIR)/1_synth/units.txt

$(FLOW_DIR)/1_synth_units.sha256: $(SYNTH_INPUTS)
$(REPORT_DIR)/1_synth/units.txt: $(FLOW_DIR)/1_synth_units.sha256
	@mkdir -p $(LOG_DIR)
	SYNTH_UNITS=1 $(YOSYS) -q -l $(LOG_DIR)/1_synth_units.log -c flow/synth.tcl

# scan replacement
scan: $(FLOW_DIR)/2_scan.odb $(REPORT_DIR)/2_scan/timing.txt

$(FLOW_DIR)/2_scan.sha256: $(FLOW_DIR)/1_synth.v flow/settings.tcl flow/scan.tcl
$(FLOW_DIR)/2_scan.odb: $(FLOW_DIR)/2_scan.sha256
	@mkdir -p $(LOG_DIR)
	$(OPENROAD_RUN) -log $(LOG_DIR)/2_scan.log flow/scan.tcl > /dev/null

$(FLOW_DIR)/2_scan_timing.sha256: $(FLOW_DIR)/2_scan.odb $(TIMING_INPUTS)
$(REPORT_DIR)/2_scan/timing.txt: TIMING_DESIGN = $(FLOW_DIR)/2_scan.odb

# timing reports
$(REPORT_DIR)/%/timing.txt: $(FLOW_DIR)/%_timing.sha256
	@mkdir -p $(LOG_DIR) $(@D)
	TIMING_DESIGN=$(TIMING_DESIGN) REPORT_DIR=$(@D) $(OPENROAD_RUN) -log $(LOG_DIR)/$*_timing.log flow/report_timing.tcl > /dev/null

# stage stamps
# A stamp holds the sha256 of its stage's inputs and is rewritten only when one of them changes, so a
# stage is redone for new content and never for a newer date alone.
$(FLOW_DIR)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

.PHONY: floorplan pdn place check-floorplan

# floorplan
floorplan: $(FLOW_DIR)/3_floorplan.odb

$(FLOW_DIR)/3_floorplan.sha256: $(FLOW_DIR)/2_scan.odb flow/settings.tcl flow/floorplan.tcl
$(FLOW_DIR)/3_floorplan.odb: $(FLOW_DIR)/3_floorplan.sha256
	@mkdir -p $(LOG_DIR)
	$(OPENROAD_RUN) -log $(LOG_DIR)/3_floorplan.log flow/floorplan.tcl > /dev/null

# power grid
pdn: $(FLOW_DIR)/4_pdn.odb

$(FLOW_DIR)/4_pdn.sha256: $(FLOW_DIR)/3_floorplan.odb flow/settings.tcl flow/pdn.tcl
$(FLOW_DIR)/4_pdn.odb: $(FLOW_DIR)/4_pdn.sha256
	@mkdir -p $(LOG_DIR)
	$(OPENROAD_RUN) -log $(LOG_DIR)/4_pdn.log flow/pdn.tcl > /dev/null

# placement
# save_image needs a Qt platform, and offscreen works without a display.
place: $(FLOW_DIR)/5_place.odb $(REPORT_DIR)/5_place/timing.txt

$(FLOW_DIR)/5_place.sha256: $(FLOW_DIR)/4_pdn.odb constraints/clocks.tcl constraints/func.sdc \
  flow/settings.tcl flow/wire_rc.tcl flow/fanout_tree.tcl flow/place.tcl
$(FLOW_DIR)/5_place.odb: $(FLOW_DIR)/5_place.sha256
	@mkdir -p $(LOG_DIR)
	QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) -log $(LOG_DIR)/5_place.log flow/place.tcl > /dev/null

$(FLOW_DIR)/5_place_timing.sha256: $(FLOW_DIR)/5_place.odb $(TIMING_INPUTS)
$(REPORT_DIR)/5_place/timing.txt: TIMING_DESIGN = $(FLOW_DIR)/5_place.odb

# The outline was sized at RTL freeze (commit 55d5e75) for 46% from the scan netlist's cells and the
# macros (specification, Floorplan). The changes after freeze add cells inside that outline, so the
# target is held by the frozen area and the placed utilization is reported.
FROZEN_AREA_UM2 = 1561225
check-floorplan: $(FLOW_DIR)/5_place.odb
	$(PYTHON_EXE) scripts/check_floorplan.py $(FLOW_DIR)/5_place.def --frozen-area $(FROZEN_AREA_UM2)

# verification
.PHONY: test pytest bench mutants bench-quiet model ci early signoff xcheck

SIGNOFF_CONFIG = signoff/sinu_tsp.toml
SIGNOFF_JOBS ?= 4
# runs/signoff.csv is renewed by a run of its own with --record, since a release run only compares with it.
SIGNOFF_ARGS ?=
SIM_DIR = build/sim
SRAM_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS = $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_VERILOG)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(SRAM_VERILOG)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  tb/models/sg13g2_slgcp_1.v

pytest:
	/usr/bin/python3 -m pytest -q -p no:cacheprovider tests

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants

# The quiet-period run needs over seven million cycles, so it stays out of the short bench set and is
# built here with the same bench.
$(SIM_DIR)/bench: $(RTL_FILES) tb/sinu_tsp_tb.sv tb/models/sg13g2_slgcp_1.v
	@mkdir -p $(SIM_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -DFUNCTIONAL --top-module sinu_tsp_tb -o bench --Mdir $(SIM_DIR) -j $(THREADS) \
	  $(SIM_MODELS) $(RTL_FILES) tb/sinu_tsp_tb.sv > $(SIM_DIR)/build.log 2>&1

bench-quiet: $(SIM_DIR)/bench
	$(SIM_DIR)/bench +test=quiet +period_ns=6.666 > $(SIM_DIR)/quiet.log 2>&1
	! grep -q "BENCH FAIL" $(SIM_DIR)/quiet.log
	test "$$(grep -v '^- ' $(SIM_DIR)/quiet.log | tail -1)" = "BENCH PASS"

model:
	$(PYTHON_EXE) model/gen_cases.py

early: $(FLOW_DIR)/5_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/5_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

test: pytest xcheck mutants bench-quiet

ci: test place check-floorplan early macro-reset-scan

.PHONY: chains scan-shift

# scan chains
chains: $(FLOW_DIR)/6_chains.odb $(REPORT_DIR)/6_chains/timing.txt

$(FLOW_DIR)/6_chains.sha256: $(FLOW_DIR)/5_place.odb constraints/clocks.tcl constraints/shift.sdc \
  flow/settings.tcl flow/wire_rc.tcl flow/fanout_tree.tcl flow/chains.tcl
$(FLOW_DIR)/6_chains.odb: $(FLOW_DIR)/6_chains.sha256
	@mkdir -p $(LOG_DIR)
	$(OPENROAD_RUN) -log $(LOG_DIR)/6_chains.log flow/chains.tcl > /dev/null

$(FLOW_DIR)/6_chains_timing.sha256: $(FLOW_DIR)/6_chains.odb $(TIMING_INPUTS)
$(REPORT_DIR)/6_chains/timing.txt: TIMING_DESIGN = $(FLOW_DIR)/6_chains.odb

scan-shift: $(FLOW_DIR)/6_chains.odb
	$(PYTHON_EXE) scripts/scan_shift.py $(FLOW_DIR)/6_chains.v --work $(FLOW_DIR)/scan_shift \
	  --threads $(THREADS) --cut-stage

.PHONY: cts groute route eco finish power-sources

# clock tree
# The routing stages run one OpenROAD session at a time, at ROUTE_THREADS.
ROUTE_THREADS ?= 8
ROUTE_RUN = $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit
SDC_FILES = constraints/clocks.tcl constraints/func.sdc constraints/shift.sdc

# clock tree reports
# Each corner is timed in a session of its own, on the placement estimate after the tree and on its own
# extracted SPEF on the final layout. The report fails on a root gate without registers.
CLOCK_TREE_INPUTS = $(SDC_FILES) flow/settings.tcl flow/wire_rc.tcl flow/clock_tree.tcl
CLOCK_CORNERS = slow fast
CTS_CLOCK_REPORTS = $(foreach corner,$(CLOCK_CORNERS),$(REPORT_DIR)/7_cts/clock_tree_$(corner).txt)
FINAL_CLOCK_REPORTS = $(foreach corner,$(CLOCK_CORNERS),$(REPORT_DIR)/10_final/clock_tree_$(corner).txt)

cts: $(FLOW_DIR)/7_cts.odb $(CTS_CLOCK_REPORTS)

$(FLOW_DIR)/7_cts.sha256: $(FLOW_DIR)/6_chains.odb $(SDC_FILES) flow/settings.tcl flow/wire_rc.tcl \
  flow/clock_report.tcl flow/cts.tcl
$(FLOW_DIR)/7_cts.odb: $(FLOW_DIR)/7_cts.sha256
	@mkdir -p $(LOG_DIR)
	$(ROUTE_RUN) -log $(LOG_DIR)/7_cts.log flow/cts.tcl > /dev/null

.PHONY: clock-tree

clock-tree: $(FINAL_CLOCK_REPORTS)

$(REPORT_DIR)/7_cts/clock_tree_%.txt: $(FLOW_DIR)/7_cts.odb $(CLOCK_TREE_INPUTS)
	@mkdir -p $(LOG_DIR) $(@D)
	CLOCK_DESIGN=$< CLOCK_CORNER=$* CLOCK_REPORT=$@ \
	  $(OPENROAD_RUN) -log $(LOG_DIR)/7_cts_clock_tree_$*.log flow/clock_tree.tcl > /dev/null

# CLOCK_POWER may name the power script's per-instance report of the final layout, which adds the power
# of each level to the final reports.
CLOCK_POWER ?=

$(REPORT_DIR)/10_final/clock_tree_%.txt: $(FLOW_DIR)/10_final.odb $(CLOCK_TREE_INPUTS) $(CLOCK_POWER)
	@mkdir -p $(LOG_DIR) $(@D)
	CLOCK_DESIGN=$< CLOCK_CORNER=$* CLOCK_SPEF=$(FLOW_DIR)/9_eco.$*.spef CLOCK_REPORT=$@ \
	  $(if $(CLOCK_POWER),CLOCK_POWER=$(CLOCK_POWER)) \
	  $(OPENROAD_RUN) -log $(LOG_DIR)/10_final_clock_tree_$*.log flow/clock_tree.tcl > /dev/null

# global route
groute: $(FLOW_DIR)/8_groute.odb

$(FLOW_DIR)/8_groute.sha256: $(FLOW_DIR)/7_cts.odb $(SDC_FILES) flow/settings.tcl flow/wire_rc.tcl \
  flow/global_route.tcl
$(FLOW_DIR)/8_groute.odb: $(FLOW_DIR)/8_groute.sha256
	@mkdir -p $(LOG_DIR)
	QT_QPA_PLATFORM=offscreen $(ROUTE_RUN) -log $(LOG_DIR)/8_groute.log flow/global_route.tcl > /dev/null

# detailed route
route: $(FLOW_DIR)/9_route.odb

$(FLOW_DIR)/9_route.sha256: $(FLOW_DIR)/8_groute.odb $(SDC_FILES) flow/settings.tcl flow/extract.tcl \
  flow/detail_route.tcl
$(FLOW_DIR)/9_route.odb: $(FLOW_DIR)/9_route.sha256
	@mkdir -p $(LOG_DIR)
	$(ROUTE_RUN) -log $(LOG_DIR)/9_route.log flow/detail_route.tcl > /dev/null

# repair on extracted parasitics
eco: $(FLOW_DIR)/9_eco.odb

$(FLOW_DIR)/9_eco.sha256: $(FLOW_DIR)/9_route.odb $(SDC_FILES) flow/settings.tcl flow/wire_rc.tcl \
  flow/extract.tcl flow/clock_report.tcl flow/eco.tcl
# Rounds run until one meets setup and hold at every corner in both modes, or ECO_ROUNDS have run,
# and the last round's database and parasitics become the stage's result.
ECO_ROUNDS ?= 3
$(FLOW_DIR)/9_eco.odb: $(FLOW_DIR)/9_eco.sha256
	@mkdir -p $(LOG_DIR)
	rm -f $(FLOW_DIR)/9_eco_*
	round=1; while :; do \
	  ECO_ROUND=$$round $(ROUTE_RUN) -log $(LOG_DIR)/9_eco_$$round.log flow/eco.tcl > /dev/null || exit 1; \
	  if [ -f $(FLOW_DIR)/9_eco_$$round.met ] || [ $$round -ge $(ECO_ROUNDS) ]; then break; fi; \
	  round=$$((round + 1)); \
	done; \
	for suffix in slow.spef typical.spef fast.spef odb; do \
	  cp $(FLOW_DIR)/9_eco_$$round.$$suffix $(FLOW_DIR)/9_eco.$$suffix || exit 1; \
	done

# fill, views and stream
FINAL_VIEWS = $(FLOW_DIR)/10_final.odb $(FLOW_DIR)/10_final.def $(FLOW_DIR)/10_final.v $(FLOW_DIR)/10_final.gds

finish: $(FINAL_VIEWS)

$(FLOW_DIR)/10_final.sha256: $(FLOW_DIR)/9_eco.odb flow/settings.tcl flow/finish.tcl flow/stream_gds.py
$(FINAL_VIEWS) &: $(FLOW_DIR)/10_final.sha256
	@mkdir -p $(LOG_DIR)
	QT_QPA_PLATFORM=offscreen PYTHON_EXE=$(PYTHON_EXE) $(ROUTE_RUN) -log $(LOG_DIR)/10_final.log flow/finish.tcl > /dev/null

# hand-off views
# The netlist, LEF and SPEF come from one session on the final database. Each corner's timing model and
# each mode's SDC are then written in a session of their own.
VIEW_DIR = build/views
VIEW_ODB ?= $(FLOW_DIR)/10_final.odb
VIEW_INPUTS = $(FINAL_VIEWS) $(VIEW_ODB) $(SDC_FILES) flow/settings.tcl flow/extract.tcl flow/views.tcl
VIEW_RUN = VIEW_DIR=$(VIEW_DIR) VIEW_ODB=$(VIEW_ODB) $(OPENROAD_RUN)
LAYOUT_VIEWS = $(VIEW_DIR)/sinu_tsp.v $(VIEW_DIR)/sinu_tsp.lef \
  $(VIEW_DIR)/sinu_tsp_slow.spef $(VIEW_DIR)/sinu_tsp_typical.spef $(VIEW_DIR)/sinu_tsp_fast.spef
TIMING_VIEWS = $(VIEW_DIR)/sinu_tsp_slow.lib $(VIEW_DIR)/sinu_tsp_fast.lib \
  $(VIEW_DIR)/sinu_tsp_func.sdc $(VIEW_DIR)/sinu_tsp_shift.sdc
NOMINAL_MODELS = $(VIEW_DIR)/sinu_tsp_slow_nominal.lib $(VIEW_DIR)/sinu_tsp_fast_nominal.lib

.PHONY: views compare-views

views: $(LAYOUT_VIEWS) $(TIMING_VIEWS) $(VIEW_DIR)/sinu_tsp.gds
	ls -l $(VIEW_DIR)

$(VIEW_DIR)/sinu_tsp.gds: $(FLOW_DIR)/10_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(LAYOUT_VIEWS) &: $(VIEW_INPUTS)
	@mkdir -p $(VIEW_DIR) $(LOG_DIR)
	VIEW=layout $(VIEW_RUN) -log $(LOG_DIR)/views_layout.log flow/views.tcl > /dev/null

# The session of each model also leaves the model as OpenSTA wrote it, without derates, which the
# comparison below times without derates.
$(VIEW_DIR)/sinu_tsp_slow.lib $(VIEW_DIR)/sinu_tsp_fast.lib: $(VIEW_DIR)/sinu_tsp_%.lib: $(VIEW_INPUTS) \
  $(VIEW_DIR)/sinu_tsp_%.spef $(VIEW_DIR)/sinu_tsp_%_edges.tcl
	VIEW=$* $(VIEW_RUN) -log $(LOG_DIR)/views_$*.log flow/views.tcl > /dev/null

# the edges that the SDC's drivers give at the inputs, at which each model is written
$(VIEW_DIR)/sinu_tsp_slow_edges.tcl $(VIEW_DIR)/sinu_tsp_fast_edges.tcl: $(VIEW_DIR)/sinu_tsp_%_edges.tcl: \
  $(VIEW_INPUTS) $(VIEW_DIR)/sinu_tsp_%.spef
	VIEW=$*_edges $(VIEW_RUN) -log $(LOG_DIR)/views_$*_edges.log flow/views.tcl > /dev/null

$(NOMINAL_MODELS): $(VIEW_DIR)/sinu_tsp_%_nominal.lib: $(VIEW_DIR)/sinu_tsp_%.lib
	test -f $@

$(VIEW_DIR)/sinu_tsp_func.sdc $(VIEW_DIR)/sinu_tsp_shift.sdc: $(VIEW_DIR)/sinu_tsp_%.sdc: $(VIEW_INPUTS) \
  $(VIEW_DIR)/sinu_tsp_slow.spef
	VIEW=$* $(VIEW_RUN) -log $(LOG_DIR)/views_$*.log flow/views.tcl > /dev/null

# timing models against the block's own timing
# The run at the model's edges holds the model to the block where both see the edges that the model
# was written at, and the other run with the SDC's drivers shows what the chip sees.
compare-views: $(LAYOUT_VIEWS) $(TIMING_VIEWS) $(NOMINAL_MODELS)
	status=0; \
	$(PYTHON_EXE) scripts/compare_views.py --views $(VIEW_DIR) --odb $(VIEW_ODB) --model-edges \
	  --work build/compare_views_edges --threads $(THREADS) --table build/compare_views_edges/table.rst || status=1; \
	$(PYTHON_EXE) scripts/compare_views.py --views $(VIEW_DIR) --odb $(VIEW_ODB) \
	  --work build/compare_views --threads $(THREADS) --table build/compare_views/table.rst || status=1; \
	exit $$status

# clock arrivals against the edge at the clock pins
# The models are written at the edge of the SDC's driver. These reports give the registers' arrivals at
# an ideal edge, at that edge and at slower ones, without the driver's own delay.
CLOCK_EDGE_REPORTS = $(foreach corner,$(CLOCK_CORNERS),$(REPORT_DIR)/10_final/clock_edges_$(corner).txt)

.PHONY: clock-edges

clock-edges: $(CLOCK_EDGE_REPORTS)
	cat $^

$(REPORT_DIR)/10_final/clock_edges_%.txt: $(FLOW_DIR)/10_final.odb $(VIEW_DIR)/sinu_tsp_%_edges.tcl \
  $(SDC_FILES) flow/settings.tcl flow/clock_edges.tcl
	@mkdir -p $(LOG_DIR) $(@D)
	CLOCK_DESIGN=$< CLOCK_CORNER=$* CLOCK_SPEF=$(FLOW_DIR)/9_eco.$*.spef CLOCK_EDGES=$(VIEW_DIR)/sinu_tsp_$*_edges.tcl \
	  CLOCK_REPORT=$@ $(OPENROAD_RUN) -log $(LOG_DIR)/10_final_clock_edges_$*.log flow/clock_edges.tcl > /dev/null

# supply feed points for the IR-drop check
TOPMETAL2_PITCH ?= 100

power-sources: signoff/power_sources.toml

signoff/power_sources.toml: $(FLOW_DIR)/10_final.def scripts/power_sources.py
	$(PYTHON_EXE) scripts/power_sources.py $< $@ --pitch $(TOPMETAL2_PITCH)

xcheck:
	$(PYTHON_EXE) scripts/reset_xcheck.py

.PHONY: power power-estimate

# idle over full-load power
# Both workloads run on the final netlist, and every pin takes its activity from the trace of its window.
power: $(FINAL_VIEWS)
	$(PYTHON_EXE) scripts/power_ratio.py $(FLOW_DIR)/10_final.odb --netlist $(FLOW_DIR)/10_final.v \
	  --spef $(FLOW_DIR)/9_eco.typical.spef --work build/power_final --threads $(THREADS)

# The same measurement on a stage before routing, with placement estimates for the wires, to judge a
# change early. Its figures are estimates and bind nothing.
ESTIMATE_STAGE ?= 8_groute
ESTIMATE_DIR ?= build/power_estimate
power-estimate: $(FLOW_DIR)/$(ESTIMATE_STAGE).odb flow/power_estimate.tcl
	@mkdir -p $(ESTIMATE_DIR)
	ESTIMATE_ODB=$< ESTIMATE_SPEF=$(ESTIMATE_DIR)/estimate.spef ESTIMATE_NETLIST=$(ESTIMATE_DIR)/estimate.v \
	  $(OPENROAD_RUN) -log $(ESTIMATE_DIR)/estimate.log flow/power_estimate.tcl > /dev/null
	$(PYTHON_EXE) scripts/power_ratio.py $< --netlist $(ESTIMATE_DIR)/estimate.v \
	  --spef $(ESTIMATE_DIR)/estimate.spef --work $(ESTIMATE_DIR) --threads $(THREADS)

# layout picture of the README
# PICTURE_DEF may name the final DEF of another build, which is then drawn as it is.
PICTURE_DEF ?= $(FLOW_DIR)/10_final.def
SRAM_LEF_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

.PHONY: picture

picture: $(PICTURE_DEF) flow/picture.py
	$(PYTHON_EXE) flow/picture.py $< --out runs/floorplan.png \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  $(SRAM_LEF_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(SRAM_LEF_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# TopMetal2 is left to the chip
KIT_LAYER_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

.PHONY: check-topmetal2

check-topmetal2: $(FLOW_DIR)/10_final.gds
	$(PYTHON_EXE) scripts/check_topmetal2.py $< --layer-map $(KIT_LAYER_MAP)

# walk SRAM inputs against asynchronous resets
# CI reads the scan netlist, and the sign-off the final one.
.PHONY: macro-reset macro-reset-scan

macro-reset: $(FLOW_DIR)/10_final.v
	$(PYTHON_EXE) scripts/check_macro_reset.py $<

macro-reset-scan: $(FLOW_DIR)/2_scan.odb
	$(PYTHON_EXE) scripts/check_macro_reset.py $(FLOW_DIR)/2_scan.v

# whole sign-off
# The sign-off and the project's own checks run side by side on the final database. The target fails if
# any of them fails.
.PHONY: signoff-base signoff-checks

signoff:
	$(MAKE) -k -j 2 --output-sync=target signoff-base signoff-checks

signoff-base: finish views signoff/power_sources.toml
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/sinu_tsp

signoff-checks: finish views
	status=0; \
	$(PYTHON_EXE) scripts/scan_shift.py $(FLOW_DIR)/10_final.v --chains $(REPORT_DIR)/6_chains/chains.txt \
	  --work $(FLOW_DIR)/scan_shift_final --threads $(THREADS) || status=1; \
	$(PYTHON_EXE) scripts/reset_xcheck.py || status=1; \
	$(MAKE) power || status=1; \
	$(PYTHON_EXE) scripts/check_floorplan.py $(FLOW_DIR)/10_final.def --final \
	  --chains $(REPORT_DIR)/6_chains/chains.txt || status=1; \
	$(MAKE) bench-quiet || status=1; \
	$(MAKE) check-topmetal2 || status=1; \
	$(MAKE) $(CTS_CLOCK_REPORTS) $(FINAL_CLOCK_REPORTS) CLOCK_POWER=build/power_final/workload_instances.rpt || status=1; \
	$(MAKE) compare-views || status=1; \
	$(MAKE) macro-reset || status=1; \
	exit $$status
