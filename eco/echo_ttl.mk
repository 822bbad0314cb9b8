# ECO echo_ttl: release 1.2

# The ECO starts from the signed-off databases of release 1.1 (SLICE_BUILD and TOP_BUILD) and
# leaves them as they are. Its own results go to ECO_TTL.
ECO_TTL := build/eco/echo_ttl
ECO_TTL_SRC := $(ECO_TTL)/src
ECO_TTL_SLICE := $(ECO_TTL)/flow/hre_slice
ECO_TTL_TOP := $(ECO_TTL)/flow/hre
ECO_TTL_PATCH := $(ECO_TTL)/patch
ECO_TTL_VIEWS := $(ECO_TTL_SLICE)/abstract
ECO_TTL_TOP_LEF := $(ECO_TTL)/views/hre_slice.lef
ECO_TTL_THREADS := 8
ECO_TTL_RTL := $(patsubst rtl/%,$(ECO_TTL_SRC)/rtl/%,$(RTL_FILES))
ECO_TTL_SLICE_ENV = $(FLOW_ENV) DESIGN=hre_slice OUT_DIR=$(ECO_TTL_SLICE) MACROS="$(SLICE_MACROS)" \
  SDC=constraints/hre_slice.sdc NUM_THREADS=$(ECO_TTL_THREADS)

.PHONY: eco-echo-ttl-src eco-echo-ttl-synth eco-echo-ttl-slice eco-echo-ttl-views eco-echo-ttl-top eco-echo-ttl \
  eco-echo-ttl-bench eco-echo-ttl-mutants eco-echo-ttl-equiv

eco-echo-ttl-src: $(ECO_TTL)/src.done
eco-echo-ttl-synth: $(ECO_TTL_SLICE)/synth.v
eco-echo-ttl-slice: $(ECO_TTL_SLICE)/final.gds $(ECO_TTL_SLICE)/final.png $(ECO_TTL_SLICE)/reports/scan_chains.txt
eco-echo-ttl-views: $(ECO_TTL_VIEWS)/hre_slice.lef \
  $(foreach corner,$(SLICE_CORNERS),$(ECO_TTL_VIEWS)/hre_slice_$(corner).lib)
eco-echo-ttl-top: $(ECO_TTL_TOP_LEF) $(ECO_TTL_TOP)/final.odb $(ECO_TTL_TOP)/final.gds $(ECO_TTL_TOP)/final.png
eco-echo-ttl: eco-echo-ttl-synth eco-echo-ttl-slice eco-echo-ttl-views eco-echo-ttl-top

