# Top back end

.PHONY: top-cts top-grt top-congestion top-route top-eco top-final top-gds

top-cts: $(TOP_BUILD)/cts.odb
top-grt: $(TOP_BUILD)/grt.odb
top-congestion: $(TOP_BUILD)/grt_congestion.png
top-route: $(TOP_BUILD)/route.odb
top-eco: $(TOP_BUILD)/eco.odb
top-final: $(TOP_BUILD)/final.odb
top-gds: $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.png

# Slice views for the top
# Every top stage reads the routed slice's views (SLICE_VIEWS in flow.mk), and every stage that
# times the design hashes them, so new views redo the top from its floorplan.
TOP_VIEW_FILES := $(addprefix $(SLICE_VIEWS)/hre_slice,.lef _SS.lib _TT.lib _FF.lib _SS.latency _FF.latency)
TOP_SLICE_GDS := $(SLICE_BUILD)/final.gds

# Twelve threads for every top back-end stage
TOP_BACKEND_THREADS := 12
TOP_BACKEND_ENV = $(TOP_ENV) NUM_THREADS=$(TOP_BACKEND_THREADS) SLICE_VIEWS=$(SLICE_VIEWS) \
  SLICE_LEF=$(SLICE_VIEWS)/hre_slice.lef
TOP_OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(TOP_BACKEND_THREADS)

# Show the progress lines of a back-end stage
top_progress = @grep -E '^ *(cts|route|eco|final|gds|report):' $(1)/logs/$(2).log || true

# Clock tree with the slices balanced against their registers, and repair at the slow and fast corners
$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/place.odb $(TOP_VIEW_FILES) FORCE
	$(call stamp,$(TOP_BUILD)/place.odb $(TOP_VIEW_FILES) constraints/hre.sdc $(addprefix $(FLOW_DIR)/,platform.tcl \
	  top_cts.tcl report.tcl),$(VT_LIST) $(TOP_BACKEND_THREADS))

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.stamp
	$(call run_stage,$(TOP_BUILD),cts,$(TOP_BACKEND_ENV),$(TOP_OPENROAD_RUN) $(FLOW_DIR)/top_cts.tcl)
	$(call top_progress,$(TOP_BUILD),cts)

# Global route and repair on its parasitics
$(TOP_BUILD)/grt.stamp: $(TOP_BUILD)/cts.odb FORCE
	$(call stamp,$(TOP_BUILD)/cts.odb $(TOP_VIEW_FILES) constraints/hre.sdc $(addprefix $(FLOW_DIR)/,platform.tcl \
	  top_route.tcl top_constraints.tcl top_port_hold.tcl report.tcl),$(VT_LIST) $(TOP_BACKEND_THREADS))

$(TOP_BUILD)/grt.odb: $(TOP_BUILD)/grt.stamp
	$(call run_stage,$(TOP_BUILD),grt,$(TOP_BACKEND_ENV) ROUTE_STEP=global,$(TOP_OPENROAD_RUN) $(FLOW_DIR)/top_route.tcl)
	$(call top_progress,$(TOP_BUILD),grt)

# Congestion map of the spine's north end from the global route
# The heat map exists only in the GUI, so a GUI session without display routes the database again with the
# stage's final settings and writes the map's tiles.
$(TOP_BUILD)/grt_congestion.csv: $(TOP_BUILD)/grt.odb $(FLOW_DIR)/top_congestion.tcl
	$(call run_stage,$(TOP_BUILD),congestion,$(TOP_BACKEND_ENV) QT_QPA_PLATFORM=offscreen ODB=$< HEATMAP=$@,$(OPENROAD) \
	  -gui -no_init -no_splash -threads $(TOP_BACKEND_THREADS) $(FLOW_DIR)/top_congestion.tcl)

$(TOP_BUILD)/grt_congestion.png: $(TOP_BUILD)/grt_congestion.csv $(FLOW_DIR)/congestion_map.py
	$(PYTHON_EXE) $(FLOW_DIR)/congestion_map.py $< $@ --area 140.832 374.16 200.6 434.16

