NUM_THREADS ?= 8
export NUM_THREADS

export FLOW_DIR := $(CURDIR)/flow
export KIT_LIB_DIR := $(CURDIR)/build/kit
export TMPDIR := /tmp

KIT := $(FLOW_HOME)/platforms/asap7
KIT_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF,\
  $(foreach group,AO_$(vt)_$(corner)_nldm_211120 INVBUF_$(vt)_$(corner)_nldm_220122 OA_$(vt)_$(corner)_nldm_211120 \
    SIMPLE_$(vt)_$(corner)_nldm_211120 SEQ_$(vt)_$(corner)_nldm_220123,$(KIT_LIB_DIR)/asap7sc7p5t_$(group).lib)))

PORT_RTL ?= $(sort $(wildcard rtl/common/*.sv rtl/port/*.sv))
BRIDGE_RTL ?= $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv))

# functional-mode constraints of a level
sdc = constraints/$(1).func.sdc

FLOW_LIB := flow/lib/kit.tcl flow/lib/design.tcl
STAGE_SCRIPTS := $(FLOW_LIB) flow/lib/floorplan.tcl flow/lib/scan.tcl

.PHONY: all link_port link_bridge kit clean-link_port clean-link_bridge ci-flow check-floorplan images FORCE
.DELETE_ON_ERROR:
.SECONDARY:

all: link_port-place link_bridge-place

kit: $(KIT_LIBS)

# run-time copies of the kit's compressed Liberty
$(KIT_LIB_DIR)/%.lib:
	@mkdir -p $(@D)
	@if [ -f $(KIT)/lib/NLDM/$*.lib.gz ]; then zcat $(KIT)/lib/NLDM/$*.lib.gz > $@; else cp $(KIT)/lib/NLDM/$*.lib $@; fi

# a stage reruns when the content of its inputs changes: the hash file is rewritten only then
define hash_inputs
	@mkdir -p $(@D)/logs $(@D)/reports
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# one openroad or yosys run, timed, with its log under build/<level>/logs
define run_stage
	@echo "$(LEVEL_OF_$@) $(1)"
	@start=$$(date +%s); \
	LEVEL=$(LEVEL_OF_$@) OUT_DIR=$(CURDIR)/build/$(LEVEL_OF_$@) $(2) > build/$(LEVEL_OF_$@)/logs/$(1).log 2>&1; \
	status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > build/$(LEVEL_OF_$@)/logs/$(1).time; \
	if [ $$status -ne 0 ]; then tail -40 build/$(LEVEL_OF_$@)/logs/$(1).log; exit $$status; fi; \
	cat build/$(LEVEL_OF_$@)/logs/$(1).time
endef

OPENROAD = openroad -exit -no_init -no_splash
YOSYS = yosys -c

# repair after the clock tree and after global routing, one corner and mode a session: hold at FF, setup and hold
# at SS, then hold in the shift mode at FF and SS
define repair_sessions
	$(call run_stage,$(2)_ff,CORNER=FF IN_STAGE=$(1) OUT_STAGE=$(2)_ff SDC_FILE=constraints/$(LEVEL_OF_$@).func.sdc $(OPENROAD) flow/stages/repair.tcl)
	$(call run_stage,$(2)_ss,CORNER=SS IN_STAGE=$(2)_ff OUT_STAGE=$(2)_ss SDC_FILE=constraints/$(LEVEL_OF_$@).func.sdc $(OPENROAD) flow/stages/repair.tcl)
	$(call run_stage,$(2)_shift_ff,CORNER=FF IN_STAGE=$(2)_ss OUT_STAGE=$(2)_shift_ff SDC_FILE=constraints/$(LEVEL_OF_$@).shift.sdc $(OPENROAD) flow/stages/repair.tcl)
	$(call run_stage,$(2),CORNER=SS IN_STAGE=$(2)_shift_ff OUT_STAGE=$(2) SDC_FILE=constraints/$(LEVEL_OF_$@).shift.sdc $(OPENROAD) flow/stages/repair.tcl)
endef

# stage rules of one level: $(1) level, $(2) RTL files, $(3) extra synthesis inputs, $(4) views of lower levels
define level_rules
LEVEL_OF_build/$(1)/1_synth.v := $(1)
LEVEL_OF_build/$(1)/2_scan.odb := $(1)
LEVEL_OF_build/$(1)/3_floorplan.odb := $(1)
LEVEL_OF_build/$(1)/4_pdn.odb := $(1)
LEVEL_OF_build/$(1)/5_global_place.odb := $(1)
LEVEL_OF_build/$(1)/6_place.odb := $(1)
LEVEL_OF_build/$(1)/6_place.png := $(1)

build/$(1)/1_synth.hash: $(2) $(3) flow/stages/synth.tcl flow/lib/kit.tcl flow/$(1)/setup.tcl FORCE | $(KIT_LIBS)
	$$(hash_inputs)
build/$(1)/1_synth.v: build/$(1)/1_synth.hash
	$$(call run_stage,1_synth,RTL_FILES="$(2)" $(YOSYS) flow/stages/synth.tcl)

build/$(1)/2_scan.hash: build/$(1)/1_synth.v flow/stages/scan.tcl $(STAGE_SCRIPTS) flow/$(1)/setup.tcl $(4) FORCE
	$$(hash_inputs)
build/$(1)/2_scan.odb: build/$(1)/2_scan.hash
	$$(call run_stage,2_scan,$(OPENROAD) flow/stages/scan.tcl)

build/$(1)/3_floorplan.hash: build/$(1)/2_scan.odb flow/stages/floorplan.tcl $(STAGE_SCRIPTS) flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $$(call sdc,$(1)) FORCE
	$$(hash_inputs)
build/$(1)/3_floorplan.odb: build/$(1)/3_floorplan.hash
	$$(call run_stage,3_floorplan,SDC_FILE=$$(call sdc,$(1)) $(OPENROAD) flow/stages/floorplan.tcl)

build/$(1)/4_pdn.hash: build/$(1)/3_floorplan.odb flow/stages/pdn.tcl $(STAGE_SCRIPTS) flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl FORCE
	$$(hash_inputs)
build/$(1)/4_pdn.odb: build/$(1)/4_pdn.hash
	$$(call run_stage,4_pdn,$(OPENROAD) flow/stages/pdn.tcl)

build/$(1)/5_global_place.hash: build/$(1)/4_pdn.odb flow/stages/global_place.tcl $(STAGE_SCRIPTS) flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $$(call sdc,$(1)) FORCE
	$$(hash_inputs)
build/$(1)/5_global_place.odb: build/$(1)/5_global_place.hash
	$$(call run_stage,5_global_place,SDC_FILE=$$(call sdc,$(1)) $(OPENROAD) flow/stages/global_place.tcl)

build/$(1)/6_place.hash: build/$(1)/5_global_place.odb flow/stages/place.tcl $(STAGE_SCRIPTS) flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $$(call sdc,$(1)) FORCE
	$$(hash_inputs)
build/$(1)/6_place.odb: build/$(1)/6_place.hash
	$$(call run_stage,6_place,SDC_FILE=$$(call sdc,$(1)) $(OPENROAD) flow/stages/place.tcl)

LEVEL_OF_build/$(1)/7_cts.odb := $(1)
LEVEL_OF_build/$(1)/8_route.odb := $(1)
LEVEL_OF_build/$(1)/final.odb := $(1)
LEVEL_OF_build/$(1)/final.gds := $(1)

build/$(1)/7_cts.hash: build/$(1)/6_place.odb flow/stages/cts.tcl flow/stages/cts_shift.tcl flow/stages/repair.tcl $(STAGE_SCRIPTS) flow/lib/clock.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/$(1)/clock.tcl $$(call sdc,$(1)) constraints/$(1).shift.sdc $(5) FORCE
	$$(hash_inputs)
build/$(1)/7_cts.odb: build/$(1)/7_cts.hash
	$$(call run_stage,7_cts_built,SDC_FILE=$$(call sdc,$(1)) $(OPENROAD) flow/stages/cts.tcl)
	$$(call run_stage,7_cts_balanced,SDC_FILE=constraints/$(1).shift.sdc $(OPENROAD) flow/stages/cts_shift.tcl)
	$$(call repair_sessions,7_cts_balanced,7_cts)

build/$(1)/8_route.hash: build/$(1)/7_cts.odb flow/stages/route.tcl flow/stages/detail_route.tcl flow/stages/repair.tcl $(STAGE_SCRIPTS) flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $$(call sdc,$(1)) constraints/$(1).shift.sdc FORCE
	$$(hash_inputs)
build/$(1)/8_route.odb: build/$(1)/8_route.hash
	$$(call run_stage,8_global_route,SDC_FILE=$$(call sdc,$(1)) $(OPENROAD) flow/stages/route.tcl)
	$$(call repair_sessions,8_global_route,8_global_route_repaired)
	$$(call run_stage,8_route,SDC_FILE=$$(call sdc,$(1)) $(OPENROAD) flow/stages/detail_route.tcl)

build/$(1)/final.hash: build/$(1)/8_route.odb flow/stages/eco.tcl flow/stages/final.tcl flow/stages/latency_shift.tcl flow/lib/clock.tcl flow/lib/extract.tcl flow/stages/final_report.tcl $(STAGE_SCRIPTS) flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $$(call sdc,$(1)) constraints/$(1).shift.sdc FORCE
	$$(hash_inputs)
build/$(1)/final.odb: build/$(1)/final.hash
	$$(call run_stage,8_eco_extract,CORNER=SS IN_STAGE=8_route OUT_STAGE=8_route ECO_EXTRACT=1 SDC_FILE=$$(call sdc,$(1)) $(OPENROAD) flow/stages/eco.tcl)
	$$(call run_stage,8_eco_ss,CORNER=SS IN_STAGE=8_route OUT_STAGE=8_eco_ss SDC_FILE=$$(call sdc,$(1)) $(OPENROAD) flow/stages/eco.tcl)
	$$(call run_stage,8_eco_ff,CORNER=FF IN_STAGE=8_eco_ss OUT_STAGE=8_eco_ff ECO_SPEF=8_route SDC_FILE=$$(call sdc,$(1)) $(OPENROAD) flow/stages/eco.tcl)
	$$(call run_stage,8_eco,CORNER=FF IN_STAGE=8_eco_ff OUT_STAGE=8_eco ECO_SPEF=8_route SDC_FILE=constraints/$(1).shift.sdc $(OPENROAD) flow/stages/eco.tcl)
	$$(call run_stage,9_final,SDC_FILE=$$(call sdc,$(1)) $(OPENROAD) flow/stages/final.tcl)
	$(if $(filter link_port,$(1)),$$(call run_stage,9_final_shift,SDC_FILE=constraints/$(1).shift.sdc $(OPENROAD) flow/stages/latency_shift.tcl))
	$$(call run_stage,9_final_FF,CORNER=FF SDC_FILE=$$(call sdc,$(1)) $(OPENROAD) flow/stages/final_report.tcl)

# the GDS: the routed DEF with the kit's cells and the views of lower levels
build/$(1)/final.gds: build/$(1)/final.odb $(6)
	@echo "$(1) 10_gds"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output build/$(1)/klayout.lyt --reference-dir build/$(1) \
	  --lef-files $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT_CELL_LEFS) $(7)
	@GDS_ALLOW_EMPTY='$(8)' klayout -zz -rd design_name=$(1) -rd in_def=build/$(1)/final.def \
	  -rd in_files="$(KIT_GDS) $(6)" -rd seal_file="" -rd out_file=$$@ -rd tech_file=build/$(1)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > build/$(1)/logs/10_gds.log 2>&1 || (tail -20 build/$(1)/logs/10_gds.log; rm -f $$@; exit 1)
	@grep -c "ERROR" build/$(1)/logs/10_gds.log | grep -qx 0 || (grep ERROR build/$(1)/logs/10_gds.log; rm -f $$@; exit 1)

# picture of the routing layers of the GDS
build/$(1)/final.png: build/$(1)/final.gds flow/lib/gds_image.py
	GDS_FILE=$$< IMAGE_FILE=$$@ LAYER_FILE=$(KIT)/KLayout/asap7.lyp klayout -zz -r flow/lib/gds_image.py \
	  > build/$(1)/logs/final_image.log 2>&1

build/$(1)/6_place.png: build/$(1)/6_place.odb flow/lib/layout_image.py
	DB_FILE=$$< IMAGE_FILE=$$@ STRAP_LAYER=$$(STRAP_LAYER_$(1)) openroad -python -exit flow/lib/layout_image.py > build/$(1)/logs/6_place_image.log 2>&1

.PHONY: $(1)-synth $(1)-scan $(1)-floorplan $(1)-pdn $(1)-global_place $(1)-place $(1)-image $(1)-cts $(1)-route $(1)-final $(1)-gds
$(1)-synth: build/$(1)/1_synth.v
$(1)-scan: build/$(1)/2_scan.odb
$(1)-floorplan: build/$(1)/3_floorplan.odb
$(1)-pdn: build/$(1)/4_pdn.odb
$(1)-global_place: build/$(1)/5_global_place.odb
$(1)-place: build/$(1)/6_place.odb build/$(1)/6_place.png
$(1)-image: build/$(1)/6_place.png
$(1)-cts: build/$(1)/7_cts.odb
$(1)-route: build/$(1)/8_route.odb
$(1)-final: build/$(1)/final.odb
$(1)-gds: build/$(1)/final.gds build/$(1)/final.png

clean-$(1):
	rm -rf build/$(1)
endef

STRAP_LAYER_link_port := M5
STRAP_LAYER_link_bridge := M7

# views of the routed partition that the top reads: abstract LEF and one Liberty per corner; placement
# needs the LEF, the clock tree and later stages the timing
PORT_LEF := build/link_port/link_port.lef
PORT_LIBS := $(foreach corner,SS TT FF,build/link_port/link_port_$(corner).lib)
KIT_CELL_LEFS := $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SRAM_LEF := $(KIT)/lef/fakeregfile_128x64.lef

$(eval $(call level_rules,link_port,$(PORT_RTL),,,,,,))
$(eval $(call level_rules,link_bridge,$(BRIDGE_RTL),build/link_port/link_port_ports.v,$(PORT_LEF),$(PORT_LIBS),build/link_port/final.gds,$(SRAM_LEF) $(PORT_LEF),fakeregfile.*))

build/link_port/link_port_ports.v: build/link_port/1_synth.v
	@test -f $@

# abstract LEF and one Liberty per corner of a routed level, each corner in a session of its own: the partition's
# for the top, the top's for hand-off
define view_rules
LEVEL_OF_build/$(1)/$(1).lef := $(1)
build/$(1)/views.hash: build/$(1)/final.odb flow/stages/abstract.tcl $(FLOW_LIB) flow/$(1)/setup.tcl $$(call sdc,$(1)) FORCE
	$$(hash_inputs)
build/$(1)/$(1).lef: build/$(1)/views.hash
	$$(call run_stage,views_SS,CORNER=SS SDC_FILE=$$(call sdc,$(1)) $(OPENROAD) flow/stages/abstract.tcl)
	$$(call run_stage,views_TT,CORNER=TT SDC_FILE=$$(call sdc,$(1)) $(OPENROAD) flow/stages/abstract.tcl)
	$$(call run_stage,views_FF,CORNER=FF SDC_FILE=$$(call sdc,$(1)) $(OPENROAD) flow/stages/abstract.tcl)
build/$(1)/$(1)_%.lib: build/$(1)/$(1).lef
	@test -f $$@
.PHONY: $(1)-views
$(1)-views: build/$(1)/$(1).lef
endef

$(eval $(call view_rules,link_port))
$(eval $(call view_rules,link_bridge))

link_port: link_port-place
link_bridge: link_bridge-place
images: build/link_port/6_place.png build/link_bridge/6_place.png

# CI: the partition through global placement, failing on unconstrained endpoints, unmatched
# constraints, illegal macros or an unconnected supply; then the floorplan and scan targets
CI_LEVEL ?= link_port
CI_DB ?= build/$(CI_LEVEL)/5_global_place.odb
CI_SDC ?= $(call sdc,$(CI_LEVEL))
LEVEL_OF_ci-flow := $(CI_LEVEL)
ci-flow: $(CI_DB)
	$(call run_stage,ci_checks,SDC_FILE=$(CI_SDC) DB_FILE=$(CURDIR)/$< $(OPENROAD) flow/stages/ci_checks.tcl)
	@if grep -E "\[(WARNING|ERROR) STA-[0-9]+\].*(not found|no valid objects)" build/$(CI_LEVEL)/logs/ci_checks.log; then \
	  echo "ci-flow: a constraint matches nothing"; exit 1; fi
	$(call run_stage,check_floorplan,DB_FILE=$(CURDIR)/$< $(OPENROAD) scripts/check_floorplan.tcl)

LEVEL_OF_check-floorplan := $(LEVEL)
check-floorplan:
	$(call run_stage,check_floorplan,DB_FILE=$(CURDIR)/build/$(LEVEL)/6_place.odb $(OPENROAD) scripts/check_floorplan.tcl)

FORCE:

# measurements of the targets that sign-off leaves to the project, on the routed views by default; each run of a
# script is one corner (and one mode) and writes its log and its part of build/<level>/reports/<name>.txt
MEASURE_DIR ?= $(CURDIR)/build
TOP_NETLIST ?= $(CURDIR)/build/link_bridge/final.v
TOP_SPEF ?= $(CURDIR)/build/link_bridge/final.spef
TOP_DB ?= $(CURDIR)/build/link_bridge/final.odb
PORT_NETLIST ?= $(CURDIR)/build/link_port/final.v
PORT_SPEF ?= $(CURDIR)/build/link_port/final.spef
PORT_DB ?= $(CURDIR)/build/link_port/final.odb
SDC_DIR ?= constraints
PORT_SDC_DIR ?= $(SDC_DIR)
CLOCKS ?= propagated
MEASURE_LEVEL ?= link_bridge
MEASURE_CORNERS ?= SS FF
MEASURE_MODES ?= func shift
LIMITS_FILE ?=
export TOP_NETLIST TOP_SPEF TOP_DB PORT_NETLIST PORT_SPEF PORT_DB SDC_DIR PORT_SDC_DIR CLOCKS LIMITS_FILE

STA = sta -no_init -no_splash -threads $(NUM_THREADS) -exit

# $(1) script, $(2) level, $(3) corners, $(4) modes
define measure
	@mkdir -p $(MEASURE_DIR)/$(2)/logs $(MEASURE_DIR)/$(2)/reports
	@rm -f $(MEASURE_DIR)/$(2)/reports/$(1).txt
	@status=0; \
	for corner in $(3); do for mode in $(4); do \
	  log=$(MEASURE_DIR)/$(2)/logs/$(1)_$${mode}_$$corner.log; \
	  LEVEL=$(2) CORNER=$$corner MODE=$$mode OUT_DIR=$(MEASURE_DIR)/$(2) $(STA) scripts/$(1).tcl > $$log 2>&1 || status=1; \
	  grep -E "^$(1):" $$log || { echo "$(1): $$mode $$corner stopped without a verdict"; tail -5 $$log; status=1; }; \
	done; done; \
	if [ -f $(MEASURE_DIR)/$(2)/reports/$(1).txt ]; then cat $(MEASURE_DIR)/$(2)/reports/$(1).txt; fi; \
	exit $$status
endef

.PHONY: flat-timing lane-skew clock-report layout-figures measure
flat-timing: | $(KIT_LIBS)
	$(call measure,flat_timing,link_bridge,$(MEASURE_CORNERS),$(MEASURE_MODES))

lane-skew: | $(KIT_LIBS)
	$(call measure,lane_skew,$(MEASURE_LEVEL),$(MEASURE_CORNERS),func)

clock-report: | $(KIT_LIBS)
	$(call measure,clock_tree,$(MEASURE_LEVEL),$(MEASURE_CORNERS),func)

layout-figures:
	@mkdir -p $(MEASURE_DIR)/$(MEASURE_LEVEL)/logs $(MEASURE_DIR)/$(MEASURE_LEVEL)/reports
	@status=0; \
	log=$(MEASURE_DIR)/$(MEASURE_LEVEL)/logs/layout_figures.log; \
	LEVEL=$(MEASURE_LEVEL) OUT_DIR=$(MEASURE_DIR)/$(MEASURE_LEVEL) $(OPENROAD) scripts/layout_figures.tcl > $$log 2>&1 || status=1; \
	grep -E "^layout_figures:" $$log || { echo "layout_figures: stopped without a verdict"; tail -5 $$log; status=1; }; \
	if [ -f $(MEASURE_DIR)/$(MEASURE_LEVEL)/reports/layout_figures.txt ]; then cat $(MEASURE_DIR)/$(MEASURE_LEVEL)/reports/layout_figures.txt; fi; \
	exit $$status

measure: flat-timing lane-skew clock-report layout-figures

# the per-lane skew table and the idle ratio of a make -k signoff run, copied into runs/ with their generator, the run
# and its commit named; paths are given from the checkout
RUN_NAME ?= release-1.0
RUN_COMMIT ?= $(shell git rev-parse --short HEAD)
LANE_SKEW_TABLE ?= runs/lane_skew.txt
IDLE_POWER_TABLE ?= runs/idle_power.txt
POWER_BREAKDOWN_DIR ?= build/power_breakdown
POWER_BREAKDOWN_TABLE ?= runs/power_breakdown.txt
checkout_paths = sed -e 's|$(CURDIR)/||g' -e 's|$(realpath build)/|build/|g'
.PHONY: release-tables
release-tables:
	@test -s $(MEASURE_DIR)/link_bridge/reports/lane_skew.txt
	@test -s $(IDLE_POWER_DIR)/power/measured/summary.txt
	{ echo "Generated by make lane-skew (scripts/lane_skew.tcl) in run $(RUN_NAME) at commit $(RUN_COMMIT), from the"; \
	  echo "routed netlists and extracted parasitics of both levels, and copied here by make release-tables."; \
	  echo; $(checkout_paths) $(MEASURE_DIR)/link_bridge/reports/lane_skew.txt; } > $(LANE_SKEW_TABLE)
	{ echo "Generated by make idle-power (scripts/idle_power.tcl) in run $(RUN_NAME) at commit $(RUN_COMMIT), and copied"; \
	  echo "here by make release-tables. The bench's workload run is simulated on the routed netlists of both levels;"; \
	  echo "its full-load window and its halted window, with the forwarded clocks running, give each cell's"; \
	  echo "activity, and OpenSTA's power with the extracted parasitics gives each window's standard-cell power."; \
	  echo "The SRAMs are left out of the ratio."; \
	  $(checkout_paths) $(IDLE_POWER_DIR)/power/measured/summary.txt; } > $(IDLE_POWER_TABLE)
	@test -s $(POWER_BREAKDOWN_DIR)/power_breakdown.txt
	{ echo "Generated by make power-breakdown (scripts/power_breakdown.tcl) in run $(RUN_NAME) at commit $(RUN_COMMIT), and"; \
	  echo "copied here by make release-tables. Full-load power of the workload's load window, from the activity, routed"; \
	  echo "netlists and extracted parasitics of make idle-power, by level and group, then by unit. The clock network is"; \
	  echo "every cell from a clock port to the register and SRAM clock pins, gates included, with its wires and clock"; \
	  echo "pins; registers are the flops' and latches' own power; a hold mux drives a register's D pin and takes that"; \
	  echo "register's output; hold buffers are the repair's hold cells. A cell outside the named modules takes the unit of"; \
	  echo "the first register of its level that it feeds. Power in mW, SRAMs left out."; echo; \
	  cat $(POWER_BREAKDOWN_DIR)/power_breakdown.txt; } > $(POWER_BREAKDOWN_TABLE)

# the test command of README.md: bench on RTL, the partition's gate activity, the partition flow checks, early
# sign-off of both levels
SIGNOFF_OUT := build/ci
.PHONY: check check-bench check-mutants check-coverage check-early model
check: check-bench check-gates check-mutants check-coverage ci-flow check-early check-scan-plan

check-bench:
	signoff run signoff/link_bridge.toml --only lock,design,bench --out $(SIGNOFF_OUT)/link_bridge_bench
	signoff run signoff/link_port.toml --only lock,design,bench --out $(SIGNOFF_OUT)/link_port_bench

check-mutants:
	signoff run signoff/link_bridge.toml --only mutants --out $(SIGNOFF_OUT)/link_bridge_mutants

check-coverage:
	signoff run signoff/link_bridge.toml --only coverage --out $(SIGNOFF_OUT)/link_bridge_coverage
	signoff run signoff/link_port.toml --only coverage --out $(SIGNOFF_OUT)/link_port_coverage

check-early: build/link_port/5_global_place.odb build/link_bridge/1_synth.v
	signoff run signoff/link_port.toml --early build/link_port/5_global_place.odb --out $(SIGNOFF_OUT)/link_port_early
	signoff run signoff/link_bridge.toml --early build/link_bridge/1_synth.v --out $(SIGNOFF_OUT)/link_bridge_early

# the top's scan plan against the scan targets, from its synthesized netlist and the partition's placed chains
.PHONY: check-scan-plan
check-scan-plan: build/link_port/5_global_place.odb build/link_bridge/1_synth.v
	tclsh scripts/check_scan_plan.tcl

model:
	$(MAKE) -C model

# runs that reach nets inside the design by name, which the flattened design of sign-off's mutant runs lacks, so they
# are kept apart: edges of the partition's gated clocks and the split of an rx reset in Icarus, and the reset copies
# of both levels against their clock edges (the top in Verilator)
GATES_DIR ?= build/gates
PORT_INTERNAL_RUNS := gate_activity tx_marker_phase reset_edges rx_reset_split core_reset_crossings
BRIDGE_INTERNAL_RUNS := reset_edges
BRIDGE_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/link_bridge.json'))['files']))")
.PHONY: check-gates
check-gates:
	@for tool in tclsh iverilog vvp verilator python3; do \
	  command -v $$tool > /dev/null || { echo "check-gates: FAIL, $$tool not found"; exit 1; }; \
	done
	@mkdir -p $(GATES_DIR)
	@echo 'source scripts/cell_models.tcl; if {[catch {cell_models $(GATES_DIR)/cells} message]} {puts $$message; exit 1}' | tclsh
	@iverilog -g2012 -DINTERNAL_NETS -s link_port_gate_tb -o $(GATES_DIR)/gates.vvp tests/bench/link_port_gate_tb.sv \
	  $(PORT_RTL) $(GATES_DIR)/cells/*.v > $(GATES_DIR)/compile.log 2>&1 \
	  || { grep -v sorry $(GATES_DIR)/compile.log | head -20; echo "check-gates: FAIL, Icarus cannot compile the bench"; exit 1; }
	@verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DINTERNAL_NETS \
	  --top-module link_bridge_boundary_tb --Mdir $(GATES_DIR)/bridge -o bridge tests/bench/link_bridge_boundary_tb.sv \
	  $(BRIDGE_RTL) $(GATES_DIR)/cells/*.v > $(GATES_DIR)/bridge_build.log 2>&1 \
	  || { grep -i error $(GATES_DIR)/bridge_build.log | head -20; echo "check-gates: FAIL, Verilator cannot build the top bench"; exit 1; }
	@failed=0; \
	for run in $(PORT_INTERNAL_RUNS) $(addprefix bridge_,$(BRIDGE_INTERNAL_RUNS)); do \
	  case $$run in \
	    bridge_*) $(GATES_DIR)/bridge/bridge +test=$${run#bridge_} +period_ns=1.0 > $(GATES_DIR)/$$run.log 2>&1;; \
	    *) vvp -n $(GATES_DIR)/gates.vvp +test=$$run > $(GATES_DIR)/$$run.log 2>&1;; \
	  esac; \
	  status=$$?; \
	  grep -E "CHECK FAIL|BENCH (PASS|FAIL)|ERROR|error" $(GATES_DIR)/$$run.log | sed "s/^/$$run: /"; \
	  if [ $$status -ne 0 ] || ! grep -qx "BENCH PASS" $(GATES_DIR)/$$run.log \
	    || grep -Eq "BENCH FAIL|ERROR|error" $(GATES_DIR)/$$run.log; then \
	    echo "check-gates: run $$run FAILED, see $(GATES_DIR)/$$run.log"; failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "check-gates: FAIL"; exit 1; fi; \
	echo "check-gates: PASS"

# scan shift through every chain of a level, on its routed database once it exists
scan_db = $(firstword $(wildcard build/$(1)/final.odb) build/$(1)/6_place.odb)
SCAN_SIM_DIR ?= build/$(LEVEL)/scan_sim
SCAN_DB ?= $(call scan_db,$(LEVEL))
SCAN_PORT_DB ?= $(call scan_db,link_port)
SCAN_EDIT ?=
.PHONY: scan-sim four-state
scan-sim:
	$(if $(filter link_port link_bridge,$(LEVEL)),,$(error scan-sim needs LEVEL=link_port or LEVEL=link_bridge))
	LEVEL=$(LEVEL) DB_FILE=$(SCAN_DB) REPORT_DIR=build/$(LEVEL)/reports \
	  PORT_DB_FILE=$(SCAN_PORT_DB) PORT_REPORT_DIR=build/link_port/reports \
	  SCAN_SIM_DIR=$(SCAN_SIM_DIR) SCAN_EDIT=$(SCAN_EDIT) \
	  $(OPENROAD) -threads 1 scripts/scan_shift_sim.tcl

# four-state reset simulation of the top: no output unknown after the resets end
FOUR_STATE_DIR ?= build/four_state
FOUR_STATE_VIEWS ?= rtl netlist
FOUR_STATE_SKIP_RESET ?=
FOUR_STATE_NETLISTS ?= build/link_bridge/1_synth.v build/link_port/1_synth.v
FOUR_STATE_DESIGN ?=
four-state:
	FOUR_STATE_DIR=$(FOUR_STATE_DIR) FOUR_STATE_VIEWS="$(FOUR_STATE_VIEWS)" FOUR_STATE_DESIGN=$(FOUR_STATE_DESIGN) \
	  FOUR_STATE_SKIP_RESET=$(FOUR_STATE_SKIP_RESET) FOUR_STATE_NETLISTS="$(FOUR_STATE_NETLISTS)" \
	  tclsh scripts/four_state_sim.tcl

# idle standard-cell power over full load: the workload on the netlists of both levels, power of each window
IDLE_POWER_DIR ?= build/idle_power
IDLE_POWER_CASE ?=
IDLE_POWER_CLOCKS ?=
IDLE_POWER_STAGE ?=
IDLE_POWER_DESIGN ?=
IDLE_POWER_BUILD_link_port ?=
.PHONY: idle-power
idle-power:
	IDLE_POWER_DIR=$(IDLE_POWER_DIR) IDLE_POWER_CASE=$(IDLE_POWER_CASE) IDLE_POWER_CLOCKS=$(IDLE_POWER_CLOCKS) \
	  IDLE_POWER_STAGE=$(IDLE_POWER_STAGE) IDLE_POWER_DESIGN=$(IDLE_POWER_DESIGN) \
	  IDLE_POWER_BUILD_link_port=$(IDLE_POWER_BUILD_link_port) tclsh scripts/idle_power.tcl

# full-load power by level, unit and group, from the load window, netlists and parasitics of make idle-power
POWER_BREAKDOWN_BUILD ?= build
.PHONY: power-breakdown
power-breakdown:
	@test -s $(IDLE_POWER_DIR)/power/measured/load.vcd
	@test -s $(IDLE_POWER_DIR)/power/measured/load.result
	mkdir -p $(POWER_BREAKDOWN_DIR)
	RESULT_FILE=$(POWER_BREAKDOWN_DIR)/load.result TABLE_FILE=$(POWER_BREAKDOWN_DIR)/power_breakdown.txt \
	  LOAD_RESULT=$(IDLE_POWER_DIR)/power/measured/load.result SDC_FILE=constraints/link_bridge.func.sdc \
	  TOP_NETLIST=$(IDLE_POWER_DIR)/netlist/link_bridge_cells.v PORT_NETLIST=$(IDLE_POWER_DIR)/netlist/link_port_cells.v \
	  TOP_SPEF=$(POWER_BREAKDOWN_BUILD)/link_bridge/final.spef PORT_SPEF=$(POWER_BREAKDOWN_BUILD)/link_port/final.spef \
	  VCD_SCOPE=idle_power_tb/u_bench/dut VCD_FILE=$(IDLE_POWER_DIR)/power/measured/load.vcd \
	  sta -no_init -no_splash -exit -threads 1 scripts/power_breakdown.tcl > $(POWER_BREAKDOWN_DIR)/power_breakdown.log 2>&1 \
	  || { tail -5 $(POWER_BREAKDOWN_DIR)/power_breakdown.log; exit 1; }
	cat $(POWER_BREAKDOWN_DIR)/power_breakdown.txt

# every level from the committed files to GDS, sign-off of each level with its figures recorded, then the
# project's own checks on the routed views, and the hand-off views. Run it with make -k so that one failure doesn't
# hide the others.
.PHONY: signoff signoff-link_port signoff-link_bridge signoff-scan
signoff: signoff-link_port signoff-link_bridge signoff-scan four-state measure idle-power power-breakdown handoff

signoff-link_port: build/link_port/final.gds build/link_port/link_port.lef
	signoff run signoff/link_port.toml --record

signoff-link_bridge: build/link_bridge/final.gds signoff-link_port
	signoff run signoff/link_bridge.toml --record

signoff-scan: build/link_port/final.odb build/link_bridge/final.odb
	$(MAKE) scan-sim LEVEL=link_port
	$(MAKE) scan-sim LEVEL=link_bridge

include handoff.mk