# Patched copy of the sources
$(ECO_TTL)/src.stamp: FORCE
	$(call stamp,eco/apply.sh $(sort $(wildcard eco/echo_ttl/*.patch)) \
	  $(shell find rtl model tb tests sim -type f | LC_ALL=C sort),)

$(ECO_TTL)/src.done: $(ECO_TTL)/src.stamp
	bash eco/apply.sh echo_ttl $(ECO_TTL_SRC)
	touch $@

# Bench on the patched RTL, every run of the project's list
eco-echo-ttl-bench: $(ECO_TTL)/src.done
	cd $(ECO_TTL_SRC) && TB_OUT=../tb bash tb/run.sh

# Bench on mutants of the ECO's new RTL lines, each in its own patched copy
eco-echo-ttl-mutants:
	bash eco/echo_ttl/mutants.sh

# Resynthesis of the patched RTL, which the ECO's equivalence check compares with
$(ECO_TTL_SLICE)/synth.stamp: $(ECO_TTL)/src.done FORCE
	$(call stamp,$(ECO_TTL_RTL) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc.script,$(VT_LIST) $(CLOCK_PERIOD_PS) \
	  $(SLICE_MACROS))

$(ECO_TTL_SLICE)/synth.v: $(ECO_TTL_SLICE)/synth.stamp
	$(call run_stage,$(ECO_TTL_SLICE),synth,$(ECO_TTL_SLICE_ENV) RTL_FILES="$(ECO_TTL_RTL)" BLACKBOXES="" \
	  ABC_SCRIPT=$(FLOW_DIR)/abc.script CLOCK_PERIOD=$(CLOCK_PERIOD_PS),$(YOSYS) -c $(FLOW_DIR)/synth.tcl)

# Patch logic, mapped to the kit's cells
$(ECO_TTL_PATCH)/synth.stamp: FORCE
	$(call stamp,eco/echo_ttl/slice_patch.sv $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc.script,$(VT_LIST) \
	  $(CLOCK_PERIOD_PS))

$(ECO_TTL_PATCH)/synth.v: $(ECO_TTL_PATCH)/synth.stamp
	$(call run_stage,$(ECO_TTL_PATCH),synth,$(FLOW_ENV) DESIGN=echo_ttl_patch OUT_DIR=$(ECO_TTL_PATCH) MACROS="" \
	  RTL_FILES=eco/echo_ttl/slice_patch.sv BLACKBOXES="" ABC_SCRIPT=$(FLOW_DIR)/abc.script \
	  CLOCK_PERIOD=$(CLOCK_PERIOD_PS),$(YOSYS) -c $(FLOW_DIR)/synth.tcl)

# The ECO on the signed-off slice, in three sessions: the patch cells placed in free sites with every
# start cell locked, the changed nets and the patch's neighbours routed in the whole database with every
# other wire kept, and the routed database filled, checked, written and reported. Each session keeps its
# result, so a change to a later one starts from there.
ECO_TTL_OPENROAD = $(OPENROAD) -no_init -no_splash -exit -threads $(ECO_TTL_THREADS)

$(ECO_TTL_SLICE)/eco_patch.stamp: $(SLICE_BUILD)/final.odb $(ECO_TTL_PATCH)/synth.v FORCE
	$(call stamp,$(SLICE_BUILD)/final.odb $(ECO_TTL_PATCH)/synth.v eco/echo_ttl/slice_eco.tcl \
	  $(FLOW_DIR)/platform.tcl,$(VT_LIST) $(ECO_TTL_THREADS))

$(ECO_TTL_SLICE)/eco_placed.odb: $(ECO_TTL_SLICE)/eco_patch.stamp
	$(call run_stage,$(ECO_TTL_SLICE),eco_patch,$(ECO_TTL_SLICE_ENV) START_ODB=$(SLICE_BUILD)/final.odb \
	  PATCH_NETLIST=$(ECO_TTL_PATCH)/synth.v,$(ECO_TTL_OPENROAD) eco/echo_ttl/slice_eco.tcl)
	@grep -E '^eco:' $(ECO_TTL_SLICE)/logs/eco_patch.log || true

$(ECO_TTL_SLICE)/eco_changed_nets.txt: $(ECO_TTL_SLICE)/eco_placed.odb

$(ECO_TTL_SLICE)/eco_route.stamp: $(ECO_TTL_SLICE)/eco_placed.odb FORCE
	$(call stamp,$(ECO_TTL_SLICE)/eco_placed.odb $(addprefix eco/echo_ttl/,slice_eco_route.tcl route_release.txt \
	  slice_eco_route.sh) $(FLOW_DIR)/platform.tcl,$(VT_LIST) $(ECO_TTL_THREADS))

$(ECO_TTL_SLICE)/eco_routed.odb: $(ECO_TTL_SLICE)/eco_route.stamp
	$(call run_stage,$(ECO_TTL_SLICE),eco_route,$(ECO_TTL_SLICE_ENV),bash eco/echo_ttl/slice_eco_route.sh)
	@grep -E '^eco:' $(ECO_TTL_SLICE)/logs/eco_route.log || true

$(ECO_TTL_SLICE)/eco_routed_nets.txt: $(ECO_TTL_SLICE)/eco_routed.odb

# Router rule check of release 1.1's slice, which the final session compares with
# The check takes about 24 GB.
$(ECO_TTL_SLICE)/reports/start_drc.rpt: $(SLICE_BUILD)/final.odb eco/echo_ttl/slice_start_drc.tcl
	@mkdir -p $(@D) $(ECO_TTL_SLICE)/logs
	$(call run_stage,$(ECO_TTL_SLICE),start_drc,$(ECO_TTL_SLICE_ENV) START_ODB=$(SLICE_BUILD)/final.odb, \
	  $(ECO_TTL_OPENROAD) eco/echo_ttl/slice_start_drc.tcl)
	@grep -E '^eco:' $(ECO_TTL_SLICE)/logs/start_drc.log || true

$(ECO_TTL_SLICE)/final.stamp: $(ECO_TTL_SLICE)/eco_routed.odb $(ECO_TTL_SLICE)/reports/start_drc.rpt FORCE
	$(call stamp,$(addprefix $(ECO_TTL_SLICE)/,eco_routed.odb reports/start_drc.rpt) \
	  eco/echo_ttl/slice_eco_final.tcl constraints/hre_slice.sdc \
	  $(addprefix $(FLOW_DIR)/,platform.tcl report.tcl),$(VT_LIST) $(ECO_TTL_THREADS))

$(ECO_TTL_SLICE)/final.def $(ECO_TTL_SLICE)/final.v $(ECO_TTL_SLICE)/final.spef: $(ECO_TTL_SLICE)/final.odb

$(ECO_TTL_SLICE)/final.odb: $(ECO_TTL_SLICE)/final.stamp
	$(call run_stage,$(ECO_TTL_SLICE),eco_swaps,$(ECO_TTL_SLICE_ENV) FINAL_STEP=swaps,$(ECO_TTL_OPENROAD) \
	  eco/echo_ttl/slice_eco_final.tcl)
	@grep -E '^eco:' $(ECO_TTL_SLICE)/logs/eco_swaps.log || true
	$(call run_stage,$(ECO_TTL_SLICE),eco_final,$(ECO_TTL_SLICE_ENV) FINAL_STEP=final,$(ECO_TTL_OPENROAD) \
	  eco/echo_ttl/slice_eco_final.tcl)
	@grep -E '^ *(eco|report):' $(ECO_TTL_SLICE)/logs/eco_final.log || true

# The ECO keeps every chain, so the scan check traces the ECO slice with release 1.1's chain report
$(ECO_TTL_SLICE)/reports/scan_chains.txt: $(SLICE_BUILD)/reports/scan_chains.txt $(ECO_TTL_SLICE)/final.odb
	cp $< $@

# Layout stream and picture of the ECO slice
$(ECO_TTL_SLICE)/final.gds: $(ECO_TTL_SLICE)/final.odb $(FLOW_DIR)/slice_gds.py
	$(call run_stage,$(ECO_TTL_SLICE),gds,$(ECO_TTL_SLICE_ENV),$(PYTHON_EXE) $(FLOW_DIR)/slice_gds.py \
	  --def $(ECO_TTL_SLICE)/final.def --out $@)

$(ECO_TTL_SLICE)/final.png: $(ECO_TTL_SLICE)/final.gds $(FLOW_DIR)/slice_gds.py
	$(call run_stage,$(ECO_TTL_SLICE),final_picture,$(ECO_TTL_SLICE_ENV),$(PYTHON_EXE) $(FLOW_DIR)/slice_gds.py \
	  --picture $(ECO_TTL_SLICE)/final.gds --out $@)

# Views of the ECO slice, one session a mode and corner as for release 1.1
$(ECO_TTL_SLICE)/abstract.stamp: $(ECO_TTL_SLICE)/final.odb FORCE
	$(call stamp,$(ECO_TTL_SLICE)/final.odb constraints/hre_slice.sdc $(addprefix $(FLOW_DIR)/,platform.tcl \
	  slice_abstract.tcl slice_view_merge.py),$(VT_LIST) $(ECO_TTL_THREADS))

$(ECO_TTL_VIEWS)/hre_slice.spef: $(ECO_TTL_SLICE)/abstract.stamp
	@mkdir -p $(@D)
	$(call run_stage,$(ECO_TTL_SLICE),abstract,$(ECO_TTL_SLICE_ENV) VIEW=layout,$(OPENROAD_RUN) \
	  $(FLOW_DIR)/slice_abstract.tcl)

$(ECO_TTL_VIEWS)/hre_slice.lef $(ECO_TTL_VIEWS)/hre_slice.v: $(ECO_TTL_VIEWS)/hre_slice.spef

$(ECO_TTL_VIEWS)/hre_slice_func_%.lib: $(ECO_TTL_VIEWS)/hre_slice.spef $(FLOW_DIR)/slice_view_merge.py
	$(call run_stage,$(ECO_TTL_SLICE),abstract_func_$*,$(ECO_TTL_SLICE_ENV) VIEW=timing CORNER=$* SIGNOFF_MODE=func \
	  PYTHON_EXE=$(PYTHON_EXE),$(OPENROAD_RUN) $(FLOW_DIR)/slice_abstract.tcl)

$(addprefix $(ECO_TTL_VIEWS)/hre_slice_,$(addsuffix .latency,$(SLICE_CORNERS))): \
  $(ECO_TTL_VIEWS)/hre_slice_%.latency: $(ECO_TTL_VIEWS)/hre_slice_func_%.lib ;

$(ECO_TTL_VIEWS)/hre_slice_shift_%.lib: $(ECO_TTL_VIEWS)/hre_slice.spef $(FLOW_DIR)/slice_view_merge.py
	$(call run_stage,$(ECO_TTL_SLICE),abstract_shift_$*,$(ECO_TTL_SLICE_ENV) VIEW=timing CORNER=$* SIGNOFF_MODE=shift \
	  PYTHON_EXE=$(PYTHON_EXE),$(OPENROAD_RUN) $(FLOW_DIR)/slice_abstract.tcl)

$(ECO_TTL_VIEWS)/hre_slice_%.lib: $(ECO_TTL_VIEWS)/hre_slice_func_%.lib $(ECO_TTL_VIEWS)/hre_slice_shift_%.lib
	$(PYTHON_EXE) $(FLOW_DIR)/slice_view_merge.py modes --func $(ECO_TTL_VIEWS)/hre_slice_func_$*.lib \
	  --shift $(ECO_TTL_VIEWS)/hre_slice_shift_$*.lib \
	  --scan-pins $(ECO_TTL_VIEWS)/hre_slice_func_$*.no_arcs --out $@

# Abstract of the ECO slice for the top
# The ECO changes no pin. Its own abstract takes its obstructions from the extent of the wires, and a
# rerouted net near the slice's edge can shrink them (run E2: the top edge from 210.947 to 210.659 um), so
# the check passes when every line but the obstructions is equal and each obstruction of the ECO lies
# inside release 1.1's. T17's wires, which were routed against release 1.1's abstract, then clear every
# shape of the ECO slice, and the top needs no repair.
$(ECO_TTL)/abstract_check.txt: $(ECO_TTL_VIEWS)/hre_slice.lef $(SLICE_VIEWS)/hre_slice.lef \
  eco/echo_ttl/abstract_check.py
	$(PYTHON) eco/echo_ttl/abstract_check.py $(SLICE_VIEWS)/hre_slice.lef $(ECO_TTL_VIEWS)/hre_slice.lef $@

$(ECO_TTL_TOP_LEF): $(ECO_TTL)/abstract_check.txt
	@mkdir -p $(@D)
	cp $(ECO_TTL_VIEWS)/hre_slice.lef $@

# Database of the top: T17's layout on the ECO slice's abstract
# The stage reads T17's final DEF with the ECO slice's own abstract and changes nothing else, and the
# top's [frozen] table compares the result with T17's database.
$(ECO_TTL_TOP)/final.stamp: $(TOP_BUILD)/final.def $(ECO_TTL_TOP_LEF) FORCE
	$(call stamp,$(TOP_BUILD)/final.def $(ECO_TTL_TOP_LEF) eco/echo_ttl/top_eco_db.tcl $(FLOW_DIR)/platform.tcl,$(VT_LIST))

$(ECO_TTL_TOP)/final.odb: $(ECO_TTL_TOP)/final.stamp
	$(call run_stage,$(ECO_TTL_TOP),final_db,$(TOP_BACKEND_ENV) OUT_DIR=$(ECO_TTL_TOP) SLICE_LEF=$(ECO_TTL_TOP_LEF) \
	  TOP_DEF=$(TOP_BUILD)/final.def,$(TOP_OPENROAD_RUN) eco/echo_ttl/top_eco_db.tcl)
	@grep -E '^eco:' $(ECO_TTL_TOP)/logs/final_db.log || true

# Layout stream of the top: release 1.1's layout with the ECO slice's layout merged
$(ECO_TTL_TOP)/final.gds: $(TOP_BUILD)/final.def $(ECO_TTL_TOP_LEF) $(ECO_TTL_SLICE)/final.gds \
  $(FLOW_DIR)/top_gds.py
	@mkdir -p $(@D)/logs $(@D)/reports
	$(call run_stage,$(ECO_TTL_TOP),gds,$(TOP_BACKEND_ENV) OUT_DIR=$(ECO_TTL_TOP) MACROS="$(SLICE_MACROS)", \
	  $(PYTHON_EXE) $(FLOW_DIR)/top_gds.py --def $(TOP_BUILD)/final.def --slice-lef $(ECO_TTL_TOP_LEF) \
	  --slice-gds $(ECO_TTL_SLICE)/final.gds --out $@)

$(ECO_TTL_TOP)/final.png: $(ECO_TTL_TOP)/final.gds
	$(call run_stage,$(ECO_TTL_TOP),final_picture,$(TOP_BACKEND_ENV) OUT_DIR=$(ECO_TTL_TOP),$(PYTHON_EXE) \
	  $(FLOW_DIR)/top_gds.py --picture $(ECO_TTL_TOP)/final.gds --out $@)

# Own proof of the register that sign-off's equivalence check leaves undecided
# Two self-tests mutate one gate of the layout's cone, an XOR and XNOR swapped and an AND in an XOR's
# place, and the prover must reject each.
ECO_TTL_EQUIV_REGISTER := u_insert_engine.u_key_hash.out_tag[3]
ECO_TTL_EQUIV_ARGS = '$(ECO_TTL_EQUIV_REGISTER)' --gold $(ECO_TTL_SLICE)/synth.v --gate $(ECO_TTL_SLICE)/final.v
ECO_TTL_EQUIV_MUTANTS := complement and

eco-echo-ttl-equiv: $(ECO_TTL_SLICE)/synth.v $(ECO_TTL_SLICE)/final.v
	$(PYTHON) eco/echo_ttl/equiv_register.py $(ECO_TTL_EQUIV_ARGS) --work $(ECO_TTL)/equiv_register/proof \
	  --report $(ECO_TTL)/reports/equiv_register.txt
	@for kind in $(ECO_TTL_EQUIV_MUTANTS); do \
	  report=$(ECO_TTL)/reports/equiv_register_self_test_$$kind.txt; \
	  if $(PYTHON) eco/echo_ttl/equiv_register.py $(ECO_TTL_EQUIV_ARGS) --self-test $$kind \
	    --work $(ECO_TTL)/equiv_register/self_test_$$kind --report $$report; then \
	    echo "equiv-register: the $$kind self-test's mutant was not rejected"; exit 1; fi; \
	  grep -q '^self-test passed' $$report || exit 1; \
	  grep -q '^verdict Networks are NOT EQUIVALENT' $$report || exit 1; \
	done
	@echo "equiv-register: $(ECO_TTL_EQUIV_REGISTER) proved, and both self-tests' mutants rejected"
