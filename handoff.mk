# views for chip integration, gathered from the routed levels into one folder with a manifest. With
# HANDOFF_BUILD_DIR set, the views are taken from that folder as they are, and make rebuilds nothing.
HANDOFF_DIR ?= build/handoff
HANDOFF_BUILD_DIR ?=
HANDOFF_LEVELS := link_port link_bridge

# the top times through the SRAMs, whose only Liberty is typical and is read at every corner
HANDOFF_ESTIMATED := link_bridge

# five words a view: level, kind, corner or mode, note and file. The kit's extraction rules hold one RC model, so
# one SPEF of each level serves every corner.
handoff_note = $(if $(filter $(1),$(HANDOFF_ESTIMATED)),estimate,-)
handoff_views = $(foreach level,$(HANDOFF_LEVELS),\
  $(level) gds - - $(1)/$(level)/final.gds \
  $(level) lef - - $(1)/$(level)/$(level).lef \
  $(foreach corner,SS TT FF,\
    $(level) liberty $(corner) $(call handoff_note,$(level)) $(1)/$(level)/$(level)_$(corner).lib) \
  $(level) netlist - - $(1)/$(level)/final.v \
  $(level) spef SS/TT/FF $(call handoff_note,$(level)) $(1)/$(level)/final.spef \
  $(foreach mode,func shift,$(level) sdc $(mode) - constraints/$(level).$(mode).sdc))

HANDOFF_VIEWS := $(call handoff_views,$(or $(HANDOFF_BUILD_DIR),build))
HANDOFF_FILES := $(filter %.gds %.lef %.lib %.v %.spef %.sdc,$(HANDOFF_VIEWS))

# netlist and parasitics, written by the final stage with the routed database
$(foreach level,$(HANDOFF_LEVELS),\
  $(eval build/$(level)/final.v build/$(level)/final.spef: build/$(level)/final.odb ; @test -f $$@))

.PHONY: handoff
handoff: $(if $(HANDOFF_BUILD_DIR),,$(HANDOFF_FILES))
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_BUILD_DIR=$(HANDOFF_BUILD_DIR) tclsh scripts/handoff.tcl $(HANDOFF_VIEWS)
