# Slice back end

.PHONY: slice-cts slice-grt slice-route slice-final slice-gds slice-abstract

slice-cts: $(SLICE_BUILD)/cts.odb
slice-grt: $(SLICE_BUILD)/grt.odb
slice-route: $(SLICE_BUILD)/route.odb
slice-final: $(SLICE_BUILD)/final.odb
slice-gds: $(SLICE_BUILD)/final.gds $(SLICE_BUILD)/final.png
SLICE_CORNERS := SS TT FF
slice-abstract: $(SLICE_BUILD)/abstract/hre_slice.lef \
  $(foreach corner,$(SLICE_CORNERS),$(addprefix $(SLICE_BUILD)/abstract/hre_slice_,func_$(corner).lib \
  shift_$(corner).lib $(corner).lib $(corner).latency))

# Show the progress lines of a back-end stage
backend_progress = @grep -E '^ *(cts|route|final|gds|abstract|report):' $(1)/logs/$(2).log || true

# Clock tree, timing repair at the slow and fast corners
$(SLICE_BUILD)/cts.stamp: $(SLICE_BUILD)/place.odb FORCE
	$(call stamp,$(SLICE_BUILD)/place.odb constraints/hre_slice.sdc $(addprefix $(FLOW_DIR)/,platform.tcl \
	  slice_cts.tcl scan_restitch.tcl report.tcl),$(VT_LIST) $(NUM_THREADS))

$(SLICE_BUILD)/cts.odb: $(SLICE_BUILD)/cts.stamp
	$(call run_stage,$(SLICE_BUILD),cts,$(SLICE_ENV),$(OPENROAD_RUN) $(FLOW_DIR)/slice_cts.tcl)
	$(call backend_progress,$(SLICE_BUILD),cts)

# Global route and repair on its parasitics
$(SLICE_BUILD)/grt.stamp: $(SLICE_BUILD)/cts.odb FORCE
	$(call stamp,$(SLICE_BUILD)/cts.odb constraints/hre_slice.sdc $(addprefix $(FLOW_DIR)/,platform.tcl \
	  slice_route.tcl report.tcl),$(VT_LIST) $(NUM_THREADS))

$(SLICE_BUILD)/grt.odb: $(SLICE_BUILD)/grt.stamp
	$(call run_stage,$(SLICE_BUILD),grt,$(SLICE_ENV) ROUTE_STEP=global,$(OPENROAD_RUN) $(FLOW_DIR)/slice_route.tcl)
	$(call backend_progress,$(SLICE_BUILD),grt)

# Detailed route
$(SLICE_BUILD)/route.stamp: $(SLICE_BUILD)/grt.odb FORCE
	$(call stamp,$(SLICE_BUILD)/grt.odb constraints/hre_slice.sdc $(addprefix $(FLOW_DIR)/,platform.tcl \
	  slice_route.tcl report.tcl),$(VT_LIST) $(NUM_THREADS))

$(SLICE_BUILD)/route.odb: $(SLICE_BUILD)/route.stamp
	$(call run_stage,$(SLICE_BUILD),route,$(SLICE_ENV) ROUTE_STEP=detailed,$(OPENROAD_RUN) $(FLOW_DIR)/slice_route.tcl)
	$(call backend_progress,$(SLICE_BUILD),route)

# Fill, final checks, database, DEF and netlist
$(SLICE_BUILD)/final.stamp: $(SLICE_BUILD)/route.odb FORCE
	$(call stamp,$(SLICE_BUILD)/route.odb constraints/hre_slice.sdc $(addprefix $(FLOW_DIR)/,platform.tcl \
	  slice_final.tcl report.tcl),$(VT_LIST) $(NUM_THREADS))

$(SLICE_BUILD)/final.def $(SLICE_BUILD)/final.v: $(SLICE_BUILD)/final.odb

$(SLICE_BUILD)/final.odb: $(SLICE_BUILD)/final.stamp
	$(call run_stage,$(SLICE_BUILD),final_swaps,$(SLICE_ENV) FINAL_STEP=swaps,$(OPENROAD_RUN) $(FLOW_DIR)/slice_final.tcl)
	$(call backend_progress,$(SLICE_BUILD),final_swaps)
	$(call run_stage,$(SLICE_BUILD),final,$(SLICE_ENV) FINAL_STEP=write,$(OPENROAD_RUN) $(FLOW_DIR)/slice_final.tcl)
	$(call backend_progress,$(SLICE_BUILD),final)

