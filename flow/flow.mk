# Physical flow

FLOW_DIR := flow
FLOW_BUILD := build/flow
NUM_THREADS ?= 6
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
OPENROAD ?= openroad
YOSYS ?= yosys

# Settings shared by both levels
VT_LIST := LVT RVT SLVT
CLOCK_PERIOD_PS := 941.18
SLICE_MACROS := fakeram_256x64 fakeram_256x128 fakeram7_64x256
RTL_FILES := rtl/hre_pkg.sv $(filter-out rtl/hre_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_ENV = FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) VT_LIST="$(VT_LIST)" NUM_THREADS=$(NUM_THREADS) \
  TMPDIR=/tmp SIGNOFF_MODE=func
SLICE_ENV = $(FLOW_ENV) DESIGN=hre_slice OUT_DIR=$(SLICE_BUILD) MACROS="$(SLICE_MACROS)" \
  SDC=constraints/hre_slice.sdc
TOP_ENV = $(FLOW_ENV) DESIGN=hre OUT_DIR=$(TOP_BUILD) MACROS="" SDC=constraints/hre.sdc \
  SLICE_VIEWS=$(SLICE_VIEWS)

SLICE_BUILD := $(FLOW_BUILD)/hre_slice
TOP_BUILD := $(FLOW_BUILD)/hre
# The top is built on the routed slice's views: its abstract blocks every layer that the routed slice
# occupies, and its timing models carry the routed clock tree.
SLICE_VIEWS := $(SLICE_BUILD)/abstract

# Content stamps
# A stage is redone when the hash of its inputs and settings changes. Each stamp is checked on every
# run but rewritten only when its hash differs, so make's dates follow content.
define stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	@{ echo '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $(@F) changed"; fi
endef

# Run one stage, keep its log and its run time, and show its progress lines
# $(1) level directory, $(2) stage, $(3) environment, $(4) command
define run_stage
	@echo "flow: $(notdir $(1)) $(2) started $$(date -u +%FT%TZ)"
	@start=$$(date +%s); \
	if ! env $(3) STAGE=$(2) $(4) > $(1)/logs/$(2).log 2>&1; then \
	  tail -40 $(1)/logs/$(2).log; echo "flow: $(notdir $(1)) $(2) FAILED, see $(1)/logs/$(2).log"; exit 1; \
	fi; \
	echo "$(2) $$(( $$(date +%s) - start )) s" > $(1)/reports/$(2)_runtime.txt; \
	grep -E '^ *(synth|floorplan|macros|pins|scan|place|report|views|picture):' $(1)/logs/$(2).log || true; \
	echo "flow: $(notdir $(1)) $(2) took $$(( $$(date +%s) - start )) s"
endef

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_THREADS)

.PHONY: slice-synth slice-floorplan slice-place slice-views slice-picture \
  top-synth top-floorplan top-place top-picture flow-slice flow-top flow-clean FORCE

slice-synth: $(SLICE_BUILD)/synth.v
slice-floorplan: $(SLICE_BUILD)/floorplan.odb
slice-place: $(SLICE_BUILD)/place.odb
slice-views: $(SLICE_BUILD)/hre_slice.lef $(SLICE_BUILD)/hre_slice_SS.lib $(SLICE_BUILD)/hre_slice_TT.lib \
  $(SLICE_BUILD)/hre_slice_FF.lib
slice-picture: $(SLICE_BUILD)/place.png
top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-place: $(TOP_BUILD)/place.odb
top-picture: $(TOP_BUILD)/place.png
flow-slice: slice-place slice-picture slice-views
flow-top: top-place top-picture

FORCE:

# Slice synthesis
$(SLICE_BUILD)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc.script,$(VT_LIST) $(CLOCK_PERIOD_PS) $(SLICE_MACROS))

$(SLICE_BUILD)/synth.v: $(SLICE_BUILD)/synth.stamp
	$(call run_stage,$(SLICE_BUILD),synth,$(SLICE_ENV) RTL_FILES="$(RTL_FILES)" BLACKBOXES="" \
	  ABC_SCRIPT=$(FLOW_DIR)/abc.script CLOCK_PERIOD=$(CLOCK_PERIOD_PS),$(YOSYS) -c $(FLOW_DIR)/synth.tcl)

# Slice floorplan, scan flops, macros, pins, taps and power grid
$(SLICE_BUILD)/floorplan.stamp: $(SLICE_BUILD)/synth.v FORCE
	$(call stamp,$(SLICE_BUILD)/synth.v $(addprefix $(FLOW_DIR)/,platform.tcl slice_floorplan.tcl \
	  slice_macros.tcl slice_pdn.tcl scan_replace.tcl),$(VT_LIST) $(NUM_THREADS))

