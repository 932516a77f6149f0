# release 1.1: the TX reset ECO on the released partition; the top keeps its released database and is streamed
# again with the ECO'd partition
ECO_TX := build/eco/tx_reset
ECO_TX_SRC := $(ECO_TX)/src
ECO_TX_PATCHES := eco/tx_reset/rtl.patch eco/tx_reset/bench.patch
ECO_PORT := build/link_port_tx_reset
ECO_TOP := build/link_bridge_tx_reset
ECO_PORT_RTL := $(addprefix $(ECO_TX_SRC)/,$(PORT_RTL))
ECO_PORT_LIBS := $(foreach corner,SS TT FF,$(ECO_PORT)/link_port_$(corner).lib)

# patched copy of rtl/ and tb/; a file whose content is unchanged keeps its date
$(ECO_TX)/patched.stamp: $(ECO_TX_PATCHES) $(sort $(wildcard rtl/*/*.sv tb/*.sv))
	@rm -rf $(ECO_TX)/staging && mkdir -p $(ECO_TX)/staging $(ECO_TX_SRC)
	@cp -r rtl tb $(ECO_TX)/staging/
	@for patch in $(ECO_TX_PATCHES); do patch -s -p1 -d $(ECO_TX)/staging < $$patch || exit 1; done
	@rsync -rc --delete $(ECO_TX)/staging/ $(ECO_TX_SRC)/
	@rm -rf $(ECO_TX)/staging
	@touch $@
$(ECO_PORT_RTL): $(ECO_TX)/patched.stamp
	@test -f $@

# one openroad, yosys or python run of the ECO, timed, with its log under build/link_port_tx_reset/logs
define eco_stage
	@mkdir -p $(ECO_PORT)/logs $(ECO_PORT)/reports
	@echo "link_port_tx_reset $(1)"
	@start=$$(date +%s); \
	LEVEL=link_port OUT_DIR=$(CURDIR)/$(ECO_PORT) $(2) > $(ECO_PORT)/logs/$(1).log 2>&1; \
	status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(ECO_PORT)/logs/$(1).time; \
	if [ $$status -ne 0 ]; then tail -40 $(ECO_PORT)/logs/$(1).log; exit $$status; fi; \
	cat $(ECO_PORT)/logs/$(1).time
endef

$(ECO_PORT)/1_synth.hash: $(ECO_PORT_RTL) flow/stages/synth.tcl flow/lib/kit.tcl flow/link_port/setup.tcl FORCE | $(KIT_LIBS)
	$(hash_inputs)
$(ECO_PORT)/1_synth.v: $(ECO_PORT)/1_synth.hash
	$(call eco_stage,1_synth,RTL_FILES="$(ECO_PORT_RTL)" $(YOSYS) flow/stages/synth.tcl)

# the cones of the changed registers, planned on the released database, then copied into it, placed and routed
ECO_START_DB := build/link_port/final.odb
$(ECO_PORT)/8_eco.hash: $(ECO_START_DB) $(ECO_PORT)/1_synth.v eco/tx_reset/registers.txt flow/eco/netlist_json.tcl \
  flow/eco/cones.py flow/eco/functional_eco.tcl $(STAGE_SCRIPTS) flow/link_port/setup.tcl flow/link_port/floorplan.tcl \
  $(call sdc,link_port) FORCE
	$(hash_inputs)
$(ECO_PORT)/8_eco.odb: $(ECO_PORT)/8_eco.hash
	$(call eco_stage,8_eco_netlist,ECO_NETLIST=$(ECO_PORT)/1_synth.v ECO_JSON=$(ECO_PORT)/1_synth.json \
	  $(YOSYS) flow/eco/netlist_json.tcl)
	$(call eco_stage,8_eco_cones,ECO_START_DB=$(ECO_START_DB) ECO_PREFIX=eco_tx_reset \
	  ECO_REGISTERS=eco/tx_reset/registers.txt ECO_JSON=$(ECO_PORT)/1_synth.json ECO_EDITS=$(ECO_PORT)/eco_edits.tcl \
	  openroad -python -exit flow/eco/cones.py)
	@grep "^eco cones:" $(ECO_PORT)/logs/8_eco_cones.log | head -3
	$(call eco_stage,8_eco,ECO_START_DB=$(CURDIR)/$(ECO_START_DB) ECO_EDITS=$(CURDIR)/$(ECO_PORT)/eco_edits.tcl \
	  SDC_FILE=$(call sdc,link_port) $(OPENROAD) flow/eco/functional_eco.tcl)
	@grep "^eco:" $(ECO_PORT)/logs/8_eco.log

# database, DEF, netlist and parasitics as the released flow writes them
$(ECO_PORT)/final.hash: $(ECO_PORT)/8_eco.odb flow/stages/final.tcl flow/lib/extract.tcl flow/stages/final_report.tcl \
  $(STAGE_SCRIPTS) flow/link_port/setup.tcl flow/link_port/floorplan.tcl $(call sdc,link_port) FORCE
	$(hash_inputs)
$(ECO_PORT)/final.odb: $(ECO_PORT)/final.hash
	$(call eco_stage,9_final,SDC_FILE=$(call sdc,link_port) $(OPENROAD) flow/stages/final.tcl)
	$(call eco_stage,9_final_FF,CORNER=FF SDC_FILE=$(call sdc,link_port) $(OPENROAD) flow/stages/final_report.tcl)
$(ECO_PORT)/final.v $(ECO_PORT)/final.spef $(ECO_PORT)/final.def: $(ECO_PORT)/final.odb
	@test -f $@

# the partition's views for the top, one corner a session
$(ECO_PORT)/views.hash: $(ECO_PORT)/final.odb flow/stages/abstract.tcl $(FLOW_LIB) flow/link_port/setup.tcl \
  $(call sdc,link_port) FORCE
	$(hash_inputs)
$(ECO_PORT)/link_port.lef: $(ECO_PORT)/views.hash
	$(call eco_stage,views_SS,CORNER=SS SDC_FILE=$(call sdc,link_port) $(OPENROAD) flow/stages/abstract.tcl)
	$(call eco_stage,views_TT,CORNER=TT SDC_FILE=$(call sdc,link_port) $(OPENROAD) flow/stages/abstract.tcl)
	$(call eco_stage,views_FF,CORNER=FF SDC_FILE=$(call sdc,link_port) $(OPENROAD) flow/stages/abstract.tcl)
$(ECO_PORT_LIBS): $(ECO_PORT)/link_port.lef
	@test -f $@

# GDS of each level; the top's routed DEF is the released one, and its LEF paths count from that DEF's folder
$(ECO_PORT)/final.gds: $(ECO_PORT)/final.odb
	@echo "link_port_tx_reset 10_gds"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(ECO_PORT)/klayout.lyt --reference-dir $(ECO_PORT) \
	  --lef-files $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT_CELL_LEFS)
	@klayout -zz -rd design_name=link_port -rd in_def=$(ECO_PORT)/final.def -rd in_files="$(KIT_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(ECO_PORT)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  > $(ECO_PORT)/logs/10_gds.log 2>&1 || (tail -20 $(ECO_PORT)/logs/10_gds.log; rm -f $@; exit 1)
	@grep -c "ERROR" $(ECO_PORT)/logs/10_gds.log | grep -qx 0 || (grep ERROR $(ECO_PORT)/logs/10_gds.log; rm -f $@; exit 1)

$(ECO_TOP)/final.gds: build/link_bridge/final.odb $(ECO_PORT)/final.gds $(ECO_PORT)/link_port.lef
	@echo "link_bridge_tx_reset 10_gds"
	@mkdir -p $(ECO_TOP)/logs
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(ECO_TOP)/klayout.lyt --reference-dir build/link_bridge \
	  --lef-files $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT_CELL_LEFS) $(SRAM_LEF) $(ECO_PORT)/link_port.lef
	@GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name=link_bridge -rd in_def=build/link_bridge/final.def \
	  -rd in_files="$(KIT_GDS) $(ECO_PORT)/final.gds" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO_TOP)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(ECO_TOP)/logs/10_gds.log 2>&1 \
	  || (tail -20 $(ECO_TOP)/logs/10_gds.log; rm -f $@; exit 1)
	@grep -c "ERROR" $(ECO_TOP)/logs/10_gds.log | grep -qx 0 || (grep ERROR $(ECO_TOP)/logs/10_gds.log; rm -f $@; exit 1)

$(ECO_PORT)/final.png: $(ECO_PORT)/final.gds flow/lib/gds_image.py
	GDS_FILE=$< IMAGE_FILE=$@ LAYER_FILE=$(KIT)/KLayout/asap7.lyp klayout -zz -r flow/lib/gds_image.py \
	  > $(ECO_PORT)/logs/final_image.log 2>&1

.PHONY: eco-tx_reset eco-tx_reset-src
eco-tx_reset-src: $(ECO_PORT_RTL)
eco-tx_reset: $(ECO_PORT)/final.gds $(ECO_PORT)/link_port.lef $(ECO_TOP)/final.gds

# sign-off of the ECO'd partition, then of the released top with it, and the project's own checks on the ECO'd layout
ECO_TX_DIR := $(CURDIR)/$(ECO_TX)
.PHONY: signoff-tx_reset signoff-link_port_tx_reset signoff-link_bridge_tx_reset scan-sim-tx_reset four-state-tx_reset \
  measure-tx_reset idle-power-tx_reset
signoff-tx_reset: signoff-link_port_tx_reset signoff-link_bridge_tx_reset scan-sim-tx_reset four-state-tx_reset \
  measure-tx_reset idle-power-tx_reset

signoff-link_port_tx_reset: $(ECO_PORT)/final.gds $(ECO_PORT)/link_port.lef $(ECO_PORT_RTL)
	signoff run signoff/link_port_tx_reset.toml --record

signoff-link_bridge_tx_reset: $(ECO_TOP)/final.gds signoff-link_port_tx_reset
	signoff run signoff/link_bridge_tx_reset.toml --record

scan-sim-tx_reset: $(ECO_PORT)/final.odb build/link_bridge/final.odb
	$(MAKE) scan-sim LEVEL=link_port SCAN_DB=$(ECO_PORT)/final.odb SCAN_SIM_DIR=$(ECO_TX)/scan_sim/link_port
	$(MAKE) scan-sim LEVEL=link_bridge SCAN_PORT_DB=$(ECO_PORT)/final.odb SCAN_SIM_DIR=$(ECO_TX)/scan_sim/link_bridge

four-state-tx_reset: $(ECO_PORT)/1_synth.v build/link_bridge/1_synth.v
	$(MAKE) four-state FOUR_STATE_DIR=$(ECO_TX)/four_state FOUR_STATE_DESIGN=designs/link_bridge_tx_reset.json \
	  FOUR_STATE_NETLISTS="build/link_bridge/1_synth.v $(ECO_PORT)/1_synth.v"

measure-tx_reset: $(ECO_PORT)/final.odb build/link_bridge/final.odb
	$(MAKE) -k measure MEASURE_DIR=$(ECO_TX_DIR)/measure PORT_NETLIST=$(CURDIR)/$(ECO_PORT)/final.v \
	  PORT_SPEF=$(CURDIR)/$(ECO_PORT)/final.spef PORT_DB=$(CURDIR)/$(ECO_PORT)/final.odb

idle-power-tx_reset: $(ECO_PORT)/final.odb build/link_bridge/final.odb
	$(MAKE) idle-power IDLE_POWER_DIR=$(ECO_TX)/idle_power IDLE_POWER_DESIGN=designs/link_bridge_tx_reset.json \
	  IDLE_POWER_BUILD_link_port=$(ECO_PORT)