# Detailed route
# The router reads no timing, so new slice views that leave the global route unchanged keep the routing.
# Only the stage's report, on the extracted wires, reads them.
$(TOP_BUILD)/route.stamp: $(TOP_BUILD)/grt.odb FORCE
	$(call stamp,$(TOP_BUILD)/grt.odb $(addprefix $(FLOW_DIR)/,platform.tcl top_route.tcl top_constraints.tcl),$(VT_LIST) \
	  $(TOP_BACKEND_THREADS))

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.stamp
	$(call run_stage,$(TOP_BUILD),route,$(TOP_BACKEND_ENV) ROUTE_STEP=detailed,$(TOP_OPENROAD_RUN) \
	  $(FLOW_DIR)/top_route.tcl)
	$(call top_progress,$(TOP_BUILD),route)

# Repair on the extracted wires of the routed top
# The repair writes eco_repair.odb with the changed nets routed again globally, and the second session
# routes the whole top again in detail from those guides.
$(TOP_BUILD)/eco.stamp: $(TOP_BUILD)/route.odb FORCE
	$(call stamp,$(TOP_BUILD)/route.odb $(TOP_VIEW_FILES) constraints/hre.sdc $(addprefix $(FLOW_DIR)/,platform.tcl \
	  top_eco.tcl top_constraints.tcl top_port_hold.tcl report.tcl),$(VT_LIST) $(TOP_BACKEND_THREADS))

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.stamp
	$(call run_stage,$(TOP_BUILD),eco_repair,$(TOP_BACKEND_ENV) ECO_STEP=repair,$(TOP_OPENROAD_RUN) \
	  $(FLOW_DIR)/top_eco.tcl)
	$(call top_progress,$(TOP_BUILD),eco_repair)
	$(call run_stage,$(TOP_BUILD),eco,$(TOP_BACKEND_ENV) ECO_STEP=route,$(TOP_OPENROAD_RUN) $(FLOW_DIR)/top_eco.tcl)
	$(call top_progress,$(TOP_BUILD),eco)

# Fill, final checks, database, DEF, netlist and parasitics
$(TOP_BUILD)/final.stamp: $(TOP_BUILD)/eco.odb FORCE
	$(call stamp,$(TOP_BUILD)/eco.odb $(TOP_VIEW_FILES) constraints/hre.sdc $(addprefix $(FLOW_DIR)/,platform.tcl \
	  top_final.tcl report.tcl),$(VT_LIST) $(TOP_BACKEND_THREADS))

$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v: $(TOP_BUILD)/final.odb

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/final.stamp
	$(call run_stage,$(TOP_BUILD),final,$(TOP_BACKEND_ENV),$(TOP_OPENROAD_RUN) $(FLOW_DIR)/top_final.tcl)
	$(call top_progress,$(TOP_BUILD),final)

# Layout stream with the kit's cells and the slice's layout, and a picture of the routed top
# The slice's layout is merged once the routed slice has one, and the stream is redone when it changes.
$(TOP_BUILD)/gds.stamp: $(TOP_BUILD)/final.odb FORCE
	$(call stamp,$(TOP_BUILD)/final.def $(SLICE_VIEWS)/hre_slice.lef $(wildcard $(TOP_SLICE_GDS)) \
	  $(FLOW_DIR)/top_gds.py,$(VT_LIST))

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.stamp
	$(call run_stage,$(TOP_BUILD),gds,$(TOP_BACKEND_ENV) MACROS="$(SLICE_MACROS)",$(PYTHON_EXE) \
	  $(FLOW_DIR)/top_gds.py --def $(TOP_BUILD)/final.def --slice-lef $(SLICE_VIEWS)/hre_slice.lef \
	  $(if $(wildcard $(TOP_SLICE_GDS)),--slice-gds $(TOP_SLICE_GDS)) --out $@)
	$(call top_progress,$(TOP_BUILD),gds)

$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.gds
	$(call run_stage,$(TOP_BUILD),final_picture,$(TOP_BACKEND_ENV),$(PYTHON_EXE) $(FLOW_DIR)/top_gds.py \
	  --picture $(TOP_BUILD)/final.gds --out $@)