$(SLICE_BUILD)/floorplan.odb: $(SLICE_BUILD)/floorplan.stamp
	$(call run_stage,$(SLICE_BUILD),floorplan,$(SLICE_ENV),$(OPENROAD_RUN) $(FLOW_DIR)/slice_floorplan.tcl)

# Slice placement, scan stitching and repair
$(SLICE_BUILD)/place.stamp: $(SLICE_BUILD)/floorplan.odb FORCE
	$(call stamp,$(SLICE_BUILD)/floorplan.odb constraints/hre_slice.sdc $(addprefix $(FLOW_DIR)/,platform.tcl \
	  slice_place.tcl scan_stitch.tcl enable_tree.tcl report.tcl),$(VT_LIST) $(NUM_THREADS))

$(SLICE_BUILD)/place.odb: $(SLICE_BUILD)/place.stamp
	$(call run_stage,$(SLICE_BUILD),place,$(SLICE_ENV),$(OPENROAD_RUN) $(FLOW_DIR)/slice_place.tcl)

# Slice views for the top: abstract and one timing model a corner, each from a session of its own
$(SLICE_BUILD)/views.stamp: $(SLICE_BUILD)/place.odb FORCE
	$(call stamp,$(SLICE_BUILD)/place.odb constraints/hre_slice.sdc $(addprefix $(FLOW_DIR)/,platform.tcl \
	  slice_views.tcl),$(VT_LIST) $(NUM_THREADS))

$(SLICE_BUILD)/hre_slice.lef: $(SLICE_BUILD)/hre_slice_SS.lib

$(SLICE_BUILD)/hre_slice_%.lib: $(SLICE_BUILD)/views.stamp
	$(call run_stage,$(SLICE_BUILD),views_$*,$(SLICE_ENV) CORNER=$*,$(OPENROAD_RUN) $(FLOW_DIR)/slice_views.tcl)

# Top synthesis, with the slice as a black box
$(TOP_BUILD)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc.script,$(VT_LIST) $(CLOCK_PERIOD_PS))

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.stamp
	$(call run_stage,$(TOP_BUILD),synth,$(TOP_ENV) MACROS="$(SLICE_MACROS)" RTL_FILES="$(RTL_FILES)" BLACKBOXES=hre_slice \
	  ABC_SCRIPT=$(FLOW_DIR)/abc.script CLOCK_PERIOD=$(CLOCK_PERIOD_PS),$(YOSYS) -c $(FLOW_DIR)/synth.tcl)

# Top floorplan with the four slices
$(TOP_BUILD)/floorplan.stamp: $(TOP_BUILD)/synth.v $(SLICE_VIEWS)/hre_slice.lef \
  $(SLICE_VIEWS)/hre_slice_SS.lib FORCE
	$(call stamp,$(TOP_BUILD)/synth.v $(SLICE_VIEWS)/hre_slice.lef $(SLICE_VIEWS)/hre_slice_SS.lib \
	  $(addprefix $(FLOW_DIR)/,platform.tcl top_floorplan.tcl top_stages.tcl \
	  top_pdn.tcl scan_replace.tcl),$(VT_LIST) $(NUM_THREADS))

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	$(call run_stage,$(TOP_BUILD),floorplan,$(TOP_ENV),$(OPENROAD_RUN) $(FLOW_DIR)/top_floorplan.tcl)

# Top placement of the spine
$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/floorplan.odb FORCE
	$(call stamp,$(TOP_BUILD)/floorplan.odb $(SLICE_VIEWS)/hre_slice_SS.lib constraints/hre.sdc \
	  $(addprefix $(FLOW_DIR)/,platform.tcl top_place.tcl scan_stitch.tcl enable_tree.tcl report.tcl),$(VT_LIST) $(NUM_THREADS))

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.stamp
	$(call run_stage,$(TOP_BUILD),place,$(TOP_ENV),$(OPENROAD_RUN) $(FLOW_DIR)/top_place.tcl)

# Pictures of the placed levels
%/place.png: %/place.odb $(FLOW_DIR)/picture.tcl $(FLOW_DIR)/picture.py
	$(call run_stage,$*,picture,ODB=$*/place.odb BOXES=$*/place.boxes,$(OPENROAD_RUN) $(FLOW_DIR)/picture.tcl)
	$(PYTHON_EXE) $(FLOW_DIR)/picture.py $*/place.boxes $@

flow-clean:
	rm -rf $(FLOW_BUILD)