# Layout stream with the kit's cells, and a picture of the routed slice
$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/final.odb $(FLOW_DIR)/slice_gds.py
	$(call run_stage,$(SLICE_BUILD),gds,$(SLICE_ENV),$(PYTHON_EXE) $(FLOW_DIR)/slice_gds.py \
	  --def $(SLICE_BUILD)/final.def --out $@)
	$(call backend_progress,$(SLICE_BUILD),gds)

$(SLICE_BUILD)/final.png: $(SLICE_BUILD)/final.gds $(FLOW_DIR)/slice_gds.py
	$(call run_stage,$(SLICE_BUILD),final_picture,$(SLICE_ENV),$(PYTHON_EXE) $(FLOW_DIR)/slice_gds.py \
	  --picture $(SLICE_BUILD)/final.gds --out $@)

# Views of the routed slice: extraction, abstract and timing models
$(SLICE_BUILD)/abstract.stamp: $(SLICE_BUILD)/final.odb FORCE
	$(call stamp,$(SLICE_BUILD)/final.odb constraints/hre_slice.sdc $(addprefix $(FLOW_DIR)/,platform.tcl \
	  slice_abstract.tcl slice_view_merge.py),$(VT_LIST) $(NUM_THREADS))

$(SLICE_BUILD)/abstract/hre_slice.spef: $(SLICE_BUILD)/abstract.stamp
	@mkdir -p $(@D)
	$(call run_stage,$(SLICE_BUILD),abstract,$(SLICE_ENV) VIEW=layout,$(OPENROAD_RUN) $(FLOW_DIR)/slice_abstract.tcl)
	$(call backend_progress,$(SLICE_BUILD),abstract)

$(SLICE_BUILD)/abstract/hre_slice.lef $(SLICE_BUILD)/abstract/hre_slice.v: $(SLICE_BUILD)/abstract/hre_slice.spef

# One timing model a mode and corner
$(SLICE_BUILD)/abstract/hre_slice_func_%.lib: $(SLICE_BUILD)/abstract/hre_slice.spef $(FLOW_DIR)/slice_view_merge.py
	$(call run_stage,$(SLICE_BUILD),abstract_func_$*,$(SLICE_ENV) VIEW=timing CORNER=$* SIGNOFF_MODE=func \
	  PYTHON_EXE=$(PYTHON_EXE),$(OPENROAD_RUN) $(FLOW_DIR)/slice_abstract.tcl)
	$(call backend_progress,$(SLICE_BUILD),abstract_func_$*)

# The func session also writes the slice's register latency, which the top's tree is built to
$(addprefix $(SLICE_BUILD)/abstract/hre_slice_,$(addsuffix .latency,$(SLICE_CORNERS))): \
  $(SLICE_BUILD)/abstract/hre_slice_%.latency: $(SLICE_BUILD)/abstract/hre_slice_func_%.lib ;

$(SLICE_BUILD)/abstract/hre_slice_shift_%.lib: $(SLICE_BUILD)/abstract/hre_slice.spef $(FLOW_DIR)/slice_view_merge.py
	$(call run_stage,$(SLICE_BUILD),abstract_shift_$*,$(SLICE_ENV) VIEW=timing CORNER=$* SIGNOFF_MODE=shift \
	  PYTHON_EXE=$(PYTHON_EXE),$(OPENROAD_RUN) $(FLOW_DIR)/slice_abstract.tcl)
	$(call backend_progress,$(SLICE_BUILD),abstract_shift_$*)

# The view of both modes, which the top and sign-off read
# A macro has one Liberty file a corner in sign-off, whatever the mode, so the func view takes the
# shift view's scan-input arcs under the condition scan_en.
$(SLICE_BUILD)/abstract/hre_slice_%.lib: $(SLICE_BUILD)/abstract/hre_slice_func_%.lib \
  $(SLICE_BUILD)/abstract/hre_slice_shift_%.lib
	$(PYTHON_EXE) $(FLOW_DIR)/slice_view_merge.py modes --func $(SLICE_BUILD)/abstract/hre_slice_func_$*.lib \
	  --shift $(SLICE_BUILD)/abstract/hre_slice_shift_$*.lib \
	  --scan-pins $(SLICE_BUILD)/abstract/hre_slice_func_$*.no_arcs --out $@
