# views for chip integration, gathered from the routed levels into one folder with a manifest. With
# HANDOFF_BUILD_DIR set, the views are taken from that folder as they are, and make rebuilds nothing.
HANDOFF_DIR ?= build/handoff
HANDOFF_BUILD_DIR ?=
HANDOFF_LEVELS := link_port link_bridge

# an ECO's hand-off takes the partition's views from build/link_port_<eco>/ and the top's GDS from
# build/link_bridge_<eco>/; the top's other views stay those of its released database
HANDOFF_ECO ?=
handoff_folder = $(if $(HANDOFF_ECO),$(1)/$(2)_$(HANDOFF_ECO),$(1)/$(2))
handoff_port = $(call handoff_folder,$(1),link_port)
handoff_top_gds = $(call handoff_folder,$(1),link_bridge)/final.gds

# five words a view: level, kind, corner or mode, note and file. The note is eco for a view of the ECO, estimate for
# the top's timing, which goes through the SRAMs' typical-only model, or -. The kit's extraction rules hold one RC
# model, so one SPEF of each level serves every corner.
eco_note = $(if $(HANDOFF_ECO),eco,-)
handoff_views = \
  link_port gds - $(eco_note) $(call handoff_port,$(1))/final.gds \
  link_port lef - $(eco_note) $(call handoff_port,$(1))/link_port.lef \
  $(foreach corner,SS TT FF,link_port liberty $(corner) $(eco_note) $(call handoff_port,$(1))/link_port_$(corner).lib) \
  link_port netlist - $(eco_note) $(call handoff_port,$(1))/final.v \
  link_port spef SS/TT/FF $(eco_note) $(call handoff_port,$(1))/final.spef \
  $(foreach mode,func shift,link_port sdc $(mode) - constraints/link_port.$(mode).sdc) \
  link_bridge gds - $(eco_note) $(call handoff_top_gds,$(1)) \
  link_bridge lef - - $(1)/link_bridge/link_bridge.lef \
  $(foreach corner,SS TT FF,link_bridge liberty $(corner) estimate $(1)/link_bridge/link_bridge_$(corner).lib) \
  link_bridge netlist - - $(1)/link_bridge/final.v \
  link_bridge spef SS/TT/FF estimate $(1)/link_bridge/final.spef \
  $(foreach mode,func shift,link_bridge sdc $(mode) - constraints/link_bridge.$(mode).sdc)

HANDOFF_VIEWS := $(call handoff_views,$(or $(HANDOFF_BUILD_DIR),build))
HANDOFF_FILES := $(filter %.gds %.lef %.lib %.v %.spef %.sdc,$(HANDOFF_VIEWS))

# netlist and parasitics, written by the final stage with the routed database
$(foreach level,$(HANDOFF_LEVELS),\
  $(eval build/$(level)/final.v build/$(level)/final.spef: build/$(level)/final.odb ; @test -f $$@))

.PHONY: handoff
handoff: $(if $(HANDOFF_BUILD_DIR),,$(HANDOFF_FILES))
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_BUILD_DIR=$(HANDOFF_BUILD_DIR) HANDOFF_ECO=$(HANDOFF_ECO) \
	  tclsh scripts/handoff.tcl $(HANDOFF_VIEWS)
